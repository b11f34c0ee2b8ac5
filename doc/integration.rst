Integration notes
=================

``mre`` is one flat hard macro for the encoder core that instantiates it. The ports, formats and
register map are in the interface notes, and the rules behind every result in the
specification. These notes give what the encoder core needs around the block: pins and budgets,
clocks and resets, power, and the views that are handed over.

The figures here are from run ``final10`` (main's RTL, commit 586e668, ``runs/final10.rst``, on
the synthesis, placement and route of run ``final9``) unless a figure names another run. Both its
levels end SIGNOFF PASS, and the project's own checks pass on its databases. Release
1.2 (run ``final8``, commit 9e1fba2) and release 1.1 (run ``final3``, commit 0a9bac9) are signed
off on both levels.

Physical
--------

* The outline is fixed at RTL freeze: die 267.203 x 168.502 um (45,024.2 um2), core 263.142 x
  164.160 um. The derivation is in the specification, Floorplan.
* Signals use M1 to M7. M8 and M9 carry the block's power mesh, and ``VDD`` and ``VSS`` are
  pins on M9.
* East and west pins are on M4, north and south pins on M5. ``clk`` and ``rst_n`` sit at the
  west end of the south edge (x = 11.856 um and 11.952 um in the abstract), where the encoder
  core's clock spine should end. ``cfg_clk`` and ``cfg_rst_n`` are near x = 160 um on the same
  edge.

Pins and budgets
----------------

Every budget is the delay allowed outside the block, counted from the mean clock arrival at the
block's registers on the clock named. The port registers are balanced to that mean within
44 ps. The encoder core must therefore clock its own registers that face ``mre`` at that
arrival (see Clock insertion delay below). Each port's width and use are in the interface
notes, Streams.

======= ============================================= ====== ========= ==========
edge    ports                                         dir    budget    clock
======= ============================================= ====== ========= ==========
west    ``vec_valid``, ``vec_data``, ``luma_valid``,  in     400 ps    ``clk``
        ``luma_data``, ``col_valid``, ``col_data``
west    ``vec_ready``, ``luma_ready``, ``col_ready``  out    400 ps    ``clk``
north   ``ref_req_ready``, ``ref_rsp_valid``,         in     320 ps    ``clk``
        ``ref_rsp_data``
north   ``ref_req_valid``, ``ref_req_data``           out    355 ps    ``clk``
east    ``dec_ready``                                 in     355 ps    ``clk``
east    ``dec_valid``, ``dec_data``                   out    355 ps    ``clk``
east    ``fld_ready``                                 in     445 ps    ``clk``
east    ``fld_valid``, ``fld_data``                   out    445 ps    ``clk``
south   ``cfg_req``, ``cfg_we``, ``cfg_addr``,        in     2.0 ns    ``cfg_clk``
        ``cfg_wdata``
south   ``cfg_ack``, ``cfg_rdata``                    out    2.0 ns    ``cfg_clk``
south   ``scan_in[14:0]``, ``scan_out[14:0]``         in/out 40%       ``clk``
south   ``scan_in[15]``, ``scan_out[15]``             in/out 40%       ``cfg_clk``
south   ``scan_en``, ``scan_mode``                    in     40%       both
======= ============================================= ====== ========= ==========

* The minimum delay outside is 0 for every port.
* Scan ports get 40% of their clock's period, 4.0 ns of the 10 ns shift clock. ``scan_en`` and
  ``scan_mode`` are static in every mode. They must be 0 in functional operation and change
  only between the functional clock and the shift clock.
* ``rst_n`` and ``cfg_rst_n`` are asynchronous and enter only their synchronizers, so they have
  no budget beyond one core period and no hold requirement.
* The block was timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
  with 5 fF.

Clock insertion delay
---------------------

``clk`` (889 ps) and ``cfg_clk`` (4.0 ns) are asynchronous. The encoder core's tree must
deliver its clock to the registers that face ``mre`` at the block's mean register arrival, since
the budgets count from it. The timing models give each clock pin's earliest and latest
register arrival as ``min_clock_tree_path`` and ``max_clock_tree_path``.

====================================== ======================== ========================
figure                                 SS                       FF
====================================== ======================== ========================
``clk`` mean register arrival          285.5 ps                 194.1 ps
``clk`` earliest and latest sink       251.4 ps, 326.3 ps       161.4 ps, 241.9 ps
``cfg_clk`` mean register arrival      119.7 ps                 71.2 ps
====================================== ======================== ========================

The table is ``make clock-arrivals`` (``scripts/clock_arrivals.tcl``) on the recovered database
with its SPEF, over every register clock pin of each clock, the SRAMs' included (18,182 for
``clk``, 234 for ``cfg_clk``). The latest ``clk`` sink at 326.3 ps meets the specification's
350 ps, and the spread of 75.0 ps its 80 ps (run ``final8``: 323.0 ps and 66.6 ps). Sign-off's own
figures for the clock's mean arrival, against which the budgets count, are 265.1 ps at SS and
181.0 ps at FF, with every port register within 43.6 ps of it; the flow's ECO counts its port
budgets from the same means. They lie 20.4 ps and 13.1 ps below the table's means, which were
not reconciled with them. The timing models give ``clk``
220.6 ps to 301.1 ps at SS and 144.4 ps to 226.0 ps at FF (the test load below), as
``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``clk`` pin. They lie inside the range
of the table above, which
counts every sink; which sinks the model's figures span was not examined.

Resets
------

Both resets are active low and asynchronous at the pins. Each goes through a two-flop
synchronizer in its own domain, and both clocks must run while either reset is low.

============== ======================== ================================================
reset          minimum length           notes
============== ======================== ================================================
``rst_n``      104 ``clk`` cycles       covers the reference cache's longest round trip
                                        of 96 cycles and the synchronizer
``cfg_rst_n``  8 ``cfg_clk`` cycles     ``clk`` must run as well
============== ======================== ================================================

At power-up the encoder core starts both clocks, holds both resets low for at least their
minimum lengths and releases them. Each reset's effect starts at the second edge of its own
clock after the pin falls and ends at the second edge after it rises. The first access may come
in the first cycle after that. Software then writes the five staging registers and commits, and
the senders start the picture's streams from the beginning.

Either reset may also be asserted alone while the other domain runs. What each does to the
other domain's requests is in the interface notes, Resets and Where requests meet. The
reference cache must answer every request within 96 ``clk`` cycles, so that no beat of a
request made before ``rst_n`` arrives after it.

Registers and pictures
----------------------

The register port is a four-phase handshake on ``cfg_clk``, and its map is in the interface
notes, Register port. Software writes the five staging registers and commits. A picture starts
as soon as its parameter set holds it, and software may load the next picture while the current
one runs. A third commit waits, with ``STATUS[0]`` set, until the first picture has left the
engine.

Streams
-------

* Every CTU carries full-length streams, also at the picture's right and bottom edges, and
  returns all 84 results. Results of PUs that do not lie wholly inside the picture have the
  ``inside`` bit clear.
* The sender of ``vec_`` sends each strip's source region as the specification derives it from
  the ratio, with blocks outside the source picture as intra records.
* The collocated stream carries 20 records per CTU, the last four from the CTU to the right.
* Each input stream may be sent independently of the others, and a CTU's results need no input
  of a later CTU, so a CTU's three streams may also be sent one after another. Holding one stream
  back for another stream's beats of a later CTU can stall the engine for good.
* The reference return has no ready. The engine never has more than 64 beats outstanding.

Power
-----

================================================ ========================== ==========================
figure                                           run ``final10``            run ``final8``
================================================ ========================== ==========================
power on the sustained workload, TT              69.6 mW closed (macros     69.3 mW closed (macros
                                                 35.1 mW, clock 10.9 mW);   35.1 mW, clock 10.8 mW);
                                                 69.2 mW recovered          69.0 mW recovered
static IR drop, VDD and VSS                      1.35%, 1.34% (9.4 mV)      1.39%, 1.19% (9.7 mV)
standard-cell leakage at TT before recovery      301.4 uW                   287.8 uW
standard-cell leakage at TT after recovery       275.0 uW (-8.8%)           261.9 uW (-9.0%)
SRAM macros' leakage at TT                       902.3 uW                   902.3 uW
================================================ ========================== ==========================

* Power is taken from the bench's sustained workload, with its activity, at TT.
* The drop is the block's own, fed at its M9 pins, against the specification's 2% per rail. In
  runs ``final8`` to ``final10`` the worst point of both rails lies at the clock buffer of the SRAM in
  ``u_ref.u_buf`` (201.3, 166.1 um), by the north edge.
  The encoder core's grid adds its own drop to it, so the block's figure is its share of the
  budget and the rest is left to the levels above.
* Leakage before and after recovery comes from the same tool, activity and parasitics, by Vt
  class, with the macros apart (``make leakage-report``: functional mode, inputs at activity 0.1;
  ``runs/final4.rst`` has the table by class for that run). Power and drop are sign-off's ``power`` and ``ir``
  on the closed level, with the workload's activity.

Estimates from typical-only SRAM models
---------------------------------------

The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_64x256``) have one Liberty
view each, at 0.7 V and 25 C (typical). Every corner times them with that view and a 10%
derate either way. The following figures rest on it and are estimates:

* the macros' share of power and leakage, and so the total power and the IR drop
* setup and hold of paths into and out of the SRAMs at SS and FF, inside the block

The port arcs of the timing models do not pass through an SRAM, because every port goes to or
comes from a register at the block edge (the ready inputs steer an output register). The SRAM
clock pins are sinks of the tree, so the insertion delay counts their wires but no SRAM arc.

Hand-off views
--------------

``make views`` builds the set in ``build/views/`` from the recovered database (the leakage
variant, after ``make eco`` and the leakage recovery that ``make signoff`` runs).
``make views-write VIEWS_FROM=name`` writes it from any finished variant without rebuilding
the flow.

====================== ================================================ ==========================
file                   contents                                         written by
====================== ================================================ ==========================
``mre.gds``            layout                                           the recovered GDS
``mre.lef``            abstract                                         ``write_abstract_lef``
``mre_ss.lib``         timing model at SS (0.63 V, 100 C)               ``write_timing_model``
``mre_ff.lib``         timing model at FF                               ``write_timing_model``
``mre.v``              final netlist                                    the recovered database
``mre.spef``           extracted parasitics                             the recovered database
``mre_func.sdc``,      constraints of each mode, resolved               ``write_views_sdc.tcl``
``mre_capture.sdc``,
``mre_shift.sdc``
====================== ================================================ ==========================

* The timing models describe the functional mode (``scan_en`` and ``scan_mode`` at 0). Capture
  and shift are given only as SDC, for timing the netlist with its SPEF.
* Each model is written in a session with one corner loaded, because with both loaded the fast
  model takes the slow corner's clock-to-output delays.
* The models are written without the block's input driving cells. ``write_timing_model`` would
  otherwise count the clock port's driver into every arc, and the encoder core's own clock
  driver would count it again. On the test database, a model written from the flow's SDC (which
  drives every input, clocks included) gave the ``clk`` pin 8 to 9 ps more insertion delay,
  ``cfg_clk`` 27 ps more, and clock-to-output arcs 9 to 28 ps longer. That SDC also leaves
  ``scan_en`` free, so part of the difference is the mode.
* Setup and hold arcs of the inputs are scalars, and output arcs are tables over the load from
  1.44 fF to 92.16 fF. ``VDD`` and ``VSS`` appear in the models as input pins without arcs.
* The SDC files source nothing. They are ``write_sdc`` output of each mode's constraints read
  on the routed database with its SPEF at SS and FF together, so every budget is a number and
  names its reference register by pin (``-reference_pin``). The block's sign-off reads each
  corner in a session of its own and may choose a different reference register at FF, within
  the spread of the port registers' arrivals.
* ``make views-sdc-check`` reads each SDC into a fresh ``sta`` session with only the netlist and
  the SS libraries, and fails on any warning from the read or from ``check_setup``. In shift
  mode the unconstrained-endpoint class is left out: OpenSTA passes no clock through a clock
  gate whose test enable is held at 1, so the chain steps after gated registers read as
  unconstrained there.

Test load of the views
----------------------

``make integration-load`` reads the views once, as the encoder core would. This record is of the
load of the views written by ``make views-write`` from the recovered database of run ``final10``
(variant ``base_leakage``, commit 586e668). Every mode's SDC read back clean in a fresh
``sta`` session first (``make views-sdc-check``).

Each corner is a session of its own (``scripts/integration_load.tcl``). It reads the ASAP7
technology LEF, ``mre.lef`` and ``mre_ss.lib`` (then ``mre_ff.lib``), and writes a top netlist
that instantiates ``mre`` as ``u_mre`` with each of its 34 ports tied to a top port
(``build/integration/mre_top.v``, from the abstract's 902 signal pins, which match the model's).
``u_mre`` is placed FIRM at (20, 20) um in a die with 20 um around it. ``clk`` (889 ps) and
``cfg_clk`` (4.0 ns) are created on the top ports with 27 ps setup and 8 ps hold uncertainty.
The logic outside is clocked by virtual clocks whose latency is the midpoint of the model's
insertion delay, as a top balanced to the block would be, and the budgets of the table above
are set against them. There are no top wires, so every port is timed at the block's pin.

================ ======================== ========================
clock pin        SS (earliest, latest)    FF (earliest, latest)
================ ======================== ========================
``clk``          220.6 ps, 301.1 ps       144.4 ps, 226.0 ps
``cfg_clk``      71.7 ps, 90.1 ps         49.7 ps, 58.9 ps
================ ======================== ========================

Worst slack by port group (ps):

================ ======= ======= ======= ======= ================================
group            setup   hold    setup   hold    worst hold at
                 SS      SS      FF      FF
================ ======= ======= ======= ======= ================================
west in          65.9    121.8   189.9   46.8    ``luma_data[6]``
west out         127.2   263.8   258.6   156.7   ``vec_ready``
north in         202.7   107.6   351.9   51.4    ``ref_rsp_data[53]``
north out        163.8   102.4   302.3   36.1    ``ref_req_data[51]``
decision in      122.3   82.9    282.1   46.5    ``dec_ready``
decision out     184.4   106.8   317.1   42.8    ``dec_data[59]``
field in         57.3    94.5    208.7   51.8    ``fld_ready``
field out        150.6   101.2   256.8   36.9    ``fld_data[57]``
register in      1838.8  56.8    1910.2  19.4    ``cfg_wdata[4]``
register out     1727.4  115.5   1851.9  54.5    ``cfg_rdata[12]``
scan in, clk     287.7   57.1    352.6   35.0    ``scan_in[3]``
scan out, clk    139.9   187.7   274.2   111.4   ``scan_out[1]``
scan, cfg_clk    2117.2  134.8   2215.8  71.5    ``scan_in[15]``
resets           789.6           822.4
================ ======= ======= ======= ======= ================================

Every group meets setup and hold at both corners. The tightest setup is ``fld_ready`` at SS
(57.3 ps; 73.1 ps in run ``final8``), the tightest hold ``cfg_wdata[4]`` at FF (19.4 ps; 6.2 ps in
run ``final8``). The scan inputs, which missed hold in run ``base``'s views, keep 35.0 ps now
that each has its own port buffer through the chain reorder.
The ``scan, cfg_clk`` row is the worse of that clock's input and output groups. The example path
below is from run ``final2``'s load and was not taken again.
In the load the block's clock pin arrives at 0 ps and the model's arcs carry the insertion delay,
as the example path shows (SS)::

    Startpoint: ref_rsp_data[153] (input port clocked by clk_outside)
    Endpoint: u_mre (rising edge-triggered flip-flop clocked by clk)
     282.74  282.74   clock network delay (ideal)
     320.00  602.74 v input external delay
       0.00  889.00 ^ u_mre/clk (mre)
     -27.00  862.00   clock uncertainty
      43.71  905.71   library setup time
             302.97   slack (MET)

The hold figures depend on the latency chosen for the outside registers. A port register that
the block clocks later than the midpoint has that much less hold margin than shown. The load was
not compared path by path with the block's own sign-off, which times the same ports against the
same budgets with the tree propagated and passed in every mode and corner.

The load fails with a non-zero exit on a missing view and on a port group with no path to time.
Both were seen once: without ``mre_ff.lib`` it stopped with ``integration_load: FAIL,
.../mre_ff.lib is missing or empty``, and with the arcs of ``fld_ready`` taken out of a copy of
``mre_ss.lib`` with ``integration_load: FAIL, no input path to time in group field_in``.
