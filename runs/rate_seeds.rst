.. ===========================================================================
.. rate_seeds.rst : sustained rate over many seeds
.. ===========================================================================

==================================
Sustained rate over many seeds
==================================

1 Runs
======

The target of two descriptors per clk_port cycle (Tacora-TRK specification,
section 8.8) means that ready never falls on either lane. The testbench now
prints the rate to two decimals with the refused cycles of each lane and
fails its workload and 64-row runs on a single refused descriptor, where it
had rounded the figure and failed only below 1999.5. Its two runs measure
10,000 port cycles at one seed each, so the runs below measure the same
workloads at many seeds with ``target-rate`` (scripts/bench/rate.py), which
builds the RTL testbench in Verilator and judges every window exactly.

.. code-block:: sh

   make target-rate                                                               # run W1
   python3 scripts/bench/rate.py --rq-depth 8 --sets rows128,rows64 --seeds 1-48  # run W2
   python3 scripts/bench/rate.py --rq-depth 12 --sets rows128,rows64 --seeds 1-48 # run W3
   python3 scripts/bench/rate.py --rq-depth 16 --sets rows128,rows64 --seeds 1-48 # run W4

Each run measures 20,000 port cycles after the warm-up of 2,000, six runs at
once. Run W1 is the RTL's default depth of 20 with the four workloads of
section 8.8, at seeds 1 to 120, in 437 s. Runs W2 to W4 set RQ_DEPTH in a
copy of the top and took 147 to 155 s each. The testbench and script are
those of commit d045647 (the RTL is unchanged since commit ee441e1).

2 Results
=========

Run W1 prints the table below. Refused is the count of lane cycles with
valid and no ready, windows the number of windows that refused at least
one, and per 10k the refused descriptors per 10,000 port cycles.

::

    set        runs  port cycles  refused  lane 0  lane 1 windows  per 10k   lowest  highest  verdict
    rows128     120      2400000        0       0       0       0     0.00  2000.00  2000.00  met
    rows64      120      2400000      271     156     115      55     1.13  1998.00  2000.00  missed
    sequence2   120      2400000    21566   10616   10950     120    89.86  1979.90  1997.30  missed
    sequence3   120      2400000   133385   66984   66401     120   555.77  1905.20  1970.75  missed

The mean figures over the seeds, and those of runs W2 to W4, are given in
the table below and in sections 8.7 and 8.8 of the specification.

======== ====================================== ========== ========== =========
RQ_DEPTH Workload                               Mean       Lowest     Per 10k
======== ====================================== ========== ========== =========
20       128 rows                               2000.00    2000.00    0
20       64 rows                                1999.89    1998.00    1.13
20       128 rows, runs of one exchange, mean 2 1991.01    1979.90    89.9
20       128 rows, runs of one exchange, mean 3 1944.42    1905.20    555.8
16       128 rows                               1999.99    1999.60    0.09
16       64 rows                                1998.63    1994.20    13.7
12       128 rows                               1999.50    1997.55    5.0
12       64 rows                                1990.07    1984.65    99.3
8        128 rows                               1986.66    1982.25    133.4
8        64 rows                                1927.12    1912.25    728.8
======== ====================================== ========== ========== =========

Over 128 rows the default depth refused nothing in 2.4 million port cycles.
Over 64 rows it refused 1.13 descriptors in 10,000 port cycles, in 55 of
the 120 windows, which is the model's figure of about one in 10,000 (run J
of the run record Release-queue depth at 64 rows). Runs of frames of one
exchange refuse in every window, as section 8.8 explains. The 64-row and
both sequence figures miss the target and stand in signoff/pending
(rows64_rate, sequence_rate).

3 Checks seen to fail
=====================

A window that refuses descriptors fails the run. Seed 1 of the 64-row
workload, which refuses none in the testbench's own 10,000 cycles, refuses
three in 20,000.

::

    INFO 28084.658 ns [rows64] 39997 descriptors in 20000 port cycles: 1999.85 per 1000 port cycles, ingress ready 0 under valid in 0 cycles on lane 0 and 3 on lane 1
    ERROR 28084.658 ns [rows64] sustained rate 1999.85 descriptors per 1000 port cycles over 64 rows is below 2000 (refused 0 on lane 0, 3 on lane 1)
    BENCH FAIL

With its window set to 100,000 port cycles in design.json, the sign-off's
bench check failed on the same rule.

::

    FAIL  bench        16 of 17 items passed, 179 s
            fail run/test=rows64,measure_cycles=100000: BENCH FAIL, after: ERROR 122164.658 ns [rows64] sustained rate 1999.86 descriptors per 1000 port cycles over 64 rows is below 2000 (refused 8 on lane 0, 6 on lane 1); ...
            note: the runs took 156 s in all; over 40 s makes gatesim and mutants slow

target-rate fails with every set that refused, as run W1 shows. Its exit
code is 1, and the log ends in FAIL.

4 The testbench's own window
============================

The 64-row run of the sign-off's bench keeps its window of 10,000 port
cycles at seed 1, which refuses nothing. The window of 100,000 cycles above
took 140.7 s alone, against 40 s for all twelve runs together, because the
credit check at the end of the run compares every bound or frame-level
decision with every return and debit of its row since the last checkpoint,
so its time grows with the square of the window (7 s at 20,000 cycles). A
longer window in the bench would also fail the bench, and with it the
gate-level and mutant checks, which need every run to pass without a fault.
The rate over many seeds is therefore measured by target-rate, which
`make signoff` runs beside the sign-off, and not by the bench's one window.

5 Not run
=========

The runs of one exchange were made over 128 rows at the default depth only.
The reference model was not run again, and no rate run was made on a gate
netlist.
