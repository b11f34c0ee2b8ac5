base: the first whole flow and sign-off run
===========================================

``base`` is the variant that ``make`` builds and that ``signoff/mre.toml`` judges. For this run
its synthesis, floorplan and placement are ``run5``'s (commit 23553c9, the frozen RTL, copied
into the variant); clock tree, global route, detailed route and finish were run stage by stage
with the ORFS ``do-`` targets of ``make cts route finish`` at 12 threads, from commit 59363f6.
The placement was made before two later changes that reach it: ``constraints/flow.sdc`` times
``scan_en`` over 11 core periods (here only from the tree on), and ``SLEW_MARGIN`` and
``CAP_MARGIN`` of 20% apply to every repair (here from global route on). ``make`` from a clean
checkout builds placement with both.

.. image:: base_layout.png

The picture is drawn from the GDS by ``scripts/gds_picture.py``: M4 blue, M5 light blue, M6
orange, M7 red, the M8 and M9 mesh grey.
The floorplan picture of the README (``base_floorplan.png``) is drawn from the same run's
``6_final.odb`` by ``make floorplan-picture``.

Results
-------

Stages (ORFS logs of this variant; timing with the flow's parasitics at SS unless said):

=================== =========================================================================
stage               result
=================== =========================================================================
clock tree          2,440 gate copies (12 registers, 20 um at most), tree estimate 341.6 ps
                    insertion and 70.0 ps skew; reorder: 4,329 of 17,956 chain steps between
                    leaves; setup +0.05 ps after repair, hold +9.74 ps, 6,284 hold buffers
global route        overflow 0, usage 22.2%; setup +0.11 ps, hold +9.58 ps after repair
                    (33 setup and 713 hold buffers); 127,526 instances
detailed route      64 iterations at 12 threads, 6 markers left (rectangle-only, M5,
                    ``clk_trunk_1``)
final report        121,695 standard cells (fill and taps aside), 2,560 clock gates, 17,960
                    flops; design area 26,278 um2, 61%; setup -18.64 ps, TNS -43.7 ps (RCX)
=================== =========================================================================

Whole sign-off run (``signoff run signoff/mre.toml --record -j 8``, 28 minutes, recorded in
``runs/signoff.csv``): SIGNOFF OPEN (23 passed; open: rtl, routing, slack, clocks, electrical; not
applicable: frozen, antenna, rebuilt, levels, faults, record). The checks as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  crossings    9 of 9 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 283 s
    PASS  power        4 of 4 items passed, 570 s
    PASS  parasitics   3 of 3 items passed, 604 s
    OPEN  electrical   15 of 19 items passed, 604 s
    OPEN  slack        43 of 54 items passed, 608 s
    PASS  corners      14 of 14 items passed, 608 s
    PASS  ir           2 of 2 items passed, 865 s
    PASS  gatesim      24 of 24 items passed, 901 s
    PASS  macros       15 of 15 items passed, 921 s
    PASS  exceptions   3 of 3 items passed, 1403 s
    OPEN  clocks       21 of 24 items passed, 1404 s
    PASS  constrained  26 of 26 items passed, 1404 s
    PASS  sdc          30 of 30 items passed, 1405 s
    PASS  mutants      2 of 2 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1425 s
    OPEN  rtl          5 of 6 items passed, 1445 s
    OPEN  routing      5 of 6 items passed, 1693 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mre (not signed off): 23 passed; open: rtl, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record


=============== ==================================================================================
check           result
=============== ==================================================================================
slack           setup -18.6 ps at SS in func and capture (5 of 39,500 endpoints,
                ``u_merge.tag_slot[3][0]`` to ``u_merge.differ[1][3]``); hold -4.2 ps at SS,
                -0.3 ps at TT, -0.7 ps at FF (2 endpoints, ``scan_in[9]`` to a scan input)
clocks          clock-pin slew at TT 71.7 ps (limit 60) on 15 of 17,960 pins; port registers
                within their limit in every mode and corner
electrical      9 pins 0.3244 ns against 0.32 ns at FF (gate copies' SE on ``scan_en``);
                ``scan_in[8]`` and ``scan_in[15]`` reach logic with no port buffer
routing         6 router markers, rectangle-only on M5 of ``clk_trunk_1``
rtl             209 of 17,529 registers differ under the register matching; 562 RTL registers
                have no partner (merged by synthesis); equiv and gatesim pass
ir              1.53% on VDD, 1.35% on VSS (limit 2%), at 75.8 mW on the workload at TT
                (macros 35.1 mW, clock 17.6 mW, leakage 1.19 mW), fed at the 12 M9 pin shapes
passed          lock, design, bench, coverage, mutants, gatesim, size, equiv, structure,
                crossings, placement, macros, grid, power, ir, drc (52,614 markers in 16 rules
                that stock blocks break too, on 92 of 459 windows), lvs, corners, parasitics,
                sdc, constrained, exceptions, goals; antenna is not applicable (the kit has no
                antenna rules)
=============== ==================================================================================

Own checks on the same database (``make final-checks NUM_CORES=2``)::

    reset_x_sim: pass, 358 clk and 78 cfg_clk edges without an unknown control output
    check_floorplan: pass (core 263.14 x 164.16 um, placed utilization 57.3%)
    utilization: starting 52.7% (CORE_UTILIZATION 53), placed 57.3% of the core
    scan_shift_sim: pass, 16 chains of 232 to 1182 flops, 256 bits each
    vt_mix: SLVT 5,306 cells 4.4%, LVT 116,112 cells 95.4%, RVT 270 cells 0.2%
    clock_tree: insertion delay 351.0 ps (limit 350), skew 85.7 ps (limit 80), FAIL
      earliest 265.3 ps at u_cfg.fld_done[1], latest 351.0 ps at u_merge.g_col_half[0].g_col_record[10].entry[24]

The scan shift simulation's netlist writer now leaves fillers and decaps out (it stopped on
``DECAPx10`` at the first try on this database).

What follows
------------

* The tree: leaf arrivals spread by about 60 ps under the tree builder, and the latest sinks sit
  behind the list builder's collocated-record gate copies. Sizing the leaf drivers by their
  measured arrival, or a tree of our own below the root, is the next step; both limits are
  missed by 1 and 6 ps.
* The ECO after routing: DRT-1231 stops it on a flop's SE pin beside a new buffer.
* The trunk's rule on M6 and M7 only (committed after this run) should clear the six markers.

Earlier attempts in this variant
--------------------------------

The first routing of ``base`` (tree of ``cts5``, runs/cts2.rst) went to GDS, and a whole sign-off
run on it took 27 minutes at ``-j 8``. It found:

* ``equiv``: 8 registers (``u_sad.diff[127:121]``, ``u_sad.op_data[28]``) and one SRAM input
  (``u_ref.u_buf.u_ram/addr_in[3]``) whose next state differed from the synthesised netlist, and
  ``gatesim`` and the workload failed on the final netlist. ``signoff run --only equiv`` on each
  stage's database placed the break: ``3_place`` passed, ``cts4`` (tree, no reorder) passed, the
  same database after ``flow/scan_reorder.tcl`` failed. The reorder had moved a chain's tail by
  reconnecting the input of the buffer that led to ``scan_out``, and that buffer also drove
  functional loads. The reorder now moves only the first buffer of the string that drives
  ``scan_out`` alone; equivalence passes on the reordered database.
* ``electrical``: 283 pins over the 320 ps slew limit at SS, worst 522 ps on an inverter of
  ``scan_mode`` with 16 loads (held at 0 by the flow's case analysis, so the resizer did not see
  it), the rest on clock gates' enables that now reach up to 6 copies.
* ``slack``: setup -2.2 ps (7 endpoints, ``u_rst_sync.stage2`` to gate enables), hold -1.7 ps
  (2 endpoints).
* ``clocks``: clock-pin slew at TT up to 110 ps (limit 60) on 247 pins, behind gate copies whose
  12 registers spread over up to 48 x 24 um. Port registers were within their limit.
* ``clock_tree`` (own script, extracted parasitics at SS): insertion 373.0 ps, skew 112.0 ps.
* Passed: lock, design, bench, coverage, mutants, size, structure, crossings, placement, macros,
  grid, routing, antenna (the kit has no rules), drc (3 of 4 items; 50,998 markers in 17 rules
  that stock blocks break too, on 92 of 459 windows), lvs, corners, parasitics, sdc,
  constrained, exceptions, goals.

Two further attempts stopped in the tree stage: scan_out buffers placed at the port left a chain's
last flop driving 160 um of wire (-250 ps), and deleting the buffers that the reorder left
driving nothing crashed the repair that followed (signal 11 in ``repair_design``).

The ECO stage (``flow/eco.tcl``, ``make eco``) was tried on the first routing's database
(variant ``ecotest``): it repaired 70 slew violations, 8 setup and 15 hold endpoints (136 new or
resized cells, 2,817 nets to route again), and detailed routing then stopped with
``DRT-1231 Pin u_merge.g_col_half[1].g_col_record[2].entry[3]$_DFF_P_/SE does not have access
point``, also when the nets of every cell within 1 um of a changed cell were routed again. It is
not part of this run.
