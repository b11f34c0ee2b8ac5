final9: the layout of the changed RTL
=====================================

The RTL of ``rtlfix2.rst`` (commit b001787) went through the whole flow from synthesis with the
flow and its settings as in ``final8``: ``make eco NUM_CORES=12`` in a clean checkout, with
``build/`` a link to an empty cache folder, so every stage ran afresh. ``make signoff
NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` then ran in a clean checkout of 8c9a563,
whose stage stamps found every stage up to date (attempt 1), and again in one of 514f737 after
the ECO took a port-register step (attempt 2).

Flow, stage by stage
--------------------

=================== ======== ==============================================================
stage               minutes  figures
=================== ======== ==============================================================
synthesis           2.2      108,751 cells, 22,952 um2 (release 1.2: 107,187)
floorplan           1.9      the frozen die and core
placement           25       58% placed; worst setup +1.59 ps after detailed placement
                             (placement parasitics)
clock tree          16.2     120 gates, 380 copies, 2,504 leaf buffers; after repair
                             insertion 367.6 ps, skew 120.2 ps; setup -16.19 ps, hold
                             +8.43 ps, 7,533 hold buffers
global route        44.6     0 overflow, 913,989 um; setup repair to -38.69 ps (660
                             endpoints, worst ``u_scaler.sum[276]``), 1,041 hold buffers;
                             26,541 um2 (61%)
detailed route      62.8     0 violations after 6 passes (33,217, 4,280, 3,069, 120, 2, 2,
                             0); peak 41.5 GB
final report, GDS   7        worst setup -18.22 ps at SS in the stock report
ECO pin step        2        no register over 60 ps behind a macro, nothing moved
ECO (Vt)            5        56 cells faster for setup (-18.22 to +4.07 ps), 21 slower for
                             hold (+3.01 ps), 77 cells changed
=================== ======== ==============================================================

The routed block, from the flow's GDS (``make picture``), is in ``final9_layout.png``.

The tree
--------

The tree stage's own report read 367.6 ps of insertion and 120.2 ps of skew, against 329.4 ps and
45.7 ps for ``final7``'s placement with the same scripts. Its late end is one group: the
registers behind the scaler's gate copies at the die's west edge (``u_scaler.g_row[0..2]``,
``u_pipe_gate``, ``u_operand_gate``, x from 2 to 28 um), 345 to 367 ps by the stage's wire
model. Those copies take their clock from ``clkbuf_leaf_1_clk_root`` and ``clkbuf_leaf_2_clk_root``
at x = 12 to 13 um, whose inputs arrive at 258 ps: they hang on the register tree's branch
``clkbuf_5_2_0_clk_root_regs`` at (92, 55) um, six levels and the register tree's root buffer
below the trunk, over an 80 um wire (29 ps). The gates tree reaches the east edge's leaves at
197 ps. The late-leaf passes (``cts_retap.tcl``) still moved 78 leaves in their fifth and last
pass and kept 57, and the balance step inserted no buffer, because the late group sits on the
tree that it would delay.

Attempt 1: port skew
--------------------

``signoff run signoff/mre.toml --record`` on the ECO variant, at 8c9a563::

    FAIL  clocks       22 of 24 items passed, 1953 s
            fail port_skew/func/SS/clk: 0.051737 ns (at most 0.04445), u_decide.ev_pu_done$_SDFF_PP0_/CLK at 0.2129, mean 0.2647; 1 of 792 port registers over
            fail port_skew/capture/SS/clk: 0.051737 ns (at most 0.04445), u_decide.ev_pu_done$_SDFF_PP0_/CLK at 0.2129, mean 0.2647; 1 of 791 port registers over
    SIGNOFF FAIL mre (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, slack among them: setup +4.07 ps at SS, hold +3.01 ps at FF, 69.55 mW,
clock network 10.89 mW, drop 1.35%, clock-pin slew 37.9 ps at TT. The own checks passed but one:

    clock_tree: insertion delay 332.3 ps (limit 350), skew 106.2 ps (limit 80)
    clock_tree: FAIL

The early register sits on ``clkbuf_leaf_55_clk_root_regs``, a leaf of the register tree. The ECO
(``flow/eco.tcl``, PORT REGISTERS) now finds the registers on port paths, and one more than
``MRE_ECO_PORT_SKEW`` (44 ps) from the mean at SS or FF has its leaf buffer moved one Vt step at
a time, slower for an early one, while the step brings it nearer and keeps the leaf's other port
registers within the limit. On the same extraction::

    eco: port register u_decide.ev_pu_done$_SDFF_PP0_ -51.7 ps off the mean, leaf clkbuf_leaf_55_clk_root_regs from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L, now -46.5 ps
    eco: port register u_decide.ev_pu_done$_SDFF_PP0_ -46.5 ps off the mean, leaf clkbuf_leaf_55_clk_root_regs from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, now -37.4 ps
    eco: 850 port registers, 2 leaf buffer steps

The step was first seen to do nothing: it read the arrivals before the timer had taken the swap,
and undid it as no better. It now updates the timing before each reading. The leakage level of
attempt 1 was stopped once the ECO changed.

Attempt 2: closed level
-----------------------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a clean checkout of
514f737. The stage stamps found synthesis to the final report up to date, the pin step's checksum
was unchanged, and the Vt stage ran again with the port-register step (78 cells changed Vt,
setup +4.07 ps and hold +3.01 ps in its own report). ``signoff run signoff/mre.toml --record``::

    PASS  clocks       24 of 24 items passed, 2230 s
    SIGNOFF PASS mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ===================== =====================
figure                              ``final8``            ``final9``
=================================== ===================== =====================
setup at SS                         +5.549 ps             +4.067 ps
hold at FF                          +3.482 ps             +3.005 ps
port registers, worst corner        21.2 ps (FF)          43.8 ps (FF)
clock-pin slew at TT                43.8 ps               37.9 ps
clock network power                 10.84 mW              10.89 mW
power                               69.29 mW              69.55 mW
static drop, VDD and VSS            1.39%, 1.19%          1.35%, 1.34%
wire                                709,933 um            720,110 um
cells at synthesis                  107,187               108,744
=================================== ===================== =====================

The port registers pass with 0.6 ps to spare at FF: the latest is ``u_luma.port_data[35]``
(+43.8 ps at FF), and ``u_decide.ev_pu_done`` on its RVT leaf buffer reads -37.4 ps at SS.

Own checks on the closed database: the reset simulation, the floorplan and scan targets,
utilization (53.1% starting, 58.4% placed), the scan shift (16 chains of 232 to 1,212 flops,
18,405 scan flops) and the Vt mix (SLVT 9.0%, RVT 0.1%) pass. The clock
tree fails its skew::

    clock_tree: earliest 241.5 ps at u_decide.u_cursor.gen_expected[0]$_SDFFE_PP1P_/CLK
    clock_tree: latest 332.3 ps at u_scaler.g_row[0].high[4]$_DFF_P_/CLK
    clock_tree: insertion delay 332.3 ps (limit 350), skew 90.8 ps (limit 80)
    clock_tree: FAIL

The RVT leaf buffer of the port-register step also took the earliest sink from 226.2 ps to
241.5 ps (attempt 1: skew 106.2 ps), since ``gen_expected[0]`` shares that leaf. The latest sink
is the scaler's western group.

A trial on the closed database, outside the flow (a probe session that writes nothing), stepped
the buffers of the leaves with sinks more than 76 ps before the latest to slower Vt, or the
leaf's driver where the leaf was at RVT already. Four steps (``clkbuf_5_7_0_clk_root_regs`` to
RVT, ``clkbuf_leaf_230_clk_root_regs`` to RVT) took the earliest sink from 241.5 ps to 251.4 ps
and the skew to 80.9 ps, with no further step available. The late end, 180 sinks over 322 ps
behind SLVT gate copies and leaf buffers at the west edge, has no faster Vt, so threshold
voltage alone cannot bring this tree within 80 ps; the tree stage has to feed the western
group earlier.

Recovered level
---------------

The leakage recovery on a copy of the closed database swapped 45,782 cells to RVT in four slack
steps (400 to 180 ps), to 36.0% RVT, with no slew or capacitance violation. ``signoff run
signoff/mre_leakage.toml --record``::

    SIGNOFF PASS mre-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +4.07 ps at SS, hold +4.05 ps at FF, 69.20 mW, drop 1.33% (VDD) and 1.32% (VSS). At TT the
standard cells' leakage falls from 301.5 uW to 275.0 uW (-8.8%), the SRAMs' 902.3 uW apart. The
own checks that the recovery can move: the Vt mix passes (RVT 36.0%, SLVT 9.0%) and the clock
tree fails as on the closed level (332.3 ps, 90.8 ps). ``make signoff`` ends with both levels
marked failed for that reason.

Views and test load
-------------------

``make views-write``, ``make integration-load`` and ``make clock-arrivals`` in the same checkout,
from the recovered database. Every mode's SDC read back clean, and every port group meets setup
and hold at both corners; the tightest setup is ``fld_ready`` at SS (59.0 ps) and the tightest
hold ``cfg_wdata[4]`` at FF (19.5 ps). The figures are in ``doc/integration.rst``.

Not done
--------

* The tree's skew: the tree stage has to feed the scaler's western gate copies earlier.
* The release run (``signoff run --release``) and a tag, since the own checks do not all pass.
