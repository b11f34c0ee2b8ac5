Integration notes
=================

These notes are for the encoder core that instantiates ``mre``. The ports, formats and
register map are in the interface notes, and the rules behind every result in the
specification.

Hand-off views
--------------

The block is delivered as GDS, a LEF abstract, Liberty timing models at SS and FF, the final
netlist, SPEF and the SDC of each mode. Each view is written by the Makefile from the routed
database. At this point the block has been placed but not routed, so none of these views
exists yet and no figure below comes from a routed database.

Clocks and resets
-----------------

* ``clk`` (889 ps) enters at the south-west corner, next to ``rst_n``. The encoder core's clock
  spine should end there. ``cfg_clk`` (4.0 ns) is asynchronous to it.
* Both clocks must run during either reset. ``rst_n`` must stay low for at least 104 ``clk``
  cycles, ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles.
* The reference cache must answer every request within 96 ``clk`` cycles, so that no beat of a
  request made before ``rst_n`` arrives after it.

Streams
-------

* Every CTU carries full-length streams, also at the picture's right and bottom edges, and
  returns all 84 results. Results of PUs that do not lie wholly inside the picture have the
  ``inside`` bit clear.
* The sender of ``vec_`` sends each strip's source region as the specification derives it from
  the ratio, with blocks outside the source picture as intra records.
* The collocated stream carries 20 records per CTU, the last four from the CTU to the right.
* The reference return has no ready. The engine never has more than 64 beats outstanding.

Pictures
--------

Software writes the five staging registers and commits. A picture starts as soon as its set
holds it, and software may load the next picture while the current one runs. A third commit
waits, with ``STATUS[0]`` set, until the first picture has left the engine.

Physical
--------

* Outline fixed at RTL freeze: die 267.203 x 168.502 um (45,024.2 um2), core 263.142 x
  164.160 um; the derivation is in the specification, Floorplan.
* Pins: ``vec_``, ``luma_``, ``col_`` west; ``ref_`` north; ``dec_``, ``fld_`` east;
  ``cfg_`` and ``scan_`` south.
* Signals use M1 to M7. M8 and M9 carry the block's power mesh, with pins on M9.
