final4: release 1.2, the clock gates above their own leaf buffers, through both sign-off levels
==============================================================================================

The structure chosen by the tree-stage trials of ``runs/power1.rst`` (trial ``t12``) taken through
routing, the ECO and both sign-off levels. ``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` ran in a
clean checkout beside the main one (``build/`` a link to the cache folder that held this session's
placement), three times:

* attempt 1, commits 2332de0 and 4de79c5: the tree, global and detailed route, the final report
  and the ECO, made at 2332de0; the checkout moved to 4de79c5 (the ECO's wire model and the
  reference tolerance by clock) before the ECO ran. The ECO left one hold miss at FF
  (-1.34 ps), so the run was stopped before sign-off.
* attempt 2, commit 8ec5a5a: the stage stamps found every flow stage up to date, and the ECO,
  which may now slow the launching register, and the closed level's sign-off run were made again.
  That run failed ``electrical`` (three pins 0.9 to 1.5 ps over the 320 ps slew limit at FF) and
  ``ir`` (VSS 2.045%), and was stopped after the closed level.
* attempt 3, commit 642ca87 (below): the ECO with its slew step and the capturing registers, and
  every sign-off run and own check of both levels.

Between the attempts a checkout and the stamp check fell into the same second, so the results
were dated before ``constraints/flow.sdc`` and the flow started synthesis again. It was stopped
within seconds; its canonicalized netlist, ``mem.json`` and ``clock_period.txt`` were written
again with unchanged inputs, and were dated back behind the netlist by hand so that the next
check found the stages in order. The stamps now date results after every file of the checkout
(commit 8ec5a5a).

Flow, stage by stage
--------------------

=================== ======== ==============================================================
stage               minutes  figures
=================== ======== ==============================================================
synthesis to        reused   this session's build of 726f5aa's stages, equal in content:
placement                    107,194 cells at synthesis
clock tree          12.6     535 gates (415 copies), 2,563 leaf buffers; gate delays 36.2 to
                             62.4 ps after four rounds of master steps, 32 copies delayed;
                             after repair insertion 328.9 ps, skew 46.3 ps, setup +8.01 ps,
                             hold +8.47 ps, 7,112 hold buffers (placement estimates)
global route        24.0     0 overflow; repair from -45.7 ps (646 endpoints) to -8.92 ps,
                             3,931 cells resized (3,879 by Vt), 38 buffers, 1,204 hold
                             buffers; 26,107 um2 (60%)
detailed route      43.6     0 violations after the last iteration; peak 40.3 GB
final report, GDS   7.7      extracted worst setup +4.21 ps at SS, hold -4.87 ps at FF
=================== ======== ==============================================================

The tree held its shape through routing: the own clock-tree check on the extracted database reads
334.8 ps and 60.5 ps (below), against 328.9 ps and 46.3 ps estimated at the tree stage: routing
took 14 ps of skew, where it took 4 ps in final3.
Setup after extraction was 13.1 ps better than at global route (-8.92 to +4.21 ps), with no
repair between, so the ECO had no setup to mend.

Port budgets against sign-off's mean
------------------------------------

The ECO now reads the constraints afresh on the extracted tree (``flow/eco.tcl``), and
``flow/port_reference.tcl`` prints where the chosen reference register stands against each
corner's mean::

    port_reference: extracted, clk at slow: mean 277.72 ps, u_sad.g_half[1].g_word[1].word[74]$_DFF_P_/CLK 277.70 ps, off by -0.02 ps
    port_reference: extracted, clk at fast: mean 191.58 ps, u_sad.g_half[1].g_word[1].word[74]$_DFF_P_/CLK 191.61 ps, off by +0.03 ps
    port_reference: extracted, cfg_clk at slow: mean 102.98 ps, u_cfg.stage_height[0]$_DFF_P_/CLK 104.81 ps, off by +1.83 ps
    port_reference: extracted, cfg_clk at fast: mean 62.76 ps, u_cfg.stage_height[0]$_DFF_P_/CLK 63.62 ps, off by +0.86 ps

Sign-off's own figures on the same database (attempt 2, ``clock_arrival_clk_func_SS_ns`` and
``_FF_ns``) are 277.72 ps and 191.58 ps for ``clk``, and 102.98 ps and 62.76 ps for ``cfg_clk``:
the flow's means equal sign-off's to 0.01 ps, and the reference register used for the budgets is
within 0.03 ps of them for ``clk``. ``cfg_clk`` has 234 registers, and none stands nearer both
corners' means than 1.83 ps; its ports have 2.0 ns budgets. In final3 the reference was fixed at
the tree stage and stood 5.9 ps after sign-off's at FF.

On the same database the ECO's own timing read setup +4.21 ps, as sign-off did, and hold
+2.20 ps where sign-off read +2.92 ps: the flow times ``scan_en`` free and sign-off each mode with
it held, and the worst hold endpoint of the flow is a scan input's path to a scan-data pin. The
remaining gap from the flow's view to sign-off's is thus zero for setup and 0.7 ps in sign-off's
favour for hold, and the ECO's margins are the released ones, rounded up: 4 ps for setup and 3 ps
for hold (``flow/config.mk``).

The ECO after routing
---------------------

Attempt 1 (hold repair by data cells only)::

    eco: hold round 1, 46 endpoints within the margin, 100 cells slower
    eco: hold round 2, 7 endpoints within the margin, 0 cells slower
    worst slack min -1.34

The miss was ``u_merge.u_temporal.hold_mv[1]`` through one RVT inverter to
``u_merge.g_col_half[1].g_col_record[1].entry[29]``: an ungated register launching into a gated
one whose clock came 55 ps later at FF, and no data cell left to slow. The launching register may
now take a slower Vt too (commit d2a3d64). Attempt 2 then ended at +2.20 ps at a scan input
(``scan_in[10]`` through one RVT buffer to ``u_field.ctu_q[7]``), whose capturing register is the
only cell left; its hold requirement at SI is lower in RVT. Sign-off's ``electrical`` failed on
``net19784``, a BUFx10 with 64 loads made at global route, 1.5 ps over the limit at FF.

Attempt 3 (commit d36602e's ECO)::

    eco: 3 pins over a slew limit, 1 drivers faster, 0 pins over after
    eco: hold round 1, 46 endpoints within the margin, 137 cells slower
    eco: hold round 2, 1 endpoints within the margin, 0 cells slower
    eco: 1 capturing registers within the hold margin, 1 slower
    eco: 139 cells changed Vt
    worst slack max 4.21
    worst slack min 3.05

The extraction after the swaps equals the start's but for the cells' names (the make rule's
``cmp``).

Closed level
------------

``signoff run signoff/mre.toml`` (``base_eco``), attempt 3::

    PASS  electrical   19 of 19 items passed, 674 s
    PASS  slack        54 of 54 items passed, 679 s
    PASS  clocks       24 of 24 items passed, 1605 s
    OPEN  ir: fail drop/VSS: 2.045 % (at most 2), 14.3 mV at clkbuf_5_13_0_clk_root_regs (77.328, 142.56)
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN mre (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +4.21 ps (func and capture, SS), hold +3.05 ps (every mode, FF); clock-pin slew at
TT 47.8 ps; port registers within 25.4 ps of the mean; power 69.64 mW on the workload at TT
(clock 11.13 mW, macros 35.14 mW, sequential 14.23 mW, combinational 9.14 mW); IR drop 1.63% on
VDD and 2.045% on VSS; 0 DRC violations; 0 router markers; mutants 29 of 30 and 19 of 20;
coverage 100% of lines and branches.

Own checks on the same database (``make final-checks``), all pass::

    clock_tree: insertion delay 334.8 ps (limit 350), skew 60.5 ps (limit 80)
    vt_mix: SLVT   10472 cells   8.5%
    scan_shift_sim: pass, 16 chains of 232 to 1182 flops, 256 bits each
    reset_x_sim: pass, 358 clk and 78 cfg_clk edges without an unknown control output
    check_floorplan: pass
    utilization: starting 52.6%, placed 57.4% of the core, cells 45.7% of the free area

``make signoff`` printed ``make signoff: closed level 0, recovered level 1 (0 is a pass)``: the
closed level's OPEN exits 0, and the recovered level's run was asked for ``--record`` and
``--release`` at once, which signoff refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). The recovered level's run and checks were then
made in the same checkout with ``make signoff-leakage-run leakage-checks SIGNOFF_ARGS=--record``,
and the release run after it with ``make signoff-release``'s command (below).

Clock power before and after
----------------------------

Sign-off's ``power`` on the workload at TT, closed levels:

============================ ============ ============ ==========
group (mW)                   final3       final4       change
============================ ============ ============ ==========
clock network                18.16        11.13        -7.03
sequential                   14.22        14.23        +0.01
combinational                9.07         9.14         +0.07
macros                       35.14        35.14        0
total                        76.59        69.64        -6.95
============================ ============ ============ ==========

The clock network by role on the extracted database (``make clock-power``, the gates' shares from
``make clock-activity``; 11.26 mW in all against sign-off's 11.13 mW):

=============================== ====== ======== ================================
role (``clk``)                  cells  mW       final3's tree at the tree stage
=============================== ====== ======== ================================
gate copies                     530    1.08     2,549 copies, 4.43 mW
buffers that feed copies        161    1.78     637, 7.61 mW
register leaves                 271    4.28     277, 4.18 mW
leaf buffers below gates        2,549  2.41     none
branch buffers and trunk        86     1.66     156, 2.95 mW
=============================== ====== ======== ================================

The 7 mW come from the copies' clock pins and the buffers that drove them; the leaf buffers below
the gates cost 2.4 mW, most of it under ``u_scaler.u_pipe_gate``, which is enabled in 99.8% of the
cycles. Every clock cell is still SLVT.

Static drop on VSS
------------------

The worst VSS node lies under ``clkbuf_5_13_0_clk_root_regs`` and ``clkbuf_3_3_0_clk_root_regs``,
two BUFx12f branch buffers of the register tree that the tree stage placed at the east end of a
row segment beside ``u_vec_ingest.u_strip1.u_ram``. Sign-off's ``power/instances.tsv`` gives them
51.3 uW and 17.0 uW (43.9 uW of it switching on a level-5 branch net), and ``ir/VSS.voltage.csv``
shows the drop rising from 10.7 mV to 14.3 mV over the last 1.2 um of the rail, against a limit of
14.0 mV. The worst VDD node is also a branch buffer (``clkbuf_5_29_0_clk_root_regs``, 1.63%).
Final3's tree had its branch buffers elsewhere and read 1.40%.

No threshold-voltage change of these buffers can take the node under the limit: internal power is
a quarter of theirs, and an LVT twin would lower it by about 0.1 mV. The fix is at the tree stage
(keep branch buffers off row ends beside macros, or split the level-5 branch), which needs a new
global and detailed route and both sign-off runs, about four hours; it stays open in
``tb/pending``.

Views and their test load
-------------------------

From the recovered database, in the same checkout: ``make views-write`` (every mode's SDC read
clean in a fresh ``sta`` session), ``make integration-load`` (every port group meets setup and hold
at SS and FF; the tightest setup ``fld_ready`` at SS, 66.0 ps, the tightest hold ``cfg_wdata`` at
FF, 10.1 ps against 20.8 ps in final3) and ``make clock-arrivals`` (``clk`` at SS: earliest
274.2 ps, mean 298.8 ps, latest 334.8 ps over 17,731 sinks). The figures are in the integration
notes.

Pictures
--------

``make floorplan-picture FLOW_VARIANT=base_leakage FLOORPLAN_PICTURE=runs/final4_floorplan.png``
(the README's; the VSS node lies at the west edge of ``u_vec_ingest.u_strip1.u_ram``, 142.6 um up)
and ``make picture FLOW_VARIANT=base_leakage PICTURE=runs/final4_layout.png``, the routed GDS:

.. image:: final4_layout.png

Recovered level
---------------

The leakage recovery's database was built by its own make rule beside the closed level's sign-off
run, in the same checkout, and ``make signoff`` found it up to date::

    leakage: start: 123682 cells, RVT 268 (0.2%), LVT 112942, SLVT 10472; goal 36% is 44526 RVT cells
    leakage:   scene           setup     n       tns      hold     n       tns       setup     n       tns      hold     n       tns
    leakage:   func_ff        193.48     0      0.00      3.05     0      0.00      193.48     0      0.00      4.40     0      0.00
    leakage:   shift_ff       818.52     0      0.00      2.58     0      0.00      815.92     0      0.00      2.58     0      0.00

    class               cells     before    cells      after   change
    RVT                   268      0.039    44526      2.999  7551.5%
    LVT                112942    119.995    68687     91.320   -23.9%
    SLVT                10472    170.263    10469    170.230    -0.0%
    macro                   7    902.300        7    902.300     0.0%
    standard cells               290.297             264.550    -8.9%

Leakage at TT in uW (``make leakage-report``). The recovery's own shift-mode view reads 2.58 ps of
hold at FF where sign-off reads 4.40 ps; it keeps endpoints under its margin from losing slack.

``make signoff-leakage-run leakage-checks SIGNOFF_ARGS=--record`` (``base_leakage``)::

    OPEN  ir           1 of 2 items passed, 1467 s
    SIGNOFF OPEN mre-leakage (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record
    vt_mix: RVT    44526 cells  36.0%
    clock_tree: insertion delay 334.8 ps (limit 350), skew 60.5 ps (limit 80)

Setup +4.22 ps at SS and hold +4.40 ps at FF; power 69.32 mW on the workload at TT (clock
11.13 mW); IR drop 1.62% on VDD and 2.044% on VSS; the frozen check holds every cell but the
swapped ones, every wire and the clock tree. The sign-off rows of both levels are in
``runs/signoff.csv`` (``--record``).

Not done in this run
--------------------

* The VSS drop is open, and release 1.2 is not signed off; no ``v1.2`` tag was made.
* ``signoff run signoff/mre_leakage.toml --release`` (the command of ``make signoff-release``, run
  in the same checkout after the recording run) ended
  ``SIGNOFF FAIL mre-leakage (not signed off): 29 passed; failed: ir``: the release bars admit
  no open item, and ``record`` found all 19 figures within 2% of ``runs/signoff.csv``.
* No trial went through global route before the full run; the tree stage alone judged them.
* CI was not run on a clean checkout of the final commit in this session; its global-placement
  part took 10.1 minutes at 4 threads on a reused floorplan, beside a flow run. CI's own run of
  ``.ci/run`` on commit 6e2023c, from an empty build, passed in 1,061 s (17.7 minutes, against the
  aim of 20).
