.. ===========================================================================
.. spec.rst : Tacora-TRK block specification
.. ===========================================================================

==========================
Tacora-TRK specification
==========================

1 Design
========

Tacora-TRK selects a trunk member for every frame that leaves one 16-port
group of a 64-port 64GFC Fibre Channel switch. The chip carries four
instances. The block is one flat level, ``tacora_trk``, with seven
``fakeregfile_128x64`` macros. Ports, word formats and registers are given in
the Tacora-TRK interface, and this document does not repeat them.

1.1 Lanes and order
-------------------

Two lookup lanes each take one descriptor per clk_core cycle from their own
ingress FIFO. A lane hashes the exchange (s_id, d_id, ox_id) with its seeded
CRC, routes the domain to a trunk, looks the exchange up in its own 4-way,
512-entry exchange table and picks a member. A hit keeps the bound member. A
miss binds the member with the most credit, and a miss on a full set takes the
static hash. A trunk in frame-level mode picks by credit for every frame. The
decision then goes through the lane's release queue, which holds it until the
member's deskew offset puts its arrival behind every earlier frame of the same
trunk and VC in the lane. The decision leaves through the lane's decision FIFO
as a 64-bit word.

The ingress cluster places ports 0 to 7 on lane 0 and ports 8 to 15 on lane 1,
so every frame of one exchange uses one lane (Tacora-TRK interface, section
2.1). Order is guaranteed for the frames of one trunk and VC within one lane,
hits included, which covers every exchange. Frames of one trunk and VC on the
two lanes are not ordered against each other. The deskew times are shared by
both lanes, but a frame compares only against the times that existed when it
was enqueued and against later departures of its own lane. Traffic on the
other lane can therefore delay a frame but never hold it without bound.

A credit row is the pair (trunk, vc), and the row index is {trunk, vc}. There
are 16 trunks of up to four members and 8 VCs, so 128 rows.

1.2 Units
---------

Each unit below is one module in one file of the RTL. The release-queue depth
is the parameter ``RQ_DEPTH`` of ``tacora_trk`` (20 by default, 8 to 20
allowed), passed down to both lanes. The rate of section 8.8 is stated at the
default of 20, where it holds over 128 rows and is missed over 64 rows and for
runs of frames of one exchange (section 8.8). A smaller depth refuses more
descriptors, as section 8.7 gives. At 8 entries the sustained workload reads
1982.25 to 1992.35 descriptors per 1,000 clk_port cycles over 128 rows and
1912.25 to 1942.90 over 64 rows (run W2 of the run record Sustained rate
over many seeds).

====================== ========== =================================================================
Module                 Clock      Content
====================== ========== =================================================================
tacora_trk             all        wiring, reset synchronizers, root clock gates, cycle count, epoch
tacora_async_fifo      two        Gray-pointer FIFO, 8 entries in flops (ing0, ing1, crd, dec0, dec1)
tacora_lane            core       lane pipeline and its stage registers, two instances
tacora_hash            core       seeded CRC-32 over s_id, d_id and ox_id
tacora_route           core       domain to trunk from the 256-entry route table
tacora_xtable          core       two macros, 4-way compare, member mux, replacement, forwarding
tacora_select          core       last credit correction, most-credit member, static member
tacora_release_queue   core       RQ_DEPTH entries, deskew hold, release buffer, in-flight records
tacora_credit          core       debit and stamp registers, pending-change store, age flags, row
                                  update, three credit copies
tacora_config          cfg        AXI4-Lite slave, registers, counters, table debug read
tacora_sram_128x64     core       wrapper of one fakeregfile_128x64
tacora_clock_gate      any        wrapper of ICGx1_ASAP7_75t_R
tacora_sync            any        two-flop synchronizer
tacora_reset_sync      any        three-flop reset synchronizer
====================== ========== =================================================================

1.3 Pipeline
------------

The lane pipeline is counted from the ingress FIFO read. Each stage takes one
clk_core cycle, and the stages are listed below.

===== ======= ===========================================================================
Cycle Stage   Work
===== ======= ===========================================================================
1     RD      ingress FIFO read (first word fall-through) into the descriptor register,
              seed part of the CRC registered
2     HASH    key part of the CRC, route table read
3     CFG     trunk mode, member count, offsets and ports, row index, and the exchange and
              credit-copy read addresses registered into the macros
4     LOOK    macro data merged with the exchange writes that the read missed, tag and
              trunk compare, credit word merged with the row written at the read edge,
              pending departures of the row sampled
5     CORR    exchange write of the cycle merged, age and member checks, free ways, latest
              live time of the row, pending debit counts of the row sampled
6     PICK    last merges, hit and free way, credit compare, member choice, deskew limit
7     POST    debit sent, exchange entry written back, decision word, egress port and
              offset selected by the registered member, stamps of the cycle added to the
              limit
8     RQ      release-queue enqueue, or a frame that passes the queue (section 1.9)
              loaded into the release buffer
9     GRANT   oldest stored frame that is eligible in the next cycle registered as the
              grant
10    REL     granted frame loaded into the release buffer
11    WR      oldest word of the release buffer written into the decision FIFO
===== ======= ===========================================================================

A frame that passes the queue (section 1.9) skips GRANT and REL and is
written into the decision FIFO at the end of cycle 9. A frame that takes an
entry is written at the end of cycle 11 at the earliest, because a new entry
is first granted in the cycle after its enqueue.

PICK holds, and every stage before it with it, when POST holds, or when the
frame's row already has 12 pending debits on one member (section 1.5). POST
holds while the RQ slot holds, and the RQ slot holds while the release queue's
enq_ready is 0. enq_ready is a register. It falls when no entry would be free
in the next cycle, and it counts a word enqueued in the current cycle as
stored even when that word bypasses the queue, so the slot can wait one cycle
with an entry free. Both hold terms of PICK therefore start from flops. A
table debug read of the lane's exchange macros takes the CFG read for one
cycle, which holds RD to CFG and sends a bubble into LOOK (Tacora-TRK
interface, section 6). REL holds while the release buffer is full or all 12
in-flight records are in use (section 1.10), and the buffer holds while the
decision FIFO is full. During the table sweep RD reads nothing. A held stage
keeps merging the exchange writes, row writes, debits and stamps of every
cycle, so the view at PICK is exact when the frame moves. STALL{n} counts the
cycles in which PICK held. In the sustained workload PICK holds only while
the release queue is full. Over 128 rows that almost never happens, and over
64 rows the reference model gives at most 0.11% of the core cycles at 20
entries (section 8.7).

1.4 Exchange table
------------------

Each lane owns 128 sets of four 32-bit ways in two macros, a holding ways 0
and 1 and b holding ways 2 and 3, read together at one address. The entry
layout is given in the Tacora-TRK interface, section 4.3. An entry holds the
valid bit, a 12-bit tag, the trunk it is bound on, the bound member, the epoch
of its last frame and a frame count that saturates at 31.

A way hits when it is valid, its tag and trunk match the frame, its member is
below the trunk's member count, and it has not aged out. LOOK compares tag and
trunk, and CORR checks member and age, each starting from registers. Because
the trunk is part of the match, two exchanges that alias in set and tag on
different trunks never share an entry. Two that alias within one trunk share
its member, which keeps their order. An entry has aged out when (epoch - age)
mod 256 is greater than the configured lifetime. The epoch counter advances
every epoch_len + 1 core cycles (AGE_CTRL), and a shorter epoch_len takes
effect at once.

A way whose member lies at or above a reduced member count neither hits nor is
free, so the exchange binds again, and once the count is restored two ways of
the set can hit with different members. Where more than one way hits, the
lowest is taken. On a hit the hit way is written back with the new age and
frame count. On a miss the lowest free way (invalid or aged out) is bound to
the member with the most credit, with a frame count of 1. A miss on a full set
uses the static member and writes nothing. A trunk in frame-level mode neither
reads nor writes the table.

The write is made in POST, one cycle after PICK. The macro read at the end of
CFG misses the write that lands at the same edge, since a same-edge read
returns old data, and it misses every write that lands while the frame is in
LOOK, CORR or PICK. LOOK therefore merges the write of its read edge and the
write of its own cycle, and CORR and PICK each merge the write of their own
cycle. A frame so sees every write of the frames ahead of it, three in all,
and two frames of a new exchange bind once. The model of the pipeline found
that all three are needed (section 9.3).

1.5 Credit table and pending-change store
-----------------------------------------

The credit table holds, for each row, four members of 8-bit signed credit and
an 8-bit deskew time. It is kept in three identical macro copies. ct0 and ct1
are read by lanes 0 and 1 at CFG, and ctu is read by the credit unit. The
credit unit writes all three with the same word in the same cycle.

Changes reach the credit unit faster than one row can be written. In one core
cycle they are up to two debits and two departure stamps from the lanes and
one credit-return word. The pending-change store holds one entry for every row
(128, in flops), so no change ever waits for storage. An entry holds a 4-bit
debit count for each member, the latest pending departure time of the row, a
bit for each member that departed since the last row write, and a dirty bit.
Each member of each row also has its two age flags (section 1.8). Credit-return
words do not enter the store. They wait in a two-word buffer and are applied
by the row write itself.

The credit unit registers the changes of both lanes before they enter the
store. Their timing is given below, with p the PICK cycle of a decision and s
the cycle in which a release queue presents a stamp.

====== ================================================== ========= ======================
Change Step                                               Cycle     Enters the store
====== ================================================== ========= ======================
debit  lane debit register (sent)                         p + 1
debit  credit unit debit register                         p + 2     at the end of p + 2
stamp  release-queue stamp register, row time read and    s
       ranked
stamp  credit unit stamp register, merge with the row     s + 1     at the end of s + 1
       time
====== ================================================== ========= ======================

The row time of a stamp is read and ranked in the cycle the stamp arrives, and
the merge of that cycle is forwarded when both fall on one row. A rank taken
one or two cycles early compares exactly as one taken in the merge cycle,
because a live time never ranks below 58 or above 225, where the window of
section 1.8 would wrap.

The credit unit writes one row per cycle in three steps, each one cycle long.

* Select (cycle c - 1) takes a row with 8 or more debits on a member first,
  then the row of the oldest waiting return word, then the next dirty row of a
  scan pointer. The row with 8 or more debits is found one cycle ahead from the
  store, leaving out the rows in the select and snapshot steps, so the select
  starts from flops. A row found late costs only a slot, since every snapshot
  is exact. A word read from the credit-return FIFO in core cycle r is
  written with its row at the end of cycle r + 3, one cycle later for each
  word ahead of it in the return buffer and for each cycle in which another
  row with 8 or more pending debits on a member, or a debug read of the
  credit table, takes the select.
* Snapshot (cycle c) reads the row from ctu and moves the row's entry into the
  update, clearing it at the end of c, so every change is either in that
  snapshot or still in the store.
* Write (cycle c + 1) forms the returned counts less the debit counts beside
  the ctu data, adds them to each member's credit, saturates the sum at -128
  and +127, sets the time of every departed member to the row's pending time,
  and writes ct0, ct1 and ctu together at the end of c + 1. A row read at the
  edge of its own previous write takes that write's word instead of the macro
  data, which is old.

Giving every departed member the row's latest pending time can only make a
member's time later, which only delays frames, and the row's limit is the
latest live time of its members in any case.

A lane whose frame at PICK sees 12 pending debits on a member of its row,
counting the debits still in the two registers, holds until the row has been
written. The sample holds every debit sent before the PICK cycle, so a frame
that passes sees at most 11, and the debits of the PICK cycle and of the
following cycle add at most 4, so a count never passes 15. In the sustained
workload a row gathers about two debits between two of its writes, and the
hold does not occur.

1.6 Credit rules
----------------

Credit follows the rules below.

* Every decision except no_route debits one credit from its member. The debit
  is sent in the cycle after PICK. A hit is debited like any other decision.
* A credit-return word adds its unsigned count to each of the four members of
  its row.
* The row write applies the net change of all debits and returns since the
  last write, then saturates at -128 and +127. The order of a return and a
  debit on one row is therefore free.
* Credit is compared as a signed number, so debits taken below zero are kept.
* After the table sweep every member has credit 0. The transmit side grants
  credit by returns, and never takes a member above +127 counting every
  decision sent on it (Tacora-TRK interface, section 2.3).

Credit is exact while it stays within -128 and +127. It leaves that range only
when more than 128 decisions beyond the granted credit are outstanding on one
member.

1.7 Selection
-------------

The credit view used at PICK is built from the credit copy read at CFG. LOOK,
CORR and PICK each replace it by the word of a row write that landed at the
edge that began their cycle, the first of these being the read edge, whose
write the macro read misses. A held PICK keeps doing so. PICK subtracts the
row's pending debit counts, sampled from the store in the cycle before PICK,
and the debits that both lanes sent in that sample cycle and in the cycle
before it, which the store does not hold yet because the credit unit
registers a debit for one cycle (section 1.5). The lane takes the debits of
the sample cycle from both lanes' debit registers and those of the cycle
before from its own copy of them, which equals the credit unit's debit
register. PICK then subtracts the debits that both lanes send in the PICK
cycle itself, and the view saturates at -128. A held PICK samples again in
every cycle. For a frame at PICK in cycle t, every debit sent up to cycle t
is therefore counted exactly once. A row snapshot cleared at the end of cycle
t - 2 or earlier is in the credit word, and one cleared at the end of t - 1 or
later is in the sample.

A debit is sent in the cycle after its PICK, so both lanes at PICK in one
cycle use the same view and may pick the same member, and a frame at PICK
sees the debit of every frame that left PICK in an earlier cycle. A return
enters the view when its row write lands. These correction windows were found
by the model of the pipeline, which shows a missed debit without the PICK step
and a missed row write without the merge of the read edge (section 9.3). The
debit register of the credit unit moved the sample window by one cycle, and
the testbench, run with the debits of the earlier cycle left out of the
sample, fails 8 of its 11 runs on the member choice.

The member with the most credit is the one with the largest signed credit
among members 0 to count - 1, the lowest index winning a tie. The static
member and the hash are defined in the Tacora-TRK interface, section 5.1. A
domain without a valid route, or routed to a trunk without members, is
decided with flag no_route, takes no debit and sets no deskew time.

1.8 Time base and deskew times
------------------------------

One 8-bit cycle count, ``now``, serves both lanes and the credit unit. It
advances at every clk_core edge, sits in the top on an ungated branch of
clk_core, and clears with rst_core_n. The epoch counter sits beside it on the
same branch.

Times are compared modulo 256 by the rules below.

* A limit L lies ahead of ``now`` when (L - now) mod 256 is below 64.
* An arrival A is after a limit L unless (L - A) mod 256 is below 64.
* Of two live times, the later one has the larger value of
  (T - now + 192) mod 256.

A plain signed compare of two times is wrong, because two live times can lie
up to 163 cycles apart. The model of the pipeline states "a after b" as
(a - b) mod 256 between 1 and 224, which gives the same result as the rules
above for every limit that lies at most 31 cycles ahead.

A member's deskew time is live while at least one of its two age flags is
set. Both flags are set when a stamp for the member reaches the credit unit.
Every 64 core cycles, when bits 5:0 of ``now`` return to 0, all flags shift by
one place toward clear, so a time stays live for 64 to 128 cycles after its
last stamp. A new stamp replaces an expired time. Otherwise the later time is
kept. The shift is driven by an age tick, a register loaded while bits 5:0 of
``now`` are 62. The credit unit's gate stays open while any flag is set or the
tick is high, so the tick is exact and the flags always expire on time.

A time is written at most 31 cycles ahead of ``now`` and expires within 128
cycles of reaching the credit unit, which takes a cycle or two after the
stamp is made. A live time therefore lies between now - 132 and now + 31, and
an old time never appears inside the 64-cycle window ahead of ``now``.

1.9 Release queue and deskew
----------------------------

Every routed frame goes through its lane's release queue. On its way there the
frame gathers its limit, the latest deskew time of any member of its row that
is live and has not yet passed. LOOK samples the row's pending departure time
from the store and takes the stamps still on their way to it, from the credit
unit's stamp register and from both lanes. CORR adds the committed times of
the row's live members from the credit word. Every later stage, POST and the
RQ slot included, adds the stamps of both lanes made in its own cycle. The
limit is fixed when the frame enters the release queue. After that it changes
in two ways only. A departure of the same lane on the same row raises it to
the later of the two times and makes it live. A limit that no longer lies
ahead of ``now`` is dropped, so a stall longer than 256 cycles never makes an
old limit look new. Departures of the other lane never change it. The model of
the pipeline found that a departure seen while a frame is at PICK or in the RQ
slot must reach its limit (POST, which the model does not have, does the
same), and it found both the capture rule and the drop. Taking the latest of
all live times is ambiguous in 8 bits, and a queued limit that is kept after
it passes wraps during a long stall and lets the frame behind a slow one leave
early (section 9.3).

A queued frame is eligible when all three conditions hold:

* it is the oldest queued frame of its row in the lane,
* no earlier frame of its row on a member with a larger offset is still in
  flight in the lane, that is, in the release buffer, the decision FIFO or
  the output stage, and not yet seen to transfer at dec{n},
* its arrival, now plus its own offset, is after its limit, or its limit is
  not live.

Eligibility, once reached, is kept. REL releases the oldest eligible frame in
the queue, one per cycle, while the release buffer has room and an in-flight
record is free. A hit that is eligible when it reaches RQ, with nothing of its
row queued in the lane, passes to the release buffer without taking an entry
when no queued frame is released in the same cycle. Every other routed frame
takes an entry. A frame that is eligible at once but takes an entry is granted
in the next cycle and leaves at the REL after it, so it gains two cycles of
latency and keeps its order. A hit on the same member as the lane's previous
frame of its row is held only when the row's limit, which can include a
departure of the other lane, lies ahead of its arrival, and then for 31 cycles
at most. A no_route frame is never held. It passes at once, or takes an entry
that is eligible at once, and it may pass queued frames.

While the decision link runs, a frame that is the oldest of its row waits at
most for the largest offset difference of its trunk (31 cycles) plus the
lateness of the stamp (section 1.10), about 35 cycles.

1.10 Departure tracking
-----------------------

A frame departs when its word transfers at dec{n} (valid and ready at a
clk_port edge). The output stage counts completed transfers in a 4-bit Gray
count on the ungated clk_port branch, from registered copies of dec{n}_valid
and dec{n}_ready, one port cycle after the transfer. The core synchronizes the
count with ``tacora_sync`` and converts it to binary. Each lane keeps an
in-flight record (routed, row, member, offset) for every word from its load
into the release buffer until its departure is seen. There are 12 records,
which cover the release buffer (2), the decision FIFO (8) and the output stage
(2). A word that has transferred keeps its record until the count shows it,
and REL holds while all 12 records are in use.

Each advance of the synchronized count retires the oldest in-flight record.
For a routed word the lane sends the credit unit a stamp with time now +
offset, and raises the limit of every queued frame of its row in the same
cycle. The core sees a transfer two to five core cycles after it happens (one
port cycle for the count register and up to three core edges for the
synchronizer), so the stamp is late and can only delay the next frame. The
count can advance by two between core edges, and the records are then retired
one per cycle, so at most one stamp leaves each lane per cycle.

1.11 Decision output
--------------------

A lane's release buffer holds two words and writes the older one into the
decision FIFO whenever the FIFO has room. Its fill count is a register, so the
FIFO's full flag, which comes late from the read-pointer synchronizer and the
reset, reaches only the buffer pointers and not the release select. The
decision FIFO feeds a two-entry skid buffer on the ungated clk_port branch,
which drives dec{n}_valid and dec{n}_data from flops. The input dec{n}_ready
drives the load enable of that buffer and the decision FIFO read directly, so
one word can transfer in every clk_port cycle. It is one of the three inputs
that act without a pin register (Tacora-TRK interface, section 1).

1.12 Configuration
------------------

The configuration registers are clocked by clk_cfg and read by the core as
timed paths across the 2:1 boundary (section 2.2). Each register is read by a
frame in one stage only and then carried, so a frame sees one consistent copy
of it. RD reads HASH_SEED{n}, whose part of the CRC is registered at the end
of RD, HASH reads ROUTE, and CFG reads TRUNK_CFG, TRUNK_PORTS and the lifetime
and samples the epoch counter. The seed part is registered at every edge, so a
frame held in HASH takes the seed of the cycle before it leaves HASH. A stage
that reads a register in the core cycle that starts at the clk_cfg edge of the
write, or later, sees the new value.

The AXI4-Lite slave registers every input at the pin and answers with the
fixed timing of the Tacora-TRK interface, section 4.1. A write whose address
and data are both valid at clk_cfg edge k transfers at edge k + 2, and the
register takes the new value at that edge, so a lane stage that starts at
edge k + 2 or later sees it. A read whose address is valid at edge k
transfers at edge k + 2, where the read data register takes the value.
cfg_bready and cfg_rready act on the response flops without a pin register,
so that a master holding them at 1 takes each response once.

Counters live in ``tacora_config`` but count on clk_core. Each event is
registered once before it reaches its counter, because the counters sit far
from the lanes, and the port decode of PORT_DESC{p} is registered as well.
Each counter steps at the core edge given below.

==================== ==================================================================
Counter              Steps at
==================== ==================================================================
DESC{n}, MISROUTE{n} second core edge after the ingress FIFO read edge (the end of RD)
PORT_DESC{p}         third core edge after the ingress FIFO read edge
HIT{n} to NOROUTE{n} second core edge after the end of PICK
STALL{n}             second core edge after the end of each cycle in which PICK held
CRD_WORDS            first core edge after the row write that applies the return word
==================== ==================================================================

A counter is split into four bytes, and the carry into each upper byte comes
from registered flags of the bytes below it, so the value is exact in every
cycle and a read returns the count as it stands at the read edge. CNT_CLEAR
reaches the counters as a pulse one clk_cfg cycle wide, so it clears them at
two core edges (Tacora-TRK interface, section 4.1). The table debug read is a
four-phase handshake (dbg_req from clk_cfg, dbg_ack from clk_core) across the
same boundary, and the core holds dbg_data stable while dbg_ack is 1.

2 Clocks and modes
==================

2.1 Clocks
----------

The block has three functional clocks and the scan shift clock. Their SDC
names and limits are given below.

========= ========== ========== ============== ============= ===============================
Clock     Frequency  Period     Setup uncert.  Hold uncert.  Source
========= ========== ========== ============== ============= ===============================
clk_core  1.125 GHz  888.8 ps   26.7 ps        8 ps          chip PLL
clk_cfg   562.5 MHz  1777.6 ps  53.4 ps        8 ps          divide-by-2 of the chip PLL
clk_port  850 MHz    1176.4 ps  35.3 ps        8 ps          port-cluster PLL, asynchronous
clk_scan  100 MHz    10000 ps   300 ps         8 ps          tester, shift mode only
========= ========== ========== ============== ============= ===============================

Setup uncertainty is 3% of each period. Derates are 5% early and late on cells
and nets, and 10% on the macros, which have only a typical view. Figures that
rest on the macro's timing are estimates for that reason.

2.2 The 2:1 relation
--------------------

clk_cfg is divided from the same PLL as clk_core and is edge-aligned with it
at the block pin. The SDC creates both on their own pins with aligned
waveforms, and the sign-off configuration lists them as related clocks. A path
from clk_cfg to clk_core is captured at the next core edge, one core period
(888.8 ps) after launch. A path from clk_core to clk_cfg launched on the core
edge between two cfg edges has one core period too. Hold is checked at the
common edge, so the insertion delays of the two trees must match within the
hold margin, and this boundary takes part of the hold-cell budget.

2.3 Crossings
-------------

Every crossing between clk_port and the core clocks is one of those below.
The SDC bounds each with set_max_delay -ignore_clock_latency and
set_false_path -hold.

===================== ============== ============================================ ========
Crossing              Direction      Structure                                    Bound
===================== ============== ============================================ ========
ing0, ing1 FIFOs      port to core   Gray pointers through tacora_sync, 96-bit    888.8 ps
crd FIFO              port to core   Gray pointers through tacora_sync, 64-bit    888.8 ps
dec0, dec1 FIFOs      core to port   Gray pointers through tacora_sync, 64-bit    888.8 ps
departure counts      port to core   4-bit Gray count through tacora_sync         888.8 ps
FIFO reset sequencing both           open flag of each side through tacora_sync   888.8 ps
ingress block         core to port   reset or sweep level through tacora_sync     888.8 ps
reset inputs          pin to domain  tacora_reset_sync in each domain that uses   888.8 ps
                                     the reset
===================== ============== ============================================ ========

The bound is the shorter period of the two clocks, so a Gray pointer never
shows two changes at once and FIFO data settles before its pointer is seen.
No chain of scan flops ends on the first stage of a synchronizer.

2.4 Modes
---------

The two modes are ``func`` and ``shift``. In shift the chip's test clock
controller drives clk_scan on clk_core, clk_cfg and clk_port together, and
scan_en is 1 by case analysis. Every clock gate, root or leaf, takes scan_en
on its test enable, so every flop shifts. The block has no internal clock
mux. In functional mode scan_en is 0.

2.5 Scan chains
---------------

The scan flops (SDFHx1) form eight chains from scan_in[n] to scan_out[n], with
a BUFx4 at each port. The flop count and chain length of the layout that is
handed off are given in the Tacora-TRK integration notes, section 4. The flops
are ordered along a Hilbert curve over the core, the clk_port flops first,
then clk_core and clk_cfg, each domain running the curve in the direction that
starts where the last one ended, and the order is cut into eight equal parts.
Two chains pass from one clock tree to another, and each passage has a DLLx1
lockup latch on the launching flop's clock. The latch is open while the clock
is low, so it adds no shift cycle and holds the launched bit through the next
rising edge on the far tree. The stages of every synchronizer stay next to
each other in their own order, so a first stage feeds only its second stage
and no chain ends on a first stage.

SDFHx1 has only the QN output, so each flop inverts. A bit shifted into a
chain of L flops leaves it L cycles later, inverted when L is odd. In
functional mode scan_in and scan_out are bounded to one core period like the
other asynchronous paths, and in shift they have tester budgets of a third
of the shift period.

3 Resets
========

3.1 Structure
-------------

Each domain has its own active-low reset input (rst_core_n, rst_cfg_n,
rst_port_n), asynchronous to every clock. A three-flop ``tacora_reset_sync``
turns it into a synchronous active-high reset, because the kit's scan flops
have no asynchronous reset. The raw input feeds the first flop, so the clock
must run while the input is low. No flop has an asynchronous reset, and every
flop resets synchronously or carries no reset. rst_core_n and rst_port_n are
each synchronized in both clk_core and clk_port, and rst_cfg_n in clk_cfg.

Each side of every CDC FIFO is held in reset by its own domain's reset or by
the other domain's reset, synchronized locally. That OR also goes into the
gate enables on both sides of the FIFO, so a FIFO is cleared even when one
side's clock was gated. A side clears its pointer only after the far side
reports that it has stopped, so the far side never acts on the pointer jump.
The read side reopens first. The write side reopens when it sees the read
side open with both the read pointer and the departure count at zero. This
sequencing runs on the ungated clock of each side.

A lane stays in reset while the write side of its decision FIFO is stopped,
so its in-flight records restart together with the FIFO and its departure
count after a reset of either domain. After rst_core_n the credit unit also
waits for both lanes, so the table sweep starts with the lanes running.

3.2 Each reset alone
--------------------

The state that each reset clears and what the ports show while it is in
effect are listed below. Ports behind logic in reset show ready 0 and valid 0
(Tacora-TRK interface, section 5.3). After rst_core_n or rst_port_n falls,
the link ports reach that state within six clk_port cycles, the time that the
synchronizers and the ready registers take.

=========== ================================================== ==============================================
Reset       Clears                                             Ports during the reset
=========== ================================================== ==============================================
rst_core_n  both lanes, release queues, in-flight records,     ing{n}_ready and crd_ready 0 until the sweep
            credit unit and pending-change store, cycle count, ends, dec{n}_valid 0, AXI usable
            epoch counter, counters, both sides of all five
            FIFOs, decision output stages, then the four
            exchange tables and the credit table by the sweep
rst_port_n  pin registers, ready flops, output stages,         ing{n}_ready, crd_ready and dec{n}_valid 0,
            departure counts, both sides of all five FIFOs,    AXI usable
            both lanes, release queues, in-flight records
rst_cfg_n   configuration registers to their reset values,     cfg_awready, cfg_wready, cfg_arready,
            AXI slave, debug request                           cfg_bvalid and cfg_rvalid 0
=========== ================================================== ==============================================

rst_port_n alone drops every descriptor, return word and decision held in the
FIFOs, the output stages and the lanes. The exchange tables, the credit table
and the pending-change store keep their contents, and the debits already sent
stay applied, so the transmit side must grant the credit of dropped decisions
again after its own reset. No stamp is made for a dropped decision, since it
never reaches the far end.

rst_cfg_n alone returns every register to its reset value, so every frame
decided afterwards is no_route until the routes are written again. The
counters keep counting. A debug read in progress is abandoned when dbg_req
falls, and the core then drops dbg_ack. A new debug read waits until dbg_ack
has fallen.

rst_core_n alone leaves the configuration registers as they are. A DBG_CTRL
write made while the core is in reset or sweeping is held as a request, and
the read is made after the sweep, so it returns the cleared word.

3.3 Table sweep
---------------

When rst_core_n ends, the sweep writes zeros to all 128 rows of the four
exchange macros and the three credit copies, one row per cycle, so 128 core
cycles. STATUS.sweep reads 1 from a few core cycles after rst_core_n falls
until the sweep ends. ing{n}_ready and crd_ready stay 0 until the sweep ends, so no
descriptor or return meets a table that is not yet clear. The sweep has its
own root gate, and the gates of the units whose macro clock pins it drives are
opened for its duration. A new rst_core_n restarts it.

3.4 Minimum lengths
-------------------

Each reset input must be held low for the number of cycles below, counted in
the slowest clock whose logic it must clear.

=========== ================ ================= ==========
Reset       Must clear       Slowest clock     Minimum
=========== ================ ================= ==========
rst_core_n  core, port sides clk_port          8 cycles
rst_port_n  port, core sides clk_port          8 cycles
rst_cfg_n   cfg              clk_cfg           8 cycles
=========== ================ ================= ==========

The figure is derived as follows. A low input is captured cleanly if it spans
two edges of the sampling clock, since the first flop of the synchronizer may
go metastable at one of them. The synchronizer then passes a reset whose
length equals the input's, less that cycle, three edges later. Inside a domain
the reset needs two edges, one for the root gate to open (its enable is
latched while the clock is low) and one for the synchronous clear. The far
side of each FIFO does the same through its own synchronizer of the same
input. A pulse that one domain saw and the other missed would leave a FIFO
side waiting for a far side that never stops, so the length is counted in the
slowest clock that must see it. Three cycles of that clock are enough, and
holding each FIFO side until both pointers are clear needs no further input
length. Eight cycles leave five cycles of margin, and the testbench applies
each reset at exactly that length, alone and together.

rst_cfg_n clears nothing on clk_core. The debug handshake recovers by itself
when dbg_req falls, and the counters are on rst_core_n. rst_core_n clears
nothing on clk_cfg.

4 Clock gating
==============

Clock gates sit near the roots of clk_core and clk_port, so an idle block
clocks only its ungated branches. The root gates are ``tacora_clock_gate``
instances, listed below with their enables. Each enable includes the
synchronized resets that act on the logic behind it, so a synchronous reset
always sees clock edges. Every one-cycle pulse that a unit sends is in its
enable too, so the pulse is cleared before the gate closes.

=================== ========= ===================================== ================================================
Gate                Clock     Drives                                Enable terms
=================== ========= ===================================== ================================================
lane 0, lane 1      clk_core  lane pipeline, release queue,         lane reset, ingress FIFO not empty or in reset,
                              in-flight records, ing read side,     any stage valid, release queue busy, its own
                              dec write side, xt{n}a/b, ct{n}.rclk  pulses, debits and stamps of either lane, sweep,
                                                                    debug read of its macros
credit unit         clk_core  debit and stamp registers,            credit unit reset, any dirty row, any age flag
                              pending-change store, age flags,      set, age tick, return words waiting or return
                              row update, crd read side, ctu,       FIFO not empty, debits and stamps of either lane
                              all three wclk                        and in its registers, row update in progress,
                                                                    sweep, debug request or acknowledge
table sweep         clk_core  sweep counter and row                 credit unit reset, sweep running
ing0, ing1 write    clk_port  FIFO storage and write pointer        word accepted at the pin register, side stopped
crd write           clk_port  FIFO storage and write pointer        word accepted at the pin register, side stopped
dec0, dec1 read     clk_port  FIFO read pointer                     FIFO not empty, side stopped
=================== ========= ===================================== ================================================

The FIFO activity terms come straight from the pointer synchronizers, without
a register, so an idle lane reads a new descriptor at the same edge as a lane
that runs.

The branches below stay ungated, so the first word after idle is never lost
and the time base never stops:

* pin registers and ready flops of ing0, ing1 and crd,
* the decision output stages and their departure counts,
* the FIFO pointer synchronizers, the activity detectors and the reset
  sequencing of each FIFO side,
* the cycle count ``now`` and the epoch counter,
* the reset synchronizers.

Registers loaded under an enable (release-queue entries, pending-change
entries, configuration registers) get leaf gates from synthesis on
ICGx1_ASAP7_75t_R. clk_cfg has no root gate. Because gated and ungated
subtrees are balanced coarsely by the tree builder, the skew between them is
the main hold cost of the gating, and the tree is built per domain to keep it
within 80 ps.

4.1 Clock trees
---------------

The trees are built in the clock-tree stage from the placed, stitched design.
The steps below keep the gates from adding tree levels of their own, and
keep the three trees at one mean latency and each within a window of its
latest register.

* A leaf gate that clocks registers only (scan flops and the chains' lockup
  latches) is cloned until each copy clocks at most 8 registers within a box
  of 30 um half-perimeter. The registers are halved across the longer side of
  their box until every group fits, and each copy sits at its group's centre
  on the original's enable and test enable. Registers of one enable can be
  spread over the die, and groups taken in placement order had stretched
  over 145 um. A gate
  with a lockup latch among its loads had been left whole, with a tree of its
  own, and its 96 registers were the latest of the die (trial T4).
* A leaf gate with up to 4 registers is an ICGx2 and with up to 8 an ICGx3
  (LVT), and drives its registers without a tree. Other gates are ICGx5 and
  drive a tree. Leaf clusters and gate sizes are chosen so that every clock
  pin stays within sign-off's clock-pin slew limit of 60 ps at TT.
* The macro clock pins are taken off before the tree. Afterwards each gets a
  BUFx12 of its own beside the pin, driven from the input net of the leaf
  buffer of the nearest register that its own gate reaches through tree
  buffers alone, so a macro is clocked with the registers that read and
  write it, and no register's leaf net carries a macro pin and its wire.
  Where that register hangs straight on the gate's net, the pin joins that
  net.
* clk_core and clk_port each get a BUFx16f beside their pin. Its net is the
  trunk to the root gates and to one BUFx12f that takes every other load of
  the port net (the ungated branch). Only the ungated nets, the nets behind
  the root gates and larger gates, and the clk_cfg port net are built into
  trees, so the trunk stays a single net.
* The tree buffers are SLVT BUFx8, BUFx12 and BUFx16f, at most 40 um apart,
  with leaf clusters of at most 20 sinks within 40 um, and the clock wires
  are estimated with the resistance and capacitance of M5.
* Below each root gate the builder makes one tree for the registers and one
  for the leaf gates, without counting the gates' delay. The children of each
  subtree root are balanced to the latest child mean by a chain of BUFx12
  ahead of each earlier child, in two passes.
* The subtrees of one clock are balanced at their roots. A chain of BUFx12
  is put ahead of each root gate or ungated buffer whose mean register
  latency lies below the latest one, in two passes.
* clk_cfg and clk_port get a chain of BUFx12 at their root, so that their
  mean register latency, taken over their register clock pins, matches that
  of clk_core. clk_cfg is timed with clk_core, and in shift all three trees
  carry one clock.
* Last, each leaf net whose earliest register arrives more than 45 ps before
  the latest register of its clock gets BUFx12 ahead of its driver, as many
  as bring that register into the window without taking the leaf net's
  latest register past the clock's latest.

In shift the three trees carry one clock, so its skew runs from the earliest
register of any tree to the latest, which are clk_core's. After routing, the
ECO stage (section 8.12) delays clk_cfg and clk_port at their root chains,
the single-load buffers from the clock pin, by taking those buffers to a
slower threshold voltage one step at a time from the pin (SLVT to LVT to
RVT), until the tree's earliest register lies within 76 ps of the latest
register of any tree at SS, 4 ps inside the 80 ps limit, and refuses a step
that takes the tree's latest register past 346 ps, 4 ps inside the 350 ps
insertion limit. The step changes no wire and is measured on the extracted
parasitics of the routed layout. A uniform delay of a whole tree leaves its
own skew and its port budgets, which count from its mean register arrival,
as they were, and moves only the paths between trees: clk_cfg to clk_core
setup, and hold from clk_core to clk_cfg and between the trees in shift.

The clock trunk stage (section 8.12) then routes the trunk nets of clk_core
and clk_port again on M6 and M7 alone. The tree builder does not build
those nets, so they carry no rule of their own and the route stage took
them like any clock net over M4 to M7: on the ECO database of run P17,
clk_core's trunk ran 108 um of its 138 um on M5, whose wire resistance is
about 19 ohm/um where M6 and M7 have 12 (the platform's layer values), and
lane 0's root gate read 34.9 ps of wire from the trunk buffer, which every
register behind it inherits. Every other wire stays as routed, and the
stage stops if a trunk keeps more than 5 um on any other layer once routed.

The swap stage (section 8.11) then takes the clock gates on the late
branches of clk_core to SLVT. Every gate on the clock path of a sink (a
flop or latch clock pin, or any macro clock pin, write clocks included)
that arrives later than 346 ps at SS takes its SLVT twin, which has the
same footprint and pins, so no wire changes, and the stage repeats this
until no sink is later or no LVT gate is left on the late paths. A round that
leaves hold worse than before the stage is undone. The tree buffers are SLVT
already, so the gates are the only cells of the late paths that the swap
can speed up.

After the tree the SDC is read again, so that the port budgets count from
the new mean register latency, and setup is repaired with propagated clocks.
Hold is then repaired twice. The first pass uses the func SDC with scan_en
left free, so the shift paths from each flop to the next SI pin are repaired
with the functional paths. The second uses the shift SDC, in which one clock
reaches all three trees, so the crossings of func, which have no hold check
there, become hold paths between trees.

Ahead of the second pass, a lockup latch that the tree builder left on a net
of the upper levels is moved down to the leaf net of its nearest buffer, and
every scan_en net with more than 24 loads gets a BUFx4f for each compact
group of at most 24 loads. scan_en is constant in both modes, so these
buffers change no timed path. The second pass reads a global route of the
placed cells. A path between two trees, or from a scan input, depends on two
trees' latencies, which routing moves apart by more than it moves a path on
one tree. The capture clock pins of such paths get 25 ps of hold uncertainty
on top of the SDC's 8 ps for this repair only, because run P13's layout read
its ingress FIFO to hash_desc paths 22.9 ps better on the global route than
extracted (+13.7 against -9.2 ps at FF).

4.2 Insertion and skew budget
-----------------------------

The limits are 350 ps of insertion delay and 80 ps of skew within each clock
at SS, with the SDC's derates and extracted parasitics. A clk_core register
behind a root gate and a leaf gate sees the stages below. The second column
is measured on the clock-tree database of run P10 (estimated parasitics, M5
clock wires, slow corner, record 'Clock-tree trials'), the third is the
budget that a tree must meet.

============================== ==================== ==================
Stage                          Run P10, SS          Budget, SS
============================== ==================== ==================
pin to root gate               150 to 170 ps        60 ps
root gate                      39 ps                35 ps
delay buffers below the root   66 ps (credit unit)  0 ps
distribution to leaf gates     130 to 190 ps        150 ps
leaf gate and leaf net         17 to 51 ps          35 to 45 ps
register clock pin, latest     452.7 ps             290 ps
============================== ==================== ==================

The ungated registers (1,355 of 14,395, the pin registers, synchronizers,
counters and reset sequencing) take the same budget, with a buffer of
matched delay in place of the root gate. The budget leaves 60 ps for the
routed wires and the later repair stages.

The table below gives the same stages on the routed layout of run P17,
with extracted parasitics at SS and the SDC's derates (5% late on every cell
and net delay of the clock path), for clk_core's latest register, a lane 0
register behind a leaf gate in the north-west corner. The third column is
the same path once the swap stage has taken its gates to SLVT, on run P17's
ECO database (record 'Run P18, clock gates on the late branches'), and the
fourth the same register once the clock trunk stage has routed the trunk
on M6 and M7 ahead of the swap (record 'Run P21, clock trunks on M6 and
M7').

============================== ============== ============== ============== ==============
Stage                          Run P17, SS    Gates SLVT, SS Trunk M7, SS   Budget, SS
============================== ============== ============== ============== ==============
pin to root gate               82.1 ps        82.3 ps        70.6 ps        60 ps
root gate (ICGx5)              43.7 ps        33.8 ps        31.5 ps        35 ps
delay buffers below the root   0 ps           0 ps           0 ps           0 ps
distribution to leaf gates     203.9 ps       203.8 ps       203.3 ps       150 ps
leaf gate and leaf net         38.2 ps        30.9 ps        30.9 ps        35 to 45 ps
register clock pin             367.9 ps       350.8 ps       336.3 ps       290 ps
============================== ============== ============== ============== ==============

The distribution runs through five tree levels from the centre of the die
to its north-west corner, and two of its wires (the 11-load net of the
fourth level, 24.8 ps, and the net into it, 15.3 ps) make most of its
excess. Once the gates are SLVT, the latest sink is ct0's write clock
(352.8 ps), whose own BUFx12 at the north edge hangs 37.1 ps of wire from
the credit unit's tree, below the chain of BUFx12 that balanced that tree
at the tree stage, and lane 1's xt1a read clock follows at 351.3 ps behind
lane 1's balancing chains. No gate is left on either path. The three
branches share only the trunk, and on M6 and M7 its wire to lane 0's root
gate falls from 34.9 to 22.5 ps and the slew at that gate from 107.1 to
72.5 ps, which also speeds the gate. The latest sink is then lane 1's xt1a
write clock at 341.8 ps, and ct0's write clock reads 337.6 ps.

Skew is budgeted as below. The figures for run P10 are the spread of the
group means or of the stage delay over the registers of clk_core.

============================== ========================== ==============
Source                         Run P10, SS                Budget, SS
============================== ========================== ==============
between subtrees (root gates   43 ps (group means 375.6   10 ps
and ungated branch)            to 416.7 ps)
leaf gate CLK pins within one  21 to 52 ps                30 ps
subtree
leaf gate delay over its load  27 ps (18.7 ps with one    15 ps
                               register, 45.7 ps with 16)
routing, estimate to extracted 20.6 ps (run P9)           15 ps
total                          105.2 ps estimated,        70 ps
                               125.8 ps extracted (P9)
============================== ========================== ==============

5 Memories
==========

The seven macros are the kit's ``fakeregfile_128x64``. Its facts used by the
design are given below.

================== ===========================================================
Property           Value
================== ===========================================================
Organization       1R1W, 128 words of 64 bits, bit write mask
Size               8.36 x 33.6 um
Pins               210 signal pins on the left edge in M4, supply pins on M4
Read               data 218 ps after rclk, typical view only
Setup and hold     50 ps on every input
Enables            ren_in and wen_in, active high
Same-edge access   a read and a write of one address at one edge return old data
================== ===========================================================

The kit's simulation model has other ports, so the project writes its own
model of ``fakeregfile_128x64`` with exactly the LEF's pins. Read data is
registered at rclk when ren_in is 1 and held otherwise. A write at wclk with
wen_in 1 changes the bits whose wmask_in is 1. ``tacora_sram_128x64`` wraps
it.

The instances and the clock tree of each pin are listed below.

======== ============== ================== ================== ==========================
Instance Table          rclk               wclk               Word
======== ============== ================== ================== ==========================
xt0a     lane 0 xtable  lane 0 gated       lane 0 gated       ways 0 and 1 of a set
xt0b     lane 0 xtable  lane 0 gated       lane 0 gated       ways 2 and 3 of a set
xt1a     lane 1 xtable  lane 1 gated       lane 1 gated       ways 0 and 1 of a set
xt1b     lane 1 xtable  lane 1 gated       lane 1 gated       ways 2 and 3 of a set
ct0      credit copy    lane 0 gated       credit unit gated  four members of a row
ct1      credit copy    lane 1 gated       credit unit gated  four members of a row
ctu      credit copy    credit unit gated  credit unit gated  four members of a row
======== ============== ================== ================== ==========================

Each clock pin hangs on the register tree of the unit that uses its data, so
the macro read and the registers that capture it are balanced. The write
clocks of ct0 and ct1 sit on the credit unit's tree, with the row update that
drives them.

6 Floorplan
===========

6.1 Regions
-----------

The floorplan follows the west-to-east data flow, with lane 0 in the north
half and lane 1 mirrored in the south half. The regions are placed as below.

=================================== ============================================================
Region                              Place
=================================== ============================================================
ingress and credit-return FIFOs     west edge, ing0 north, crd middle, ing1 south
hash, route, configuration read     west third of each lane band
xt0a, xt0b                          north edge, flush, pins facing the lookup logic between them
xt1a, xt1b                          south edge, mirrored
ct0, ct1                            north and south edges, east of the exchange pair, beside the
                                    selection stage
ctu and credit unit                 centre, between the lanes
release queues, decision FIFOs      east third, dec0 north, dec1 south
configuration registers, AXI slave  centre south, by the AXI pins
=================================== ============================================================

6.2 Outline
-----------

The outline is set from the first full synthesis of the RTL (run record Run
P1, first synthesis and placement). The floorplan removes ABC's buffers,
which placement repair replaces with buffers sized for placed wires, and
divides the remaining cell and macro area, 14,852 um2, by the starting
utilization of 53%. The core is square on whole rows and sites, 620 rows of
0.27 um and 3,100 sites of 0.054 um, so 167.4 x 167.4 um or 28,023 um2 at
53.0%. The run is compared below with the estimate that the outline was first
drawn from.

=============================== =================== ===========================
Item                            Estimate            Run P1
=============================== =================== ===========================
cells                           62,000              97,917 (89,600 without
                                                    ABC's buffers)
standard-cell area (um2)        10,315              13,445
seven macros (um2)              1,966               1,966
total area (um2)                12,281              15,411
core                            152.28 x 152.28 um  167.4 x 167.4 um
starting utilization            53.0%               53.0%
=============================== =================== ===========================

The estimate was the first figure of 50,000 cells plus about 12,000 for the
pending-change store, with every flop a scan flop and the other cells at a
mean of 0.08 um2. The mapped design has 58% more cells. An earlier mapping put
most of the excess in the credit unit, the release queues and the
configuration unit (section 8.6). The count lies 2,083 cells below the ceiling
of 100,000 cells, before the clock tree, hold repair and the retimed RTL are
added (section 8.10).

The outline followed the synthesized netlist at the starting utilization
until RTL freeze, and it has been fixed since at 172.8 x 172.8 um (640 rows
and 3,200 sites), 29,860 um2 of core, with a margin of 1.08 um to the die
on every side.

6.3 Macros
----------

Macros keep R0 or MY, so their M4 pins run east-west. Their placement is
given below.

======== ====== ============ ===============================================
Instance Edge   Orientation  Pins face
======== ====== ============ ===============================================
xt0a     north  MY           east, the lookup logic between xt0a and xt0b
xt0b     north  R0           west, the same lookup logic
ct0      north  R0           west, the selection stage of lane 0
xt1a     south  MY           east, the lookup logic between xt1a and xt1b
xt1b     south  R0           west, the same lookup logic
ct1      south  R0           west, the selection stage of lane 1
ctu      centre R0           west, the credit unit
======== ====== ============ ===============================================

Each macro has a hard halo of 1.08 um (four rows) on every side. On its pin
side a soft blockage follows, which keeps logic out in global placement but
admits hold and repair buffers. It is sized for five hold buffers on each of
the 144 input pins. That is 720 buffers, at the size of BUFx2 (0.0729 um2)
52.5 um2, on the 33.6 um pin edge, which at 60% density needs a strip of
2.6 um. Every row cut by a macro and its halo is either zero long, where the
macro sits flush with the core edge, or at least 14 um long, so every row
segment gets a tap (taps at most 25 um apart). ctu sits away from every edge
and keeps 14 um of rows on all four sides.

The macros' M4 pins lie half a track (24 nm) off the routing grid when a
macro's edge sits on the core edge. The floorplan therefore moves each macro
by the smallest shift that puts its pins on the M4 tracks, so the edge macros
stand 24 nm inside the core edge, in their halo, and ctu moves by 12 nm. The
floorplan check fails a macro with any signal pin off the tracks.

6.4 Pins
--------

The pins are placed by edge as below.

====== ========================================================== =====
Edge   Ports                                                      Pins
====== ========================================================== =====
west   ing0 (north), crd (middle), ing1 (south)                   262
east   dec0 (north), dec1 (south)                                 132
south  cfg_* (centre), clocks, resets, scan_en, scan_in, scan_out 129
north  none                                                       0
====== ========================================================== =====

The west edge holds 262 pins on 172.8 um, a pitch of 0.66 um.

Every input except the three clocks enters through a BUFx2 placed beside its
pin, inserted before the electrical repair of the placement stage. Clock
ports drive the root buffer of their tree.

7 Power grid
============

The grid runs from the M9 feed points down to the cell rails. Its layers are
given below.

====== ================================================================
Layer  Use
====== ================================================================
M1, M2 VDD and VSS rails along every row
M4     macro supply pins, joined to M5 by the macro grid
M5, M6 straps at a pitch of 5.4 um
M7     signals only, crossed by the stacked vias from M5 to M8
M8     power straps 1.2 um wide at a pitch of 10.8 um
M9     power straps 1.2 um wide at a pitch of 21.6 um, fed on M9
====== ================================================================

Signals use M2 to M7. Each M8 strap pair
sits in the gap between two M6 strap pairs, so its stacked vias reach M5. M8
runs at half the M9 pitch, so every macro row is crossed by three M8 pairs
and no band of the core is left without one. The via arrays from M5 to M8 use
a cut pitch of 0.078 um and at most eight rows of cuts, because their M6 pad
is as tall as the array and M6 may be at most 0.64 um tall. Those from M8 to
M9 use 0.114 um. Both pitches meet the kit's spacing rules. M8 and M9 get a layer resistance in
the flow's drop analysis, which otherwise stops on them.

Sign-off's drop analysis of run P10 reads 1.77% on VSS and 1.70% on VDD, both
at the xt0a macro, whose 6.9 mW (the workload's activity) enters the grid at
one node. The standard cells stay within 9.4 mV (1.34%), and the drop
gathers in the two macro rows and around ctu (record Run P10, bracket-free
input nets and a judged grid).

The static drop may be 2% of the supply on each rail, counted from the
bumps to the cell rails, with 3 mW for each macro at full activity. The
block's M9 pins are fed by the chip grid, whose drop adds to the block's
own, so the chip grid down to the M9 pins is given 0.5% and the block 1.5%,
from its M9 pins to the rails. Sign-off measures the drop against the 2% of
the whole path, and a target script (target-ir) holds its figure against
the block's 1.5%. The grid above misses that share: sign-off reads 1.9986%
on VSS, at ct0's read clock buffer, and 1.7294% on VDD, at xt0a, on run
P26's layout, by lane 0's macros on the north edge; xt0a is fed by one M5
strap of each net and its three stacks.

8 Sizes and margins
===================

The budgets below are estimates from the slow-corner library (SS, 0.63 V,
100 C) at RVT and from the macro's typical view. The first placement (run
record Run P1, first synthesis and placement) was made on the RTL before the
POST stage and the other repairs of section 1. Its timing at the slow corner,
with placement parasitics and ideal clocks, is given below.

=========== ======= ============== =================
Group       WNS ps  TNS ps         Failing endpoints
=========== ======= ============== =================
clk_core    -695.8  -1,541,003     5,353
clk_cfg     +162.3  0              0
clk_port    +267.9  0              0
path delay  +460.7  0              0
=========== ======= ============== =================

clk_core failed on structures that the hand budgets did not cover. The CRC
was mapped as a chain of 24 XOR gates from HASH_SEED (-696 ps), and the
pending-change store failed on the stamp merge (-640 ps), the row select
(-570 ps) and the debit counters (-253 ps). The lane stall, driven from the
release queue's entry state to every CORR and PICK register, failed by 389 ps,
and the 32-bit counters by up to 506 ps. The RTL now takes the seed part of
the CRC at RD, registers the debits and stamps in the credit unit, selects
the near row a cycle ahead, registers enq_ready, adds POST and splits the
counters into bytes (section 1). Two more rounds followed (run records Run
P2, placement of retimed RTL, and Run P4, second retiming with LVT repair):
PICK carries a held frame's debit count from registers, and the release
queue chooses its grant a cycle ahead. Placement repair may size cells into
LVT and SLVT. The present RTL places as follows (record Run P5, SLVT cells
in placement repair), with 2.3% of the cells in SLVT.

=========== ======= ============== =================
Group       WNS ps  TNS ps         Failing endpoints
=========== ======= ============== =================
clk_core    -27.4   -476           99
clk_cfg     +157.3  0              0
clk_port    +277.9  0              0
path delay  +520.5  0              0
=========== ======= ============== =================

Every clock lies within 5% of its period after placement. With the
parasitics of a global route, clk_core reads -50.0 ps.

8.1 LOOK stage
--------------

LOOK carries the macro read, the merge of the writes that the read missed and
the tag and trunk compare in one period. Its budget is given below.

============================================================ =========
Item                                                         ps
============================================================ =========
period                                                       888.8
setup uncertainty                                            -26.7
setup of the capturing scan flop                             -35.0
available                                                    827.1
macro read, 218 ps with 10% derate                           240.0
read data to the merge logic                                 25.0
merges of the read-edge write, the held view and the cycle's 120.0
write, three mux levels
tag and trunk compare, 16 bits and valid                     155.0
wire to the LOOK registers                                   40.0
5% derate on logic and wires                                 17.0
used                                                         597.0
slack                                                        230.1
============================================================ =========

The age test (an 8-bit modular subtract and compare), the member check and
the member mux sit in CORR and PICK, where they start from registers. PICK
then carries the longest logic of the lane, the credit view (subtract and
saturate, about 200 ps), the signed compare of every member pair (about 150
ps) and the member choice. The decision word and offset muxes (about 180 ps)
now sit in POST. By hand the stage keeps more than 210 ps of slack, but a
mapped estimate of the retimed lane (zero wire load, ideal clocks, no derate)
still misses by about 107 ps from PICK to the debit register and the
exchange write-back entry, through the pairwise compare of the credit views.
PICK is therefore open (section 8.10).

8.2 Credit row write
--------------------

The row update reads ctu, merges one net change and writes all three copies
in one cycle. Its budget is given below.

============================================================ =========
Item                                                         ps
============================================================ =========
period                                                       888.8
setup uncertainty                                            -26.7
macro write-data setup, 50 ps with 10% derate                -55.0
available                                                    807.1
ctu read, 218 ps with 10% derate                             240.0
forwarding of the row written at the previous edge           45.0
signed add of credit and 9-bit net change                    180.0
saturation to -128 and +127                                  70.0
write data to three copies, about 80 um with buffers         170.0
5% derate on logic and wires                                 23.3
used                                                         728.3
slack                                                        78.8
============================================================ =========

The deskew time merge runs beside the add and is shorter. The slack of about
80 ps must also cover the skew between ctu.rclk and the three write clocks,
which share the credit unit's tree. The retimed unit forms the net change
during the ctu read and decides the saturation by compares made beside the
add, which takes the 70 ps of saturation off the path. A mapped estimate of
it (zero wire load, ideal clocks, no derate) still leaves only about 0 to 80
ps before wires, so the row write is open (section 8.10).

8.3 Latency
-----------

The limit is 13 core cycles from the ingress FIFO read to the decision FIFO
write, without contention and excluding deskew hold. The pipeline of section
1.3 takes 11 for a frame that takes an entry and 9 for a hit that passes the
queue, so two cycles remain.
The two crossings of the Tacora-TRK interface, section 3, are outside this
count.

The testbench cannot see the FIFO read and write, so it bounds the latency
from the ports. It takes the earliest read that the ingress crossing allows
and the latest write that the first valid at dec{n} allows, which counts the
uncertainty of both crossings against the block. Its bound therefore reads 13
in the exchange, workload, 64-row and deskew runs, against the 11 cycles of
the pipeline. A further stage would meet the limit but fail the testbench
check, so it needs that bound reviewed first.

8.4 CDC FIFO depth
------------------

A FIFO must cover the pointer round trip at full rate. A word written at
clk_port edge t is read by the core at the third core edge at the latest, by
t + 3 x 888.8 = t + 2,666 ps. The freed slot is seen by the writer at the third
port edge after that read, by 3 x 1,176.4 = 3,529 ps later. The round trip is
6,195 ps, or 5.3 port cycles, so a writer at one word per port cycle needs 6
entries. The ingress and credit-return FIFOs have 8. Seen from the pin, the
pin register and the registered ready add a port cycle each, so the loop is
8,547 ps or 7.3 port cycles, which the 8 entries and the pin register cover,
and ready stays up in the sustained workload (section 8.8).

The decision FIFO sees the same round trip from the core side, 6,195 ps or 7.0
core cycles. The port drains at most 850 / 1,125 = 0.756 words per core cycle,
so 7 x 0.756 = 5.3 words are in the loop, and 8 entries suffice. The
departure count is 4 bits wide, and at most 12 words are tracked, so the
count never aliases.

8.5 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The time left
inside the block for each path is derived below.

================================ ========= =========== ======= ==========
Path                             Period    External    Uncert. Internal
================================ ========= =========== ======= ==========
ing*, crd_* inputs to register   1176.4    530         35.3    611.1
ing*_ready, crd_ready outputs    1176.4    530         35.3    611.1
dec*_valid, dec*_data outputs    1176.4    590         35.3    551.1
dec*_ready to skid buffer, FIFO  1176.4    470         35.3    671.1
cfg_* inputs and outputs         1777.6    710         53.4    1014.2
================================ ========= =========== ======= ==========

The dec{n}_ready path, 1176.4 - 470 - 35.3 = 671 ps, carries the input buffer,
a buffer tree to the 130 load enables of the skid buffer, and the Gray
increment and empty compare of the read pointer (about 450 ps together),
leaving about 220 ps. Every other port has only a buffer between pin and flop.

8.6 Pending-change store
------------------------

An entry of the store holds 4 x 4 debit bits, 8 bits of pending time, 4
departed bits and a dirty bit, 29 bits in all, and each row has 8 age flags
beside it. So the store has 128 x 37 = 4,736 flops. Each row carries about 55
cells of update logic (the debit increments of 0, 1 or 2, the row and member
decode of four sources, the time load and the age-flag shift), or 7,040 cells.
With the flops that gives about 11,800 cells, as planned. The read ports (the
16 debit bits and 16 time bits of each lane and the 28 bits of the snapshot,
each a 128-to-1 multiplexer) and the three row pickers add about 4,700 cells.
An early mapping of the RTL counts far more, about 34,600 cells in the credit
unit, of which about 4,700 are the store flops, 8,000 the debit counters,
8,800 the read ports (110 bits of 128-to-1 read in all) and 3,500 the age
flags. The store is therefore the first place to look for cells, but the age
flags stay per member (DR-14).

One entry per row sustains the rate because a change never waits for storage.
Every debit and stamp is added into the entry of its own row one cycle after
it arrives, from the credit unit's registers, whatever the number of active
rows, and the row write only has to
visit each dirty row before a debit count reaches 12. Return words take one
row write each, at most one per clk_port cycle, or 0.756 per core cycle, and
each of them also retires its own row. That leaves at least 0.244 writes per
core cycle for dirty rows in turn, so with all 128 rows dirty each is written
within 128 / 0.244 = 525 cycles. In that time a row gathers 1.51 x 525 / 128
= 6.2 debits on average, below the 8 that move it to the front, and the
return writes clear rows far more often than that. The reference model found
at most 92 rows dirty at once in the sustained workload over 100,000 cycles,
and no hold at PICK from the store (run K of the run record Release-queue
depth at 64 rows). The rate of the store does not depend on the number of
active rows. A run over 64 rows loads the release queue more (section 8.7),
not the store.

8.7 Release-queue depth
-----------------------

The queue holds the frames that wait for deskew and the backlog of a fully
loaded decision link. By Little's law its mean occupancy is the lane rate
times the mean wait, and at full rate a lane takes 0.756 frames per core
cycle. A frame waits at most about 35 cycles once it is the oldest of its row
(section 1.9), so a queue in which every frame waited that long would need
0.756 x 35 = 26 entries, above the allowed range. In the sustained workload
only a frame that follows a frame of its row on a larger offset waits, and
then for the offset difference plus the stamp lateness. The depth is therefore
set from the reference model's occupancy at the 31-cycle spread, with the
departure delay, the 12 in-flight records and the release timing of section
1.3 included.

At the target each lane's decision link is loaded fully, so a port cycle in
which the lane has no eligible word to send is lost and its word stays in the
lane. Once the release queue, the lane stages and the ingress FIFO are full,
every further lost cycle refuses one descriptor. A cycle is lost when the
oldest frame of every queued row is held by deskew, waiting for a slower
frame of its row to depart or for the offset difference after it. A queue of
64 entries absorbs all of them and reaches 25 entries over 100,000 cycles at
64 rows (run J below), so every allowed depth refuses descriptors over 64
rows in a long run, and every depth below 20 also over 128 rows.

The reference model's figures are those of the run record Release-queue
depth at 64 rows (runs H to K). Refused is per 10,000 port cycles, and the
figure is the mean over the seeds.

=============================== ======== ========== ========= =========
Run                             RQ_DEPTH Figure     Refused   Mean occ.
=============================== ======== ========== ========= =========
I, 128 rows, 24 x 10,000        12       1999.53    4.8       8.65
I, 128 rows, 24 x 10,000        16       2000.00    0         8.45
K, 128 rows, 4 x 100,000        16       2000.00    0.1       10.77
H, 64 rows, 24 x 10,000         16       1998.77    12.3      13.32
H, 64 rows, 24 x 10,000         18       1999.72    2.8       13.51
H, 64 rows, 24 x 10,000         20       1999.95    0.5       13.49
J, 64 rows, 4 x 100,000         16       1998.55    14.6      14.63
J, 64 rows, 4 x 100,000         20       1999.92    1.0       16.78
=============================== ======== ========== ========= =========

The RTL's figures come from the testbench's workload runs at many seeds,
each judged exactly over 20,000 port cycles after the warm-up (target-rate,
runs W1 to W4 of the run record Sustained rate over many seeds). Windows
counts the windows that refused at least one descriptor.

======== ======== ========== ========== ========= ============
RQ_DEPTH Rows     Mean       Lowest     Refused   Windows
======== ======== ========== ========== ========= ============
8        128      1986.66    1982.25    133.4     48 of 48
8        64       1927.12    1912.25    728.8     48 of 48
12       128      1999.50    1997.55    5.0       46 of 48
12       64       1990.07    1984.65    99.3      48 of 48
16       128      1999.99    1999.60    0.09      2 of 48
16       64       1998.63    1994.20    13.7      48 of 48
20       128      2000.00    2000.00    0         0 of 120
20       64       1999.89    1998.00    1.13      55 of 120
======== ======== ========== ========== ========= ============

The earlier sweep of the run record Release-queue depth, model sweep
released a stored frame one cycle after its enqueue and reused a freed entry
at once, so it kept each frame one cycle less than the RTL and gave 1999.5
over 64 rows where the RTL gives 1998.63 (run W4).

Over 64 rows each row carries twice the traffic. Deskew holds meet more often,
frames of one row wait behind each other, and the release queue fills, so the
queue rather than the store sets the rate. A change of the release rules at
16 entries does not close the gap. Granting in the cycle of eligibility, an
enq_ready that counts the entry freed in its own cycle and a limit from the
lane's own departures only, all together, still refuse 3.2 descriptors per
window in the model. RQ_DEPTH is therefore 20, the largest allowed depth.
Against 16 entries it adds about 1,000 flops and 5,000 cells to the two lanes
(section 8.10), and over 64 rows it still refuses 1.13 descriptors in 10,000
port cycles (section 8.8).

8.8 Throughput
--------------

The block must accept two descriptors per clk_port cycle, one on each lane
(1.7 G/s). A lane pipeline takes one descriptor per core cycle, so at 850 /
1,125 it is loaded to 75.6%, and a quarter of the core cycles are free to
absorb holds. Short holds are taken up by the ingress FIFO without a fall of
ready.

The target is 2000 descriptors accepted by both lanes per 1,000 clk_port
cycles, which means that ready never falls on either lane, in every workload
and over any number of rows. The figure is printed to two decimals
(``FIGURE desc_per_kcycle R`` over 128 rows, ``desc_per_kcycle_rows64`` over
64 rows) with the refused cycles of each lane, over the measured window of
the sustained workload after a warm-up of 2,000 cycles, and the run fails on a
single refused descriptor. The testbench's workload and 64-row runs measure
10,000 cycles at one seed each. target-rate runs each workload of the table
below at 120 seeds over 20,000 cycles each (scripts/bench/rate.py). The
workload run also fails on any decision written more than 13 core cycles
after its ingress FIFO read without contention and without deskew hold, and
on any frame of one trunk and VC in one lane that arrives (departure plus
offset) before a frame read ahead of it. The sustained workload is set as
below.

=================== ===========================================================================
Item                Setting
=================== ===========================================================================
trunks              16, four members each, egress port 4t + m
offsets             each trunk a random order of 0, 10, 21 and 31 core cycles
modes               odd trunks frame-level, even trunks exchange mode
routes              domain d to trunk d mod 16, all valid
rows                vc uniform over 0 to 7, so all 128 rows (vc 0 to 3, so 64 rows, in the
                    64-row run)
ingress             one descriptor offered on each lane in every clk_port cycle, valid held
                    until taken, the eight ports of a lane in turn, each port sending every
                    frame from one of its eight open exchanges at random, a quarter of them
                    new
sequences           in the runs of one exchange (``+sequence_mean=M``), each port keeps the
                    chosen exchange for a run of frames of geometric length with mean M, and
                    then chooses the next as above
ageing              AGE_CTRL at its reset value in the testbench, epoch_len 255 and lifetime
                    15 in the model runs
credit              32 per member at start, then one credit for every routed decision,
                    returned 40 clk_port cycles after its transfer, one row a word
decision ports      ready always 1
=================== ===========================================================================

At the default depth of 20 the target is met over 128 rows and missed over
64 rows and for runs of one exchange, as the table below gives (run W1 of
the run record Sustained rate over many seeds, 120 windows of 20,000 port
cycles each). Refused is per 10,000 port cycles, and Windows counts the
windows that refused at least one descriptor.

====================================== ========== ========== ========= ========== ========
Workload                               Mean       Lowest     Refused   Windows    Target
====================================== ========== ========== ========= ========== ========
128 rows, interleaved exchanges        2000.00    2000.00    0         0 of 120   met
64 rows, interleaved exchanges         1999.89    1998.00    1.13      55 of 120  missed
128 rows, runs of one exchange, mean 2 1991.01    1979.90    89.9      120 of 120 missed
128 rows, runs of one exchange, mean 3 1944.42    1905.20    555.8     120 of 120 missed
====================================== ========== ========== ========= ========== ========

Over 64 rows deskew holds meet more often and the release queue fills
(section 8.7). The testbench's 64-row window at its own seed refuses no
descriptor, so the miss shows only over many seeds. The 64-row run is also
the second check of DR-7, since a pending-change store that limits the rate
fails it (the 16-slot pending buffer of DR-7 gives about 1500 there).

Runs of frames of one exchange are not carried at full rate at any allowed
depth, because on a frame-level row each step to a smaller offset waits for
the earlier frame's departure and the offset difference, about 40 core cycles
from 31 to 0. The reference model gives 1973 at 16 entries for a mean run of
2 (run L of the run record Release-queue depth at 64 rows).

8.9 Hold budget
---------------

Hold-repair cells may take 8% of the standard-cell area, about 1,076 um2 of
the 13,445 um2 mapped in run P1 (section 6.2). A macro input at FF needs about 63 ps of data delay,
from the macro's hold of 55 ps with derate, the hold uncertainty of 8 ps and
about 40 ps of skew, less a flop's clock-to-output of about 40 ps. An HB1xp67
gives about 15 ps at FF, so five buffers are needed on each input that a flop
drives directly. The seven macros have 144 inputs each, so at most 5,040
buffers or 294 um2, about a quarter of the budget. The rest covers the gated and
ungated subtrees, the 2:1 boundary and the scan chains across the three
trees. Run P1 shows +1.4 ps of hold at the fast corner before the clock tree.

8.10 Open points
----------------

The points below are open on the routed layout of run P21 (record Run P21,
clock trunks on M6 and M7). Setup, hold and slew are met there at every
corner in both modes, every clock pin is within its slew limit, and every
clock is within the insertion and skew limits.

* Clock tree. The tree of section 4.1 meets the skew limit on every clock,
  the shift clock included (60.5 ps at SS, 57.4 ps at FF), and the
  insertion limit (clk_core 341.8 ps at SS) once the clock trunk stage has
  routed the trunks on M6 and M7 and the swap stage has taken the gates on
  the late branches to SLVT. Section 4.2 gives the stage budget, which the
  pin-to-root and distribution stages still exceed.
* Cell count. The present RTL maps to 109,357 cells with ABC's buffers
  (run P11), about twice the estimate and above the 100,000 of the
  specification's size figure, within the 1.5 times that the size check
  allows.

8.11 Setup on the routed layout
-------------------------------

Routing moves the clock arrivals of the trees by up to about 26 ps against
their estimate, and the worst clk_core paths of the routed layout lose most
of their slack to that skew. A timing repair on the routed layout that
resizes or buffers along those paths would reroute thousands of nets, more
than the ECO stage of section 8.12 can route in memory. The last setup
misses are therefore mended by a threshold swap, which needs no new wire. The kit's RVT, LVT and SLVT cells
share their footprint and pins, so a cell can take its SLVT twin in place.
The swap stage takes every cell of each setup path at SS with less than
5 ps of extracted slack to SLVT, with the clock tree, clock gates, lockup
latches and macros left out, and undoes any swap on a hold path that ends
worse than before the stage. On the routed T10 layout it took 896 cells and
moved setup from -53.4 ps to +1.0 ps at a target of 0 ps (record Trial
T10S, threshold swap on the routed T10 layout). On run P12 it took 1,086
cells and moved setup from -66.3 ps to +5.2 ps, with hold at +0.5 ps (record
Runs P12, P13 and P14, release 1.0), on run P15 1,271 cells, from -67.5
ps to +6.5 ps, and on run P17, after the ECO stage, 1,264 cells, from -67.5
ps to +6.6 ps. The SLVT share stays far inside its limit of 35%.

Ahead of the setup swap, the stage takes the clock gates on the late
branches of clk_core to SLVT (section 4.1), so that the setup swap sees the
new clock arrivals. On run P17's ECO database it took 60 gates and moved
clk_core's latest sink from 367.9 to 352.8 ps at SS, with 1,305 cells then
taken to SLVT for setup, from -67.5 to +5.4 ps (record Run P18, clock gates
on the late branches). After the clock trunk stage it took 18 gates, from
352.2 to 341.8 ps, and 1,313 cells for setup, from -67.5 to +5.4 ps, with
hold at +1.4 ps (record Run P21, clock trunks on M6 and M7).

The same stage then takes the driver of every net with a pin over the slew
limit to SLVT, where that lowers the net's worst pin by at least 1 ps, and
undoes a swap that costs hold. On run P15 it took 7 drivers and left 13 of
34 pins over the limit. On run P17 the ECO stage had split those nets and
no pin was left over the limit.

The stage judges hold with the func SDC, in which the three trees have no
hold check between them, while in shift one clock drives them all and the
clock trunk stage and the gate swap move clk_core's tree after the shift
hold repair of the hold_shift stage. A last step of the stage therefore
reads its database again with the shift SDC and the clock trunk stage's
parasitics, with scan_en free as in the hold_shift stage, and stops the
chain with FLW-0783, removing the swap database, when hold is negative at
SS or FF, overall or on a path between two clock pins. It changes nothing
and repairs nothing. With scan_en free it also counts the D paths between
trees, which shift does not use. On run P22's swap database it read 1.4 ps
at FF and 13.1 ps at SS, and 34.1 ps between trees at FF (clk_port to
clk_core, on a pointer synchronizer's first stage).

8.12 ECO on the routed layout
-----------------------------

The ECO stage reads the routed layout with its extracted parasitics, between
the route and clock trunk stages, and changes it in two steps.

* Root delay for the shift skew, as section 4.1 gives it. No wire changes.
* Slew. Routed wires of the nets with the most loads read more slew than
  their global-route estimate (net23606 of run P15: 227.8 ps estimated at
  the global route, 339.9 ps routed at its worst B2 pin, against the 320 ps
  limit). For each net with a pin over the limit, with scan_en free so that
  both modes count, the loads nearer to the centre of the pins over the
  limit than to the driver (every load where the driver's own pin is over)
  go behind a new BUFx4f at their centre. The new buffers are legalized with
  every other cell locked, the split nets lose their wires, and a global
  route gives guides to those nets alone.

The detailed router loads the wires of every net in each region's worker,
and with all wires in place its first pass passed 39 GB at 30% on this
machine (trial E1). The wires of nets that stay clear of every rerouted
net's window, the box of its guides widened by 5 um, are therefore detached
from their nets for the detailed route and attached again after it, and
the clock nets' non-default rule is lifted for that route, since against
the wires that they already have the router read spacing violations that it
could not mend on nets without guides (trial E4). The route stops after 12
iterations, because with few nets to route the later iterations rip up more
widely and the count grew again. A pin that has no access point in the
ECO's session (DRT-1231), and a violation left on a net without guides, put
that net on a reroute list, and the stage starts again with it rerouted
too. Once the wires are attached again, every rerouted wire is checked
shape by shape against the detached nets whose pins and guides come within
10 um of it, and an overlap stops the stage. The root step refuses a step
that takes the worst hold slack, with scan_en free, below zero or below its
value before the stage. The record is Run P17, ECO on the routed layout.

The clock trunk stage follows the ECO stage and reroutes the trunk nets of
section 4.1 with the same route step, which both stages share: the two
trunks lose their wires, the global router, which in such a session routes
only the nets without wires, gives them the clock layers M6 and M7, and
the detailed route, the detached wires, the reroute list and the overlap
check are as above. A net that an earlier attempt put on the reroute list
is routed with the same layer ranges, so the stage stops when the list
names a net of signal type CLOCK, which the global router counts as a
clock net. The stage changes no cell.

9 Protocol models
=================

The ordering and credit rules of the credit unit, the exchange table and the
release queue were model-checked in Murphi, at the smallest size at which
requests collide. There are two models, run by ``make model`` outside CI with rumur, their C compiled
with -O2 -mcx16 and each run limited to 300 s. A variant of each model with a
seeded fault must fail, and ``make model-fault`` checks that it does.

9.1 Message model
-----------------

The message model covers one row, two lanes and two members with deskew
offsets 0 and 2, with unbounded traffic. Lane 0 carries two exchanges and lane
1 one. A core cycle is a step of lane 0, then a step of lane 1 together with
the environment, which ages exchange entries out at random, returns credit
for frames that have departed and applies the row update. Times are kept
relative to ``now``, so a time in the past is undefined, as the age flags make
it in hardware. The properties are listed below.

================== =============================================================
Property           Check
================== =============================================================
ownership          at a bind, the exchange has no live entry
data               credit, pending changes and frames outstanding on a member add
                   up to the grant
order              every arrival (departure plus offset) is later than the
                   previous arrival of its lane and row
deadlock           once back-pressure ends, every frame leaves within 16 cycles
unexpected message a transfer count without a word in flight, or a return
                   without a frame outstanding, is an error
================== =============================================================

It leaves out the timing of the pending-change store, a second row and the
PICK hold, and it cuts lane 1 to one exchange, one queue entry and one word
in flight, without static fallback or ageing. The far end holds one frame per
member. Frame-level mode needs no model of its own, because any entry may age
out before any frame.

9.2 Pipeline model
------------------

The pipeline model steps every core cycle over every combination of inputs
(ingress per lane, dec{n}_ready per lane, a return per member and the row
choice of the credit unit). It covers one row, two lanes and two members at
offsets 0 and 2, with a 3-bit time, a 2-cycle epoch and 3-bit signed credit in
place of the 8-bit time, the 64-cycle epoch and 8-bit credit. Lane 0 carries
two frames whose exchanges share a one-way set, and lane 1 one frame, from an
exchange-mode and a frame-level start. Each lane has CFG, LOOK, CORR, PICK,
the RQ slot, a three-entry queue, a decision path of two words, the port and a
two-stage synchronizer on the transfer count. The credit unit has the pending
store and a select and update pair that writes all copies. Beside the
properties of the message model, it checks that the corrected row at PICK
equals the table plus the pending store, so no change is missed or counted
twice, and that no pending change or queue overflows.

It leaves out entry ageing (the message model has it), more than three frames
and more than one way, and the PICK hold for a full queue or pending entry,
which it sizes out. A frame held at PICK must repeat its last correction in
every held cycle, which the model does not check and the RTL does by
construction (section 1.3). It has no POST stage and sends the debit from its
RQ slot, one cycle after PICK as the RTL does from POST. POST adds the
stamps of its cycle to the limit like the RQ slot, so the model's RQ slot
stands for both. It runs the port at the core rate with a fixed synchronizer
delay, merges REL and the FIFO write into the RQ cycle, and keeps
one row, so the credit unit's choice of when to write it stands for the other
dirty rows. At offsets 0 and 2 a departure seen while a frame is at PICK is not
exercised. A wider variant at offsets 0 and 4 and a 4-bit time covers it and
is run by hand, outside ``make model``.

The model's pending store stands for the RTL's store together with the
credit unit's debit register, which holds each debit for one cycle before it
enters the store (section 1.5). The lane's sample adds the debits of that
register, so the property that the corrected row at PICK equals the table
plus the pending store holds in the RTL with the register counted in the
store. The model was not changed for the register, and the testbench covers
the added cycle (section 1.7).

The model keeps returns in the pending store, while the RTL applies a return
in its row write (section 1.5). The RTL's view at PICK therefore lags a return
by the words in the return buffer. That changes only which member has the
most credit for a few cycles, never the credit itself.

9.3 Decisions
-------------

The models settled the points below. Each counterexample (CE) is kept as a
testbench scenario.

======================== ================================================== =====
Point                    Decision                                           CE
======================== ================================================== =====
hit pass                 a hit passes the queue only when nothing of its    CE-1
                         row is queued and it meets the release test
same-edge access         a read and a write of one address at one edge      --
                         return old data
credit at CORR           the row written since the read, including the      CE-3
                         write at the read edge, plus the pending entry
credit at PICK           one more cycle of debits, stamps and returns, or   CE-2
                         the row written in that cycle
exchange forwarding      the three writes that the read misses              CE-4
departure during PICK    a departure seen while a frame is at PICK or in    CE-5
                         the RQ slot raises its limit
time compare             modular with a window, never a signed compare      --
limit capture            only times not yet passed, the latest of them      --
queued limit             dropped once passed, so it cannot wrap             CE-6
time base                one count shared by both lanes and the credit unit --
======================== ================================================== =====

CE-1 is the plan's hit bypass. A frame of one exchange on the slow member is
still in the decision path when a hit of another exchange on the fast member
finds the queue empty, passes, and arrives first. CE-2 has both lanes debit
one member in one cycle and a frame in the next cycle read the member at its
old credit. CE-3 has the credit unit write the row at the edge of a frame's
read, which returns old data, so CORR misses the two debits in it. CE-4 binds
a new exchange twice when the second frame does not see the first one's
write. CE-5 has a departure seen while the next frame is in the RQ slot, which
then enters with no limit and arrives too early. CE-6 holds dec0_ready low for
about 200 cycles with a frame queued behind a slow one, so its kept limit
wraps and a later raise is judged older.

9.4 Runs
--------

The runs of the models are given below, on four threads unless noted.

============================================ ============ ========== ==============
Model and variant                            States       Time       Result
============================================ ============ ========== ==============
message                                      2,017,700    43 s       no error
message, plan hit bypass                     70,363       under 1 s  CE-1
pipeline, offsets 0 and 2                    5,173,252    249 s      no error
pipeline, offsets 0 and 4, eight threads     10,643,216   249 s      no error
pipeline, no PICK step                       241          under 1 s  CE-2
pipeline, no read-edge merge                 3,930        under 1 s  CE-3
pipeline, no forward at CORR                 344          under 1 s  CE-4
pipeline, no raise at PICK, offsets 0 and 2  6,134,160    250 s      not caught
pipeline, no raise at PICK, offsets 0 and 4  1,297,679    37 s       CE-5
pipeline, kept limit, offsets 0 and 4        3,709,102    128 s      CE-6
============================================ ============ ========== ==============

The pipeline model at offsets 0 and 2 takes close to the 300 s limit.
The run at offsets 0 and 4 does not finish within it on four threads, so it
is made by hand and stays outside ``make model``. The variant without the
raise at PICK is not caught at offsets 0 and 2, because that size never
exercises the window, so ``make model-fault`` reports it, and it is caught at
offsets 0 and 4. The CE-6 run was made before the drop of a passed limit was
added to the model.
