cts2 to cts4: clock gates as leaf drivers (placement of run5)
=============================================================

Three copies of ``run5``'s placed database taken through ``make do-4_1_cts`` with
``POST_CTS_TCL`` set to ``flow/cts_balance.tcl`` alone, so that the tree is measured before any
timing repair. Each uses the trunk of ``flow/cts_trunk.tcl`` and copies the RTL's 120 clock gates
by placement (``flow/clock_gates.tcl``), so that each copy drives its registers directly and the
tree is built for ``clk_root`` and ``cfg_clk`` only. Arrivals are late rising arrivals at SS with
placement parasitics, as ``cts_balance.tcl`` prints them.

========= ============================================== ========== ======== ======== ===========
run       gates                                          copies     gated    all      insertion /
                                                                    mean     skew     limit
========= ============================================== ========== ======== ======== ===========
cts3      ICGx2 SLVT, at most 20 registers               578        322.7 ps 103.6 ps 376.2 / 350
cts2      as cts3, late gates lifted one level           578        335.2 ps 140.2 ps 412.8 / 350
cts4      ICGx3 SLVT, at most 12 registers               990        300.5 ps 67.9 ps  336.4 / 350
========= ============================================== ========== ======== ======== ===========

In all three the 5,232 ungated registers arrived between 272 and 323 ps (mean 284 ps) and the
seven SRAMs between 296 and 310 ps. What differs is the gates' own delay, from their clock pin to
their registers: 38 to 101 ps (mean 58) with 20 registers on ICGx2, 27 to 57 ps (mean 36) with 12
on ICGx3.

``cts2`` moved each gate whose registers came more than 15 ps after the mean of all registers to
the input of the buffer that drove it (266 gates). That loaded the upper levels of the tree,
which the tree builder had sized without them, and made every gate behind them later: skew rose
from 104 to 140 ps. The lift was taken out again.

``cts4``'s settings went into ``flow/config.mk`` (``MRE_GATE_CELL``, ``MRE_GATE_SINKS``) and
are what the full run of ``base`` uses.

Repair after the tree (base)
----------------------------

With ``cts4``'s tree, ``flow/cts_repair.tcl`` reads the constraints again and repairs setup and
then hold at SS and FF. The first attempt timed ``scan_en`` at the core period: 2,383 setup
misses, almost all at scan-enable pins (worst -126 ps at
``u_scaler.u_pipe_gate.u_icg_copy19/SE``), and 10,861 hold buffers, 8,235 of them on scan
paths (counted by what each buffer drives). Two changes followed:

* ``constraints/flow.sdc`` takes ``scan_en``'s setup over 11 core periods, within the 10 ns
  shift period; every sign-off mode holds ``scan_en`` by case analysis. Hold keeps its edge.
* ``flow/scan_reorder.tcl`` orders each chain by the leaf net that clocks its flops, so that
  only 2,782 of the 17,956 steps go from one leaf to another. The scan shift simulation of our
  own passed on the reordered database, 16 chains of 232 to 1,182 flops.

``cts5`` (the database that ``base`` routes, at 8 threads): setup needed 515 endpoints'
repair and ended at +0.56 ps; hold found 2,054 endpoints and inserted 5,435 buffers, ending at
+9.91 ps against a margin of 10 ps. The tree after repair: insertion 336.4 ps, skew 67.9 ps.

The tree at global route, and two trials that did not help
----------------------------------------------------------

``base``'s global-route database (``5_1_grt.odb``) read with global-route parasitics gives a
wider tree than the placement estimate above, which takes every clock wire as M6: insertion
376.1 ps and skew 104.8 ps. The ungated registers arrive between 272 and 333 ps, the gates'
clock pins between 238 and 302 ps. The latest registers sit behind copies of the list builder's
collocated-record gates near the root, each driving 12 registers over up to 48 x 24 um (65 ps from
the gate's clock pin); the earliest gate copy hung on a net one stage above the leaves.

Two changes were tried on ``run5``'s placement (``cts6``, ``cts7``), judged with the placement
estimate:

* gate groups limited to 20 um half-perimeter as well as 12 registers (2,440 copies), and sinks
  on inner nets of the tree moved behind a leaf buffer of their own (35 sinks): the gates' own
  delay fell to 16 to 34 ps, but their clock pins spread from 260 to 321 ps, and skew rose from
  67.9 to 82.3 ps, insertion to 353.9 ps;
* the same with ``-balance_levels``: an identical tree.

Every sink of ``cts7`` sits seven buffers below the root, yet leaf arrivals spread by 62 ps; by
40 um tiles, the south-west (the scaler between the strip buffers, 302 to 312 ps on average) is
latest and the area east of the root (273 ps) earliest. Neither change was kept; the spread of
the tree builder's leaves, not the gates, sets the skew.
