Runs
====

RTL freeze: commit d72266c, and the outline is fixed with it (the specification, Floorplan). Two later changes to ``rtl/`` have a written reason each: ``rtlfix.rst`` makes four register bits of the list builder that are always 1 constant and changes no function; ``rtlfix2.rst`` mends the request readiness and the temporal candidate (four faults), from run ``final9`` on.

Each run is an ORFS flow variant (``FLOW_VARIANT``) built by the Makefile from the commit
named. Timing is at SS (``WC`` libraries) with the flow's placement parasitics; sign-off's
extracted figures are recorded separately once a routed database exists.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``run1``
     - f73039c
     - detailed placement
     - -248
     - -154.4
     - not run
     - not routed
     - not routed
     - 89,307 at synthesis
     - 23,851 placed (58%)

   * - ``run2``
     - d72266c
     - detailed placement
     - -118
     - -44.4
     - not run
     - not routed
     - not routed
     - 91,251 at synthesis
     - 24,038 placed (58%)

   * - ``run3``
     - 029ea4a
     - floorplan (stopped)
     - same netlist as run2
     -
     -
     -
     -
     - 91,251 at synthesis
     -
   * - ``run5``
     - 23553c9
     - detailed placement
     - -0.23
     - -0.0002
     - not run
     - not routed
     - not routed
     - 107,476 at synthesis
     - 24,756 placed (57%)

   * - ``cts1``
     - 63c2bb7
     - detailed route (stopped)
     - -338 (global route)
     - -845.0
     - -266
     - 0
     - 12,822 at 70% of iteration 0
     - run2's netlist
     - 11,860 hold buffers added

   * - ``cts2`` to ``cts7``
     - 3f2e568
     - clock tree (measured before repair)
     - 
     - 
     - 
     - 
     - 
     - run5's netlist
     - skew 67.9 to 140.2 ps (placement estimate)

   * - ``base``
     - 59363f6 (placement of run5)
     - GDS, whole sign-off run
     - -18.6 (extracted)
     - -0.04
     - -4.2 at SS
     - 0
     - 6 router markers
     - 121,695 placed
     - 26,278 (61%)

   * - ``rtlfix``
     - 950119a
     - floorplan
     - not run
     - 
     - 
     - 
     - 
     - 104,892 at synthesis
     - 22,501 synthesized

   * - ``clean1``
     - 72efe2f
     - global route (stopped)
     - -13.6 (global route)
     - -18.5
     - +9.5 after the tree
     - 0
     - not routed
     - base's netlist
     - 

   * - ``c1`` to ``c5``
     - working tree before 31b8bed
     - clock tree
     - +20.0 after the tree (c4, c5)
     - 
     - +8.0
     - 
     - 
     - clean1's placement
     - skew 63.2 to 97.2 ps (placement estimate)

   * - ``base_leakage``
     - 998e3a0 (routed database of base)
     - RVT swap, GDS
     - -18.6 (extracted)
     - -0.04
     - -4.2 at SS
     - 0
     - not run
     - 36.0% RVT
     - unchanged

   * - ``final1``
     - 0344423 (and ``clean2`` at b440ea8)
     - global route (cut off by a machine stop)
     - +12.06 after the tree
     - 
     - +8.16 after the tree
     - 
     - not routed
     - 107,194 at synthesis
     - lost with the machine

   * - ``final2`` (``base``, ``base_eco``)
     - 1340228 (stages to the final report made at 0400af9, equal in content)
     - GDS, ECO, whole sign-off run: SIGNOFF PASS
     - +11.3 (extracted); -5.47 at global route
     - 0
     - +2.8
     - 0
     - 0
     - 122,066 placed
     - 26,319 (61%) at global route

   * - ``final2`` (``base_leakage``)
     - 1340228
     - RVT swap, GDS, whole sign-off run: SIGNOFF PASS
     - +11.3 (extracted)
     - 0
     - +2.8
     - 0
     - 0
     - 36.0% RVT
     - unchanged

   * - ``final3`` (``base``, ``base_eco``)
     - 0a9bac9 (stages to the final report made at 9a35d01, equal in content; placement and
       before reused from ``final2``)
     - GDS, ECO, whole sign-off run: SIGNOFF PASS
     - +3.4 (extracted, after the ECO); -7.58 before it; -19.0 at global route
     - 0
     - +2.3
     - 0
     - 0
     - 122,735 placed
     - 26,368 (61%) at global route

   * - ``final3`` (``base_leakage``)
     - 0a9bac9
     - RVT swap, GDS, whole sign-off run: SIGNOFF PASS
     - +3.4 (extracted)
     - 0
     - +2.3
     - 0
     - 0
     - 36.0% RVT
     - unchanged

   * - ``t0`` to ``t13``
     - 726f5aa to 2332de0
     - clock tree only (trials)
     - +2.66 to +10.01 after the tree's repair
     - 0
     - +2.14 to +9.73
     - not routed
     - not routed
     - 535 to 2,563 gates
     - see ``power1.rst``

   * - ``final4`` (``base``, ``base_eco``)
     - 642ca87 (stages to the final report made at 2332de0, equal in content; placement and
       before from this session's build of 726f5aa)
     - GDS, ECO, whole sign-off run: SIGNOFF OPEN (``ir``)
     - +4.21 (extracted, after the ECO, equal before it); -8.92 at global route
     - 0
     - +3.05
     - 0
     - 0
     - 123,682 placed
     - 26,107 (60%) at global route

   * - ``final4`` (``base_leakage``)
     - 642ca87
     - RVT swap, GDS, whole sign-off run: SIGNOFF OPEN (``ir``)
     - +4.22 (extracted)
     - 0
     - +4.40
     - 0
     - 0
     - 36.0% RVT
     - unchanged

   * - ``final5`` (``base``)
     - 2120bc0 (placement and before from ``final4``)
     - GDS; ECO stopped on a resized cell; sign-off ``ir`` and ``electrical`` alone: ``ir``
       passes (VSS 1.20%), ``electrical`` fails (13 pins over 320 ps at FF)
     - -47.05 (extracted, before the ECO); -13.96 at global route
     - -0.39
     - -2.85
     - 0
     - 0
     - 124,204 placed
     - 26,145 (61%) at global route

   * - ``final6`` (``base``, ``base_eco``)
     - 649ecf6 (global and detailed route at 404c6ca, tree from ``final5``)
     - GDS, ECO, whole sign-off run: SIGNOFF FAIL (``clocks``, port skew 50.6 ps at FF)
     - +4.13 (extracted, after the ECO); -23.05 at global route
     - 0
     - +2.29
     - 0
     - 0
     - 124,610 placed
     - 26,180 (61%) at global route

   * - ``final6`` (``base_leakage``)
     - 649ecf6
     - RVT swap, GDS, whole sign-off run: SIGNOFF FAIL (``clocks``)
     - +4.14 (extracted)
     - 0
     - +2.29
     - 0
     - 0
     - 36.0% RVT
     - unchanged

   * - ``final9`` (``base``, ``base_eco``)
     - 8c9a563 (flow stages at b001787)
     - the changed RTL from synthesis to GDS, ECO, whole sign-off run: SIGNOFF FAIL
       (``clocks``, port skew 51.7 ps at SS at one register); own ``clock_tree`` skew 106.2 ps
     - +4.07 (extracted, after the ECO); -18.22 in the stock report; -38.69 at global route
     - 0
     - +3.01
     - 0
     - 0
     - 127,674 placed
     - 26,541 (61%) at global route

   * - ``final9`` (``base_eco``, attempt 2)
     - 514f737
     - ECO with the port-register step, whole sign-off run: SIGNOFF PASS; own ``clock_tree``
       skew 90.8 ps
     - +4.07 (extracted, after the ECO)
     - 0
     - +3.01
     - 0
     - 0
     - 127,674 placed
     - unchanged

   * - ``final9`` (``base_leakage``)
     - 514f737
     - RVT swap, GDS, whole sign-off run: SIGNOFF PASS
     - +4.07 (extracted)
     - 0
     - +4.05
     - 0
     - 0
     - 36.0% RVT
     - unchanged

   * - ``final10`` (``base_eco``)
     - 586e668 (flow stages from ``final9``)
     - ECO pin step with the late gate leaves (detailed route again), Vt ECO with the clock-skew
       step, whole sign-off run: SIGNOFF PASS; own ``clock_tree`` 326.3 ps, skew 75.0 ps
     - +4.15 (extracted, after the ECO)
     - 0
     - +3.19
     - 0
     - 0
     - 127,674 placed
     - unchanged

   * - ``final10`` (``base_leakage``)
     - 586e668
     - RVT swap, GDS, whole sign-off run: SIGNOFF PASS; own checks pass
     - +4.15 (extracted)
     - 0
     - +3.78
     - 0
     - 0
     - 36.0% RVT
     - unchanged

   * - ``final10`` (``base_leakage``, release)
     - 41c56be (tag ``v1.3``)
     - ``signoff run --release`` on the recorded run: SIGNOFF PASS, 30 checks
     - +4.15 (extracted)
     - 0
     - +3.78
     - 0
     - 0
     - 36.0% RVT
     - unchanged

Records:

* ``run1.rst``: first synthesis and placement of the full design
* ``run2.rst``: split product, setup repair at placement, ripple adders found (and ``run3``)
* ``cts1.rst``: first clock tree and global route on run2's placement, limits missed
* ``run5.rst``: ABC's delay mapping, placed setup met to within a picosecond
* ``cts2.rst``: clock gates as leaf drivers, scan chains by clock leaf, trials on the gate groups
* ``base.rst``: the first whole flow and sign-off run, with the RTL frozen at d72266c
* ``rtlfix.rst``: register names kept through synthesis for the rtl check
* ``rtlfix2.rst``: request readiness near the end of a CTU and with slow luma, and the temporal
  candidate's list in P pictures and its 16-bit vector
* ``clean1.rst``: the committed flow from an empty build, stopped at global route
* ``cts3.rst``: tree trials on the clean placement
* ``eco1.rst``: the repair after routing, with a new route and by threshold voltage
* ``leakage_trial.rst``: the RVT swap tried on ``base`` before closure, 36.0% RVT
* ``final1.rst``: clean runs of the committed flow cut off before routing, and the trials on late leaves
* ``final2.rst``: the committed flow from an empty build to both sign-off verdicts, the estimate
  against extraction, the ECO's open nets and their fix, the leakage recovery
* ``final3.rst``: the clock tree's causes and the tree-stage trials, and the committed flow again
  from the tree to both sign-off verdicts, with the ECO's hold margin
* ``power1.rst``: where the clock network's power goes, gating efficiency on the workload, and the
  tree-stage trials of the gate structure
* ``final4.rst``: release 1.2 through both sign-off levels, the port budgets against sign-off's
  mean, the ECO's slew and hold steps, the clock power before and after, and the open VSS drop
* ``final5.rst``: strong clock buffers kept off row ends past the grid's last strap, which
  clears the VSS drop, and the slew and resize that stopped its ECO
* ``final6.rst``: global route with more slew in hand and the ECO keeping sizes, both sign-off
  levels failing on the west edge's port skew behind a long register-tree branch, and two
  tree-stage trials on branch spans
* ``final7.rst``: the cause of the west edge's port skew in the branch nets' extracted resistance,
  two tree-stage trials dropped on their estimates, and the clock routed on M6 and M7 with spaced
  branch nets, which passes the port skew and fails the clock-pin slew at one leaf net
* ``final8.rst``: the five registers behind an SRAM moved to a leaf on their own side in the ECO
  stage, the wire encoding that broke the first sign-off's GDS, and both sign-off levels
* ``final9.rst``: the changed RTL of ``rtlfix2.rst`` from synthesis, its tree's late group at the
  west edge, and the ECO's port-register step
* ``final10.rst``: the scaler's western gate leaves fed from earlier branch nets and the earliest
  leaves stepped to a slower Vt in the ECO stage, which brings the clock sinks' spread within the
  specification, both sign-off levels and the own checks
