final3: the clock tree mended, and the committed flow again to both sign-off verdicts
======================================================================================

Run ``final2`` met every sign-off check, but the own clock-tree check (``scripts/clock_tree.tcl``)
missed: insertion delay 355.0 ps against 350 ps, skew 84.4 ps against 80 ps. This record holds the
tree-stage trials that found the causes (``t1`` to ``t7``) and the full run ``final3`` that took
their result through routing and both sign-off levels.

Causes, read on final2's databases
----------------------------------

Read with a script of the session (not committed) on final2's extracted SS database and on its tree
stage's database with placement parasitics:

* **Gate leaves fed from afar.** The tree builder takes the clock-gate copies' clock pins as macro
  sinks and builds them a tree of their own, 4 copies to a leaf buffer. Nine of its leaf buffers
  at the far west (x 5 to 40 um) were fed over wires of 115 to 143 um from branch buffers near the
  centre; 84 of the 642 leaf buffers that drive gates had an input wire over 60 um. The latest sink
  of the die, ``u_scaler.g_row[0].low[2]`` at 355.0 ps, sits behind ``clkbuf_leaf_52_clk_root``,
  whose input came 49.5 ps after its driver's output over 129 um. The late-leaf step of final2
  (``flow/cts_retap.tcl``) never judged these buffers, since they drive gates and no registers.
* **One root buffer too many.** The trunk ended in ``clk_root_buffer`` at the sinks' centroid, which
  drove only the tree builder's two root buffers beside it: 20.6 ps of delay for no wire, on every
  sink.
* **Stray registers.** The tree builder hung 36 registers more than 30 um from their clock driver,
  ``u_merge.col_data_q[40]`` 90 um from a long-wire buffer of an upper level. Those were the worst
  clock-pin slews at TT: 70.6 ps estimated at the tree stage, 59.7 ps at sign-off against 60.

Tree-stage trials
-----------------

Each trial runs ``make do-4_1_cts`` alone on final2's placement (``3_place.odb``) in a build of its
own. Figures are ``flow/cts_balance.tcl``'s late rising arrivals at SS with placement parasitics,
over all 17,731 sinks of ``clk``; final2's tree stage read 357.4 ps and 76.2 ps.

======= ====================================================== ============ ========= ==========
trial   change                                                  insertion    skew      threads
======= ====================================================== ============ ========= ==========
``t1``  late-leaf step judges the gates' leaf buffers too,      347.1 ps     66.0 ps   4
        which may take a feed from the register tree
``t2``  as t1, late limit 30 to 20 ps, five passes;             358.5 ps     77.4 ps   12
        the balance buffer then delayed the gate leaves that
        hang on the register tree (344.2 ps before it)
``t3``  balance before the late leaves: no buffer taken         344.2 ps     68.2 ps   12
``t4``  late leaves of each tree, balance, then all kinds       353.2 ps     72.1 ps   12
``t5``  stray registers; stopped on a missing setting           none         none      12
``t6``  stray registers; late leaves, then a balance judged     349.8 ps     68.7 ps   12
        by tree (sinks below ``clk_root_regs`` or not)
``t7``  as t6, with the root buffer removed and early leaves    328.0 ps     54.8 ps   12
        (15 ps before the mean) fed from later nets; the
        balance then took no buffer
======= ====================================================== ============ ========= ==========

``t1`` stopped in setup repair after the tree: an assertion in the resizer's journal
(``odb::dbDatabase::commitEco`` from ``RepairSetup::repairSetup_LastGasp``, signal 6), at 4
threads. At 12 threads, the thread count of every full run, setup repair ended normally in
``t2``, ``t6`` and ``t7`` (``t3`` to ``t5`` were ended before repair, once their tree figures were
read). The flow keeps the last-gasp phase; a stop there shows as a failed tree stage.

``t7``'s tree stage, after timing repair: insertion 328.0 ps, skew 54.8 ps; setup +2.66 ps (final2
+12.06 ps), hold +9.71 ps with 5,857 hold buffers (final2 5,386). The worst clock-pin slew at TT,
read in a session with the TT libraries and placement parasitics, fell from 70.6 ps (final2's tree
stage) to 38.9 ps. Commit f631d21 took ``t7``'s settings:

* ``flow/cts_balance.tcl``: the trunk's last repeater drives ``clk_root``, which keeps the trunk's
  rule, and ``clk_root_buffer`` is removed; registers more than ``MRE_STRAY_DISTANCE`` (30 um)
  from their driver take the nearest register leaf; the late and early leaves come next, and the
  balance buffer last, judged by tree.
* ``flow/cts_retap.tcl``: three kinds of leaf driver (register leaf buffers, the gates' leaf
  buffers, gate copies); late leaves (20 ps after the mean) take an earlier feed and early leaves
  (15 ps before it) a later one, within 120 um; up to five passes.

The stage stamps (``scripts/stage_stamps.py``) dated results that they found up to date a second
apart, ending a second before the check; in a checkout made seconds before, the constraints were
then newer than ``clock_period.txt``, and the flow ran synthesis again. They are now dated 10 ms
apart, ending at the check (commit 9a35d01).

The full run
------------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a clean checkout, with
``build/`` a link to a cache folder that held run final2's flow results. The stage stamps found
synthesis, floorplan and placement up to date (their inputs are equal in content at final2's
commit and here) and ran the flow again from the clock tree on. It ran twice in the same checkout:

* attempt 1, commit 9a35d01: the tree, routing, the final report, the ECO and the closed level's
  sign-off run, which failed on one hold path at FF (below); it was stopped there.
* attempt 2, commit 0a9bac9, which changes only the ECO's hold margin and makes the ECO's rule
  depend on ``flow/config.mk``: the stamps found every flow stage up to date, and the ECO, both
  levels' sign-off runs, the own checks and the leakage recovery were made again.

Flow, stage by stage (attempt 1)
--------------------------------

=================== ======== ==============================================================
stage               minutes  figures
=================== ======== ==============================================================
synthesis to        reused   as final2: 107,194 cells at synthesis, 57.4% placed
placement
clock tree          12       36 stray registers moved; 340 leaf moves kept over five passes;
                             no balance buffer; after repair insertion 328.0 ps, skew 54.8 ps,
                             setup +2.66 ps, hold +9.71 ps, 5,857 hold buffers (placement
                             estimates)
global route        20       0 overflow; repair from -57.4 ps (692 endpoints within the 20 ps
                             margin) to -19.0 ps, 4,195 cells resized (4,126 by Vt), 44
                             buffers, 1,108 hold buffers; 26,368 um2 (61%)
detailed route      40       0 violations after the last iteration; peak 39.2 GB
final report, GDS   8        extracted worst setup -7.58 ps at SS
=================== ======== ==============================================================

The own clock-tree check on this routed database with its extraction (``scripts/clock_tree.tcl``,
SS): earliest 262.8 ps, latest 321.4 ps; insertion delay 321.4 ps against 350 ps, skew 58.6 ps
against 80 ps, over 17,724 flops and 7 SRAM clock pins. final2 read 355.0 ps and 84.4 ps.

Setup came out 11.4 ps better after extraction than at global route (-19.0 to -7.58 ps, with no
repair between), within the range that ``make parasitic-gap`` gave for final2 (0.6 to 31.0 ps on
the 50 worst endpoints). The tree is flatter than final2's, so the registers behind gate copies no
longer come 20 ps after the ungated ones that launch into them, and setup at the tree stage read
+2.66 ps against final2's +12.06 ps.

Attempt 1: ECO and the hold miss
--------------------------------

The ECO (``flow/eco.tcl``, Vt only) took setup from -7.58 to +3.40 ps with 3 cells faster, and
hold from +1.56 to +3.05 ps with 4 cells slower, in the flow's own view. The closed level's sign-off
run then failed one check, ``slack``, on one endpoint in each mode at FF::

    fail hold/func/FF: -0.000524 ns (at least 0), scan_in[4] to u_merge.u_temporal.d_py_low[0]$_DFF_P_/SI; 1 of 39209 endpoints miss, by 0.000524 ns in all

Every other check passed (27). The same path in the flow's session at FF read +5.38 ps: both put
the capture clock at 210.0 ps, but the port's input delay counts from the clock's mean arrival,
which the flow put at 177.4 ps and sign-off at 171.5 ps. The path was thus outside the ECO's 3 ps
hold margin. The margin is now 8 ps (commit 0a9bac9), which takes in the flow's 5.9 ps of
difference on port paths with room.

Attempt 2: closed level
-----------------------

The ECO with the 8 ps hold margin: setup -7.58 to +3.40 ps with 3 cells faster; hold
+1.56 to +4.23 ps with 118 cells slower in the first round (75 endpoints within the margin), none
in the second (19 endpoints left, whose cells keep less than 30 ps of setup slack); 121 cells
changed Vt in all, ``scan_in_buffer_4`` among them (``BUFx2_ASAP7_75t_L`` to ``_R``). The
extraction after the swaps equals the start's but for the cells' names (the make rule's ``cmp``).

``signoff run signoff/mre.toml``, closed level (``base_eco``)::

    PASS  slack        54 of 54 items passed, 859 s
    PASS  clocks       24 of 24 items passed, 1823 s
    PASS  drc          3 of 3 items passed, 1452 s
    PASS  ir           2 of 2 items passed, 1524 s
    SIGNOFF PASS mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +3.40 ps (func and capture, SS), hold +2.32 ps (every mode, FF), shift setup
+601.7 ps; clock-pin slew at TT 44.0 ps at ``u_field.reg_q[30]`` (final2 59.7 ps); port registers
within 23.7 ps of the mean at SS and 20.1 ps at FF; power 76.59 mW on the workload at TT (clock
18.16 mW, macros 35.14 mW); IR drop 1.32% on VDD and 1.40% on VSS; DRC on 92 of the die's 459
windows, 0 violations; 0 router markers.

Own checks on the same database (``make final-checks``), all pass::

    clock_tree: insertion delay 321.4 ps (limit 350), skew 58.6 ps (limit 80)
    clock_tree: pass
    vt_mix: SLVT   10980 cells   8.9%
    scan_shift_sim: pass, 16 chains of 232 to 1182 flops, 256 bits each
    reset_x_sim: pass, 358 clk and 78 cfg_clk edges without an unknown control output
    check_floorplan: pass
    utilization: starting 52.6%, placed 57.4% of the core, cells 45.7% of the free area

Attempt 2: recovered level
--------------------------

The leakage recovery's database was built by ``make build/flow/results/asap7/mre/base_leakage/6_final.odb``
beside the closed level's sign-off run, in the same checkout, so that ``make signoff`` found it up
to date when it came to it; the rule and its inputs are those that ``make signoff`` runs.

::

    leakage: start: 122735 cells, RVT 359 (0.3%), LVT 111396, SLVT 10980; goal 36% is 44185 RVT cells
    leakage: step 400 ps:  19597 chosen,     0 reverted,  19597 kept, RVT  19956 (16.3%)
    leakage: step 300 ps:  14593 chosen,     0 reverted,  14593 kept, RVT  34549 (28.1%)
    leakage: step 230 ps:   9636 chosen,     0 reverted,   9636 kept, RVT  44185 (36.0%)

    class               cells     before    cells      after   change
    RVT                   359      0.061    44185      2.997  4772.5%
    LVT                111396    119.298    67572     90.867   -23.8%
    SLVT                10980    184.774    10978    184.750    -0.0%
    macro                   7    902.300        7    902.300     0.0%
    standard cells               304.134             278.614    -8.4%

Leakage at TT in uW (``make leakage-report``: functional mode, inputs at activity 0.1).

Views and their test load
-------------------------

Beside the recovered level's sign-off run: ``make views-write`` (from ``base_leakage``; every
mode's SDC read clean in a fresh ``sta`` session), ``make integration-load`` (every port group
meets setup and hold at SS and FF; the tightest setup ``fld_ready`` at SS, 68.2 ps, the tightest
hold ``cfg_wdata`` at FF, 20.8 ps) and ``make clock-arrivals`` (``clk`` at SS: earliest 262.8 ps,
mean 286.4 ps, latest 321.4 ps over 17,731 sinks). The figures are in the integration notes.

Pictures
--------

``make floorplan-picture FLOW_VARIANT=base_leakage FLOORPLAN_PICTURE=runs/final3_floorplan.png``
(the README's) and ``make picture FLOW_VARIANT=base_leakage PICTURE=runs/final3_layout.png``, the
routed GDS:

.. image:: final3_layout.png

Recovered level and the verdict
-------------------------------

``signoff run signoff/mre_leakage.toml`` (``base_leakage``)::

    SIGNOFF PASS mre-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +3.40 ps at SS and hold +2.32 ps at FF, as on the closed level; power 76.27 mW on the
workload at TT; IR drop 1.39%; clock-pin slew at TT 44.0 ps. ``make leakage-checks``::

    vt_mix: RVT    44185 cells  36.0%
    vt_mix: pass
    clock_tree: insertion delay 321.4 ps (limit 350), skew 58.6 ps (limit 80)
    clock_tree: pass

``make signoff`` then printed ``make signoff: closed level 0, recovered level 0 (0 is a pass)``
and exited 0. ``signoff run --release`` was not run on this configuration in this session.
The sign-off rows are in ``runs/signoff.csv`` (``--record``).
