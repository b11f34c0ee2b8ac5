eco1: the repair after routing, with and without a new route
============================================================

Run ``base`` ended with setup -18.6 ps at SS on five endpoints and hold -6.6 ps (flow view) on two
scan inputs. Both trials start from its ``6_final.odb`` with its own SPEF, through
``make -C $FLOW_HOME ... run RUN_SCRIPT=flow/eco.tcl`` in variants of their own.

Repair with a new route (ecot2)
-------------------------------

The first form of ``flow/eco.tcl`` (commit 31b8bed) added and resized cells, legalized them with
the other cells locked and a free site each side, took the wires off every net whose pins changed
or that reached a changed cell, and ran ``detailed_route`` again, retrying on DRT-1231 with the
wires of the named cells' nets removed as well::

    eco: 27 new or resized cells, 27 cells new, resized or moved, 60 nets to route again
        Completing 10% with 0 violations.
        elapsed time = 00:01:02, memory = 18781.18 (MB).
    [ERROR DRT-1231] Pin u_sad.g_half\[0\].g_word\[0\].word\[76\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_merge.g_col_half\[1\].g_col_record\[2\].entry\[3\]$_DFF_P_/SE does not have access point
    eco: attempt 1, ... 10 nets lose their wires
    ... peak = 38849.07 (MB)
        Completing 30% with 77 violations.
        elapsed time = 00:03:38, memory = 38750.62 (MB).
    Out of memory: Killed process 4100 (openroad.bin) ... anon-rss:40237996kB

Neither flop was new, moved or beside a changed cell: the same ``entry[3]`` SE pin failed in an
earlier trial with 136 changes elsewhere. A standalone ``pin_access`` on the same placement found an
access point for every pin, so the router drops them only inside its own incremental route. Its
first iteration visits the whole block, so even 60 nets took the memory of a full route (40 GB at 8
threads), and the second attempt was stopped by the kernel.

Repair by threshold voltage (ecot3)
-----------------------------------

Every Vt flavour of an ASAP7 cell has the same outline and pins, so a Vt change needs no placement
and no routing. ``flow/eco.tcl`` now runs the resizer's Vt swap for setup and slows cells one Vt
step for hold where their setup slack is at least 30 ps, undoing any swap that costs setup below
the margin. It checks that no cell was added, removed or changed outline::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
        final |  0 |  3 |  0 |  0 |  0 | +0.0% |  8.861 | ... | u_merge.differ\[1\]\[3\]$_DFFE_PP_/D
    eco: hold round 1, 24 endpoints within the margin, 78 cells slower
    eco: hold round 2, 3 endpoints within the margin, 0 cells slower
    eco: 81 cells changed Vt

============================ ============= =============
figure (flow view, SS/FF)    base          ecot3
============================ ============= =============
worst setup                  -18.64 ps     +8.86 ps
worst hold                   -6.63 ps      -5.83 ps
cells changed                              81 (Vt only)
time                                       6 minutes
============================ ============= =============

The hold left is ``scan_in[8]``, which reaches its flop's SI pin with no cell between, so there is
nothing to slow. The flow now gives every scan input a port buffer after the chain reorder
(``flow/scan_reorder.tcl``). The resizer's Vt swap crashed in the global router's callback
(``grt::GlobalRouter::addDirtyNet``) until the router was put in incremental mode around the
repair; it then updates only its guides.

Not checked here: sign-off on ``ecot3`` (its final report and GDS were made to test the make
recipe only).
