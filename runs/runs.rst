.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

==========
Flow runs
==========

Every run that decided something is listed below. Timing is clk_core setup at
the slow corner with placement parasitics and ideal clocks (the func SDC, OCV
derates and uncertainty in), TNS over clk_core, hold the worst at the fast
corner before the clock tree, overflow that of a global route after
placement, and area the design area that report_design_area gives
(standard cells, taps and macros). From run P6 on, timing is read after
the clock tree with propagated clocks and global-route parasitics, and hold
after hold repair; for P7 they are sign-off's figures on the routed layout
with extracted parasitics, hold being the worst of both modes (-9.9 ps in
func at FF, -29.7 ps in shift). P7 routed with zero router violations, and
the kit's deck found 148 DRC markers in its GDS. DRC is the count of
markers that the sign-off drc check judges (a dash where no GDS was made).
P8, P9 and P10 are each one ``make signoff`` from a clean checkout (commits
e1bc59d, f2017c8 and 8f7b896), with sign-off's figures on the routed
layout; P9's GDS has none of the three marker families of P7 and P8. P10E
is the ECO trial on P10's routed layout, whose figures are global-route
estimates after repair, since its detailed route did not finish. The
clock-tree trials T2 to T9 stopped at the tree stage and are in the record
'Clock-tree trials'. P11 is one ``make signoff`` from a clean checkout of
commit 6545f13 (RTL of commit ee441e1 with RQ_DEPTH 20), whose routed
database had 10 names repaired by script before its final stage, and T10
is the tree of commit 5cd6cd6 taken through the global-route stage on P11's
placement, with that stage's figures; T10R is the same layout routed,
with the figures of ``signoff run --only slack,clocks,electrical,parasitics``
(no GDS check was run on it). T10S is T10R after the threshold swap, judged
by ``signoff run --only slack,clocks,electrical,parasitics,drc,placement``.
P12's figures are its final stage's (func, SS and FF); its sign-off found
29 router patches missing from its GDS and was stopped before the timing
groups. P13 is run P12's routed layout through the mended swap
stage, with the figures of its ``make signoff`` (hold -9.2 ps in shift at
FF), and P14 the same database signed off again at commit a6972ac. P15
is the scan fixes of commit a1aad8b from the hold_shift stage on, with the
figures of its ``make signoff`` at commit ef0f585, and P16 the same database
signed off again at commit e4b2963. P17 is P15's routed layout through
the eco stage of commit 52b5b49 and the later stages, with the figures of
its ``make signoff`` at commit 9bb1d18 (SIGNOFF PASS). R1 is ``make
signoff`` of commit 57770d5 in a clean clone on run P15's databases up to
route, stopped after the eco stage, whose database equals run P17's byte
for byte; R2 is ``make grt`` of the same commit from an empty build, whose
databases equal run P15's (the last two in their DEF and guides). P18 is
run P17's ECO database through the swap stage of commit e47444c, which
takes clk_core's late clock gates to SLVT, with the figures of its ``make
signoff`` at commit b6acaf9 (SIGNOFF PASS). P19 is the same databases
signed off again at commit b45f8a9, whose shift timing models time the
scan ports (SIGNOFF FAIL on the rebuilt check alone, a timing model's
groups in another order), and P20 at commit 1b9e98f, which sorts them.
P21T is run P17's ECO database through the clock trunk stage of commit
afbb1f9, run by hand, and the later stages with ``make``, with the swap
stage's figures, and P21 is ``make signoff`` of commit afbb1f9 in a clean
clone on run P17's ECO database, in which make built the clock trunk stage
and the stages after it (SIGNOFF PASS, every target met). R3 is ``make``
of commit 736fd1a in a clean clone on run P15's databases up to route,
whose eco stage, with its route step moved into a file of its own, wrote
run P17's ECO database byte for byte, and whose clock trunk, swap and final
stages wrote run P21's (figures of its swap stage). P22 is ``make
signoff`` of commit 627afd0 in a clean clone with an empty build folder,
from synthesis to the target scripts (figures of its swap stage and
sign-off). P23 is ``make`` of the release 1.6 flow (commits 2c08821 and
9c7beac) from an empty build, which stopped in the grt stage; its row
gives the hold_shift stage's hold in shift on its global route, and no
setup figure, since that stage times the shift SDC. P24 is ``make final``
of commit 627afd0 from an empty build, for the idle-power ratio at SS, and
its stages print run P22's figures (figures of its swap stage). P25 is
``make final`` of commit 830d5f9, whose stage scripts are those of commit
6d7a8f0, from an empty build; its stages to the route stage print run
P22's figures, and it had not passed the ECO stage when its record was
written (design area of its route stage). P26 is ``make signoff`` of
commit d6ffe23 from an empty build, with the detailed-route stages at
twelve threads, whose stages to the route stage write run P25's layout
(record 'Run P26, make signoff of main from an empty build'). The clk_cfg
and clk_port groups met in every run.

===== ========== ========= ========= ========== ======== ===== ===== ========= ===========================================
Run   RTL        Stage     WNS ps    TNS ns     Hold ps  Ovfl  DRC   Area um2  Record
===== ========== ========= ========= ========== ======== ===== ===== ========= ===========================================
P1    a287238    place     -695.8    -1,541.0   +1.4     0     --    17,758    Run P1, first synthesis and placement
P2    a8f47dd    place     -369.5    -197.4     +1.5     --    --    --        Run P2, placement of retimed RTL
P3    a8f47dd    place     -169.6    -165.5     +1.4     --    --    --        Run P3, LVT cells in placement repair
P4    8876bde    place     -79.9     -9.0       +1.4     0     --    18,698    Run P4, second retiming with LVT repair
P5    8876bde    place     -27.4     -0.48      +1.4     0     --    18,613    Run P5, SLVT cells in placement repair
P6    8876bde    grt       -61.2     -1.87      +9.5     0     --    --        Run P6, first clock tree and routing
P7    8876bde    route     -56.1     -1.69      -29.7    0     148   19,388    Run P7, cloned clock gates and macro pin access
P8    8876bde    route     -65.7     -1.72      -55.2    0     144   19,410    Run P8, make signoff from a clean checkout
P9    8876bde    route     -43.9     -2.04      -14.1    0     0     19,520    Run P9, compact leaf gates, hold in shift and a finer grid
P10   8876bde    route     -48.2     -1.93      -12.4    0     0     19,531    Run P10, bracket-free input nets and a judged grid
P10E  8876bde    eco       -2.9      --         +5.1     --    --    --        Run P10E, ECO on the routed layout of run P10
P11   ee441e1    route     -46.4     -2.03      -4.6     0     0     20,156    Run P11, the trunk tree and RQ_DEPTH 20 routed
T10   ee441e1    grt       -8.2      -0.06      +9.1     0     --    --        Clock-tree trials, section 7
T10R  ee441e1    route     -53.4     -3.21      -15.7    0     --    20,794    Clock-tree trials, section 8
T10S  ee441e1    swap      +1.0      0          -17.6    0     0     20,794    Trial T10S, threshold swap on the routed T10 layout
P12   ee441e1    swap      +5.2      0          +0.5     0     0     21,358    Runs P12, P13 and P14, release 1.0
P13   ee441e1    swap      +5.2      0          -9.2     0     0     21,358    Runs P12, P13 and P14, release 1.0
P14   ee441e1    swap      +5.2      0          -9.2     0     0     21,358    Runs P12, P13 and P14, release 1.0
P15   ee441e1    swap      +6.5      0          +1.2     0     0     21,753    Runs P15 and P16, scan fixes after the tree
P16   ee441e1    swap      +6.5      0          +1.2     0     0     21,753    Runs P15 and P16, scan fixes after the tree
P17   ee441e1    eco       +6.6      0          +1.2     0     0     21,754    Run P17, ECO on the routed layout
R1    ee441e1    eco       --        --         --       --    --    21,754    Run P18, clock gates on the late branches
R2    ee441e1    grt       --        --         --       0     --    --        Run P18, clock gates on the late branches
P18   ee441e1    swap      +5.4      0          +1.4     0     0     21,754    Run P18, clock gates on the late branches
P19   ee441e1    swap      +5.4      0          +1.4     0     0     21,754    Run P18, clock gates on the late branches
P20   ee441e1    swap      +5.4      0          +1.4     0     0     21,754    Run P18, clock gates on the late branches
P21T  ee441e1    swap      +5.4      0          +1.4     0     --    21,754    Run P21, clock trunks on M6 and M7
P21   ee441e1    swap      +5.4      0          +1.4     0     0     21,754    Run P21, clock trunks on M6 and M7
R3    ee441e1    final     +5.4      0          +1.4     0     --    21,754    Run P21, clock trunks on M6 and M7
P22   ee441e1    swap      +5.4      0          +1.4     0     0     21,754    Run P22, make signoff from an empty build
P23   ee441e1    hold_sh.  --        --         +3.7     0     --    --        Run P23, the release 1.6 flow from an empty build
P24   ee441e1    swap      +5.4      0          +1.4     0     --    21,754    Run P24, idle power at SS
P25   ee441e1    route     --        --         --       --    --    21,753    Run P25, release 1.5's flow on main
P26   ee441e1    swap      +5.4      0          +1.4     0     --    21,754    Run P26, make signoff of main from an empty build
===== ========== ========= ========= ========== ======== ===== ===== ========= ===========================================

A dash marks a figure that the run did not produce (P2 and P3 were not
taken through the global route of the report stage). P3 is the netlist of P2
with LVT cells allowed in placement repair; P4 is the RTL of the second
retiming with the P3 flow, and P5 the netlist of P4 with SLVT cells allowed
as well. The model sweep that set RQ_DEPTH is the record 'Release-queue
depth, model sweep', and the record 'Release-queue depth at 64 rows' repeats
it with the release timing of the RTL. The testbench runs W1 to W4, which
judge the sustained rate over many seeds and depths, are the record
'Sustained rate over many seeds'.
