cts3: tree trials on the clean placement (c1 to c5)
===================================================

Each variant runs the tree stage alone (``do-4_1_cts``, 4 threads) on ``clean1``'s placement, so
the figures are placement estimates at SS from ``cts_balance.tcl``. They decided the tree settings
of commit 31b8bed. Run ``base`` had 351.0 ps of insertion and 85.7 ps of skew once extracted,
against 341.6 and 70.0 ps estimated, and 72 ps of clock-pin slew at TT on the leaves that carried
an SRAM.

Trials
------

* ``c1``: the gate copies, which the tree builder takes as macro sinks, clustered 16 to a leaf within
  40 um instead of 4 within 168 um. The tree builder stopped on ``cfg_clk``, which has 13 copies
  (an assertion in ``SinkClustering::findBestMatching``). With 12 within 40 um the copies' clock
  pins spread from 265.0 to 330.5 ps and the gated registers reached 369.0 ps. Not taken.
* ``c2``: the stock macro clustering with the new scan_en tree and the SRAMs on copies of their
  leaf buffer. The balance step stopped on a net name (``insert_buffer`` appends a number).
* ``c3``: trunk repeaters every 60 um instead of 120 um. Every arrival came 36 ps later. Not taken.
* ``c4`` and ``c5``: one trunk stage (250 um step) and two (120 um); the arrivals agree within 0.2 ps.
  The first balance buffer at the ungated tree's root narrowed the spread, the second widened it
  again, since the rule then compared means. The rule now inserts a buffer only while the
  predicted spread narrows (commit 31b8bed).

::

    cts_balance: after the tree, all 17733 pins, insertion 343.8 ps, skew 72.1 ps
    cts_balance: balance buffer 1, all 17733 pins, insertion 343.8 ps, skew 63.2 ps
    cts_balance: balance buffer 2, all 17733 pins, insertion 352.7 ps, skew 72.0 ps
    scan_enable: 486 buffers removed, 20447 pins, buffers by level from the leaves: 884, 114, 18, 4, 1
    scan_reorder: 17956 flops, 4254 steps between leaf groups, 10 new port buffers, 0 cells left driving nothing

Results
-------

=================================== ============ ======= =========== =====================
variant                             insertion    skew    SRAM pins   worst TT clock slew
=================================== ============ ======= =========== =====================
clean1 (SRAMs on leaves)            343.8 ps     72.1 ps 296 to 307  64.2 ps
c1 (copies 12 within 40 um)         369.0 ps     97.2 ps 296 to 307  not measured
c3 (trunk step 60 um)               380.2 ps     72.1 ps 323 to 334  not measured
c5, one balance buffer              343.8 ps     63.2 ps 301 to 312  not measured
c5, two balance buffers             352.7 ps     72.0 ps 315 to 327  43.3 ps
=================================== ============ ======= =========== =====================

The TT slew is from a session with the TT libraries and placement parasitics on the tree stage's
database; in run ``base`` the extracted figure was 7.5 ps above that estimate on the same leaf.

Open: the estimate leaves 6 ps under the 350 ps insertion limit, and base's extraction added 9 to
10 ps. The tree builder's own spread at the copies' clock pins (51 ps) is the larger part of the
skew and was not reduced here.
