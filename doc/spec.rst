Korora-MRE specification
========================

Korora-MRE is the merge-reuse engine of one HEVC encoder core in a data-center H.264-to-HEVC
transcoder. It scales the H.264 motion field of a source picture to the target picture, builds
the HEVC merge list of every 8x8, 16x16 and 32x32 prediction unit (PU) of each 64x64 CTU from
that scaled field, measures the SAD of every candidate against the current luma, and reports the
cheapest candidate of each PU. It is one flat hard macro on ASAP7, timed at 889 ps (1.125 GHz)
at SS, 0.63 V, 100 C.

This document is the specification that the reference model (``model/``), the RTL and the
testbench follow. The ports and registers are in the interface notes (``doc/interface.rst``).
Every rule needed for a bit-exact model is stated here once.

Notation
--------

* ``rhaz(a, b)`` is ``a / b`` rounded half away from zero, for integers ``a`` and ``b > 0``:
  ``sign(a) * floor((2|a| + b) / (2b))``.
* ``clip3(lo, hi, v)`` limits ``v`` to ``[lo, hi]``.
* ``>>`` on a signed value is an arithmetic shift. Integer division ``/`` in the temporal
  scaling truncates toward zero, as in the HEVC standard.
* Positions are in target luma pixels unless a unit is given. A block is a 4x4 block.

Picture, CTUs and parameter sets
--------------------------------

A target picture is ``width`` x ``height`` pixels, each a multiple of 8, from 64 to 2,048.
It is covered by ``ceil(width/64)`` x ``ceil(height/64)`` CTUs, processed in raster order.
Every CTU is processed in full, also where it crosses the right or bottom picture edge: the
input streams carry full-length, padded data for it, and all 84 results are returned.

The ratio per axis (``ratio_x``, ``ratio_y``) is the source size over the target size in
Q2.14, from 16,384 (1:1) to 32,768 (2:1).

A picture's parameters (the table below) are written into staging registers on ``cfg_clk``
and committed into one of two parameter sets in the core domain. Commits go to set 0, 1, 0, 1
and so on, counted from the last ``rst_n``, and pictures are processed in the same order, so
picture ``k`` uses set ``k mod 2``.
A commit into a set waits until the set is free. A set is free after reset and again once the
last result and the last field quadrant of its picture have left the engine. A picture starts
as soon as its set holds a committed picture, so software can load picture ``k+1`` while
picture ``k`` runs, and no drain is needed between pictures. Each unit follows the pictures
in order and counts the CTUs of each picture from its width and height.

==================== ====== ===================================================================
parameter            bits   meaning
==================== ====== ===================================================================
width, height        12     target picture size in pixels
ratio_x, ratio_y     16     source over target per axis, Q2.14
b_slice              1      1 for a B picture, 0 for a P picture
tmvp                 1      temporal candidate enabled
col_from_l0          1      HEVC ``collocated_from_l0_flag``
no_backward          1      HEVC ``NoBackwardPredFlag`` (no reference follows the picture)
num_ref_l0, _l1      3      active references per list, 1 to 4
lambda               12     cost of one merge-index bin, in SAD units
poc_l0[i], poc_l1[i] 8      current POC minus the POC of reference ``i`` of the list, signed
==================== ====== ===================================================================

In a P picture the list 1 fields of every source record are ignored, ``pf1`` included, so a
source record that uses only list 1 counts as intra there. Collocated records keep both lists
in every picture (see Merge list).

Motion records
--------------

Source records, scaled field records and spatial merge candidates use one 64-bit layout. The
temporal candidate, and each part of a combined pair taken from it, carries the 16-bit
vectors of the temporal derivation instead. A list that is not used (``pfX = 0``) has its
reference index and vector at zero in every record that the engine writes. Vectors are in
quarter-pel, two's complement.

======== ========= =============================================
bits     field     meaning
======== ========= =============================================
63:62    zero      0
61       pf1       list 1 used
60       pf0       list 0 used
59:58    ref1      list 1 reference index
57:56    ref0      list 0 reference index
55:42    mvx0      list 0 horizontal vector, 14 bits
41:28    mvy0      list 0 vertical vector
27:14    mvx1      list 1 horizontal vector
13:0     mvy1      list 1 vertical vector
======== ========= =============================================

A source record with ``pf0 = pf1 = 0`` is an intra block. Two records have the same motion when
bits 61:0 are equal.

Vector ingest
-------------

Source vectors arrive on ``vec_`` per 32x16 target strip. A CTU has eight strips: for quadrant
``q`` = 0 to 3 in z-order (top left, top right, bottom left, bottom right) the top strip
(``h = 0``) and then the bottom strip (``h = 1``). Strip ``(q, h)`` of CTU ``(cx, cy)`` has
its target origin at

* ``X0 = 64 cx + 32 (q mod 2)``
* ``Y0 = 64 cy + 32 (q div 2) + 16 h``

The source position of a target coordinate ``t`` is ``Sx(t) = (t * ratio_x) >> 10`` (and
``Sy`` with ``ratio_y``), in 1/16 source pixel. Source block column ``c`` covers
``[64c, 64c + 64)`` in that unit. The strip's source region is

* columns ``Clo = Sx(X0) >> 6`` to ``Chi = (Sx(X0 + 32) - 1) >> 6``
* rows ``Rlo = Sy(Y0) >> 6`` to ``Rhi = (Sy(Y0 + 16) - 1) >> 6``

which is at most 17 blocks wide and 9 high. The sender sends the region row by row, top to
bottom, two records per beat from left to right: beat ``k`` of row ``j`` carries column
``Clo + 2k`` in bits 63:0 and column ``Clo + 2k + 1`` in bits 127:64. A row takes
``ceil((Chi - Clo + 1) / 2)`` beats, and a pad record after an odd row end is ignored. Blocks
outside the source picture are sent as intra records. Regions of neighbouring strips overlap,
and the shared blocks are sent again.

The two strip buffers take strips in turn. Beat ``k`` of row ``j`` is written at address
``16 j + k``. ``vec_ready`` is high while the buffer that the scaler is not reading can take
the strip's next beat.

Area-weighted scaler
--------------------

For a target block at block column ``bx`` the horizontal source span is
``[Sx(4 bx), Sx(4 bx + 4))``, and the overlap with source column ``c`` is

``ox(c) = max(0, min(Sx(4 bx + 4), 64 c + 64) - max(Sx(4 bx), 64 c))``

from 0 to 64. The span is at most 128, so only columns ``c0 = Sx(4 bx) >> 6`` to ``c0 + 2``
can overlap. ``oy(d)`` is the same for rows. The weight of source block ``(c, d)`` is
``w = ox(c) * oy(d)``, from 0 to 4,096. The up to nine blocks with ``w > 0`` take part.

For each list ``X`` (list 0, and list 1 in a B picture), with only the blocks that have
``pfX = 1``:

1. If there are none, the target block does not use list ``X``.
2. ``A[i]`` is the sum of ``w`` over those blocks with ``refX = i``, for ``i`` = 0 to 3. The
   chosen reference ``best`` has the largest ``A``, the lowest index on a tie.
3. ``Nx`` and ``Ny`` are the sums of ``w * mvxX`` and ``w * mvyX`` over the blocks with
   ``refX = best``, and ``D = A[best]``.
4. The target vector is ``mvxX' = rhaz(Nx * 2^14, D * ratio_x)`` and
   ``mvyX' = rhaz(Ny * 2^14, D * ratio_y)``. It always fits 14 bits.

Intra blocks and blocks that do not use list ``X`` take no part, so a target block that is
partly intra is averaged over its inter part. A target block with no inter part at all is an
intra record. The widths involved are ``|N| < 2^27``, ``D <= 16,384`` and ``D * ratio < 2^31``, and ``-2^27 <= N < 2^27``, which takes 28 signed bits.

The scaler folds ``SCALER_LANES`` (2 to 5, 3 planned) source blocks per cycle, in any order,
since the sums do not depend on it. It keeps the source words that neighbouring target blocks
share. Its pipeline holds no more than one multiply or one adder of 20 bits or more in a stage.

CTU field and neighbour stores
------------------------------

The CTU field macro (256 x 64) holds four quadrant slots. Slot ``q`` takes addresses
``64 q`` to ``64 q + 63``, and block ``(x, y)`` of the quadrant (0 to 7 each) sits at
``64 q + 8 y + x``. The scaler writes scaled records only into a slot that has been released,
and a released slot takes the same quadrant of the next CTU.

The field unit streams each quadrant on ``fld_`` once the scaler has filled it: 64 beats, in
address order, CTUs in raster order and quadrants in z-order, one record per beat in bits 63:0.
Every quadrant is sent, also outside the picture.

Merge lists read three neighbour stores besides the slots:

* the left column: 16 records of the CTU to the left (its block column 15)
* the above row: the above-row macro (256 x 128), two records per word, record ``n`` of the
  row at word ``n >> 1``, bits ``64 (n mod 2) + 63 : 64 (n mod 2)``; it holds block row 15 of
  the CTU row above, 512 records for 2,048 pixels
* the above-left corner: one record, the above row's record ``16 cx - 1`` as it was before
  the CTU to the left wrote its bottom row

At its release a quadrant's boundary records are copied out of the slot, and the stores
change at these points, each after the last list that reads the old contents:

==================================================== ============== ==============================
write                                                at release of  old contents last read by
==================================================== ============== ==============================
inner right column registers from Q0's right column  Q0             (read by Q1)
inner bottom row registers from Q0's bottom row      Q0             (read by Q2, Q3 for B2)
inner bottom row registers from Q1's bottom row      Q1             (read by Q2 for B0, Q3)
next left column rows 0 to 7 from Q1's right column  Q1             (holding registers)
inner right column registers from Q2's right column  Q2             (read by Q3)
left column rows 0 to 7 from the holding registers   Q2             Q2 (B2 at row 7)
above row records 16 cx to 16 cx + 7 from Q2's       Q2             Q1 (B2 at record 16 cx + 7)
bottom row
above-left corner from above row record 16 cx + 15,  Q3             Q0 (B2)
read before the write below
left column rows 8 to 15 from Q3's right column      Q3             Q2 (A1, A0)
above row records 16 cx + 8 to 16 cx + 15 from Q3's  Q3             Q1 (B1, B0)
bottom row
==================================================== ============== ==============================

Inside a CTU the quadrants' lists are built in the order Q0 to Q3, and a CTU's lists all come
before the next CTU's, so every read in the last column precedes its write. For the first CTU
of a row the left column and the corner lie outside the picture and are never available.

A slot is released when its last list is built, its boundary records are copied and its
quadrant has been sent on ``fld_``.

Merge list
----------

The list of a PU at ``(xP, yP)`` of size ``nP`` (32, 16 or 8) follows HEVC merge derivation
for a 2Nx2N PU with a parallel merge level of 4x4 and at most five candidates.

Availability. A neighbouring block is available when it lies inside the picture (both
coordinates at or above 0 and below ``width`` and ``height``), it has been coded before the PU
(its CTU precedes the PU's CTU in raster order, or it lies in the same CTU with a z-scan index
below the PU's first block), and its record uses a list. Within a CTU the z-scan index of
block ``(lx, ly)`` interleaves the bits of ``ly`` (upper) and ``lx``.

Spatial candidates, in order, at the blocks holding these pixels:

====== ========================== ==========================================================
name   pixel                      added when available and
====== ========================== ==========================================================
A1     (xP - 1, yP + nP - 1)      always
B1     (xP + nP - 1, yP - 1)      not A1 available with the same motion
B0     (xP + nP, yP - 1)          not B1 available with the same motion
A0     (xP - 1, yP + nP)          not A1 available with the same motion
B2     (xP - 1, yP - 1)           not A1 nor B1 available with the same motion, and fewer than
                                  four of A1, B1, B0, A0 were added
====== ========================== ==========================================================

Temporal candidate, when ``tmvp`` is set. The collocated records come one per 16x16 block
(see below). The bottom-right position ``(xP + nP, yP + nP)`` is used when
``yP div 64 = (yP + nP) div 64`` and it lies inside the picture, and the record of the 16x16
block holding it is not intra (it uses a list). Otherwise the centre ``(xP + nP/2, yP + nP/2)`` is used. If
that record is intra too, there is no temporal candidate. For target list ``X`` (list 0 in a P
picture, both in a B picture) the collocated vector is chosen so, in a P picture as in a B
picture:

* if the record uses one list, that list
* if it uses both, list ``X`` when ``no_backward`` is set, otherwise list ``N`` with ``N`` =
  ``col_from_l0``, which is taken as 1 in a P picture whatever the register holds

A chosen list whose ``td`` is 0 counts as not used, and the record's other list is not taken
instead. Only an intra record sends the search from the bottom-right position to the centre.
The centre is not checked against the picture edge. With ``tb = poc_lX[0]``, the vector is
taken as it is when ``td = tb``, and otherwise scaled:

* ``tx = (16384 + (|td| >> 1)) / td``
* ``dsf = clip3(-4096, 4095, (tb * tx + 32) >> 6)``
* ``mv = clip3(-32768, 32767, sign(dsf * mvCol) * ((|dsf * mvCol| + 127) >> 8))``

The temporal vector keeps these 16 bits wherever the list uses it, in the combined pairs'
compare included. The candidate uses list ``X`` with reference index 0 where a vector was
found, and is added when it uses a list.

Combined bi-predictive candidates, in a B picture only. With ``n`` candidates after the
temporal one and ``1 < n < 5``, the pairs
``(l0, l1)`` = (0,1), (1,0), (0,2), (2,0), (1,2), (2,1), (0,3), (3,0), (1,3), (3,1), (2,3), (3,2)
are tried in order while the list has fewer than five entries and the pair's index is below
``n (n - 1)``. A pair adds ``{list 0 of candidate l0, list 1 of candidate l1}`` when candidate
``l0`` uses list 0, candidate ``l1`` uses list 1, and the two differ in POC
(``poc_l0[ref0] != poc_l1[ref1]``) or in vector.

Zero candidates fill the list to five. With ``m = num_ref_l0`` in a P picture and
``min(num_ref_l0, num_ref_l1)`` in a B picture, zero candidate ``z`` (0, 1, ...) uses
reference index ``z`` if ``z < m`` and 0 otherwise, with zero vectors, on list 0 in a P
picture and on both lists in a B picture.

Collocated stream
-----------------

Each CTU takes 20 collocated records of 128 bits, two beats each (bits 63:0 first): its own
sixteen 16x16 blocks in raster order, then the four 16x16 blocks of block column 0 of the CTU
to its right, top to bottom. The right CTU's records serve the bottom-right position of PUs on
the CTU's right edge. For the last CTU of a row they are never read and may hold anything.

======== =========================================================
bits     field
======== =========================================================
104      list 1 used
103:96   list 1 ``td``: collocated POC minus its reference's POC, signed
95:80    list 1 horizontal vector, 16 bits, quarter-pel
79:64    list 1 vertical vector
40       list 0 used
39:32    list 0 ``td``
31:16    list 0 horizontal vector
15:0     list 0 vertical vector
======== =========================================================

Other bits are ignored. ``col_ready`` is high while the collocated buffer of the next CTU has
room.

Processing order and throughput
-------------------------------

Luma arrives per CTU on ``luma_`` in 256 beats. The 8x8 blocks come in z-order, position
``p`` = 0 to 63, and beat ``4p + r`` holds rows ``2r`` and ``2r + 1`` of block ``p``: byte
``i`` is the pixel at column ``i mod 8``, row ``2r + i div 8``. Position ``p`` lies at
``(8 x8, 8 y8)`` in the CTU, with ``x8`` from bits 0, 2, 4 of ``p`` and ``y8`` from bits 1, 3,
5. The two luma buffers take CTUs in turn, one CTU (4,096 bytes) each.

The SAD array works through the 64 positions of a CTU in order. At position ``p`` it evaluates
15 candidate blocks, in the order of the requests below: the five candidates of the 32x32 PU
holding ``p``, then those of the 16x16 PU, then those of the 8x8 PU. Each candidate block is
two 256-bit beats, so a position takes 30 cycles and a CTU 1,920. The remaining 128 cycles of
the 2,048-cycle budget cover CTU changes and pipeline fill. Results leave at the position where
each PU ends: at every position the 8x8 PU, at ``p mod 4 = 3`` the 16x16 PU too and at
``p mod 16 = 15`` the 32x32 PU too, in the order 32x32, 16x16, 8x8.

The list builder builds lists in the order that they are needed: for each position, the 32x32
list when ``p mod 16 = 0``, the 16x16 list when ``p mod 4 = 0``, then the 8x8 list. A list is
handed to the reference requester, which keeps the lists of the current PUs, and its entry in
the list builder is free once handed over.

Reference requests and return
-----------------------------

Each CTU starts with a header request. Then, for each position, one request for each of its 15
candidate blocks, in evaluation order. A request carries the position and the candidate's
integer motion: ``imv = clip3(-2048, 2047, rhaz(mv, 4))`` for each component of a used list,
0 for an unused one. The formats are in the interface notes.

The reference cache answers each request, except a header, with the 8x8 prediction in two
256-bit beats, in request order, at most one beat a cycle and within 96 cycles of the request's
transfer (the longest round trip). Beat ``b`` carries rows ``4b`` to ``4b + 3``, byte ``i`` at
column ``i mod 8`` and row ``4b + i div 8``. For a bi-predictive candidate the cache returns the
rounded average of the two lists' blocks.

The return has no ready. The engine never has more than 64 beats requested and not yet taken by
the SAD array, which is the reference buffer's capacity. A position's requests start once its
three lists are built and its current block has been in the luma buffer for three cycles, and
no request is issued while the reference buffer holds beats. The three cycles cover the block's
fetch into the SAD array's block register, so a beat returned in the cycle after its request
finds the block loaded. If the fetch waits for an earlier position to free the register, that
position's beats arrive first. Without back-pressure on ``dec_`` every beat therefore arrives
when the array can take it, at any round trip. A beat that arrives while the array can take it
passes to the operand register and is not written. Beats that arrive while the array is stalled
are written to the buffer, and the array drains the buffer before it takes the stream
again. A write has priority over a read in the same cycle. The array stalls only when the result
FIFO is nearly full under back-pressure on ``dec_``.

SAD, cost and decision
----------------------

For each beat the SAD array takes the 32 absolute differences between the beat's pixels and the
current block's pixels at the same place, and sums them. The sums of a candidate accumulate
over the PU's positions: one for an 8x8 PU, four for a 16x16 PU, sixteen for a 32x32 PU.

The cost of candidate ``k`` (0 to 4) is ``SAD_k + lambda * bins(k)``, with
``bins`` = 1, 2, 3, 4, 4 (HEVC's truncated unary ``merge_idx``). The cheapest candidate wins,
the lower index on a tie. Each PU gives one 64-bit result on ``dec_``, in the order above, with
its index within the CTU (0 to 83, in order of output), its merge index, cost and SAD, the CTU
position and whether the PU lies wholly inside the picture.

Decision latency
----------------

From the cycle in which the last reference beat of a PU is taken at ``ref_rsp_data`` to the
cycle in which its result transfers on ``dec_``, at most 12 cycles with ``dec_ready`` high:
port register, operand register, differences, three adder-tree stages, accumulate, cost, two
compare stages and the output register. The three PUs that end at one position do so 10 beats
apart, so their results never meet at the output. The bench measures the latency of every PU.

Throughput
----------

The sustained workload offers a CTU's luma once the CTU before has given its last result, no
faster than one 8x8 block (four beats) in 28 cycles, a quadrant's vectors once the same quadrant
of the CTU before has given its 32x32 result, and the collocated records in every cycle, with
``ref_req_ready``, ``fld_ready`` and ``dec_ready`` high and a cache at a 60-cycle round trip. The
engine then takes at most 2,048 cycles per CTU in the steady state, measured between the first
results of consecutive CTUs.
Under back-pressure on ``dec_`` neither the throughput nor the latency bound is claimed, but no
beat is lost, repeated or overwritten.

Clocks
------

``clk`` runs at 889 ps and ``cfg_clk`` at 4.0 ns. They are asynchronous. In scan shift both run
at 10 ns. Setup uncertainty is 27 ps and hold uncertainty 8 ps.

Neither clock runs faster than its period above. The function, the reset lengths and the
handshakes hold while ``clk``'s period is below 1.5 times ``cfg_clk``'s, so with ``cfg_clk`` at
4.0 ns ``clk`` may be as slow as 6.0 ns: ``cfg_rst_n`` drops the commit and snapshot requests
9 ``cfg_clk`` cycles before the first access can act, the core drops its acknowledges within
4 ``clk`` cycles of that and the configuration side sees it within 3 ``cfg_clk`` cycles.

The domains cross at three places, each a request and acknowledge pair of two-flop
synchronizers with held data:

* the parameter commit, from the staging registers into a parameter set
* the status snapshot, from the core's status and counters into holding registers read on
  ``cfg_clk``
* the resets, each through its own synchronizer

The staging registers and the snapshot holding registers have no reset, and change only while
their handshake is idle, so a reset of either domain cannot disturb data that the other domain
is capturing. After its reset the core acts only on a request that it has seen low. A request
that is already high when ``rst_n`` is released is acknowledged without action, so the
configuration side completes its handshake and no holding register changes under it.

Resets
------

Both resets are active low, asynchronous at the pins and taken through a two-flop synchronizer
in their own domain for assertion and release. Their effect is stated in edges of their own
clock, which must run during reset. Every functional flop has a synchronous reset or none.

``rst_n`` must be low for at least 104 ``clk`` cycles. Its effect takes hold at the second
``clk`` edge after it falls and ends at the second edge after it rises. While it holds:

* every ready output (``vec_ready``, ``luma_ready``, ``col_ready``) and every valid output
  (``ref_req_valid``, ``dec_valid``, ``fld_valid``) is low, so no port accepts or offers a
  transfer
* return beats on ``ref_rsp_`` are dropped; the 104 cycles cover the cache's longest round trip
  of 96 cycles and the synchronizer, so no beat of a request made before the reset arrives after
  it
* clock gates are held open, so every flop behind a gate sees the reset
* all core state returns to idle: both parameter sets are free, partial CTUs, lists, results and
  buffered beats are discarded, counters are cleared

After it, the engine waits for a committed picture, and the senders start that picture's
streams from its beginning. The configuration domain keeps working during ``rst_n``.

``cfg_rst_n`` must be low for at least 8 ``cfg_clk`` cycles with ``clk`` running. While it holds,
``cfg_ack`` is low, the commit and snapshot requests are low and the sticky status bits clear.
The staging and holding registers keep their contents. A commit that the core has already copied stands; any other is dropped and takes no set.
The core domain keeps working.

Scan and clock gating
---------------------

Scan is full, with 16 chains: 15 on ``clk``, each through a vertical strip of the core, and one
on ``cfg_clk``. Chains are stitched by placement and, once the clock tree exists, ordered by the
leaf net that clocks each flop, so that a shift step crosses from one leaf to another only
between groups. No chain mixes ``clk`` and ``cfg_clk``, and none ends on a synchronizer's
first stage. The reset synchronizers are the only flops left off
the chains. Clock gates are ICG cells behind ``mre_clock_gate`` with the test enable tied to
``scan_en``. ``scan_mode`` holds both reset synchronizers' outputs inactive, so that the
tester controls every flop through the chains.

The RTL has one gate for each enable, up to 2,816 flops on one gate. The layout builds the part
below each gate in two levels of fixed size. The gate's flops are split by placement into leaf
groups of at most 12 flops within 20 um, each clocked by a leaf buffer, and the leaf buffers into
groups of at most 6 within 50 um, each driven by a copy of the gate with the same clock, enable and
test enable. The copies' clock pins are sinks of the tree beside the ungated flops.

Only the copies' clock pins toggle in every cycle. On the sustained workload the gated flops
outside the scaler's pipeline are enabled in 1.9% of the cycles on average, weighted by flops, so
the clock network's power follows the number of copies and of the buffers that feed them rather
than the flops behind them. The scaler's pipeline gate is enabled in 99.8% of the cycles, and its
copies and leaf buffers toggle like the ungated tree.

Behind each copy the flops come a gate delay and a leaf buffer delay after its clock pin. After
the tree is built, copies whose delay is more than 4 ps from the median step to a stronger or
weaker gate or leaf buffer, and copies that stay more than 10 ps early take their clock through a
delay buffer, which the late and early leaf step can then move like any leaf buffer.

Units
-----

================ ===================================================== ==========================
unit             does                                                  memories
================ ===================================================== ==========================
mre_vec_ingest   writes source strips into the strip buffer not read   two 256 x 128, ping-pong
mre_scaler       area-weighted scaling of each target block            reads the strip buffers
mre_field        CTU field slots, neighbour stores, ``fld_`` output    256 x 64 field, 256 x 128
                                                                       above row
mre_merge        merge lists, collocated records                       20 records per CTU, two
                                                                       CTUs
mre_luma         current luma into the buffer not read                 two 256 x 128, ping-pong
mre_ref          requests, credits, return beats                       64 x 256 reference buffer
mre_sad          32 absolute differences a cycle, accumulators
mre_decide       cost, choice, result FIFO, ``dec_`` output
mre_cfg          registers on ``cfg_clk``, parameter sets, status
================ ===================================================== ==========================

SRAMs sit behind ``mre_sram_*`` wrappers, clock gates behind ``mre_clock_gate`` and
synchronizers behind ``mre_sync``.

Floorplan
---------

The core is a rectangle of 1.6:1 at 53% starting utilization of the synthesized cell and macro
area. The outline is fixed at RTL freeze (commit d72266c) from the frozen netlist, run ``run5``:
22,751.97 um2 of cells and macros over 0.53 is 42,928 um2; at a height of 0.625 times the width
and on the site grid the core is 263.142 x 164.160 um (43,197.4 um2, a starting utilization of
52.7%), and with a 2 um margin the die is 267.203 x 168.502 um, 45,024.2 um2.

The clock pin is at the south-west corner, where the encoder core's spine ends. Pins by edge:

======= =========================================
edge    ports
======= =========================================
west    ``vec_``, ``luma_``, ``col_``
north   ``ref_``
east    ``dec_``, ``fld_``
south   ``cfg_``, ``scan_``; ``clk`` and ``rst_n`` at the west end
======= =========================================

Every fakeram has its pins on one vertical edge, on M4, so every macro stands upright (R0 or
MY) with its pin edge toward the logic that uses it. The floorplan script places them from the
outline by query, west to east:

* the strip buffers V0 (MY) and V1 (R0) with the scaler between them, a 15 um channel for the
  west port registers west of V0
* the luma buffers L0 (MY, back to back with V1) and L1 (MY) toward the SAD array
* the reference buffer REF (R0) flush with the north edge, beside the SAD array
* the CTU field CF (R0) flush south and the above-row buffer AR (R0) flush east and south, with
  a 28.9 um channel between them for the list builder

V0 to L1 share a top line 15 um below the north edge, which leaves the ``ref_`` port registers
a channel. Each macro keeps 15 um of rows along its pin edge for the hold buffers of its inputs
(a soft keep-out during global placement). Macros sit flush with the core edge or at least
14 um from it, since shorter rows get no taps. The channel widths are shares of the free width
(38% for the scaler, 18% for the luma pipeline, the rest for the SAD array).

Signals use M1 to M7. M8 and M9 carry the power mesh, stitched to M7, M6 and the M1 rails, and
each macro's M4 supply pins reach it through a grid over the macro. The IR-drop budget of 2%
per rail is computed with 2.0 mW for each 256 x 128 or 64 x 256 macro and 1.0 mW for the
256 x 64.

Clock tree and timing plan
--------------------------

``clk`` enters at the south-west corner, while most sinks (the SAD array, the list builder and
five macros) lie north and east. The tree is built from a trunk on M6 and M7 with a
non-default rule to a root near the sinks' centroid, and is balanced over flops and SRAM clock
pins together: insertion delay at most 350 ps and skew at most 80 ps over every sink. Below the
root the tree builder drives the ungated flops and the clock gates' copies. After the tree is
built:

* clock buffers of BUFx12f and up (trunk, root, branch and balance buffers, and any leaf buffer
  stepped up to that size) are moved between the first and last M5 straps that cross their row,
  because the core grid's straps stop at a macro's halo and a row end past the last strap is fed
  from one side only
* the SRAM clock pins, taken off before, are each driven by a copy of the nearest leaf buffer from
  that buffer's own input net, so that each SRAM is clocked with the flops around it and adds no
  load to their leaf
* the gate copies and their leaf buffers are stepped toward the median delay behind a copy's clock
  pin, and copies still more than 10 ps early take a delay buffer
* a leaf whose registers come more than 20 ps after the mean of all registers, or more than 15 ps
  before it, takes its clock from another leaf driver's input net nearby whose registers arrive
  nearer the mean
* the ungated flops' tree is delayed at its root by a buffer while that narrows the spread
  without raising the latest arrival, since the gated flops come a gate delay and a leaf buffer
  delay after the gates' clock pins, which the tree builder balances with the ungated flops

The port registers of all four edges are balanced as one group to the mean arrival, within
44 ps. ``cfg_clk`` has a small tree near the south edge.

The clock is routed on M6 and M7, whose wire has about 12 ohm a um against 19 to 20 on M4 and
M5. The nets of the tree that feed only buffers take double spacing on those layers, which
halves their coupling. Their width stays single, because the extraction gives a wide wire the
resistance of a narrow one. Leaf nets are routed on the signal layers, which the SRAMs block, so
after routing a register whose leaf buffer lies across a macro (both L-shaped paths between them
cross one) takes its clock from the nearest leaf of the same tree on its own side, within 30 um,
and only the nets that lost or gained a pin are routed again.

``scan_en`` reaches about 20,500 SE pins (the scan flops and the gate copies). Its placement-time
buffers are replaced by a tree by region: leaves of at most 24 pins within 30 um, then eight
drivers to a buffer, up to one root behind the port's input buffer.

The three tight path groups are handled in the RTL: the 256-bit reference return is registered
at the north edge and again at the SAD operand, the scaler's products are split so that no
stage holds more than one multiply or one adder of 20 bits or more, and the list builder
registers every SRAM read before the bank mux and compares for pruning in the next stage. The
flow maps to LVT and may use SLVT for repair up to 25% of cells. Setup repair after the tree and
at global route keeps 20 ps in hand, because routed and extracted paths read up to 19 ps worse
than at global route. The last misses after routing are mended by changing cells' threshold
voltage only, which moves no cell and changes no wire. That repair reads the constraints afresh on
the extracted tree, so that its port budgets count from the register nearest the mean arrival of
the routed tree, as sign-off's do, and it keeps the released margins of 3.4 ps of setup at SS and
2.3 ps of hold at FF. It also moves the leaf buffer of a port register that stands more than
44 ps from the mean clock arrival one Vt step at a time, toward the mean. Leakage recovery later
swaps cells to RVT on the closed database in the same way until RVT is at least 35%.
