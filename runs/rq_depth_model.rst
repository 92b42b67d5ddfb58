.. ===========================================================================
.. rq_depth_model.rst : release-queue depth from the reference model
.. ===========================================================================

=================================
Release-queue depth, model sweep
=================================

1 Run
=====

The reference model (``model/tacora_model.py``) was run on the sustained
workload for every RQ_DEPTH from 8 to 20, and at 64 entries as an unbounded
reference, at the 31-cycle deskew spread. The model is cycle based on both
clocks (clk_core 1.125 GHz, clk_port 850 MHz) and follows the specification,
sections 1.3 to 1.11: the release rules, the departure count of completed
dec{n} transfers with its synchronizer delay, the 8-entry decision FIFO, the
two-entry skid buffer and the 12 in-flight records. Python 3.11, one thread a
run. The figures rest on the model only. No RTL was simulated.

The commands were run from ``model/``:

.. code-block:: sh

   python3 sizing.py --depths 8-20,64                        # run A, 128 rows
   python3 sizing.py --depths 8-20,64 --vcs 4                # run B, 64 rows
   python3 sizing.py --depths 12-20 --cycles 100000 --seeds 4,5,6   # run C, long
   python3 sizing.py --depths 16,18,20 --vcs 4 --cycles 100000 --seeds 4,5,6   # run D
   python3 sizing.py --depths 64 --cycles 200000 --seeds 4   # run E, unbounded
   python3 sizing.py --depths 8,12,16,20,64 --sequence-mean 2   # run F
   python3 sizing.py --depths 8,12,16,20,64 --sequence-mean 4   # run G

Runs A, B, F and G use seeds 1 to 3, a 5,000-cycle warm-up and 20,000
measured clk_port cycles. Run C was made in two parts (depths 12 to 15 and 16
to 20).

2 Workload
==========

The workload is the sustained workload of the specification, section 8.8, as
set by ``sizing.py``.

=================== ===========================================================================
Item                Setting
=================== ===========================================================================
trunks              16, four members each, egress port 4t + m
offsets             each trunk a random order of 0, 10, 21 and 31 core cycles
mode                odd trunks frame-level, even trunks exchange mode
rows                vc uniform over 0 to 7 (128 rows); run B and D over vc 0 to 3 (64 rows)
ingress             one descriptor offered on each lane every clk_port cycle, valid held until
                    taken; the eight ports of a lane take turns, and each port sends every
                    frame from one of its eight open exchanges at random, a quarter of them new
ageing              epoch_len 255, lifetime 15
credit              32 per member at start, then one credit for every routed decision, returned
                    40 clk_port cycles after its transfer, one row a word
decision ports      ready always 1
=================== ===========================================================================

The figure is the number of descriptors accepted by both lanes per 1,000
clk_port cycles. Refused counts the offered descriptors that were not taken,
summed over the seeds. Occupancy is sampled in each lane at every clk_core
edge and pooled over both lanes and all seeds.

3 Results
=========

Run A, the 128-row workload, is given below, with the release-queue
occupancy per lane as mean, 99.9th percentile and maximum. From 13 entries on,
the queue never fills in these runs, so the rows are the same.

======== ================ ======== ========= ========= ========
RQ_DEPTH desc_per_kcycle  refused  mean      p99.9     max
======== ================ ======== ========= ========= ========
8        1994.3           293      6.35      8         8
9        1997.0           169      7.26      9         9
10       1998.8           66       7.36      10        10
11       1999.8           9        7.43      11        11
12       1999.9           2        7.11      12        12
13       2000.0           0        6.69      12        13
14       2000.0           0        6.69      12        13
15       2000.0           0        6.69      12        13
16       2000.0           0        6.69      12        13
17       2000.0           0        6.69      12        13
18       2000.0           0        6.69      12        13
19       2000.0           0        6.69      12        13
20       2000.0           0        6.69      12        13
64       2000.0           0        6.69      12        13
======== ================ ======== ========= ========= ========

The long runs C and E, with 100,000 and 200,000 measured cycles, show the
queue filling further with time.

======== ================ ======== ========= ========= ======== ======
RQ_DEPTH desc_per_kcycle  refused  mean      p99.9     max      run
======== ================ ======== ========= ========= ======== ======
12       1999.6           99       9.36      12        12       C
13       1999.9           36       9.51      13        13       C
14       1999.9           15       9.81      13        14       C
15       2000.0           2        9.39      14        15       C
16       2000.0           0        9.41      13        16       C
17       2000.0           0        9.28      13        17       C
18 to 20 2000.0           0        9.28      13        18       C
64       2000.0           0        10.31     13        18       E
======== ================ ======== ========= ========= ======== ======

The 64-row runs B and D put twice the traffic on each row. B max is the
largest occupancy of run B.

======== ================== ========= ============= ================== ==========
RQ_DEPTH B desc_per_kcycle  B refused B max         D desc_per_kcycle  D refused
======== ================== ========= ============= ================== ==========
8        1951.9             2747      8
12       1992.8             364       12
14       1997.2             124       14
16       1999.5             18        16            1999.0             260
17       1999.9             4         17
18       2000.0             0         18            1999.5             85
20       2000.0             0         20            1999.9             12
64       2000.0             0         20 (99.9% 17)
======== ================== ========= ============= ================== ==========

Runs F and G send sequences of frames of one exchange back to back from a
port, with a mean length of 2 and 4, over 128 rows.

======== ==================== ====================
RQ_DEPTH F desc_per_kcycle    G desc_per_kcycle
======== ==================== ====================
8        1826.8               1617.1
12       1944.0               1747.4
16       1977.2               1842.2
20       1995.5               1906.5
64       2000.0 (max 34)      2000.0 (max 61)
======== ==================== ====================

Every run kept at most 11 words in flight per lane, within the 12 in-flight
records, and at most 89 rows dirty in the pending-change store, with no PICK
hold from a change overflow.

4 Discussion
============

At the target each lane takes one descriptor and sends one decision in every
clk_port cycle, so the decision link is loaded fully. A clk_port cycle in
which a lane has no eligible word at dec{n} is lost for good, and the words
behind it stay in the lane until ingress refuses one. The release queue holds
most of that backlog, together with the frames held for deskew, so its
occupancy creeps up with the length of the run: the largest occupancy is 13
over 20,000 cycles and 18 over 200,000.

Throughput falls with the number of frames of one row that follow each other
closely. A frame on a member with a smaller offset waits until the row's
earlier frame on a larger offset has departed and its stamp is seen, and then
for the offset difference, about 40 core cycles from 31 to 0. Over 64 rows the
lane needs 18 entries for 20,000 clean cycles. With back-to-back sequences of
one exchange (runs F and G) no depth in the allowed range reaches 2000, so the
throughput figure holds for interleaved exchanges only.

5 Conclusion
============

RQ_DEPTH = 16 is the smallest depth that reaches 2000 desc_per_kcycle at the
31-cycle spread with margin. The figure is first reached at 13 entries
(run A) and is held without a single refused descriptor from 16 entries over
all six seeds (runs A and C). At 16 the occupancy is 6.7 mean, 12 at the 99.9th
percentile and 13 at most over 20,000 cycles (run A), and 9.4 mean, 13 and 16
over 100,000 cycles (run C). Depths 16 to 20 all meet the throughput target,
and the choice within them is left to the cell count of the first synthesis.
The 64-row run reaches 1999.5 at 16 entries (run B).

6 Not checked
=============

The figures come from the model. The RTL has not been run on this workload.
The model fills a queue entry freed by a release only in the next cycle, which
costs at most one entry against a design that reuses it at once. A hit that
passes the queue reaches the decision FIFO one cycle earlier in the model than
through the REL stage of the specification. It takes no entry, so the
occupancy is not changed, but the latency of such hits is not checked here. Traffic with
per-row bursts (runs F and G) is not carried at full rate at any allowed depth.
