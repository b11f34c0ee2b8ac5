# After the tree: the SRAM clock pins are settled (cts_balance.tcl), the scan chains follow the
# tree's leaves (scan_reorder.tcl), the constraints are read again so that port budgets count from
# the tree's mean arrival, and timing is repaired at both corners.
source $::env(MRE_FLOW)/cts_balance.tcl
source $::env(MRE_FLOW)/scan_reorder.tcl

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $::env(MRE_CONSTRAINTS)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(MRE_FLOW)/port_reference.tcl
mre_report_reference "tree stage"

# TIMING REPAIR
# Setup repair is bounded: unbounded, it ran 1,500 iterations at the same worst slack (runs/cts1.rst).
repair_timing_helper -setup -max_iterations $::env(MRE_SETUP_ITERATIONS)
repair_timing_helper -hold
detailed_placement
# Legalisation may bring a strong clock buffer back to a row end (ROW ENDS in cts_balance.tcl).
if {[mre_row_end_moves] > 0} {
  detailed_placement
}
puts "cts_repair: [mre_row_end_moves 0] strong clock buffers past the straps at a row end"
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
mre_report_arrivals "after repair"
