Verification
============

The engine is checked against the reference model (``model/mre_model.py``), which follows the
specification rule by rule and models function, not cycles. ``model/gen_cases.py`` writes the
cases in ``tests/cases/``: input streams, register values and every expected request, result
and field record. The testbench (``tb/mre_tb.sv``) replays a case through the ports, answers
requests with its reference cache and compares every output in order. It was written from the
specification and the interface notes, not from the RTL.

The bench's reference cache computes each prediction pixel from its position, list and
reference index (``tb/mre_tb_cache.sv``), and the model uses the same function for the expected
SADs. Its round trip is set per run, 60 cycles in the workload and up to 96, the longest that
the interface allows.

Runs
----

=================== ============ ===================================================================
run                 case         covers
=================== ============ ===================================================================
``workload``        workload     8 CTUs, ratio 1.5, B picture; luma and vectors just in time; cycles
                                 per CTU and decision latency; no beat buffered with ``dec_ready`` high
``ratios``          ratios       back-to-back pictures (2.0 P, then 1.0 B), second picture's registers
                                 written while the first runs
``edges``           edges        partial CTUs at 200 x 120, ratio 1.37 x 1.81, inside flags, cache at 96
``neighbours``      neighbours   two CTU rows at 1.0, 1.5, 2.0, boundary records that differ, B2 taken
``temporal``        temporal     bottom-right collocated position in the next CTU, then three
                                 short pictures on the collocated list choice and vector width
``backpressure``    ratios,      ``dec_ready`` low for 1 to 70 cycles, ``fld_ready`` at random,
                    single       then the request stall tests
``reset_core``      ratios       ``rst_n`` at 104 cycles twice with beats outstanding, cache at 96
``reset_phases``    temporal     each reset at ten phases of its clock with every valid high
``reset_cfg``       smoke        ``cfg_rst_n`` alone in each handshake, both resets from a random state
``counters``        smoke,       every register, snapshot while running, drops while a commit waits,
                    single       then the slow luma tests
``tall``            tall         17 CTU rows, every ``td`` value, clipped scale factors
``wide``            wide         1,984 pixels wide, one CTU row
=================== ============ ===================================================================

Every run checks that no ready or valid output is high in a cycle in which its logic is in
reset, that no output arrives beyond the expected count, that valid and data hold until a
transfer, and that the engine never has more than 64 beats requested and not returned.

The temporal case ends with three short pictures on the temporal candidate:

* a 64 x 64 P picture with ``tmvp`` set and every record intra, but for the collocated record at
  (32, 32), which uses list 1 alone with ``td`` 4 and vector (40, -24). Its request 1 must be
  the temporal candidate ``0080005ffd000000``.
* a 64 x 64 B picture whose lists hold the same picture, with list 1 source records at
  (8191, 0) and list 0 collocated records at (9000, 0). Request 28, candidate 2 of the 8x8 PU
  at (8, 0), must be the combined pair ``03807ff0007ff000``.
* a 128 x 64 P picture with ``col_from_l0`` clear and mostly list 1 and bi-predictive collocated
  records, which must give their list 1.

Stream tests
------------

The stream tests run the ``single`` case (one 64 x 64 P picture) after a core reset, with every
stream open except the one under test and with results checked against the model as in any
run. The CTU is the last of the stream, so a requester that never qualifies a position stops
for good. If the case has not ended within 8,000 cycles (12,000 for the slowest), the test
reports the request and result where the CTU stopped, with CORE_STATE and PU_COUNT, resets
the core and lets the run go on.

In the ``backpressure`` run, with a cache at 60 cycles:

* ``ref_req_ready`` is low for 60 cycles from the cycle after request 930 of the CTU (the last of
  position 61, counting from 1 after the header) transfers.
* ``ref_req_ready`` is high one cycle in five.
* ``ref_req_ready`` is always high and ``dec_ready`` is low for 500 cycles from the cycle after
  request 885 transfers. The SAD array must have stalled.

In the ``counters`` run, ``luma_valid`` is high one cycle in 16 and the cache returns the first
beat 1, 2 and 3 cycles after the request transfers, in three tests. With ``dec_ready`` high, the
decision latency must stay within 12 cycles, and a snapshot after the picture must read
BUF_BEATS 0 and STALLS 0.

Results
-------

``signoff run --only lock,design,bench,coverage,mutants`` passed on commit 2ea6ee5: all twelve
runs, 100% of lines and branches, 29 of 30 mutants over all modules and 19 of 20 in control
logic. The workload gives 1,996 cycles per CTU and a decision latency of 11 cycles.

The whole sign-off run on run ``base`` (runs/base.rst) ran the twelve runs again on the
synthesised and the final netlist, from three random starts and from all ones, and all passed;
equivalence of the final netlist with the synthesised one was proved. The first routing's run
had failed both, which placed a functional break in the scan chain reorder (a shared buffer was
moved), since fixed. In run ``base`` the proof of the final netlist against the RTL left 209 registers
unmatched in their next state (``runs/rtlfix.rst`` gives the causes and the fixes). In run
``final2`` (commit 1340228) sign-off's ``rtl`` check passes on the closed and on the recovered
database, with scan_en and scan_mode at 0, the scan outputs not compared, and 7 of 55,300 compare
points (``u_merge.f2_first`` and ``f2_second`` bits) resting on 20,000 random cycles rather than a
proof.

Three mutants survive. None can be seen at the ports:

* ``mre_scaler.sv``, the case match of component 2 in the record assembly inverted. With
  ``SCALER_LANES`` = 2 the single divider delivers components 0 to 3 in consecutive cycles,
  and the mutant writes list 1's used flag at component 3 with the same value before the
  record leaves.
* ``mre_luma.sv``, the reset of the held-beat flag removed. A beat held in reset is written
  once into address 0 of buffer 0, which is not counted as resident, and the first beat after
  the reset overwrites it before any fetch.
* ``mre_merge_temporal.sv``, bit 3 of the lower clip value (-32,768) inverted, which gives
  -32,760. A temporal vector clipped there becomes an integer vector of -2,048 either way, and
  the combined pairs compare it only with spatial vectors, which lie within -8,192 to 8,191.

Not covered by the bench
------------------------

* ``SCALER_LANES`` other than 2: the bench does not override parameters. A unit bench of the
  scaler matched the model at 2 to 5 lanes, but that bench is not part of the repository.
* The review's DR1 test asks for ``SCALER_LANES`` at 2 and 5; only 2 is run.
