clean1: the committed flow from an empty build, stopped at global route
=======================================================================

``make signoff NUM_CORES=12`` on a clean checkout of commit 72efe2f, with an empty build folder.
It reached global routing in 41 minutes and was stopped there, because the repair at global route
had stalled and synthesis was about to change (``rtlfix.rst``), so its routed database would have
decided nothing.

What it gave
------------

Placement and the tree matched run ``base``, built stage by stage from run5's placement. Global
routing had no overflow, but the repair that follows it found 487 endpoints short of zero with the
global-route parasitics, where the repair after the tree had left none with placement estimates::

    worst slack max 0.46                      (after the tree's repair, 4_1_cts.log)
    Total  5508966  1212354  22.01%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 905342 um
    [INFO RSZ-0094] Found 487 endpoints with setup violations.
      706+ | ... | -13.629 | -18482.9 | ... | u_scaler.sum\[46\]$_DFFE_PP_/D

The worst slack stood at -13.6 ps for over 700 iterations. In run ``base`` the same kind of gap
showed once routed (+0.1 ps at global route, -18.6 ps extracted on ``u_merge.differ``).

Fix
---

The repair after the tree and at global route keeps 20 ps in hand (``SETUP_SLACK_MARGIN``). On the
same placement with that margin the tree stage ends at +20.0 ps setup and +8.0 ps hold (variants
``c4`` and ``c5``, ``cts3.rst``).

============================== ============== ==============
figure                         clean1         c5 (margin 20)
============================== ============== ==============
setup after the tree's repair  +0.46 ps       +20.03 ps
hold after the tree's repair   +9.52 ps       +8.04 ps
setup after global route       -13.6 ps       not run
============================== ============== ==============

Not run: detailed routing, extraction and sign-off on this database.
