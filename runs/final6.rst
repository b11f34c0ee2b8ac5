final6: global route with 35% slew in hand, the ECO keeping every size
=======================================================================

Run ``final5`` cleared the VSS drop, but its routed database failed ``electrical`` on one net
and its ECO stopped on a resized cell (``runs/final5.rst``). This run repeats the flow from global
route on ``final5``'s tree, with slew repaired at 35% in hand there and the ECO's resize guard.
Global and detailed route and the final report were made in ``/work/main`` at commit 404c6ca with
``make eco NUM_CORES=12``, stopped once the final report was written. ``make signoff
NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` then ran in a clean clone of commit 21946dd
beside it (``build/`` a link to the same cache), where the stamps found every flow stage up to
date and the ECO ran.

That first ``make signoff`` was stopped during the closed level's run: its ``ir`` check found
the drop under 2% and failed on the row of ``tb/pending`` alone, which then stood for nothing
(``nothing fails under the pending row mre*:ir:drop/VSS: remove the row``). The row was removed
(commit 649ecf6), the clone was moved to that commit, which changes no other file, and
``make signoff`` was run again. It found the flow stages, the ECO and the leakage recovery up to
date.

Flow, stage by stage
--------------------

=================== ======== ==============================================================
stage               minutes  figures
=================== ======== ==============================================================
clock tree          reused   from ``final5``: insertion 329.4 ps, skew 45.7 ps
global route        26.7     slew repair before routing at 79 pins (86 buffers in 43 nets),
                             after routing at 46 pins (69 buffers in 43 nets); 0 overflow;
                             setup repair from -45.4 ps (630 endpoints) to -23.05 ps,
                             1,987 hold buffers; 26,180 um2 (61%)
detailed route      37.5     0 violations; peak 40.4 GB
final report, GDS   6.6      worst setup -29.80 ps at SS in the stock report
ECO                 about 20 extracted, constraints read afresh: setup -37.40 ps and hold
                             -3.58 ps before; 0 pins over a slew limit; setup +4.13 ps and
                             hold +2.43 ps after, 50 cells changed Vt
=================== ======== ==============================================================

The ECO's port budgets count from ``clk``'s mean arrival of 276.66 ps at SS and 191.21 ps at FF,
with the reference register within 0.05 ps. No cell was resized by its Vt repair in this run.
Global route again put four hold buffers ahead of ``luma_valid``'s input buffer, as in
``final5``. The cause was not traced (``doc/design_review.rst``, CR13).

Leakage recovery
----------------

Built beside the closed level's sign-off run in the same checkout
(``make build/flow/results/asap7/mre/base_leakage/6_final.odb``). At TT, standard-cell leakage
falls from 288.6 uW to 262.6 uW (-9.0%), with 44,860 RVT cells of 124,610 (36.0%) and SLVT
unchanged at 10,251 cells.

Closed level
------------

``signoff run signoff/mre.toml -D variant=base_eco --record``, commit 649ecf6::

    FAIL  clocks       18 of 24 items passed, 1592 s
            fail port_skew/func/SS/clk: 0.046744 ns (at most 0.04445), u_luma.port_data[53]$_DFFE_PP_/CLK at 0.3234, mean 0.2767; 67 of 792 port registers over
            fail port_skew/func/FF/clk: 0.050573 ns (at most 0.04445), u_luma.port_data[53]$_DFFE_PP_/CLK at 0.2418, mean 0.1912; 164 of 792 port registers over
    PASS  ir           2 of 2 items passed, 1094 s
    PASS  electrical   19 of 19 items passed, 686 s
    SIGNOFF FAIL mre (not signed off): 27 passed; failed: clocks

=================================== ===================== =====================
figure                              ``final4``            ``final6``
=================================== ===================== =====================
setup at SS, hold at FF             +4.21 ps, +3.05 ps    +4.13 ps, +2.29 ps
clock network power, workload, TT   11.13 mW              11.07 mW
power, workload, TT                 69.64 mW              69.66 mW
static drop, worst rail             2.045% (VSS)          1.42%
clock-pin slew at TT                47.8 ps               42.9 ps
port registers from the mean        25.4 ps               50.6 ps at FF (fails)
``clk`` latest sink at SS           334.8 ps              348.7 ps
=================================== ===================== =====================

The drop and the slew are mended, and the clock power stays under its goal. The port registers
of the west edge now fail: ``u_luma.port_data[53]`` is clocked 46.7 ps after the mean at SS and
50.6 ps at FF, against 5% of the period (44.45 ps). Its leaf ``clkbuf_leaf_20_clk_root_regs``
hangs on ``clknet_5_13_0_clk_root_regs``, a level-5 branch net of the register tree whose 33
leaves span 4 to 172 um in x, with 55.8 fF of wire. At FF its far leaves see 230 to 241 ps of
slew at their inputs, against 40 to 70 ps near the driver (extracted, before the ECO). In
``final4`` the same net had 31 leaves over the same span, and the west edge stood within 25.4 ps.
The row-end step moved that net's driver 4.8 um further from the east leaves and 4.8 um nearer
the west ones, so the move alone does not explain 25 ps; the wire of that net was not compared
between the two runs. The hold margin at FF, 2.29 ps, is also 0.03 ps thinner than v1.1's 2.32 ps.

The fix belongs to the tree stage: a branch net that spans 170 um must be split, or its west
leaves fed from a nearer branch. It needs a new tree, route and both sign-off runs, which did not
fit in this session.

Own checks on the closed database (``make final-checks``) all pass: ``reset_x_sim``,
``check_floorplan``, ``utilization``, ``scan_shift_sim`` (16 chains, 17,954 scan flops),
``vt_mix`` (SLVT 8.2%) and ``clock_tree``, which reads insertion 348.7 ps against 350 ps and
skew 75.4 ps against 80 ps, the latest sink being ``u_luma.port_data[53]``. Both are within
their limits with almost no room, where ``final4`` read 334.8 ps and 60.5 ps.

Views and their test load
-------------------------

The views were written from the recovered database in the same checkout (``make views-write``,
every mode's SDC read clean), and ``make integration-load`` met setup and hold in every port
group at SS and FF. The tightest setup is ``fld_ready`` at SS (56.1 ps), the tightest hold
``cfg_wdata[17]`` at FF (14.3 ps). ``make clock-arrivals`` gives ``clk`` at SS from 273.3 ps to
348.7 ps (mean 297.7 ps) over 17,731 sinks. The integration notes keep ``final4``'s figures,
since neither run is signed off.

Recovered level
---------------

``signoff run signoff/mre_leakage.toml -D variant=base_leakage --record`` in the same
``make signoff``::

    SIGNOFF FAIL mre-leakage (not signed off): 28 passed; failed: clocks

The port skew fails as on the closed level (the recovery changes no clock cell). Setup is
+4.14 ps at SS and hold +2.29 ps at FF, power 69.32 mW with the clock network at 11.07 mW, and the
drop 1.40%. ``make leakage-checks`` passes: RVT 36.0%, SLVT 8.2%, and the clock tree as on the
closed level. ``make signoff`` printed ``make signoff: closed level 1, recovered level 1 (0 is a
pass)``. ``runs/signoff.csv`` holds both levels' figures of this run. ``signoff run --release``
was not run, since both levels fail.

Tree-stage trials on the branch spans
-------------------------------------

Two trials of the late-leaf step were made on this run's placement at the tree stage alone
(``do-4_1_cts`` in variants of their own), judged by the estimated spread after repair and the
largest half-perimeter of a register-tree branch net's loads:

======================================== ============ ============ ==========================
tree stage                               insertion    skew         largest branch spans
======================================== ============ ============ ==========================
``final6`` (reach 120 um, 0.3 ps a um)   329.4 ps     45.7 ps      230, 220, 213 um
``t14``, ``MRE_RETAP_REACH`` = 60        339.5 ps     69.5 ps      179, 176, 161 um
``t15``, ``MRE_RETAP_WIRE`` = 0.6        338.1 ps     72.8 ps      258, 212, 197 um
======================================== ============ ============ ==========================

Neither setting alone serves. A shorter reach still lets spans grow, because a leaf joins the net
of a driver within reach and the net's other loads may lie far beyond it, and both trials raise
the estimated spread. The next attempt has to bound the span of the net that a leaf joins, or
buffer a branch net once its loads spread past a limit, and judge the result after extraction,
since the tree stage's estimate missed this failure.
