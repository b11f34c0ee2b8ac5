leakage_trial: the RVT swap tried on run base
=============================================

The specification asks for leakage recovery after closure: standard cells go to RVT until RVT is at
least 35% of the cells, with SLVT at most 25%, and setup and hold still met at SS and FF in every
mode. We tried the recovery once on the routed database of ``base`` before closure, to see how far
the RVT share gets on the present timing. ``base`` is not closed (setup -18.6 ps on 5 endpoints and
hold -4.2 ps on 2 ``scan_in`` endpoints at SS), so each endpoint was held to its own starting slack
where that was under the margins, and to the margins (5 ps setup, 3 ps hold) everywhere else.

The run was ``make leakage FLOW_VARIANT=base LEAKAGE_START=<base results>`` at commit 998e3a0,
with the leakage report from 4f70966, into the variant ``base_leakage``. The swap
(``eco/leakage.tcl``) times the three modes at SS and FF side by side, six modes in one OpenROAD
session with the extracted parasitics read once for each corner, and swaps the cells with the most
setup slack first, in steps of 400, 300, 230 and 180 ps over the margin. Clock tree cells, cells
that read a clock net, registers, the cells around the worst paths of the 178 endpoints that start
under the margins, and cells that no mode times (the scan enable trees) keep their Vt. The final
report and the GDS were then made again by ORFS from the unchanged wires.

Results
-------

RVT reached 36.0% with no setup or hold endpoint below its floor, and the swap stopped there, since
that is its goal (one point over the specification's 35%). One batch put a hold endpoint at 2.92 ps
against its floor of 3 ps; the one cell of the batch on that path went back, and the batch was then
clean::

    leakage: step 400 ps:  20658 chosen,     0 reverted,  20658 kept, RVT  20928 (17.2%)
    leakage: step 300 ps:  14100 chosen,     0 reverted,  14100 kept, RVT  35028 (28.8%)
    leakage:   round 0: 1 misses, 0 electrical, 1 to revert, first min {u_ref.g_slot[0].list[179]$_DFF_P_/SI} 2.917457941897794 3
    leakage: step 230 ps:   8674 chosen,     1 reverted,   8673 kept, RVT  43701 (35.9%)
    leakage: step 180 ps:    107 chosen,     0 reverted,    107 kept, RVT  43808 (36.0%)

===================== ============ ============
figure                ``base``     ``base_leakage``
===================== ============ ============
RVT                   270 (0.2%)   43,808 (36.0%)
LVT                   116,112      72,574 (59.6%)
SLVT                  5,306 (4.4%) 5,306 (4.4%)
std. cell leakage, TT 263.5 uW     238.2 uW (-9.6%)
LVT leakage           122.1 uW     93.9 uW
RVT leakage           0.1 uW       3.0 uW
SLVT leakage          141.3 uW     141.3 uW
macros, apart         902.3 uW     902.3 uW
===================== ============ ============

Leakage is from ``eco/leakage_report.tcl`` on both databases in the same way (typical libraries,
functional SDC, inputs at activity 0.1 and duty 0.5, each database's own SPEF), not from the
workload. SLVT is now more than half of the standard-cell leakage although it is 4.4% of the cells:
its cells are the 2,560 clock gate copies and the tree's buffers, which the swap leaves alone.

Worst slack in ps at each mode and corner, before and after, from the swap's own timing (number of
failing endpoints in parentheses):

========== ================= ================= =============== ===============
scene      setup before      setup after       hold before     hold after
========== ================= ================= =============== ===============
func SS    -18.64 (5)        -18.63 (5)        -4.22 (2)       -4.22 (2)
func FF    195.06            195.07            -0.72 (1)       -0.72 (1)
capture SS -18.64 (5)        -18.63 (5)        -4.22 (2)       -4.22 (2)
capture FF 195.06            195.07            -0.72 (1)       -0.72 (1)
shift SS   754.83            747.45            -4.00 (1)       -4.00 (1)
shift FF   821.14            819.02            -4.41 (59)      -4.41 (59)
========== ================= ================= =============== ===============

Sign-off's own ``slack`` check (``signoff run signoff/mre_leakage.toml --only slack``) on
``base_leakage`` fails on exactly the misses of ``base``, and every hold figure equals base's:

========== ============== ============== ============== ==============
mode       setup SS (ps)  setup FF (ps)  hold SS (ps)   hold FF (ps)
========== ============== ============== ============== ==============
func       -18.64, -18.63 195.06, 195.07 -4.23, -4.23   -0.73, -0.73
capture    -18.64, -18.63 195.06, 195.07 -4.23, -4.23   -0.73, -0.73
shift      578.7, 505.7   726.9, 703.3   -4.23, -4.23   -0.73, -0.73
========== ============== ============== ============== ==============

(``base`` from ``runs/signoff.csv``, then ``base_leakage``.) Shift setup fell by 73 ps at SS on
the register port's read-data paths (``u_cfg.hold_pu_count[19]`` to ``u_cfg.cfg_rdata[19]``, bound
to one core period), which the swap times in func and capture, where they read the same 505.7 ps. The row ``mre-leakage:slack`` in ``signoff/pending`` carries these misses.

The own checks on the recovered database: ``make vt_mix RVT_ENFORCE=1`` passes (36.0% RVT, 4.4%
SLVT) and fails on the start as it should (``RVT is 0.2% of 121688 cells, below 35%``).
``make clock_tree`` reads 351.0 ps and 85.7 ps, the same as ``base``, since no tree cell changed.
Sign-off's ``frozen`` check with ``signoff/mre_leakage.toml`` passes its 25 items: 43,538 cells
resized, none added, removed or moved, and no net rerouted. The extraction that the final report
made from the recovered database equals the start's but for the cells' names.

Runs that failed on the way
---------------------------

* With the SPEF read once for both corners, the fast corner's nets kept the slow corner's pin loads:
  func FF setup read 203.4 ps against sign-off's 195.1 ps. Each corner now reads it under its own
  name, and the six figures at the start equal the sessions that time one mode at one corner.
* Shared mode SDCs with both corners loaded took each driving cell from whichever library came
  first. Each mode's SDC is now written at each corner with that corner's library named.
* Before side inputs were held, a batch at 300 ps moved ``u_merge.differ[1][2]`` from -17.82 to
  -18.53 ps with no swapped cell on its paths: a swapped driver of a side input raised the slew that
  a gate on the path passes on, since the timer keeps the worst slew of all input arcs. The whole
  batch went back. Cells around the worst paths of starting misses are now held, and a miss reverts
  the cells around its paths when none lies on them.

What was not checked
--------------------

* In shift mode OpenROAD takes a clock gate whose SE is held at 1 to pass no edge, so the registers
  behind the gates are untimed there. Shift setup reads 754.8 ps here and 578.7 ps at sign-off, and
  shift hold at FF reads -4.41 ps here against -0.7 ps at sign-off, from another reference register
  for the scan port budgets. The swap only slows data cells, which lengthens those hold paths.
* DRC and LVS of the new GDS, the power, IR and electrical checks and the whole sign-off run
  on ``base_leakage`` were not run.
* ``base`` is not the closed database. On the closed one the trial must be repeated, with its
  setup and hold met, and ``make signoff`` should then run ``make leakage`` after the closed level,
  followed by ``signoff-leakage-run`` and ``leakage-checks``.
