final5: strong clock buffers off the row ends, routed, stopped in the ECO
==========================================================================

Run ``final4`` failed only sign-off's static drop on VSS (2.045% against 2%). The worst node lay
under two BUFx12f branch buffers of the register tree, ``clkbuf_5_13_0_clk_root_regs`` (51 uW)
and ``clkbuf_3_3_0_clk_root_regs`` (17 uW), stacked at the east end of a row segment that ends at
77.81 um beside ``u_vec_ingest.u_strip1.u_ram``. The core grid's M5 straps stop at a macro's
halo, so the last strap across that row stands at 72.5 um. The drop at cell pins rose from 3.5 mV
at 72 um to 14.3 mV at 77 um, fed from one side only. A scratch drop analysis with both buffers
moved 9 and 12 um west lowered that spot from 19.4 to 9.3 mV (OpenROAD's own analysis at its
default activity, so only the ratio counts).

The tree stage now moves every clock buffer of BUFx12f and up to between the first and last M5
straps of both supplies across its row (ROW ENDS in ``flow/cts_balance.tcl``), before the gate
delays, retaps and balance, and again after its last legalisation. Everything below was made in
``/work/main`` at commit 2120bc0, ``make eco NUM_CORES=12``, on placement reused from ``final4``.

Flow, stage by stage
--------------------

=================== ======== ==============================================================
stage               minutes  figures
=================== ======== ==============================================================
clock tree          14.9     27 buffers moved by 0.05 to 4.8 um, 3 of them put back by up to
                             0.6 um by the last legalisation; after repair insertion
                             329.4 ps, skew 45.7 ps, setup +8.89 ps, hold +9.60 ps,
                             5,226 hold buffers
global route        33.5     0 overflow; repair from -46.4 ps (597 endpoints) to -13.96 ps,
                             1,702 hold buffers; 26,145 um2 (61%)
detailed route      69.5     0 violations; peak 41.2 GB
final report, GDS   8.1      worst setup -47.05 ps at SS (``luma_valid`` to
                             ``u_luma.port_data[74]``)
ECO                 stopped  see below
=================== ======== ==============================================================

The tree held its figures (``final4``: 328.9 ps, 46.3 ps, +8.01 ps). Global route ended 5 ps
worse than in ``final4`` and added 498 more hold buffers, after 1,886 fewer at the tree stage. The
cause was not traced.

Drop
----

``signoff run signoff/mre.toml -D variant=base --only ir,electrical`` on this routed database,
before any ECO, which moves no cell::

    FAIL  ir           2 of 3 items passed
            fail pending/drop/VSS: nothing fails under the pending row mre*:ir:drop/VSS: remove the row

========================= ============================== ==============================
rail                      ``final4`` (closed level)      ``final5`` (before the ECO)
========================= ============================== ==============================
VSS                       2.045%, clkbuf_5_13_0          1.20%, u_ref.u_buf.u_ram_clock_buffer
VDD                       1.63%, a filler at 201.3 um    1.43%, u_ref.u_buf.u_ram_clock_buffer
========================= ============================== ==============================

The worst nodes are now the SRAM clock buffer that the tree stage places at the edge of
``u_ref.u_buf.u_ram`` on purpose, and hold buffers beside it.

Why the ECO stopped
-------------------

The ECO read the extracted tree with port budgets equal to sign-off's (``clk`` 277.23 ps at SS,
191.65 ps at FF, reference register within 0.04 ps) and found setup -50.48 ps and hold -2.85 ps.

* Setup. Global route's hold repair put four BUFx2 ahead of ``luma_valid``'s input buffer, which
  has none in ``final4``, and the path then runs through ``_179044_`` (NAND2x1, 12 loads, 235 ps
  of slew at SS). The Vt repair reached +4.16 ps, but it took ``_179044_`` to NAND2x2, another
  size, which the ECO's outline check refused. The ECO now bars the flow's barred cells in its
  Vt repair and gives any cell that the repair resized the SLVT flavour of its own size.
* Slew. ``net19784`` (a BUFx10 with 63 loads, 98 um of wire on M2 to M4 through 149 V2 vias)
  reached 330.55 ps at FF at its far pins against a Liberty limit of 320 ps, 13 pins over. The
  driver's own slew was 14 ps, so the driver's Vt cannot mend it. The same net was 1.5 ps over
  in ``final4``. Global route estimated 244 ps at FF, under the 256 ps that a 20% margin repairs.
  Global route now repairs slew with 35% in hand (``MRE_ROUTE_SLEW_MARGIN``), which would have
  taken this net. Three more nets read 245 to 298 ps at FF.

Pictures
--------

``make floorplan-picture FLOW_VARIANT=base FLOORPLAN_PICTURE=runs/final5_floorplan.png`` and
``make picture FLOW_VARIANT=base PICTURE=runs/final5_layout.png``, the routed GDS before the ECO:

.. image:: final5_layout.png

Not done
--------

* No full sign-off run, no leakage recovery and no views: the database fails ``electrical``.
* The clock network's power was not measured on this database.
* The next run starts at global route with the new slew margin, and the ECO with its resize
  guard (``final6``).
