final1: clean runs of the committed flow, cut off before routing
=================================================================

Two runs of ``make signoff`` from an empty build, each on a clean checkout, were cut off by a stop
of the machine before detailed routing. Their databases were lost with it; the figures below are
from their logs as read while they ran, and from trials made on the first run's tree database.

``clean2``: commit b440ea8
--------------------------

The placement of this run put the ports' registers of the ``col_`` inputs at the south-west corner
on four leaf buffers (``leaf_264``, ``leaf_0``, ``leaf_3``, ``leaf_4``) fed from one late net,
``wire24038``. These registers were clocked 60 to 78 ps after the mean register arrival, beyond
the 44 ps within which sign-off holds the port registers to the mean (5% of the period). The tree
builder itself does not see the port registers as a class: the leaves came late because the
nearest branch ran along the die's edge.

Trial ``rt1`` on this run's tree database (``4_cts.odb``, placement estimates at SS): a leaf driver
whose registers come more than 30 ps after the mean is fed again from another driver's input net
of the same kind (leaf buffer or gate copy) within a reach, choosing the net that brings the
leaf's registers nearest to the mean with an allowance for the added wire.

================================================ ================ ============== ============
variant                                          ungated latest   gated latest   spread
================================================ ================ ============== ============
as built                                         365.6 ps         358.8 ps       84.4 ps
reach 60 um, one pass                            365.6 ps         357.4 ps       84.4 ps
reach 120 um, one pass                           335.1 ps         358.8 ps       77.6 ps
reach 120 um, 0.3 ps/um of wire, three passes    329.6 ps         357.4 ps       76.2 ps
================================================ ================ ============== ============

The last row became ``flow/cts_retap.tcl`` (commit 37a33ee), sourced before the balance buffer, with
``MRE_RETAP_LATE`` 30 ps, ``MRE_RETAP_REACH`` 120 um and ``MRE_RETAP_WIRE`` 0.3 ps/um. A move that
makes a leaf later is undone.

``final1``: commit 0344423
--------------------------

The second run reached global route. From its logs:

* synthesis: 107,194 cells, 22,700 um2;
* detailed placement: worst setup slack +0.06 ps (placement parasitics);
* tree stage: ``scan_enable`` removed 488 buffers and built 899, 116, 18, 4 and 1 by level from the
  leaves; 2,443 gate copies; 10 new port buffers. ``cts_retap`` kept 13 moves in its first pass,
  and the latest ungated register arrival fell from 350.9 to 313.3 ps; one balance buffer; after
  the tree's repair, insertion 357.4 ps and skew 76.2 ps (placement estimate), setup +12.06 ps and
  hold +8.16 ps.

The gate copies of ``u_scaler`` at the far west stayed the latest sinks at 357 ps: a gate copy is
fed at the tree's leaf level and adds its own delay, and no earlier net of the same kind lies within
the reach. Run ``base`` read 9 to 10 ps more once extracted than its estimate, so the own clock-tree
check (350 ps, 80 ps) was expected to miss again on this placement.
