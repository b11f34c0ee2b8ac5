rtlfix2: request readiness and the temporal candidate
=====================================================

Four faults of the released RTL were found at the ports with legal input. Two concern the
reference requester, two the merge list. The RTL, the reference model, the specification and
the bench changed together (commits b001787 to 4018f72); the layout of the changed RTL is run
``final9``.

Faults and causes
-----------------

* The engine hung before the requests of position 63 when the request stream paused inside
  position 62 (``ref_req_ready`` low for 60 cycles after request 930, or high one cycle in
  five, or ``dec_ready`` low for 500 cycles there). The requester started a position only while
  the luma buffer counted its block as resident, and the buffer is freed, and counts 0 or a later
  CTU's blocks, once the fetch of block 63 ends. That fetch waits only for position 61, so a
  late position 62 left position 63 never qualified.
* With luma slower than the cache (``luma_valid`` one cycle in 16, a cache of 1 to 3 cycles),
  beats came back before the block fetch of their position had ended, were written to the
  reference buffer without a stall, and the first 32x32 result came 22 and 24 cycles after its
  last beat (2- and 3-cycle cache) against the bound of 12.
* In a P picture the temporal candidate ignored list 1 of the collocated record. H.265
  8.5.3.2.9 does not look at the current slice type there, and ``collocated_from_l0_flag`` is
  inferred as 1 in a P slice.
* The temporal vector was clipped to 14 bits, so a combined pair that differs from its parts
  only beyond that range was dropped.

Changes
-------

``mre_ref`` counts a block as ready three cycles after it is resident: two register stages on
the luma buffer's count and the ready count itself, which only grows until the CTU's last
request. Three cycles is the fetch of a block into the SAD array's block register when nothing
holds it. A fetch that waits for the register follows an earlier position whose 30 beats arrive
first. ``mre_merge_temporal`` takes list 1 of the collocated record in every picture, with
``col_from_l0`` taken as 1 in a P picture, and clips the scaled vector to 16 bits. The list
entries (``candidate_t``) carry 16-bit vectors through the pruning and pair compares, the
combined and zero candidates and the list output, and the requester's integer rounding limits
a 16-bit vector to 12 bits at both ends.

Verification
------------

Each new test was run on the old RTL first (the new model's cases and the new bench):

================================================== ==========================================
test (run)                                         old RTL
================================================== ==========================================
request pause after request 930 (backpressure)     stopped at request 945 and result 81
``ref_req_ready`` one cycle in five (backpressure)  stopped at request 945 and result 81
``dec_ready`` low 500 cycles (backpressure)        stopped at request 945 and result 81
slow luma, 1-cycle cache (counters)                392 beats buffered, latency 11
slow luma, 2- and 3-cycle cache (counters)         latency 22 and 24, 490 and 588 beats buffered
P picture, collocated list 1 (temporal)            request 1 ``0080000000000000``, expected
                                                   ``0080005ffd000000``
B picture, 16-bit temporal vector (temporal)       request 28 ``0380000000000000``, expected
                                                   ``03807ff0007ff000``
================================================== ==========================================

On the new RTL ``make test`` passes (lock, design, bench 16 of 16, coverage, mutants) with
1,999 cycles per CTU on the workload (1,996 before: the first position of each CTU waits the
three cycles when luma comes just in time) and a decision latency of 11 cycles. A sweep of
luma rates and round trips from 1 to 96 cycles on a monitored copy of the bench (not committed) showed no beat
arriving before its block and none buffered without a stall.

The first mutant run failed its baseline: the bench passed on the RTL and failed on the RTL as
Yosys reads it (result 0 of the first stream test). The stream tests loaded their case at a
clock edge while the restarted streams still offered the previous case, so the first luma beat
depended on the order of evaluation. The streams now stay closed through the reset until the
case is loaded. One new mutant survives, in the lower clip value of the temporal vector
(``doc/verification.rst``).

Synthesis gives 108,751 cells (107,187 before), 22,952 um2; the list entries, the collocated
store and the readiness stages add about 440 flops.

Not done: the rule for ``no_backward`` stays as the register gives it in a P picture, where
software must set it from list 0 alone. The comment above the motion record in ``mre_pkg.sv``
still names merge candidates among the users of the 64-bit layout; it is left for the next RTL
change, since any change to ``rtl/`` reruns the flow from synthesis.
