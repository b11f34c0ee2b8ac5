final10: the clock tree's late group fed earlier on the routed database
=======================================================================

Run ``final9`` left the clock tree's sinks spread over 90.8 ps at SS against the specification's
80 ps: its latest sinks were the registers behind the scaler's gate copies at the die's west edge,
and its earliest two register leaves of the decision unit and the merge unit. This run mends the
spread on ``final9``'s finished database, with the same synthesis, placement, tree and route, in
the ECO stage: ``make signoff NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 586e668. The stage stamps found synthesis to the final report up to date by
content, and the ECO pin step ran again, since its commands changed.

Two new ECO steps
-----------------

``flow/eco_clock_pins.tcl``, LATE GATE LEAVES: a leaf buffer of the gate copies' tree (one that
drives clock-gate copies and no register) whose registers come more than ``MRE_ECO_PIN_LATE``
(40) ps after the mean of all clock sinks at SS takes its clock from an earlier net of the tree
within ``MRE_ECO_PIN_LATE_REACH`` (160) um. Each candidate net is tried on its own, with the whole
block's wires estimated from placement and the tree above the leaves on M6, and the shift of the
leaf's latest register under that estimate is added to its extracted arrival. The move taken
brings the prediction nearest to ``MRE_ECO_PIN_LATE_AIM`` (10) ps before the latest sink outside
the late leaves. The changed nets are routed with the step's register moves.

``flow/eco.tcl``, CLOCK SKEW, after the port-register step: while the sinks spread over
``MRE_ECO_CLOCK_SKEW`` (76) ps at SS, the earliest sink's leaf buffer, or its driver where the
leaf has no slower flavour, steps one Vt slower. A step is kept only where the spread narrows by
0.5 ps or more and every port register stays within ``MRE_ECO_PORT_SKEW`` of the mean at both
corners. The step was first tried on ``final9``'s database outside the flow (a probe variant that
the flow does not read): three steps, the earliest sink from 241.5 ps to 251.4 ps, and setup
+4.07 ps, hold +3.01 ps after the Vt repair.

Pin step
--------

52 minutes at 12 threads: the trials about 14 minutes (42 trials), detailed route 27 minutes (62,
16, 14, 0 violations, peak 43.4 GB), then the extraction. ``6_0_pins.log``::

    eco_clock_pins: 18182 sinks, mean 285.1 ps at SS, 137 gate leaves, 2 later than 325.1 ps, latest other sink 326.1 ps
    eco_clock_pins: clkbuf_leaf_1_clk_root/A from clknet_5_10_0_clk_root_regs, was on clknet_5_2_0_clk_root_regs, registers from 326.9 ps to about 318.0 ps at SS
    eco_clock_pins: clkbuf_leaf_2_clk_root/A from clknet_5_9_0_clk_root_regs, was on clknet_5_2_0_clk_root_regs, registers from 332.3 ps to about 315.7 ps at SS
    eco_clock_pins: 0 register pins and 2 gate leaves moved, 3 nets routed again

Both new feeds are branch nets of the register tree at the north-west (x 72 to 82 um, y 152 to
156 um), 138 and 157 um from the leaves, whose BUFx12f drivers drove nothing before the move: the
tree holds 14 BUFx12f buffers that drive nothing now, against 16 in ``final9``
(``doc/design_review.rst``, CR12). Once routed and
extracted, the two leaves' registers read:

======================================= ============ ========== ===========
leaf                                    ``final9``   predicted  extracted
======================================= ============ ========== ===========
``clkbuf_leaf_1_clk_root`` (169 regs)   326.9 ps     318.0 ps   325.7 ps
``clkbuf_leaf_2_clk_root`` (187 regs)   332.3 ps     315.7 ps   319.2 ps
======================================= ============ ========== ===========

The estimate overstates the gain by 3.5 and 7.7 ps. The latest sink is now
``u_vec_ingest.port_data[24]`` at 326.3 ps, on the register tree's branch
``clkbuf_5_8_0_clk_root_regs``, which the step does not judge.

Vt ECO
------

9.5 minutes. The port-register step moved ``clkbuf_leaf_55_clk_root_regs`` from SLVT to RVT as in
``final9`` (``u_decide.ev_pu_done`` from -52.1 to -37.7 ps off the mean); then::

    eco: clock sinks 241.5 to 326.3 ps at SS, spread 84.8 ps
    eco: earliest sink u_decide.u_cursor.gen_expected[0]$_SDFFE_PP1P_/CLK at 241.5 ps, clkbuf_5_7_0_clk_root_regs from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L, spread 84.8 to 81.2 ps
    eco: earliest sink u_decide.u_cursor.gen_expected[0]$_SDFFE_PP1P_/CLK at 245.1 ps, clkbuf_5_7_0_clk_root_regs from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, spread 81.2 to 79.0 ps
    eco: earliest sink u_merge.u_temporal.d_mvx[3]$_DFF_P_/CLK at 247.3 ps, clkbuf_leaf_230_clk_root_regs from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L, spread 79.0 to 75.0 ps
    eco: 3 clock buffer steps, clock sinks 251.4 to 326.3 ps at SS, spread 75.0 ps

Setup repair took the worst slack from -17.51 ps to +4.15 ps, and four hold rounds took hold from
-3.14 ps to +3.19 ps; 143 cells changed Vt. The hold start was -3.14 ps against final9's
positive reading, since the western group now launches up to 13 ps earlier.

The session's last setup reading, after the hold and capturing-register steps, was -2166.38 ps,
while the final report of the same database reads +4.15 ps and sign-off +4.151 ps. A probe that
read the pin step's database and extraction as ``eco.tcl`` does and applied the 143 swaps from
``6_0_eco_swaps.tsv`` read +4.15 ps after every twentieth swap and at the end, so the reading
belongs to the ECO session, which keeps the global router in incremental mode, and not to the
database. Its cause was not found. The hold steps guard setup with the same session's worst
slack, so a swap made after that reading went wrong was guarded against a wrong value; sign-off's
slack check on the result passes (below).

Closed level
------------

``signoff run signoff/mre.toml --record`` on ``base_eco``::

    SIGNOFF PASS mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ===================== =====================
figure                              ``final9``            ``final10``
=================================== ===================== =====================
setup at SS                         +4.067 ps             +4.151 ps
hold at FF                          +3.005 ps             +3.193 ps
port registers, worst corner        43.8 ps (FF)          43.6 ps (FF)
clock-pin slew at TT                37.9 ps               37.9 ps
clock network power                 10.89 mW              10.90 mW
power                               69.55 mW              69.56 mW
static drop, VDD and VSS            1.35%, 1.34%          1.35%, 1.34%
wire                                720,110 um            720,404 um
=================================== ===================== =====================

The port registers pass with 0.9 ps to spare at FF (``u_luma.port_data[35]``, +43.6 ps); at SS
and TT the latest is ``u_vec_ingest.port_data[24]`` (+36.9 and +40.1 ps).

Own checks on the closed database (``make final-checks``), all pass::

    reset_x_sim: pass, 358 clk and 78 cfg_clk edges without an unknown control output
    check_floorplan: pass
    utilization: pass
    scan_shift_sim: pass, 16 chains of 232 to 1212 flops, 256 bits each
    vt_mix: SLVT   11514 cells   9.0%
    clock_tree: earliest 251.4 ps at u_decide.u_cursor.gen_expected[0]$_SDFFE_PP1P_/CLK
    clock_tree: latest 326.3 ps at u_vec_ingest.port_data[24]$_DFF_P_/CLK
    clock_tree: insertion delay 326.3 ps (limit 350), skew 75.0 ps (limit 80)
    clock_tree: pass

The routed block, from the ECO variant's GDS (``make picture``), is in ``final10_layout.png``.

Recovered level
---------------

The leakage recovery on a copy of the closed database swapped 45,727 cells to RVT in four slack
steps (400 to 180 ps), to 36.0% RVT, with no slew or capacitance violation, and the extraction of
the result equals the start's but for the cells' flavours. ``signoff run
signoff/mre_leakage.toml --record``::

    SIGNOFF PASS mre-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +4.147 ps at SS, hold +3.776 ps at FF, 69.22 mW (clock network 10.90 mW), drop 1.33% (VDD)
and 1.32% (VSS), port registers within 43.6 ps (FF). At TT the standard cells' leakage falls from
301.4 uW to 275.0 uW (-8.8%), the SRAMs' 902.3 uW apart (``make leakage-report``). The own checks
that the recovery can move (``make leakage-checks``) pass: the Vt mix (RVT 36.0%, SLVT 9.0%) and
the clock tree (326.3 ps, 75.0 ps, as on the closed level).

``make signoff`` ended: ``closed level 0, recovered level 0 (0 is a pass)``.

Views and test load
-------------------

``make views-write``, ``make integration-load`` and ``make clock-arrivals`` (4 threads) in the
same checkout, from the recovered database. Every mode's SDC read back clean in a fresh ``sta``
session, and every port group meets setup and hold at both corners. The tightest setup is
``fld_ready`` at SS (57.3 ps; 59.0 ps in ``final9``), the tightest hold ``cfg_wdata[4]`` at FF
(19.4 ps). The models give ``clk`` an insertion delay of 220.6 to 301.1 ps at SS and 144.4 to
226.0 ps at FF. ``make clock-arrivals``::

    clock_arrivals: SS clk, 18182 sinks, earliest 251.4 ps, mean 285.5 ps, latest 326.3 ps
    clock_arrivals: FF clk, 18182 sinks, earliest 161.4 ps, mean 194.1 ps, latest 241.9 ps

The figures are in ``doc/integration.rst``.

Release run
-----------

The record of both levels was committed (41c56be), and ``make signoff-release SIGNOFF_JOBS=8`` ran
in the same checkout at that commit::

    SIGNOFF PASS mre-leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared the figures with ``runs/signoff.csv`` (19 items passed). Release 1.3 is
tag ``v1.3`` at commit 41c56be.

Not done
--------

* The cause of the ECO session's -2166.38 ps setup reading.
* The tree stage itself still leaves the western gate leaves late on this placement; the ECO step
  mends it after routing, at the cost of one more detailed route of the block (27 minutes here).
* The estimate that the pin step's trials use overstated both moves' gain (by 3.5 and 7.7 ps).
