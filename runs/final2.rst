final2: the committed flow from an empty build to both sign-off verdicts
=========================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a clean checkout, with
``build/`` a link to an empty cache folder. It ran twice in the same checkout:

* attempt 1, commit 0400af9: every stage from synthesis, then the ECO, the whole signoff run and
  the own checks of the closed level, and the leakage recovery. Its signoff run failed on 18 open
  nets that the ECO had made (below), so it was stopped during the recovered level's signoff run.
* attempt 2, commit 1340228, which changes only the ECO (``flow/eco.tcl``, the new
  ``flow/eco_apply.tcl``) and its make rule: the stage stamps found synthesis to the final
  stage up to date, with inputs equal in content to attempt 1's, so the flow's results were
  taken from attempt 1, and the ECO, the closed level's signoff run and own checks, the
  leakage recovery and the recovered level's signoff run and checks were made again.

The figures of the design below are those of attempt 2, commit 1340228.

Flow, stage by stage (attempt 1)
--------------------------------

=================== ======== ==============================================================
stage               minutes  figures
=================== ======== ==============================================================
synthesis           2        107,194 cells, 22,736 um2
floorplan           3        die 267.203 x 168.502 um, core 263.142 x 164.160 um
placement           17       57.4% placed; detailed placement +0.06 ps worst setup (placement
                             parasitics)
clock tree          12       2,443 gate copies; scan_en tree 899, 116, 18, 4, 1 buffers by level;
                             10 port buffers; after repair insertion 357.4 ps, skew 76.2 ps,
                             setup +12.06 ps, hold +8.16 ps (placement estimates)
global route        19       0 overflow; repair from -52.1 ps (517 endpoints within the 20 ps
                             margin) to -5.47 ps, 3,733 cells resized (3,696 by Vt), 17
                             buffers, 922 hold buffers; 26,319 um2 (61%)
detailed route      35       0 violations after the last iteration; peak 39.4 GB
final report, GDS   8        extracted worst setup +11.27 ps at SS
=================== ======== ==============================================================

At global route, before its repair, the worst endpoint was a clock gate copy's enable
(``u_ref.g_slot[0].u_gate.u_icg_copy20/ENA``); after it, a path of the scaler,
``u_scaler.f1_first`` to ``u_scaler.sum[334]``, at -5.47 ps. That path is launched 51 ps
after it is captured: its launch register sits behind a gate copy on a leaf
(``clkbuf_leaf_13_clk_root``) whose input slew was 67 ps at the end of a long branch
(``clknet_6_4__leaf_clk_root``, 30 fF), against a capture leaf near the tree's mean.

Estimate against extraction
---------------------------

``make parasitic-gap`` (``scripts/parasitic_gap.tcl``) takes the 50 worst setup endpoints of each
path group on the finished database with its SPEF, and times the same endpoints on the global
route database with global-route parasitics (the global route run again on that database, since
its guides give no parasitics), with the final SDC on both sides.

================================= ============ ============ ========================
endpoints of ``clk``              global route extracted    gap (route minus
                                                            extracted)
================================= ============ ============ ========================
``u_scaler.origin_x[15]``         -3.82 ps     +11.27 ps    -15.09 ps
``u_scaler.p_high[0][37]``        +4.24 ps     +12.79 ps    -8.55 ps
``u_scaler.sum[72]``              +2.74 ps     +14.96 ps    -12.22 ps
``u_scaler.sum[82]``              -3.51 ps     +16.96 ps    -20.47 ps
all 50                                                      -31.0 to -0.6 ps, median
                                                            -15.1 ps
================================= ============ ============ ========================

In this run the estimate at global route is pessimistic on every one of the 50 worst ``clk``
endpoints, by 15 ps at the median. In run ``base`` it had been optimistic by 18.7 ps on its worst
path (+0.11 ps at global route, -18.6 ps extracted), with the repairs then aimed at zero. The flow
now repairs to a setup margin of 20 ps (``SETUP_SLACK_MARGIN``), which covers base's gap; the
extracted worst is +11.27 ps, so the margin left 11 ps, and the gap of this run says that the
margin is not what holds the extracted slack: the scaler's paths read slower at global route than
once routed.

The worst path after extraction (``path.rpt``): 671.1 ps in 21 cells and 52.8 ps in wires, with
every cell LVT. Two buffer hops make most of the wire: ``place22468`` at (130.7, 65.9) um takes
31.6 ps to reach from (157.5, 112.3) um, and ``place20549`` at (127.7, 119.3) um 11.2 ps from
(128.6, 65.1) um, a detour of 54 um down and back up to logic that sits at y = 120 um.

The ECO after routing
---------------------

Attempt 1's ECO swapped 9 cells one Vt slower for hold. Its signoff run then failed routing,
lvs and parasitics on 18 open nets, and slack on a hold miss at FF:

::

    fail opens: 18 of 123614 signal nets open: _023317_ (_178718_/A2 on M1 at 124.335 151.083 um
      does not reach _178705_/A), _074331_ (_146311_/A on M1 at 62.559 138.645 um does not reach
      hold26310/A), ...
    fail hold/func/FF: -0.006528 ns (at least 0), u_merge.u_temporal.hold_mv[17]$_DFFE_PP_/QN to
      u_merge.g_col_half[0].g_col_record[18].entry[45]$_DFF_P_/D; 7 of 39209 endpoints miss

Each of the 18 nets has a pin on one of the 9 swapped cells. In the finished database
(``base/6_final.odb``) the net ``_074331_`` has its wire; in the ECO's database it has none. The
ECO ran ``global_route -start_incremental`` before the swaps, because the global router follows
master changes through its callbacks and crashes outside incremental mode, and its
``global_route -end_incremental`` took the detailed wires off every net that the changed cells
touch. The hold miss ran through one of those nets (``_003245_``), which had no parasitics.

Fix (commit 1340228): ``flow/eco.tcl`` still chooses the swaps in that session but never ends the
incremental mode and writes no database, only the list of swaps (``6_0_eco_swaps.tsv``);
``flow/eco_apply.tcl`` applies them to the routed database in a session without the global
router, fails unless every net keeps its wires, and writes ``6_1_fill.odb``. The make rule then
compares the final report's SPEF with the start's, but for the cells' Vt suffixes, and fails on
any difference. The ECO also reads the SPEF for each corner under its own name; read once for both,
its session saw a hold of -0.26 ps where it now sees +1.92 ps.

The new guards were each seen to fail on a bad input, outside the flow: ``eco_apply.tcl`` with a
swap list naming the wrong master before (``eco_apply: FAIL, _102461_ is INVx1_ASAP7_75t_L, not
INVx1_ASAP7_75t_R``), with a line of two fields (``unparsed line``), and, in a copy that destroys
one net's wire before the count, with ``eco_apply: FAIL, 123579 nets had wires before the swaps
and 123578 after``; the SPEF comparison of the make rule with one line taken out of the final
SPEF (``cmp`` exits 1).

Attempt 2: the ECO started at +11.27 ps setup and +1.92 ps hold, slowed one cell for hold (3 ps
margin) and ended at +11.27 ps and +3.26 ps; ``eco_apply: 1 cells swapped, 123579 nets keep their
wires``; the SPEF comparison passed.

Closed level: whole signoff run
-------------------------------

``signoff run signoff/mre.toml -D variant=base_eco --record``:

::

    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  rtl          7 of 7 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    figures: ... cell_area_um2=16868 wire_length_um=7.0333e+05 power_mw=76.339 period_ns=0.889
      setup_slack_ns=0.011271 hold_slack_ns=0.002829 timed_endpoints=1.1921e+05 ...
    SIGNOFF PASS mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes of that run that leave something out: DRC ran on 92 of the die's 459 windows; 52,512 markers
in 15 rules that stock blocks break too are not judged; the RTL comparison holds scan_en and
scan_mode at 0 and rests 7 of 55,300 compare points on 20,000 random cycles; paths that touch the
SRAMs, the SRAMs' power and so the IR drop are estimates from typical-only views; two mutants
survive (18, ``rtl/mre_scaler.sv`` line 728, and 91, ``rtl/mre_luma.sv`` line 65) within the
mutant goals.

Own checks on the same database (``make final-checks``):

::

    reset_x_sim: pass, 358 clk and 78 cfg_clk edges without an unknown control output
    check_floorplan: pass
    utilization: starting 52.6%, placed 57.4% of the core, cells 45.7% of the free area
    scan_shift_sim: pass, 16 chains of 232 to 1182 flops, 256 bits each
    vt_mix: SLVT 10705 cells 8.8%, LVT 111118 cells 91.0%, RVT 243 cells 0.2%
    clock_tree: earliest 270.6 ps at u_merge.g_col_half[1].g_col_record[1].entry[10]$_DFF_P_/CLK
    clock_tree: latest 355.0 ps at u_scaler.g_row[0].low[2]$_DFF_P_/CLK
    clock_tree: insertion delay 355.0 ps (limit 350), skew 84.4 ps (limit 80)
    clock_tree: FAIL

The clock tree misses both limits. The latest sinks are registers behind the scaler's gate copies
at the far west: a gate copy is fed at the tree's leaf level and adds its own 16 to 37 ps, and
the gate copies' clock pins spread from 254.6 to 325.0 ps at the tree stage. Three attempts have
not closed it: the tree builder's settings and trunk (``cts2``, ``cts3``), the balance buffer at
the register root (31b8bed), and feeding late leaves from earlier nets (``cts_retap.tcl``,
37a33ee; 350.9 to 313.3 ps on the ungated registers, none on the gated far west). Every clock
buffer and gate is already SLVT, so no Vt swap on the routed database can make them earlier.
The miss stays in ``signoff/pending`` under ``clock_tree``.

Recovered level
---------------

``make leakage`` on a copy of the ECO's database (variant ``base_leakage``), ``eco/leakage.tcl``:

::

    leakage: start: 122066 cells, RVT 243 (0.2%), LVT 111118, SLVT 10705; goal 36% is 43944 RVT cells
    leakage: candidates: 99019; left out: 3720 on clock nets, 17958 registers, 78 on starting
      misses, 0 without a twin, 10 by slew, 1038 untimed
    leakage: step 400 ps:  19768 chosen,     0 reverted,  19768 kept, RVT  20011 (16.4%)
    leakage: step 300 ps:  14609 chosen,     0 reverted,  14609 kept, RVT  34620 (28.4%)
    leakage: step 230 ps:   9324 chosen,     0 reverted,   9324 kept, RVT  43944 (36.0%)

Timing in the swap's own session (worst slack in ps; each mode's SDC at SS and FF):

============ ============= ============= ============== =============
scene        setup before  hold before   setup after    hold after
============ ============= ============= ============== =============
func_ss      11.27         2.83          11.27          2.83
func_ff      200.88        2.95          200.92         2.95
capture_ss   11.27         2.83          11.27          2.83
capture_ff   200.88        2.95          200.92         2.95
shift_ss     753.38        -0.88 (1)     745.72         -0.88 (1)
shift_ff     820.98        3.62          818.98         3.62
============ ============= ============= ============== =============

The one shift-mode hold endpoint at SS reads -0.88 ps in this session before and after the swap;
sign-off, which times the registers behind gates whose test enable is held at 1, passes the
closed level's shift mode. The swap changes no wire: the final report's SPEF equals the start's
but for the cells' Vt suffixes.

Standard-cell leakage at TT (``make leakage-report``, functional mode, inputs at activity 0.1, the
same parasitics before and after), in uW:

============== ======== ======== ======== ======== ========
class          cells    before   cells    after    change
============== ======== ======== ======== ======== ========
RVT            243      0.055    43,944   2.986
LVT            111,118  119.103  67,419   90.720   -23.8%
SLVT           10,705   182.341  10,703   182.317  -0.0%
standard cells          301.499           276.023  -8.4%
SRAM macros    7        902.300  7        902.300  0.0%
============== ======== ======== ======== ======== ========

The 10,703 SLVT cells, which the repairs chose for setup, give 66% of the standard-cell leakage
after the swap. The swap moves cells to RVT and stops at its goal of 36%; taking SLVT cells to LVT
was not tried.

Recovered level: whole signoff run
----------------------------------

``signoff run signoff/mre_leakage.toml -D variant=base_leakage --record``:

::

    PASS  frozen       25 of 25 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        54 of 54 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        6 of 6 items passed
    figures: ... power_mw=76.019 setup_slack_ns=0.011271 hold_slack_ns=0.002829 ...
      leakage_recovered_mw=1.2106
    SIGNOFF PASS mre-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's worst setup and hold are those of the closed level to the picosecond: the swap took
cells in steps of 400, 300 and 230 ps of setup slack over its margin, read in every mode at SS
and FF, and none of them lies on the worst paths. Its IR drop is 1.33% on VDD and 1.28%
on VSS; its leakage on the workload, macros included, is 1.211 mW against 1.243 mW on the closed
level. The own checks that the swap can move (``make leakage-checks``): ``vt_mix`` passes with the
RVT floor enforced (RVT 43,944 cells, 36.0%; SLVT 8.8%), and ``clock_tree`` gives the closed
level's 355.0 ps and 84.4 ps, since no clock cell was swapped.

``make signoff`` ended ``closed level 1, recovered level 1`` and failed: both levels' signoff runs
passed, and both failed only on the own clock-tree check.

Release run
-----------

``signoff run signoff/mre_leakage.toml --release -D variant=base_leakage`` on the recovered
database, once:

::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS mre-leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars judge sign-off's checks; the own clock-tree check is outside them and still fails.

Views and their test load
-------------------------

``make views-write`` (from the recovered database) wrote the GDS, abstract, both timing models,
netlist, SPEF and the three SDCs, and each SDC read back clean. ``make integration-load`` met every
port group at SS and FF (``doc/integration.rst``, Test load of the views). ``make views`` was not
used for this: at commit 1340228 its ECO rule went by file dates, and the stage stamps had dated
the final stage's results anew, so it would have made the ECO and the recovery again. The rule now
goes by a checksum of the finished database (commit 7935c46).

CI
--

``.ci/run`` on a clean clone of commit 1b1cc92 with an empty ``HOME`` passed in 1,262 s (21.0
minutes), with the release run above and the views beside it on the machine; the aim is 20.

Pictures
--------

``runs/final2_floorplan.png`` (the README's picture, ``make floorplan-picture``) and
``runs/final2_layout.png`` (``make picture``, from the GDS) are drawn from the recovered database,
whose cells and wires are the closed level's.

.. image:: final2_layout.png
