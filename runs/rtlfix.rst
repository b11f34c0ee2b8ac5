rtlfix: register names through synthesis
========================================

The ``rtl`` check of run ``base`` failed 209 of 17,529 registers, with 562 registers of the RTL
and 552 of the final netlist left without a partner. ``equiv`` passed and gate-level simulation
passed on both netlists, so we looked for a naming cause first. ``rtlfix`` is synthesis and
floorplan only, from commit 950119a.

Cause
-----

The check pairs registers by name. Yosys reads every unpacked array as a memory, and its
``memory_share`` pass joined the words of the divider's ``divisor [1:15]`` (31 bits) and
``remainder [1:15]`` (32 bits) into wide words of four. ``memory_map`` then named each flop by its
bit in the wide word, so the netlist's ``divisor[k][31 * j + b]`` holds the RTL's
``divisor[4k + j][b]``. Traced in base's netlist::

    divisor[0][31] <- product_low[0]       RTL divisor[1][0]
    divisor[0][62] <- divisor[0][31]       RTL divisor[2][0]
    divisor[0][93] <- divisor[0][62]       RTL divisor[3][0]
    divisor[1][0]  <- divisor[0][93]       RTL divisor[4][0], named like the RTL's divisor[1][0]

The names ``divisor[1..3][0..30]`` and ``remainder[1..3][0..31]`` exist on both sides with
different stages behind them. These 186 registers and the 15 quotient registers fed by them make
201 of the 209. Other widened arrays (``negative``, ``f0_weight``, ``p_take``) took names that the
RTL does not have, and the check paired those by function.

``flow/flop_arrays.tcl`` runs ``memory_collect`` and ``memory_map`` in the canonicalize step, before
the memory pass, so every flop keeps the name of its RTL word. The outline no longer follows the
synthesized area (commit e2c5798): it is given as the frozen die and core.

The other 8 registers (``nb_cf_addr[0]``, ``nb_cf_addr[3]``, ``nb_bank[1:0]``, ``nb_reg[0]``,
``nb_cf_read``, ``nb_ar_read``, ``tag_av[0]``) all come through four bits that are never reset
and always loaded with 1: bit 0 of ``pu_x_left``, ``pu_x_inner``, ``pu_y_up`` and ``pu_y_inner``
(a block column or row less one, where the column and the size are even). Yosys merges the four
and replaces them by the constant 1, which is the RTL's value from the first PU on. Before that
the RTL holds X, and nothing is issued until a PU starts. The check gives these RTL bits no
partner and lets them take 0, so the neighbour address differs (7 registers on the final
netlist, where ``nb_ar_read`` is proved). Listed under ``[[retimed]]`` in a trial, they failed
again, because no random cycle starts a PU::

    error run: nothing behind [[retimed]] changed in the random cycles (u_merge.nb_ar_read,
    u_merge.nb_bank[0], u_merge.nb_bank[1] and 5 more)

In a copy of the RTL that stores only bits 5:1 of the four registers and appends the constant 1,
no register differs on the synthesized netlist. The RTL takes that change: it is the one change
to ``rtl/`` after the freeze, this record is its written reason, and it changes no function (the
four bits are 1 whenever they are read, and synthesis had already made them constant).

Results
-------

``signoff run signoff/mre.toml --only rtl -j 4`` on each netlist (base's own figure is from its whole run at -j 8):

================================ ============ ================= ===========
netlist                          differ       RTL unpartnered   time (s)
================================ ============ ================= ===========
base, final                      209          562               1,445
base, final, divider renamed     7            4                 242
rtlfix, synthesized              8            4                 184
rtlfix with the RTL trial        0            0                 247
================================ ============ ================= ===========

The second row is base's final database with only the widened divider flops and their nets
renamed to their RTL words (1,363 objects, a copy in the build folder). Synthesis of ``rtlfix``
gives 22,501 um2 (22,752 in base) and 104,892 cells (107,469), with the same die and core boxes
at floorplan.

Not checked: the rtl check on a final netlist of ``rtlfix`` (the layout was not rebuilt), and
timing of the resynthesized netlist.
