.. ===========================================================================
.. interface.rst : Tacora-TRK ports, formats and register map
.. ===========================================================================

==========================
Tacora-TRK interface
==========================

1 Ports
=======

Tacora-TRK has one flat level, ``tacora_trk``. Every port is listed below
with its direction, width, clock and edge of the outline. All ports are active
high unless the name ends in ``_n``.

============================ ===== ===== ========== ====== ===========================================
Port                         Dir   Width Clock      Edge   Function
============================ ===== ===== ========== ====== ===========================================
clk_core                     in    1     (clock)    south  core clock, 1.125 GHz
clk_cfg                      in    1     (clock)    south  configuration clock, 562.5 MHz, edge-aligned
clk_port                     in    1     (clock)    south  port-cluster clock, 850 MHz, asynchronous
rst_core_n                   in    1     async      south  core reset
rst_cfg_n                    in    1     async      south  configuration reset
rst_port_n                   in    1     async      south  port-side reset
ing0_valid                   in    1     clk_port   west   lane 0 descriptor valid
ing0_data[95:0]              in    96    clk_port   west   lane 0 descriptor (section 2.1)
ing0_ready                   out   1     clk_port   west   lane 0 descriptor ready
ing1_valid                   in    1     clk_port   west   lane 1 descriptor valid
ing1_data[95:0]              in    96    clk_port   west   lane 1 descriptor
ing1_ready                   out   1     clk_port   west   lane 1 descriptor ready
crd_valid                    in    1     clk_port   west   credit-return valid
crd_data[63:0]               in    64    clk_port   west   credit-return word (section 2.3)
crd_ready                    out   1     clk_port   west   credit-return ready
dec0_valid                   out   1     clk_port   east   lane 0 decision valid
dec0_data[63:0]              out   64    clk_port   east   lane 0 decision (section 2.2)
dec0_ready                   in    1     clk_port   east   lane 0 decision ready
dec1_valid                   out   1     clk_port   east   lane 1 decision valid
dec1_data[63:0]              out   64    clk_port   east   lane 1 decision
dec1_ready                   in    1     clk_port   east   lane 1 decision ready
cfg_awvalid                  in    1     clk_cfg    south  AXI4-Lite write address valid
cfg_awready                  out   1     clk_cfg    south  write address ready
cfg_awaddr[11:0]             in    12    clk_cfg    south  write byte address
cfg_wvalid                   in    1     clk_cfg    south  write data valid
cfg_wready                   out   1     clk_cfg    south  write data ready
cfg_wdata[31:0]              in    32    clk_cfg    south  write data
cfg_wstrb[3:0]               in    4     clk_cfg    south  write byte strobes
cfg_bvalid                   out   1     clk_cfg    south  write response valid
cfg_bready                   in    1     clk_cfg    south  write response ready
cfg_bresp[1:0]               out   2     clk_cfg    south  write response, always OKAY (00)
cfg_arvalid                  in    1     clk_cfg    south  read address valid
cfg_arready                  out   1     clk_cfg    south  read address ready
cfg_araddr[11:0]             in    12    clk_cfg    south  read byte address
cfg_rvalid                   out   1     clk_cfg    south  read data valid
cfg_rready                   in    1     clk_cfg    south  read data ready
cfg_rdata[31:0]              out   32    clk_cfg    south  read data
cfg_rresp[1:0]               out   2     clk_cfg    south  read response, always OKAY (00)
scan_en                      in    1     clk_scan   south  scan shift enable, also the clock gates' test enable
scan_in[7:0]                 in    8     clk_scan   south  scan chain inputs
scan_out[7:0]                out   8     clk_scan   south  scan chain outputs (tied low in the RTL)
============================ ===== ===== ========== ====== ===========================================

Every port is registered at the block boundary, with no logic between the pin
and the flip-flop beyond a buffer. The one exception is ``dec{n}_ready``,
which drives the load enable of the decision output stage and the decision
FIFO read directly, so that a word can move in every clk_port cycle. The AXI
response readies ``cfg_bready`` and ``cfg_rready`` are the other two
exceptions (section 4.1).

In functional mode ``scan_en`` must be 0. The scan chains are stitched by the
physical flow, so ``scan_in`` is not read and ``scan_out`` is 0 in the RTL.
In the netlist each ``scan_out[n]`` follows the last flop of chain n, so its
value in functional mode carries no meaning and must be ignored.

2 Word formats
==============

2.1 Descriptor
--------------

A descriptor is one 96-bit word on ``ing{n}_data``. Its fields are given
below, bit 0 being the least significant bit.

======== ========== ===============================================
Bits     Field      Meaning
======== ========== ===============================================
23:0     s_id       source port identifier
47:24    d_id       destination port identifier; bits 47:40 are the domain
63:48    ox_id      originator exchange identifier
66:64    vc         virtual channel
70:67    class      class of service, carried to the decision
82:71    length     frame length, carried to the decision
86:83    port       ingress port of the 16-port group
95:87    handle     frame handle, carried to the decision
======== ========== ===============================================

The exchange is identified by (s_id, d_id, ox_id). Every frame of one exchange
must carry the same vc. The ingress cluster must place lane 0 on ports 0 to 7
and lane 1 on ports 8 to 15, so that every frame of one exchange uses one
lane. A descriptor whose ``port`` field is not on its lane is still processed,
and is counted in the lane's misroute counter.

2.2 Decision
------------

A decision is one 64-bit word on ``dec{n}_data``, one for every descriptor
that the lane accepted, in the order in which the lane releases them.

======== ============ ===========================================================
Bits     Field        Meaning
======== ============ ===========================================================
8:0      handle       the descriptor's handle
14:9     egress       egress port of the chosen member (TRUNK_PORTS), 0 when no route
18:15    trunk        routed trunk, 0 when no route
20:19    member       chosen member index, 0 when no route
23:21    vc           the descriptor's vc
27:24    class        the descriptor's class
39:28    length       the descriptor's length
55:40    ox_id        the descriptor's ox_id
56       hit          the exchange was found bound in the exchange table
57       bound        a miss that bound a free way to the member with most credit
58       static       a miss on a full set, member from the static hash
59       frame        the trunk is in frame-level mode, member by most credit
60       no_route     the domain has no valid route, or the trunk has no members
63:61    reserved     0
======== ============ ===========================================================

Exactly one of bits 56 to 60 is set in every decision.

2.3 Credit-return word
----------------------

A credit-return word is one 64-bit word on ``crd_data``. It returns credit to
the members of one credit row (one trunk and VC).

======== ========== ===============================================
Bits     Field      Meaning
======== ========== ===============================================
7:0      count0     credits returned to member 0, unsigned
15:8     count1     credits returned to member 1
23:16    count2     credits returned to member 2
31:24    count3     credits returned to member 3
35:32    trunk      trunk of the row
38:36    vc         vc of the row
63:39    reserved   ignored
======== ========== ===============================================

The transmit side must never return more credit to a member than brings its
credit above +127, counting every decision sent on that member. The block
saturates credit at +127 and at -128.

3 Link protocol
===============

The ingress, credit-return and decision links are valid/ready links on
clk_port. A word moves at a rising edge of clk_port where valid and ready are
both 1. The sender must hold valid and the word until the transfer. Ready may
change in any cycle and does not wait for valid.

A descriptor taken at clk_port edge t is held in the pin register and written
into the ingress FIFO at edge t + 1. The core reads it no earlier than the
third rising edge of clk_core after edge t + 1. A credit-return word crosses
in the same way. A decision
written into the decision FIFO at clk_core edge w is offered on
``dec{n}_valid`` no earlier than the third rising edge of clk_port after w.
These two crossings are not counted in the latency of the specification
(section 5), so a latency measured at the ports from these earliest edges is
never less than the true latency.

4 Configuration registers
=========================

4.1 Access
----------

The configuration port is an AXI4-Lite slave with a 12-bit byte address and
32-bit data. Registers are word aligned; address bits 1:0 are ignored. The
slave takes one write and one read at a time, and registers every input at the
pin. When ``cfg_awvalid`` and ``cfg_wvalid`` are both 1 at clk_cfg edge k and
no write response is waiting, ``cfg_awready`` and ``cfg_wready`` rise after
edge k + 1, the address and data transfer at edge k + 2, the register takes
the new value at edge k + 2 and ``cfg_bvalid`` rises after edge k + 2. When
``cfg_arvalid`` is 1 at edge k and no read data is waiting, ``cfg_arready``
rises after edge k + 1, the address transfers at edge k + 2, and
``cfg_rvalid`` rises with ``cfg_rdata`` after edge k + 2. ``cfg_bready`` and
``cfg_rready`` act on the response valid without a pin register, so that a
master that holds them at 1 takes each response once; with ``dec{n}_ready``
they are the exceptions to the port-register rule of section 1. Every response
is OKAY. A read of an unmapped address returns 0. A write to an unmapped or
read-only address changes nothing. Byte strobes select the bytes written in
read-write registers. A command register (DBG_CTRL, CNT_CLEAR) acts on any
write with a nonzero strobe and takes its fields from the whole write word.

A CNT_CLEAR write clears every counter at the two core edges after its write
edge k + 2, and events at those edges are not counted. A read whose address
transfers at that edge returns the count before the clear, and a read that
transfers at edge k + 3 or later returns the cleared count.

4.2 Register map
----------------

The registers are listed below by address. RW registers reset to the value
given, and RO registers show the state described. Bits that hold no field
read 0 and ignore writes.

=============== =============== ===== ============ ===========================================================
Address         Name            Type  Reset        Content
=============== =============== ===== ============ ===========================================================
0x000           ID              RO    0x5452_4B01  block identifier
0x004           STATUS          RO    --           bit 0 sweep: the core is in reset, or is clearing the
                                                   tables after rst_core_n; bit 1 dbg_busy: a table debug
                                                   read is in progress
0x008           HASH_SEED0      RW    0x0000_0000  CRC seed of lane 0
0x00C           HASH_SEED1      RW    0x0000_0000  CRC seed of lane 1
0x010           AGE_CTRL        RW    0x00FF_03FF  bits 15:0 epoch_len: the epoch counter advances every
                                                   epoch_len + 1 core cycles; bits 23:16 lifetime in epochs
0x014           DBG_CTRL        W     --           starts a table debug read: bits 6:0 row, bits 10:8 table
                                                   (0 xt0a, 1 xt0b, 2 xt1a, 3 xt1b, 4 credit table, 5 to 7
                                                   read as 0); reads 0
0x018           DBG_DATA_LO     RO    0            bits 31:0 of the word last read by DBG_CTRL
0x01C           DBG_DATA_HI     RO    0            bits 63:32 of that word
0x020           CNT_CLEAR       W     --           sets every counter to 0 (section 4.1); reads 0
0x040 + 0x20n   DESC{n}         RO    0            descriptors read by lane n from its ingress FIFO
0x044 + 0x20n   HIT{n}          RO    0            lane n decisions with flag hit
0x048 + 0x20n   BOUND{n}        RO    0            lane n decisions with flag bound
0x04C + 0x20n   STATIC{n}       RO    0            lane n decisions with flag static
0x050 + 0x20n   FRAME{n}        RO    0            lane n decisions with flag frame
0x054 + 0x20n   NOROUTE{n}      RO    0            lane n decisions with flag no_route
0x058 + 0x20n   MISROUTE{n}     RO    0            lane n descriptors whose port bit 3 differs from n
0x05C + 0x20n   STALL{n}        RO    0            core cycles in which lane n held its PICK stage
0x080           CRD_WORDS       RO    0            credit-return words applied
0x0C0 + 4p      PORT_DESC{p}    RO    0            descriptors from ingress port p (p = 0 to 15)
0x100 + 8t      TRUNK_CFG{t}    RW    0            trunk t: bits 19:0 member offsets, member m at bits
                                                   5m+4:5m, in core cycles; bits 22:20 member count (0 to 4);
                                                   bit 24 frame-level mode
0x104 + 8t      TRUNK_PORTS{t}  RW    0            trunk t: member m's egress port at bits 6m+5:6m
0x400 + 4d      ROUTE{d}        RW    0            domain d (d_id bits 23:16): bits 3:0 trunk, bit 4 valid
=============== =============== ===== ============ ===========================================================

Counters are 32 bits wide and wrap. They count in the core clock domain and
are read as they stand at the read. PORT_DESC{p} counts a descriptor when it
is read from the ingress FIFO, whichever lane carries it.

A member count above 4 is taken as 4. A trunk with member count 0 has no
members, and its frames are decided with flag no_route.

4.3 Table words
---------------

A table debug read returns one 64-bit macro word as stored, without the
changes still held in the pending-change store or in the lane pipelines. An
exchange-table word holds two ways, the lower way in bits 31:0; macro a holds
ways 0 and 1 and macro b ways 2 and 3. The exchange entry is laid out as
follows.

======== ========== ===============================================
Bits     Field      Meaning
======== ========== ===============================================
0        valid      entry holds an exchange
12:1     tag        hash bits 18:7
16:13    trunk      trunk that the exchange is bound on
18:17    member     bound member index
26:19    age        epoch counter value at the last frame
31:27    frames     frames seen, saturating at 31
======== ========== ===============================================

A credit-table word holds four members, member m in bits 16m+15:16m, each
with signed credit in the low byte and its deskew time in the high byte.

5 Function at the ports
=======================

5.1 Path selection
------------------

Each lane reads its descriptor, hashes (s_id, d_id, ox_id) and routes the
domain d_id[23:16] through ROUTE to a trunk. The hash is CRC-32 with
polynomial 0x04C1_1DB7, no reflection and no final inversion, started from the
lane's HASH_SEED and fed the 64 bits {s_id, d_id, ox_id} most significant bit
first. The set index is CRC bits 6:0 and the tag CRC bits 18:7.

The decision for a routed trunk with at least one member is made as follows.

* A trunk in frame-level mode picks the member with the most credit, with flag
  frame. It neither reads nor writes the exchange table.
* Otherwise a valid entry of the set hits when its tag and trunk match, its
  member is below the trunk's member count, and it has not aged out. Where
  more than one way hits, the lowest is taken. The frame goes to the bound
  member with flag hit. Its age is set to the epoch counter and its frame
  count is increased.
* On a miss, the lowest free way (invalid, or aged out) is bound to the member
  with the most credit, with flag bound.
* On a miss with no free way, the member comes from the static hash, with flag
  static, and the table is not written.

An entry has aged out when (epoch - age) mod 256 is greater than the lifetime.
The member with the most credit is the one with the largest signed credit
among members 0 to count - 1, the lowest index winning a tie. The static
member is s = CRC bits 25:24 reduced to the member count: 0 for one member, s
bit 0 for two, s for four, and for three s, or 0 when s is 3.

Every decision except no_route debits one credit from its member, and sets
its member's deskew time when it leaves.

5.2 Order and deskew
--------------------

A frame arrives at the far end at its departure from ``dec{n}`` plus its
member's deskew offset. Within one lane, frames of one trunk and VC arrive in
the order in which the lane read them. Frames of one trunk and VC on the two
lanes are not ordered against each other.

Every routed frame, hits included, leaves only when it is the oldest queued
frame of its trunk and VC in the lane, no earlier frame of that trunk and VC
on a member with a larger offset is still between the release queue and the
port, and its arrival lies after its deskew limit. The limit is the latest
live deskew time of the row when the frame is enqueued, raised by each later
departure of the same lane on that row.

A routed frame passes the release queue without entering it only when it is
a hit that meets these rules as it reaches the queue, with nothing of its
trunk and VC queued in the lane, and no queued frame is released in the same
cycle. Every other routed frame takes an entry, and reaches the decision FIFO
at the earliest two cycles later than a frame that passes. A no_route frame
is never held. It passes, or takes an entry that is eligible at once.

Without contention and without deskew hold, a descriptor is written into the
decision FIFO at most 13 core cycles after it is read from the ingress FIFO,
whether it passes the release queue or takes an entry.

5.3 Reset at the ports
----------------------

While a domain's reset, or the reset of the far side of a FIFO, is in effect,
the ports behind it show ready 0 and valid 0. After rst_core_n the tables are
cleared over 128 core cycles (STATUS.sweep) and ``ing{n}_ready`` and
``crd_ready`` stay 0 until the sweep ends. Register and counter values after
each reset are in the specification.

6 Where requests meet
=====================

The outcome of every case in which two requests meet on one address or
resource is given below, or the order is stated to be free.

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
AXI write against a lane's read of the same      A lane stage that reads the register in the core cycle that starts
register                                         at the clk_cfg edge of the write, or later, sees the new value.
                                                   Earlier stages keep the old value. One write is never seen in part.
AXI read and write of one register together      The read returns the value before the write.
Both lanes on one credit row in one cycle        Both decisions use the same credit view and may pick the same
                                                   member. Both debits are applied.
Both lanes on one credit row in following cycles The later decision sees the earlier one's debit.
A return and a debit on one row                  Both are added into one net change, which is then saturated, so
                                                   their order is free.
A lookup against a pending write-back of the     The lookup sees the pending entry, so two frames of a new exchange
same set                                         bind once.
A table debug read against lookups               The debug read takes the macro's read port for one core cycle, and
                                                   the lane or the credit unit waits that cycle. It returns the word
                                                   as stored at its read; a write in the same cycle is not seen.
Two departures on one row from both lanes        The later deskew time is kept; the order between lanes is free.
DBG_CTRL written while STATUS.dbg_busy is 1      The write is ignored.
================================================ ==================================================================
