# Clock nets run on M5 to M7. With M6 and M7 alone, global routing dropped the non-default rule of
# gated trees' roots in the list builder's channel to relieve congestion (runs/cts1.rst).
set_routing_layers -clock M5-M7

# The flow's SDC holds scan_mode at 0, which hides the slew of the nets that it drives from the
# resizer (0.52 ns on an inverter with 16 loads after routing, runs/base.rst). Those nets are
# repaired here with the case analysis lifted; the flow's legalization after global route places
# the new buffers.
set ::env(SLEW_MARGIN) $::env(MRE_ROUTE_SLEW_MARGIN)
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
