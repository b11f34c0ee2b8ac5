final6: global route with 35% slew in hand, the ECO keeping every size
=======================================================================

Run ``final5`` cleared the VSS drop, but its routed database failed ``electrical`` on one net
and its ECO stopped on a resized cell (``runs/final5.rst``). This run repeats the flow from global
route on ``final5``'s tree, with slew repaired at 35% in hand there and the ECO's resize guard.
Global and detailed route and the final report were made in ``/work/main`` at commit 404c6ca with
``make eco NUM_CORES=12``, stopped once the final report was written. ``make signoff
NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` then ran in a clean clone of commit 21946dd
beside it (``build/`` a link to the same cache), where the stamps found every flow stage up to
date and the ECO ran.

That first ``make signoff`` was stopped during the closed level's run: its ``ir`` check found
the drop under 2% and failed on the row of ``tb/pending`` alone, which then stood for nothing
(``nothing fails under the pending row mre*:ir:drop/VSS: remove the row``). The row was removed
(commit 649ecf6), the clone was moved to that commit, which changes no other file, and
``make signoff`` was run again. It found the flow stages, the ECO and the leakage recovery up to
date.

Flow, stage by stage
--------------------

=================== ======== ==============================================================
stage               minutes  figures
=================== ======== ==============================================================
clock tree          reused   from ``final5``: insertion 329.4 ps, skew 45.7 ps
global route        26.7     slew repair before routing at 79 pins (86 buffers in 43 nets),
                             after routing at 46 pins (69 buffers in 43 nets); 0 overflow;
                             setup repair from -45.4 ps (630 endpoints) to -23.05 ps,
                             1,987 hold buffers; 26,180 um2 (61%)
detailed route      37.5     0 violations; peak 40.4 GB
final report, GDS   6.6      worst setup -29.80 ps at SS in the stock report
ECO                 about 20 extracted, constraints read afresh: setup -37.40 ps and hold
                             -3.58 ps before; 0 pins over a slew limit; setup +4.13 ps and
                             hold +2.43 ps after, 50 cells changed Vt
=================== ======== ==============================================================

The ECO's port budgets count from ``clk``'s mean arrival of 276.66 ps at SS and 191.21 ps at FF,
with the reference register within 0.05 ps. No cell was resized by its Vt repair in this run.
Global route again put four hold buffers ahead of ``luma_valid``'s input buffer, as in
``final5``. The cause was not traced (``doc/design_review.rst``, CR13).

Leakage recovery
----------------

Built beside the closed level's sign-off run in the same checkout
(``make build/flow/results/asap7/mre/base_leakage/6_final.odb``). At TT, standard-cell leakage
falls from 288.6 uW to 262.6 uW (-9.0%), with 44,860 RVT cells of 124,610 (36.0%) and SLVT
unchanged at 10,251 cells.
