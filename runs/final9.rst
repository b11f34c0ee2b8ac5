final9: the layout of the changed RTL
=====================================

The RTL of ``rtlfix2.rst`` (commit b001787) went through the whole flow from synthesis with the
flow and its settings as in ``final8``: ``make eco NUM_CORES=12`` in a clean checkout, with
``build/`` a link to an empty cache folder, so every stage ran afresh.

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
=================== ======== ==============================================================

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
