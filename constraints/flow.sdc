set constraints [expr {[info exists ::env(MRE_CONSTRAINTS)] ? $::env(MRE_CONSTRAINTS) : "constraints"}]

# The flow times func and shift paths at once: scan_en has no case analysis here, so the chains get hold repair.
source $constraints/clocks_func.sdc

# scan_mode is static in every mode (0 in func, 1 in capture and shift) and only forces the reset synchronizers'
# outputs off, so its paths into the reset network are no timing paths in any mode.
set_case_analysis 0 [get_ports scan_mode]
source $constraints/environment.sdc
source $constraints/ports_core.sdc
source $constraints/ports_cfg.sdc
source $constraints/crossings.sdc
source $constraints/scan.sdc

# SCAN CONTROLS
# Every mode holds scan_en and scan_mode by case analysis. The flow leaves scan_en free, so it is timed here.
# scan_en and scan_mode reach flops of both clocks.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max $core_budget $scan_controls
set_input_delay {*}$outside -min 0 $scan_controls
set_input_delay {*}$register_outside -max $register_budget -add_delay $scan_controls
set_input_delay {*}$register_outside -min 0 -add_delay $scan_controls
# Each domain sees scan_en and scan_mode against its own clock, so the copy launched by the other clock is no real path.
set_false_path -from [get_clocks cfg_clk] -through $scan_controls -to [get_clocks clk]
# Each domain sees scan_en and scan_mode against its own clock, so the copy launched by the other clock is no real path.
set_false_path -from [get_clocks clk] -through $scan_controls -to [get_clocks cfg_clk]
# scan_en changes only between the functional clock and the shift clock (10 ns), and every sign-off mode holds it
# by case analysis, so its setup is taken over 11 core periods (9.8 ns), within the shift period. Hold keeps the
# default edge, so the flow still repairs its races.
set_multicycle_path -setup 11 -from [get_ports scan_en]
# The hold edge of the multicycle above stays at the launch edge.
set_multicycle_path -hold 10 -from [get_ports scan_en]
