MRE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MRE_FLOW := $(MRE_ROOT)/flow

export DESIGN_NAME = mre
export DESIGN_NICKNAME = mre
export PLATFORM = asap7

# SOURCES
MRE_VERILOG_FILES ?= $(addprefix $(MRE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MRE_ROOT)/design.json))
export VERILOG_FILES = $(MRE_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang

export MRE_CONSTRAINTS = $(MRE_ROOT)/constraints
export SDC_FILE = $(MRE_CONSTRAINTS)/flow.sdc

# MACROS
MRE_SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(MRE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(MRE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# LIBRARIES
# LVT comes first and gives flops and clock buffers, SLVT is there for repair. RVT is loaded for the
# clock gates of the RTL and the port driver, and is barred from mapping and repair by DONT_USE_CELLS.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 889
# ORFS's area script is the one that maps for delay: with the speed script, comparators and
# accumulators came out as ripple chains that missed by up to 118 ps once placed (run run2).
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Unpacked arrays are mapped to registers while the RTL is read, so that every flop keeps the name
# of its RTL word (flow/flop_arrays.tcl).
export SYNTH_CANONICALIZE_TCL = $(MRE_FLOW)/flop_arrays.tcl

# FLOORPLAN
# The outline is the one fixed at RTL freeze (specification, Floorplan). It is given as coordinates,
# because sizing the core from the synthesized area moves it whenever synthesis changes. The core
# snaps to the site grid, 263.142 x 164.160 um from (2.052, 2.160).
export DIE_AREA = 0 0 267.203 168.502
export CORE_AREA = 2 2 265.203 166.502
export POST_FLOORPLAN_TCL = $(MRE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(MRE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(MRE_FLOW)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(MRE_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MRE_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(MRE_FLOW)/soften_keepouts.tcl
export POST_DETAIL_PLACE_TCL = $(MRE_FLOW)/place_repair.tcl
export HOLD_SLACK_MARGIN = 10
# Setup repair after the tree and at global route keeps 20 ps in hand: in run base the worst paths
# (u_merge.tag_slot to u_merge.differ, a 57-load net in the path) read +0.1 ps at global route and
# -18.6 ps once routed and extracted.
export SETUP_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# An own trunk runs from the port at the south-west corner to a root at the sinks' centroid, and the
# tree is built below the root. Timing is repaired once the port budgets follow the tree.
export PRE_CTS_TCL = $(MRE_FLOW)/cts_trunk.tcl
# Clock buffers are SLVT to shorten the insertion delay.
export MRE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export MRE_TRUNK_STEP = 120
# The tree builder's dummy loads only even out its own branches, which the steps after it balance
# again, and in trial t4 97 of them drew 0.3 mW (runs/power1.rst).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 -repair_clock_nets \
	-buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" -root_buf BUFx12f_ASAP7_75t_SL -dont_use_dummy_load
# Each clock gate's registers are split into leaf groups of at most 12 registers within 20 um
# (half-perimeter), each with a leaf buffer, and the leaf buffers into groups of at most 6 within
# 50 um, each with a copy of the gate (clock_gates.tcl). With the copies as leaf drivers, one for
# every 12 registers, their clock pins and the buffers that feed them were 12 of the clock
# network's 19 mW at the tree stage, while the gated registers outside the scaler's pipeline are
# enabled in 1.9% of the workload's cycles on average (runs/power1.rst). A leaf group of 12
# registers within 20 um keeps the clock-pin slew at TT under 60 ps (runs/base.rst, runs/cts2.rst).
export MRE_GATE_SINKS = 12
export MRE_GATE_SPAN = 20
export MRE_GATE_LEAF_BUFFER = BUFx6f_ASAP7_75t_SL
export MRE_GATE_LEAVES = 6
export MRE_GATE_REACH = 50
export MRE_GATE_CELLS = ICGx3_ASAP7_75t_SL:3 ICGx5_ASAP7_75t_SL:6
# After the tree, copies whose registers come more than 4 ps from the median delay behind their
# clock pin step along these masters, the gate first, then its leaf buffers (cts_balance.tcl).
export MRE_GATE_LADDER = ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
export MRE_LEAF_LADDER = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Copies still more than 10 ps early then take their clock through a delay buffer.
export MRE_GATE_EARLY = 10
export MRE_GATE_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
# scan_en's tree (scan_enable.tcl): leaves of at most 24 pins within 30 um, then eight drivers to a
# buffer within 60 um, widened by 60 um a level.
export MRE_ENABLE_LEAF_LOADS = 24
export MRE_ENABLE_LEAF_SPAN = 30
export MRE_ENABLE_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
export MRE_ENABLE_FANOUT = 8
export MRE_ENABLE_SPAN = 60
export MRE_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
# Leaf drivers whose registers come more than 20 ps after the mean are fed from an earlier net within
# 120 um, counting 0.3 ps for each um of the new wire (cts_retap.tcl). The leaf buffers of the gate
# copies' tree are judged too, by the registers behind their gates. Leaf drivers whose registers
# come more than 15 ps before the mean are fed from a later net in the same way.
export MRE_RETAP_LATE = 20
export MRE_RETAP_EARLY = 15
export MRE_RETAP_REACH = 120
export MRE_RETAP_WIRE = 0.3
# A register more than 30 um from its clock driver is fed from the nearest register leaf
# (cts_balance.tcl).
export MRE_STRAY_DISTANCE = 30
# Clock buffers of this drive and up (the branch buffers, 20 to 54 uW on the workload) stand
# between the first and last M5 straps across their row, or at most this many um past them
# (ROW ENDS in cts_balance.tcl).
export MRE_ROW_END_DRIVE = 12
export MRE_ROW_END_REACH = 0.5
# The ungated registers' tree is delayed at its root by buffers of about this delay (cts_balance.tcl).
export MRE_BALANCE_BUFFER = BUFx12f_ASAP7_75t_SL
export MRE_BALANCE_STEP = 14
export SKIP_CTS_REPAIR_TIMING = 1
# scan_out's buffer after the chains are reordered (scan_reorder.tcl), as the flow's port buffers.
export MRE_PORT_BUFFER = BUFx2_ASAP7_75t_L
# Repair after the tree and after global routing stops at the worst 5% of the failing endpoints.
export TNS_END_PERCENT = 5
export MRE_SETUP_ITERATIONS = 400
export POST_CTS_TCL = $(MRE_FLOW)/cts_repair.tcl

# GLOBAL ROUTE
# Every repair of slew and capacitance keeps 20% in hand: repaired to the limit at global route,
# 283 pins were over it once routed (runs/base.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Slew keeps 35% at global route itself (route_layers.tcl): a net of 63 loads on M2 and M3 read
# 244 ps at FF there and 330 ps against 320 once routed, through 149 V2 vias (runs/final5.rst).
export MRE_ROUTE_SLEW_MARGIN = 35
export PRE_GLOBAL_ROUTE_TCL = $(MRE_FLOW)/route_layers.tcl

# ECO
# The Vt repair after routing (eco.tcl) reads the constraints afresh on the extracted clock tree, so
# that its port budgets count from the same mean arrival as sign-off's, within
# MRE_REFERENCE_TOLERANCE ps at every corner. Its timing then equals sign-off's on the same
# database (run final3: setup +3.40 ps in both), so the margins are the released level's own,
# rounded up: 3.4 ps of setup at SS and 2.3 ps of hold at FF. A cell is slowed for hold only where
# its setup slack is at least 30 ps.
export MRE_ECO_SETUP_MARGIN = 4
export MRE_ECO_HOLD_MARGIN = 3
export MRE_ECO_SETUP_GUARD = 30
# The reference register must sit this near the mean at both corners, by clock. cfg_clk has only
# 234 registers to choose from, and its best one stood 2.2 ps off in a trial of this stage
# (runs/power1.rst), against port budgets of 2.0 ns.
export MRE_REFERENCE_TOLERANCE = clk 1 cfg_clk 5
# A register across a macro from its leaf buffer, with more clock-pin slew at SS than the
# specification allows at TT, takes a leaf on its own side within the distance that the tree stage
# allows a stray register (eco_clock_pins.tcl). Slew at SS is never below slew at TT on the same
# wires, so every register over the limit at TT is taken.
export MRE_ECO_PIN_SLEW = 60
export MRE_ECO_PIN_DISTANCE = 30
# A leaf of the gate copies' tree whose registers come more than this many ps after the mean of all
# clock sinks at SS is fed from an earlier net of the tree within the reach (eco_clock_pins.tcl).
# In run final9 the tree stage left the scaler's western gate copies 43 to 49 ps after the mean on
# two such leaves, and no other gate leaf over 32 ps after it (runs/final9.rst); their nearest
# earlier nets lie 100 to 160 um away.
export MRE_ECO_PIN_LATE = 40
export MRE_ECO_PIN_LATE_REACH = 160
# The move aims the leaf's latest register this many ps before the latest sink outside the late
# leaves, which leaves room for the estimate's error.
export MRE_ECO_PIN_LATE_AIM = 10
# A port register more than this many ps from the mean clock arrival at SS or FF moves its leaf
# buffer one Vt step at a time (eco.tcl). The specification allows 5% of the period (44.45 ps) at
# every corner, and the flow does not time the typical one.
export MRE_ECO_PORT_SKEW = 44
# Early clock sinks' leaf buffers step to a slower Vt while the sinks at SS spread over this many ps
# (eco.tcl). The specification allows 80 ps over every sink, which make clock_tree judges on the
# same extraction.
export MRE_ECO_CLOCK_SKEW = 76

# FINISH
export PRE_FINAL_REPORT_TCL = $(MRE_FLOW)/final_layers.tcl

# LEAKAGE RECOVERY
# The Vt swap on the closed database (eco/leakage.tcl) keeps 5 ps of setup and 3 ps of hold in hand
# in every mode at SS and FF, and stops at 36% RVT, one point over the specification's 35%, so that
# a later ECO's added cells do not take the share under it. Registers keep their Vt: their clock
# pins' load would move the tree.
export MRE_LEAKAGE_SETUP_MARGIN = 5
export MRE_LEAKAGE_HOLD_MARGIN = 3
export MRE_LEAKAGE_RVT_GOAL = 36
export MRE_LEAKAGE_REGISTERS = 0
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
