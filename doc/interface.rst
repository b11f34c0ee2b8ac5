Korora-MRE interface
====================

These notes give what is seen at the ports and registers of ``mre``, fully enough to verify
the engine from outside. Arithmetic rules and record layouts that are not repeated here are in
the specification (``doc/spec.rst``).

Streams
-------

Every stream is valid/ready: a beat transfers at a rising ``clk`` edge with valid and ready
both high. A sender keeps valid and data steady until the beat transfers. The reference return
has no ready. Every output comes from a flop at the block edge, and every input goes into one,
except the ready inputs (``ref_req_ready``, ``dec_ready``, ``fld_ready``). Each of these steers
the load of its stream's output register, since a registered ready would let the sender count
a transfer a cycle late. They carry their stream's output budget.

============== ===== ========== ======= ============================================= ==========
port           dir   width      edge    use                                           budget
============== ===== ========== ======= ============================================= ==========
clk            in    1          SW      core clock, 889 ps
rst_n          in    1          SW      core reset, active low, asynchronous
vec_valid      in    1          west    source vector beat valid                      400 ps
vec_ready      out   1          west                                                  400 ps
vec_data       in    128        west    two source records                            400 ps
luma_valid     in    1          west    luma beat valid                               400 ps
luma_ready     out   1          west                                                  400 ps
luma_data      in    128        west    16 pixels                                     400 ps
col_valid      in    1          west    collocated beat valid                         400 ps
col_ready      out   1          west                                                  400 ps
col_data       in    64         west    half a collocated record                      400 ps
ref_req_valid  out   1          north   reference request valid                       355 ps
ref_req_ready  in    1          north                                                 320 ps
ref_req_data   out   64         north   request                                       355 ps
ref_rsp_valid  in    1          north   return beat valid                             320 ps
ref_rsp_data   in    256        north   32 prediction pixels                          320 ps
dec_valid      out   1          east    result valid                                  355 ps
dec_ready      in    1          east                                                  355 ps
dec_data       out   64         east    result                                        355 ps
fld_valid      out   1          east    field record valid                            445 ps
fld_ready      in    1          east                                                  445 ps
fld_data       out   64         east    scaled field record                           445 ps
cfg_clk        in    1          south   configuration clock, 4.0 ns
cfg_rst_n      in    1          south   configuration reset, active low, asynchronous
cfg_req        in    1          south   access request                                2.0 ns
cfg_we         in    1          south   write                                         2.0 ns
cfg_addr       in    16         south   byte address                                  2.0 ns
cfg_wdata      in    32         south   write data                                    2.0 ns
cfg_ack        out   1          south   access done                                   2.0 ns
cfg_rdata      out   32         south   read data                                     2.0 ns
scan_en        in    1          south   scan shift enable                             4.0 ns
scan_mode      in    1          south   scan test mode                                4.0 ns
scan_in        in    16         south   chain inputs                                  4.0 ns
scan_out       out   16         south   chain outputs                                 4.0 ns
============== ===== ========== ======= ============================================= ==========

Budgets are the outside delay on ``clk`` (``cfg_clk`` for ``cfg_``) counted from the mean
clock arrival at the port registers. In scan shift every port has 4.0 ns at 10 ns. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF.

Stream contents per CTU
~~~~~~~~~~~~~~~~~~~~~~~

=========== ======================================================== =====================
stream      per CTU                                                  order
=========== ======================================================== =====================
vec\_       eight strip regions, 16 to 81 beats each                 quadrants, then strips
luma\_      256 beats                                                8x8 blocks in z-order
col\_       40 beats (20 records)                                    own 16, then 4 right
ref_req\_   1 header and 960 requests                                positions in z-order
ref_rsp\_   1,920 beats                                              request order
dec\_       84 results                                               order of output
fld\_       256 records                                              quadrants in z-order
=========== ======================================================== =====================

Request
~~~~~~~

====== ========= ===============================================================
bits   field     meaning
====== ========= ===============================================================
63     header    0
62:60  y8        position row in the CTU, 8x8 blocks
59:57  x8        position column
56     pf1       list 1 used
55     pf0       list 0 used
54:53  ref1      list 1 reference index
52:51  ref0      list 0 reference index
50:48  zero
47:36  imvx0     list 0 integer vector, two's complement, 0 if unused
35:24  imvy0
23:12  imvx1     list 1 integer vector
11:0   imvy1
====== ========= ===============================================================

A header request has bit 63 set, bit 16 set for the first CTU of a picture, the CTU row in bits
15:8 and the CTU column in bits 7:0. Its other bits are 0, and it gets no return beats.

Result
~~~~~~

====== ========= ===============================================================
bits   field     meaning
====== ========= ===============================================================
63     inside    the PU lies wholly inside the picture
62:56  pu        index in the CTU, 0 to 83, in order of output
55:53  merge     merge index of the winner, 0 to 4
52:34  cost      SAD plus lambda times bins of the winner, 19 bits
33:16  sad       SAD of the winner, 18 bits
15:8   ctu_y     CTU row
7:0    ctu_x     CTU column
====== ========= ===============================================================

Field record
~~~~~~~~~~~~

One scaled motion record per beat, in the motion record layout of the specification, 64
records per quadrant in slot address order.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``: ``cfg_req`` rises with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, ``cfg_ack`` rises once the access is done
(with ``cfg_rdata`` valid for a read), ``cfg_req`` falls, then ``cfg_ack`` falls. The next
access may start once ``cfg_ack`` is low. Addresses are byte addresses of 32-bit registers.
An address not in the table reads 0 and ignores writes, and is acknowledged like any other.

======== =========== ====== ====================================================================
address  name        access fields
======== =========== ====== ====================================================================
0x0000   ID          RO     0x4D524531
0x0004   CTRL        WO     [0] commit, [1] snapshot, [2] clear ``dropped``; reads 0
0x0008   STATUS      RO     [0] commit busy, [1] snapshot busy, [2] dropped
0x0010   PIC_SIZE    RW     [11:0] width, [27:16] height
0x0014   RATIO       RW     [15:0] ratio_x, [31:16] ratio_y
0x0018   SLICE       RW     [0] b_slice, [1] tmvp, [2] col_from_l0, [3] no_backward,
                            [6:4] num_ref_l0, [10:8] num_ref_l1, [27:16] lambda
0x001C   POC_L0      RW     [8i+7:8i] poc_l0[i], i = 0 to 3
0x0020   POC_L1      RW     [8i+7:8i] poc_l1[i]
0x0040   CORE_STATE  RO     snapshot: [1:0] set holds a picture, [2] engine busy: [0] or [1] set
0x0044   CTU_COUNT   RO     snapshot: CTUs whose last result has left
0x0048   PU_COUNT    RO     snapshot: results that have left
0x004C   BUF_BEATS   RO     snapshot: return beats written to the reference buffer
0x0050   STALLS      RO     snapshot: cycles in which the SAD array was stalled
======== =========== ====== ====================================================================

Unused bits read 0. The RW registers are the staging registers. They have no reset value, so
software writes all five before the first commit. Counters count ``clk`` events from the last
``rst_n`` and wrap at 2^32.

Commit
~~~~~~

A write with CTRL[0] set starts a commit and is acknowledged at once. STATUS[0] stays set until
the core has copied the staging registers into the next parameter set. The copy waits while that
set still holds a picture in flight. While STATUS[0] is set, a write to a staging register is
dropped and sets STATUS[2], so a commit always carries the values written before it. A write to
CTRL[0] while STATUS[0] is set is dropped the same way.

Snapshot
~~~~~~~~

A write with CTRL[1] set is acknowledged once the core's state and counters have been copied,
all in one ``clk`` cycle, into the holding registers at 0x0040 to 0x0050. Reads of those
addresses return the holding registers and change nothing.

Where requests meet
-------------------

=================================================== =====================================================
case                                                outcome
=================================================== =====================================================
staging write while a picture runs                  allowed: the running picture uses its own set
staging write while a commit is busy                dropped, STATUS[2] set
commit while the next set holds a picture           waits, STATUS[0] stays set until the set is free
commit and snapshot in one write                    both are done; the ack waits for the snapshot,
                                                    which may show that commit's set free or taken
CTRL[2] and a new drop in the same cycle            the bit stays set
return beat while ``rst_n`` holds                   dropped
``rst_n`` during a commit already seen by the core  the commit's set is discarded with the others
``rst_n`` released with a commit or snapshot        acknowledged without action, so the holding
request high                                        registers keep their last contents
``cfg_rst_n`` during a commit                       done if the core had copied it, else dropped; a
                                                    dropped commit takes no set
back-pressure on ``dec_``                           the SAD array stalls, beats in flight are buffered,
                                                    nothing is lost
back-pressure on ``fld_``                           the field unit holds the quadrant, its slot is not
                                                    released, and the scaler waits for it
``vec_``, ``luma_``, ``col_`` data offered early    taken only as far as buffers allow, by ready;
                                                    before the picture's commit only ``luma_`` is
                                                    taken
=================================================== =====================================================

Resets
------

============ =================================== =============================================
reset        minimum length                      effect
============ =================================== =============================================
rst_n        104 ``clk`` cycles, ``clk`` running  core domain idle, parameter sets free, counters
                                                  cleared, readies and valids low, return beats
                                                  dropped; ``cfg_`` keeps working
cfg_rst_n    8 ``cfg_clk`` cycles, ``clk``        ``cfg_ack`` low, commit and snapshot requests
             running                              low, STATUS[2] cleared; staging registers kept;
                                                  the core keeps working
============ =================================== =============================================

Each reset's effect starts at the second edge of its own clock after the pin falls and ends at
the second edge after it rises. No port accepts a transfer in a cycle in which the logic behind
it is in reset, and the first access after a reset may come in the first cycle after its effect
ends. An access still requested when the effect of ``cfg_rst_n`` ends is carried out then, also
one that was acknowledged before the reset.

The senders restart their streams at the beginning of a picture after ``rst_n``. The reference
cache answers within 96 cycles, so every beat of a request made before ``rst_n`` arrives while
the reset holds and is dropped.
