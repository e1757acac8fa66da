# Slice partition, ORFS configuration

XFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
XFB_FLOW := $(XFB_ROOT)/flow

export DESIGN_NAME = xfb_slice
export DESIGN_NICKNAME = xfb_slice
export PLATFORM = asap7

# Sources and constraints
XFB_RTL ?= $(addprefix $(XFB_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(XFB_ROOT)/designs/xfb_slice.json'))['files']))"))
export VERILOG_FILES = $(XFB_RTL)
export SYNTH_HDL_FRONTEND = slang

# The gather crossbar's slot lookup unrolls past the reader's default limit
# of 4000 iterations. The bound stays low, so that a runaway loop still
# stops the reader quickly.
export SYNTH_SLANG_ARGS = --unroll-limit=10000

export SDC_FILE = $(XFB_ROOT)/constraints/xfb_slice_flow.sdc
export XFB_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Vertex store macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis at the slow corner, hierarchical for unit cell counts
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Repair at both corners. The typical set serves only the timing view that
# sign-off reads for power.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
export DIE_AREA = 0 0 135.192 110
export CORE_AREA = 0.54 0.54 134.652 109.46
export FOOTPRINT_TCL = $(XFB_FLOW)/xfb_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(XFB_FLOW)/xfb_slice/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(XFB_FLOW)/scripts/tapcell.tcl
export PDN_TCL = $(XFB_FLOW)/xfb_slice/pdn.tcl

# Scan: flops swapped before placement, 4 chains on clk stitched after it
export POST_FLOORPLAN_TCL = $(XFB_FLOW)/scripts/scan_swap.tcl
export SCAN_CHAINS = clk:0 clk:1 clk:2 clk:3
export SCAN_EXCLUDE =

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(XFB_FLOW)/scripts/pre_global_route.tcl

# Global routing. Resistance-aware layer assignment for the worst 10% of
# nets, as at the top. Registers more than 12 um from a trunk's driver move
# to a leaf (flow/scripts/clock_sinks.tcl), for P11's three clock-pin slew
# misses.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10
export ENABLE_RESISTANCE_AWARE = 1
export XFB_CLOCK_SINK_UM = 12

# Detailed routing of P13 on 10 threads reached 4 violations (M2 end of
# line, in the gather crossbar) after its 32nd pass at 3 h 41 min and held
# there to pass 43 at 4 h 9 min. The route therefore ends after 33 passes,
# and the scripted repair after it in the same stage
# (flow/scripts/route_fix.tcl) moves a cell with a pin under a remaining
# marker along its row and routes its nets and the markers' nets again.
export DETAILED_ROUTE_END_ITERATION = 33
export POST_DETAIL_ROUTE_TCL = $(XFB_FLOW)/scripts/post_detail_route.tcl
export XFB_ROUTE_FIX = 1
# Flavour swaps on the route (flow/scripts/eco_vt.tcl) before the filler
# cells, in a stage that can be redone without routing again
export PRE_FILLCELL_TCL = $(XFB_FLOW)/scripts/pre_fillcell.tcl
# Delay cells on the route's last hold misses (flow/scripts/eco_hold.tcl)
# are off. On F8's route the ECO added 234 cells, and its incremental route
# stalled at about 600 markers on M1 to M6 (run F8e); with five cells on
# the pins named by XFB_ECO_HOLD_PINS it left 431 after its first pass
# (run F8h).
export XFB_ECO_HOLD = 0
export XFB_ECO_HOLD_TARGET = 10
export XFB_ECO_HOLD_MAX = 300
export XFB_ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
# Delay cells at global routing (flow/scripts/hold_pins.tcl) on the scan
# links under 15 ps there. F8's sign-off found five links 4.1 ps short at
# FF that global routing had passed at 3 to 14 ps; one HB3xp67 took them to
# 35 to 57 ps at global routing (run F9). F10's placement has no link under
# 10 ps here, 146 from 10 to 12 ps, 222 from 12 to 14 and 568 from 14 to 16,
# of 5,729. Named pins (XFB_HOLD_PINS) can be added to the rule's.
export XFB_HOLD_SI_PS = 15
export XFB_HOLD_SI_MAX = 700
export XFB_HOLD_PIN_CELL = HB3xp67_ASAP7_75t_R
export POST_GLOBAL_ROUTE_TCL = $(XFB_FLOW)/scripts/hold_pins.tcl

# Placement
export PLACE_DENSITY = 0.62
export XFB_FLOW_SCRIPTS = $(XFB_FLOW)/scripts
export POST_GLOBAL_PLACE_TCL = $(XFB_FLOW)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(XFB_FLOW)/scripts/post_detail_place.tcl
# Two free sites on each side of the gather crossbar's multiplexer cells in
# detailed placement (flow/scripts/pre_detail_place.tcl), for pin access
# where they abut. With one site, F2's detailed route held 46 markers after
# 32 passes, 39 of its last 82 on M2, all on these cells' nets in the
# crossbar beside the M2-to-M5 via stacks of the power grid.
export PRE_DETAIL_PLACE_TCL = $(XFB_FLOW)/scripts/pre_detail_place.tcl
export XFB_PAD_SITES ?= 2
export XFB_PAD_SCOPE = u_gather/*
export XFB_PAD_MASTERS = AO22x1_* AO221x1_* OR4x1_*
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(XFB_FLOW)/scripts/post_detail_place.tcl

# Clock tree, with the repair after it run by the hook on the rebuilt
# port budgets
export PRE_CTS_TCL = $(XFB_FLOW)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(XFB_FLOW)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export XFB_SRAM_CLOCK_BUFFER = pin
# The SRAM clock pins arrive 55 ps before the registers' mean at FF, for the
# SRAMs' 50 ps hold and its 10% derate
export XFB_SRAM_CLOCK_EARLY = 55
# Longest signal wire, in um, that repair leaves unbuffered
export XFB_SIGNAL_WIRE_MAX = 80
# A setup repair after the wire buffers of each repair (flow/scripts/hold_legs.tcl)
export XFB_SETUP_AFTER_WIRES = 1

# Register tree leaves of 20 sinks within 20 um. With the platform's
# clusters of 30 within 50 um the free tree's registers spread over 79 ps at
# FF, and the port registers on its late leaves missed hold by 99 ps before
# repair; with these, 54 ps and 45 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 20 -sink_clustering_size 20
