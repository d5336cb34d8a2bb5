# venosa_nta flow setup

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)
export PROJECT_ROOT

export DESIGN_NAME = venosa_nta
export DESIGN_NICKNAME = venosa_nta
export PLATFORM = sky130hd

# sources, or a frozen copy of rtl/ for a study run
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SCAN_ENABLE_FREE = 1

# kit views
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
export GRADE_DIR = $(PROJECT_ROOT)/build/flow/grade
export SRAM_LIB = $(GRADE_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
# The abstract is a run-time copy with antenna gate areas on the inputs.
export ADDITIONAL_LEFS = $(PROJECT_ROOT)/build/flow/views/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The twiddle and phasor tables are constant and map to logic.
export SYNTH_MEMORY_MAX_BITS = 16384
# Area mapping with Brent-Kung adders and Booth multipliers gives the fewest
# cells. The adders are not mapped to full-adder cells, whose ripple carry is
# too slow for the wide accumulators.
export SYNTH_ARGS =
export SYNTH_OPERATIONS_ARGS = -booth
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12520
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_wrappers.tcl

# floorplan, all sizes in um
export FLOORPLAN_OUTLINE ?= grid
export FLOORPLAN_MARGIN ?= 5
export FLOORPLAN_HALO ?= 5
# logic columns west to east, and channels south to north
export FLOORPLAN_COLUMNS ?= 45 510 380 20
export FLOORPLAN_CHANNELS ?= 111 70 125 8
# bus pins kept this far inside their column's edges
export FLOORPLAN_PIN_INSET ?= 14
# pass-through pins from the south edge up, one met3 track apart
export FLOORPLAN_PASS_BAND ?= 110
export DIE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl die)
export CORE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl core)
# Synthesis buffers its high-fanout nets with chains of ten-load buffers, up
# to ten deep (the butterflies' mode select). Remove them, so that placement
# repair buffers those nets as trees from the placed loads.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/synth_area.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Pins are placed in the floorplan step, and the placement step places them
# again from the same constraints at the same spacing, with the same room
# kept free beside each clock pin.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks $(shell tclsh $(FLOW_DIR)/outline.tcl pin_excludes)

# placement
# Spread the cells evenly over the logic columns, which hold their units at
# about 37% at synthesis. The routability mode packs the columns, and the
# timing-driven mode diverged with this netlist.
export PLACE_DENSITY ?= 0.45
# A smaller step bound keeps the placer from diverging from the column seeds
# (run r23, first try).
export MAX_PLACE_STEP_COEF = 1.02
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
# Start the density penalty a hundred times above the placer's default. With
# the default, the first ten iterations pull the seeded columns together
# across the macro columns (overflow 0.32 to 0.89), and the cells that end on
# the wrong side overflow global routing once they are returned (runs z1 to
# z5).
export GLOBAL_PLACEMENT_ARGS ?= -init_density_penalty 0.008
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/seed_columns.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_hold.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_release.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# clock tree
# The builder's own latency balancing between the clock gates' branches
# overshot by up to 3 ns, through chains of delay buffers. It is turned off,
# and the branches are balanced after the tree by clock_balance.tcl.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_roots.tcl
# The builder's own rules (double spacing on every layer at the roots) are
# left off: clock.tcl gives the trunks the grade's rule. The H-tree splits
# the sinks as if they were even, and half the core is SRAM: a looser split
# took the root tree nets over 1.2 mm from 13 to 6 (study x9).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -delay_buffer_derate 0 -no_insertion_delay -apply_ndr none -clustering_unbalance_ratio 0.9
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
# Antenna repair with a margin, and the trunk rule, after global routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_trunks.tcl
export SKIP_ANTENNA_REPAIR = 1
# The first full pass routes with whatever global-route overflow is left, so
# that detailed routing and sign-off measure it, and bounds the detailed
# router's repair iterations to keep the run within a working day. The
# overflow stood still after ten iterations in run r23 (111, 106, 106 at 10,
# 20 and 30).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION ?= 20
# Antenna repair after detailed routing in route_antennas.tcl, in place of
# the flow's own loop, which stops on any global-route overflow (GRT-0232).
# Each round routes the design again; the margin repair after global routing
# leaves few for it.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_antennas.tcl
