Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, each working concrete cases through it. A second set of cases came later from a reading
of the plan and the requirements. Each row gives the failing case, its severity, the fix and
the bench run or flow run that covers it. Bench runs are named by their plusargs (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Second CTU row, ratio 1.0 or 1.5: a scaler that is only bounded from below writes the
       bottom row into the above-row buffer while the top-edge lists of quadrant 1 still read
       the row above; the next CTU's above-left corner and the B2 record of quadrant 3 are
       lost the same way.
     - serious
     - The scaler writes only released CTU field slots. The field unit copies boundaries and
       writes the left column, corner and above row at the points listed in the
       specification (CTU field and neighbour stores), each after the last list that reads
       the old contents.
     - ``test=neighbours``, ``test=ratios``
   * - DR2
     - A SAD stall with about 60 beats in flight costs two round trips and breaks both the
       2,048-cycle budget and the 12-cycle latency.
     - serious
     - Requests for a position go out only when its lists are built and its luma block has
       been resident for three cycles, the time its fetch into the block register takes, so
       the array stalls only under ``dec_`` back-pressure and no beat is buffered without it.
     - ``test=workload`` (cycles per CTU, latency), ``test=backpressure`` (stream tests),
       ``test=counters`` (slow luma with a cache of 1 to 3 cycles)
   * - DR3
     - Stale return beats after a lone ``rst_n``: the cache keeps answering for up to a round
       trip and the beats are taken as new candidates or overflow the buffer.
     - serious
     - The longest round trip is stated (96 cycles); beats are dropped while ``rst_n`` holds,
       and its minimum length (104 cycles) covers the round trip and the synchronizer.
     - ``test=reset_core``
   * - DR4
     - A port accepts a transfer at the edge where an asynchronously asserted reset clears the
       port register.
     - serious
     - Both resets are synchronized for assertion and release, and every ready and
       ``cfg_ack`` is low in each cycle in which the logic behind it is in reset.
     - ``test=reset_phases``
   * - DR5
     - Flops behind a closed clock gate see no edge during reset and keep a random state.
     - serious
     - ``mre_clock_gate`` enables are held high during reset; the reset lasts at least two
       edges through every gate.
     - four-state reset simulation, gate-level runs of sign-off
   * - DR6
     - The drawn floorplan was 16 um wider than the core.
     - serious
     - Macro order, orientation and corners are fixed in the plan and derived from the outline
       by the floorplan script.
     - CI floorplan check, ``signoff run --early`` on the placed database
   * - DR7
     - A west port register at the end of the longest clock branch sits about 60 ps from the
       mean arrival, against the 44 ps that sign-off allows.
     - minor
     - The clock script balances the port registers of all four edges as one group, and late
       leaves are fed again from an earlier net nearby (``flow/cts_retap.tcl``).
     - sign-off ``clocks`` port skew, run ``final2``: 24.9 ps at SS, 21.4 ps at FF, against
       44.45 ps, on every edge and mode
   * - DR8
     - The cell area estimate left too little area per gate.
     - minor
     - The outline is recomputed from the first scan-inserted synthesis.
     - cell count of the first synthesis, in ``runs/``
   * - DR9
     - The temporal candidate of PUs on the CTU's right edge lies in the next CTU.
     - minor
     - The collocated stream carries 20 records a CTU, the last four from the CTU to the right.
     - ``test=temporal``
   * - DR10
     - A picture change with one shadow copy mixes two pictures' parameters or forces a drain.
     - minor
     - Two parameter sets; each unit follows pictures in order and takes its set by picture.
     - ``test=ratios``
   * - DR11
     - Status and counters had no crossing back to ``cfg_clk``.
     - minor
     - A snapshot request and acknowledge with holding registers.
     - ``test=counters``, sign-off crossings
   * - DR12
     - A chain ordered by placement can end on a synchronizer's first stage.
     - minor
     - The stitching script keeps synchronizer stages off chain ends.
     - scan shift simulation, CI scan check, sign-off crossings

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2.1
     - Picture A runs on set 0 while picture B is loaded into set 1; A's last CTUs take B's
       parameters, and a third picture loaded into set 0 changes A's lambda mid-picture.
     - serious
     - Every unit counts the CTUs of its picture from that picture's own set and moves to the
       other set only after the last one. A commit waits until its set's picture has left the
       engine, and a generation bit per set keeps a unit from taking a set that still holds
       the previous picture.
     - ``test=ratios``
   * - R2.2
     - One position of look-ahead: at a 60-cycle round trip the array idles for a round trip
       every two positions, about 2,880 cycles per CTU.
     - serious
     - The requester takes a list as soon as its requests can be issued, which frees the list
       builder's entry, and a block is resident once it is in the luma buffer.
     - ``test=workload`` at a 60-cycle round trip
   * - R2.3
     - Stream lengths and results of CTUs that cross the picture edge were undefined.
     - serious
     - Every CTU carries full, padded streams and returns all 84 results with an inside flag;
       neighbours outside the picture are unavailable.
     - ``test=edges``
   * - R2.4
     - A reset of one domain clears data that the other domain is capturing.
     - serious
     - Staging and holding registers have no reset and change only while their handshake is
       idle; after a reset the core acts only on a request it has seen low.
     - ``test=reset_cfg``, ``test=counters``

Clock gate structure
--------------------

The move from gate copies as leaf drivers to copies above leaf buffers of their own (the
specification, Scan and clock gating) was reviewed before its full run by a reviewer who had no
part in it, with the requirements, the specification and the tree-stage trials ``t0`` to ``t9``
of ``runs/power1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR1
     - Trial ``t6`` reads 73.3 ps of skew at the tree stage. The delay from a copy's clock pin to
       its registers is 35.0 ps on average for a copy with one leaf and 59.9 ps for one with
       six (31.8 to 66.8 ps over all copies, 16.3 to 35.2 ps in v1.1), and nothing after the tree
       builder corrects a single copy. Routing added 3.8 to 8.2 ps of skew in earlier runs, so
       sign-off would read 77.1 to 81.5 ps against 80 ps.
     - serious
     - After the tree, copies and leaf buffers step along a ladder of masters toward the median
       delay, and copies still more than 10 ps early take a delay buffer that the late-leaf step
       can move. Accept only at 70 ps or less at the tree stage.
     - trial ``t12`` (46.4 ps); run ``final4``: 60.5 ps extracted (``make clock_tree``) and
       sign-off's ``clocks`` passed
   * - CR2
     - The plan said that 98% of the gated flops outside the scaler's pipeline are enabled in
       under 2% of the cycles. The workload gives 7,893 of 9,820 (80.4%); 1,927 are enabled in
       3.1 to 12.3%. The pipe gate's copies and leaves draw more than v1.1's copies did (2.22
       against 1.72 mW in ``t4``).
     - minor
     - The plan and the flow settings state the register-weighted share (1.9%) and the pipe
       gate apart.
     - ``make clock-activity``, ``make clock-power``
   * - CR3
     - ``scripts/clock_power.tcl`` counted registers behind a gate only when the gate drove
       them directly (0 gated registers on ``t4``), and mixed the leaf buffers below gates with
       the ungated leaves. A comment in ``flow/cts_trunk.tcl`` still said that every gate drives
       its registers.
     - minor
     - Registers count as gated through any buffers, the leaf buffers below gates have a role of
       their own, and the comment is mended.
     - ``make clock-power`` on ``t11`` (12,636 gated registers, as on v1.1)
   * - CR4
     - The flow's comments cite a run record for the change that did not exist yet, and the
       11.24 mW quoted came from ``t4``, not from the settings under review.
     - minor
     - The record holds every trial with its own figures.
     - ``runs/power1.rst``
   * - CR5
     - The ECO stops when the port budgets' reference register is more than 0.5 ps from the
       mean. ``cfg_clk`` has 234 registers, and its reference already stood 0.37 ps off in
       ``t4`` (1.37 ps in ``t6``), although its ports have budgets of 2.0 ns.
     - moderate
     - The tolerance is 2 ps.
     - run ``final4``'s ECO log: ``cfg_clk`` 1.83 ps off, ``clk`` 0.03 ps
   * - CR6
     - Hold repair at the tree stage inserted 7,066 buffers in ``t6`` against 5,857 in v1.1;
       whether global route adds more was not measured.
     - moderate
     - None before the full run; the count at each stage goes into the run record.
     - run ``final4``: 7,112 hold buffers at the tree stage and 1,204 at global route (final3:
       5,857 and 1,108), 26,107 um2 at global route against 26,368
   * - CR7
     - Found by run ``final4``, not by the review: two BUFx12f branch buffers of the register tree
       stand at the end of a row segment beside ``u_vec_ingest.u_strip1.u_ram`` and draw 68 uW
       over about 1.5 um of M1 rail, so the static drop on VSS reads 2.045% against 2%.
     - serious
     - The tree stage keeps clock buffers of BUFx12f and up between the first and last M5 straps
       across their row (ROW ENDS in ``flow/cts_balance.tcl``), reviewed below.
     - run ``final5``: sign-off's ``ir`` alone passes on the routed database, VSS 1.20% and VDD
       1.43%; the row in ``tb/pending`` stays until a whole sign-off run passes

Clock buffers at row ends
-------------------------

The row-end step was reviewed before its full run by a reviewer who had no part in it, with the
requirements, the specification, run ``final4``'s drop and the tree-stage log of run ``final5``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR8
     - The count after the tree stage's last legalisation only prints. Legalisation put back 3 of
       the 27 buffers (``clkbuf_regs_1_``, ``clkbuf_2_1_0_clk_root_regs``,
       ``clkbuf_5_8_0_clk_root_regs``) by up to 0.6 um, and nothing counts again after global
       route.
     - moderate
     - Open. The three stand within 0.6 um of their strap, where the drop is low.
     - tree-stage log of run ``final5`` (3 past the straps); sign-off's ``ir``
   * - CR9
     - The bottom and top rows are always skipped, because the VDD straps start 0.25 um above the
       bottom row's edge and the step wants a strap to span the whole row. The trunk's BUFx12f
       repeaters on the south edge are left in place.
     - moderate
     - Open. The step prints each buffer that it leaves.
     - tree-stage log (``no VDD strap across the row of clk_trunk_0_buffer``)
   * - CR10
     - The reach is measured from each supply's strap to the cell's far edge, so seven channel
       buffers that already sat over both straps moved 0.27 um for no gain in drop (0.0 to 0.1 mV
       in a scratch analysis). These are the moves that legalisation undoes.
     - minor
     - None.
     - tree-stage log of run ``final5``
   * - CR11
     - Drive strength stands in for current. After the move, the highest row-end clock nodes are
       BUFx8 leaves (``clkbuf_leaf_8_clk_root``, and a leaf beside the strip1 SRAM's clock
       buffer), about 1.35% at sign-off's scale.
     - minor
     - None while they stay under 2%.
     - sign-off's ``ir`` on run ``final5``: VSS 1.20%, VDD 1.43%
   * - CR12
     - Twelve BUFx12f branch buffers of the register tree drive nothing, in ``final4`` and in the
       new tree (for example ``clkbuf_5_12_0_clk_root_regs``). In ``final4`` they drew 113 uW.
     - minor
     - Open. The tree stage should remove branch buffers left without loads after its retaps,
       which needs a new tree.
     - a zero-load count on ``4_cts.odb`` (12 in run ``final5``)
   * - CR13
     - Global route in run ``final5`` ends at -13.96 ps against -8.92 ps in ``final4``, and adds
       1,702 hold buffers against 1,204, after 5,226 at the tree stage against 7,112. The cause was
       not shown.
     - moderate
     - None before the run. The extracted result is in the run record.
     - run ``final5``: four hold buffers ahead of ``luma_valid``'s input buffer and -50.48 ps
       before the ECO
   * - CR14
     - The specification's first wording named only branch buffers, while the step also takes
       trunk, root and balance buffers. The flow settings give 20 to 54 uW for the moved buffers,
       where ``clkbuf_3_3_0_clk_root_regs`` drew 17.0 uW.
     - minor
     - The specification names every kind. The settings' comment is left as it is until the tree
       stage changes again, since it is part of the stage's inputs.
     - the specification, Clock tree and timing plan
   * - CR15
     - Found by run ``final6``, not by the review: the late-leaf step lets a leaf take its feed from
       the input net of any other leaf driver within 120 um, counting 0.3 ps a um, so branch nets
       grow to spans of 185 to 230 um (``clknet_5_13_0_clk_root_regs``: 33 leaves from 4 to
       172 um in x). At FF the far leaves
       of that net see 230 to 241 ps of slew at their inputs, and the west edge's port registers
       are clocked 50.6 ps after the mean against 44.45 ps. The tree stage's estimate gave a
       skew of 45.7 ps over every sink and did not show it.
     - serious
     - The clock is routed on M6 and M7 with the branch nets at double spacing (CR18), which
       keeps the tree and lowers the branch nets' resistance and coupling.
     - sign-off's ``clocks`` on run ``final7``: the port registers within 32.7 ps of the mean at
       FF and 26.9 ps at SS

Far groups of leaves at the tree stage
--------------------------------------

Two tree-stage changes against CR15 were reviewed on their tree-stage logs by a reviewer who had
no part in them. Both were dropped before global route (``runs/final7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR16
     - A buffer of its own for each group of at least 4 leaf drivers more than 60 um from their
       branch driver, fed from the branch driver's input net, puts 740 um or more of new wire on
       six level-3 nets. By the estimate everything below them comes 12 ps or more later, and the
       tree ends at 347.5 ps and 76.6 ps against the own limits of 350 ps and 80 ps. Fed from the
       branch net itself, the groups come later by the buffer's delay (339.6 ps, 67.4 ps, port
       registers +30.0 ps at SS against +20.9 ps). The step also runs after the balance and the
       late-leaf steps, so nothing judges the tree after it, and takes gate copies as loads.
     - serious
     - Dropped. The cause is the branch nets' resistance, which the next entry addresses.
     - tree-stage trials in run ``final7``
   * - CR17
     - Removing the twelve branch buffers that drive nothing (CR12) makes their siblings earlier,
       and the estimated skew rises from 45.8 ps to 52.4 ps with no later step to balance it.
     - moderate
     - Dropped with CR16. CR12 stays open.
     - tree-stage trial in run ``final7``

Clock routing layers and branch spacing
---------------------------------------

Routing the branch nets at double width and spacing on M5 to M7 was reviewed before detailed
route by a reviewer who had no part in it, with final6's extraction, the global-route log of the
first attempt and a probe that reads the extraction. The run that followed routes the clock on M6
and M7 with double spacing alone (``runs/final7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR18
     - The extraction holds one width per layer, so a wide wire gets the resistance of a narrow one
       (the trunk's 64 nm M6 reads 11.89 ohm a um in final6). Doubling the width lowers no figure
       that sign-off judges. A probe that halved the branch nets' resistance predicted +26.3 ps at
       FF, which overstates the gain about fourfold.
     - serious
     - Width dropped. The clock is routed on M6 and M7, whose extracted wire has 11.9 and 12.5 ohm
       a um against 19.3 on M5, and the branch nets keep double spacing for their coupling. With the
       branch nets' resistance at 0.75 and their coupling at 0.5 of final6's, the probe gives
       +38.1 ps and +42.5 ps at FF.
     - sign-off's ``clocks`` on run ``final7``: port skew 32.7 ps at FF, as the probe read on
       the final report's extraction
   * - CR19
     - Double width on M5 repeats the trunk's six rectangle-only markers that detailed routing
       could not clear (run ``base``), and the drc deck flags pieces of twice the least width that
       are shorter than 481 nm on M5 and 641 nm on M6 and M7 (M5.W.3 to M7.W.3), which sign-off
       does not tolerate. Branch nets land many vias, unlike the trunk's long runs.
     - serious
     - M5 left out of the rule and the width dropped, before detailed route.
     - sign-off's ``routing`` and ``drc`` on run ``final7``: both pass
   * - CR20
     - Global routing may drop a rule to relieve congestion (GRT-0273, run ``cts1``), and nothing
       in the flow counts it.
     - minor
     - None. The run record gives the count from the global-route log.
     - global-route log of run ``final7``: one rule dropped, on ``clknet_3_3_0_clk_root_regs``
   * - CR21
     - The project's own clock check had 1.3 ps of room on insertion in ``final6``, and the latest
       sink sat behind the failing branch net. Hold at FF moves with the far leaves, and the ECO
       can only swap threshold voltage.
     - moderate
     - None before the run.
     - run ``final7``: ``clock_tree`` 323.0 ps and 66.2 ps, hold +3.52 ps at FF
   * - CR22
     - Found by run ``final7``, not by the review: the leaf net ``clknet_leaf_8_clk_root_regs``
       joins a BUFx8 to five registers 21 um away across the SRAM
       ``u_vec_ingest.u_strip0.u_ram``, and was routed round it with 104 um of M2 and M3, so they
       see 87.06 ps of slew at TT against 60 ps. Leaf nets keep to the signal layers, and nothing
       before sign-off measures the clock-pin slew of the route.
     - serious
     - A tree-stage move of such registers (trial ``t16``: 18 registers moved, estimated skew
       45.7 to 57.1 ps, 1,660 more hold buffers) was taken back before routing. The ECO stage
       moves the registers over the slew instead (CR23 to CR33). No slew count after global
       route exists yet.
     - sign-off's ``clocks`` on run ``final8``: 43.785 ps at TT, 0 of 17,958 pins over

Clock pins across a macro
-------------------------

The ECO step that moves a register's clock pin to a leaf on its own side of a macro
(``flow/eco_clock_pins.tcl``) was reviewed by a reviewer who had no part in it, with final7's
database and extraction, the first trial of the step and probes of the slew at TT and the port
registers' latency. The rows after CR24 changed the step before run ``final8``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR23
     - ``clknet_leaf_8_clk_root_regs`` feeds only the five failing registers, so after the move it
       keeps its driver alone, gets no wire, and the step's check that every touched net has wires
       would stop ``make eco`` after an hour of routing.
     - serious
     - A touched net with no load left needs no wire. Its BUFx8 stays and drives nothing, one more
       dead clock buffer beside CR12's.
     - ECO step of run ``final8``: the net is left with its driver, and the step passes
   * - CR24
     - The first trial's script was edited while detailed route ran. OpenSTA reads a script as it
       runs it, so the trial stopped after routing (STA-0341) and the drc check, the extraction
       and the database write never ran. No figure comes from it.
     - serious
     - None in the flow. The step of run ``final8`` ran the committed script.
     - ECO steps of run ``final8``, both from the committed script
   * - CR25
     - Chosen by geometry alone, the step also moved six ``u_field`` registers whose leaf wires
       cross the CTU field SRAM on M6 with 25.5 to 27.2 ps of slew at TT, one of them to a leaf
       farther away, onto leaves of 20 to 24 registers whose own wires run 40 to 55 um on M2 and
       M3.
     - moderate
     - A register moves only if its clock-pin slew at SS in the extraction is over 60 ps. On
       final7 that takes the five port registers alone.
     - ECO step of run ``final8``: 5 pins moved, 2 nets routed
   * - CR26
     - The move has no bound on the latency change. The port registers launch about 18 ps earlier
       at FF by the estimate, and hold from ``port_data[11]`` to the strip SRAM's ``wd_in[11]``
       falls from 41.95 ps to about 24 ps. The port registers come from +32.7 ps to about +14 ps
       of the mean at FF, and from +26.9 ps to about +9 ps at SS.
     - moderate
     - None beyond CR25. The Vt repair reads the new extraction and keeps 3 ps of hold at FF.
     - run ``final8``: hold +3.48 ps at FF, port registers within 21.2 ps of the mean at FF and
       17.9 ps at SS
   * - CR27
     - The scan chains are ordered by leaf. A move turns a step inside one leaf into a step between
       leaves, the race case of the scan shift, or the reverse.
     - minor
     - None. By the review's reading, ``port_data[16]`` and its chain successor
       ``port_data[24]`` then share one leaf.
     - run ``final8``: ``scan_shift_sim`` passes on 16 chains, hold in ``shift`` +3.48 ps at FF
   * - CR28
     - For a few pins detailed route sweeps the whole block four times (51 minutes and 39.3 GB
       at 8 threads in the trial), and from its fourth iteration it may rip up any net near a
       violation, so other wires can change. The swap step's count of wired nets would not see
       that.
     - moderate
     - The step is redone only when its database, commands or limits change, at a fixed thread
       count. The run record compares the extraction of every other net before and after.
     - run ``final8``: 891 other nets changed their extracted capacitance, 107 by over 1%
   * - CR29
     - A register over the slew with no leaf in reach was only printed, and the step checked
       neither that every net is routed nor that the drc report exists.
     - moderate
     - Such a register stops the step, as do a missing or non-empty drc report and a design that
       ``design_is_routed`` finds open.
     - the step with a distance of 1 um, which stops on the five registers
   * - CR30
     - The step took the wires off the touched nets before the end of incremental global route,
       which takes them off itself, so their old usage stayed counted against the new routes.
     - minor
     - The end of incremental global route takes them off. The step removes only wires that are
       left, and none were in run ``final8``.
     - ECO step of run ``final8``: no net kept its wires
   * - CR31
     - The step's comment said the SRAMs' clock buffers drive one pin each, but
       ``u_field.u_ctu.u_ram_clock`` also drives ``u_field.reg_q[31]``.
     - minor
     - Comment corrected. A net with fewer than two registers is never a target.
     - reading
   * - CR32
     - The specification, the README and the Makefile still said that the repair after routing
       changes no wire.
     - minor
     - Corrected.
     - reading
   * - CR33
     - Found by the first sign-off of run ``final8``, not by the review: the step wrote its
       database after the extraction, which orders every net's wires into one path and drops the
       router's patches. The DEF then gave short end pieces without their extension, the GDS lost
       21 wire pieces (``lvs``) and broke V1.M2.EN.2 at 27,453 vias and corner spacing on M2 and
       M3 (``drc``).
     - serious
     - The database is written before the extraction, as the final report does.
     - run ``final8``'s second sign-off: ``lvs`` 7 of 7 and ``drc`` pass

