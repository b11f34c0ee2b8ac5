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
