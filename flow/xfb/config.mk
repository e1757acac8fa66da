# Top level, ORFS configuration

XFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
XFB_FLOW := $(XFB_ROOT)/flow

export DESIGN_NAME = xfb
export DESIGN_NICKNAME = xfb
export PLATFORM = asap7

# Sources, with the slice as a hardened block
XFB_RTL ?= $(wildcard $(XFB_ROOT)/rtl/*.sv)
XFB_SLICE_VIEWS ?= $(XFB_ROOT)/build/flow/xfb_slice/results/asap7/xfb_slice/base
ifeq ($(XFB_SLICE_BLACKBOX),1)
export VERILOG_FILES = $(XFB_RTL)
else
export VERILOG_FILES = $(filter-out %/xfb_slice.sv,$(XFB_RTL))
endif
export SYNTH_HDL_FRONTEND = slang

# The gather crossbar's slot lookup unrolls past the reader's default limit
# of 4000 iterations. The bound stays low, so that a runaway loop still
# stops the reader quickly.
export SYNTH_SLANG_ARGS = --unroll-limit=10000

export SDC_FILE = $(XFB_ROOT)/constraints/xfb_flow.sdc
export XFB_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Staging macros and the slice. The slice's units come along with the
# top's sources, so its vertex store macro must be known to the reader too.
# The slice itself is read from its timing view, or as a black box where no
# view exists yet.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
ifeq ($(XFB_SLICE_BLACKBOX),1)
export SYNTH_BLACKBOXES = xfb_slice
export SYNTH_CANONICALIZE_TCL = $(XFB_FLOW)/scripts/synth_blackbox.tcl
else
export ADDITIONAL_LEFS += $(XFB_SLICE_VIEWS)/xfb_slice.lef
export ADDITIONAL_LIBS += $(XFB_SLICE_VIEWS)/xfb_slice_slow.lib
export ADDITIONAL_GDS = $(XFB_SLICE_VIEWS)/6_final.gds
endif

# Synthesis at the slow corner, hierarchical for unit cell counts
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Repair at both corners, each with the slice's own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(XFB_SLICE_VIEWS)/xfb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(XFB_SLICE_VIEWS)/xfb_slice_fast.lib
# T25's route read hold at SS 13.2 ps below its global route's worst
# (-13.6 against -0.4 ps), across two branches of the tree
export HOLD_SLACK_MARGIN = 25
export SETUP_SLACK_MARGIN = 0

# Floorplan
export DIE_AREA = 0 0 783.624 121.5
export CORE_AREA = 0 0.27 783.624 121.23
export FOOTPRINT_TCL = $(XFB_FLOW)/xfb/pins.tcl
export XFB_ATTR_PIN_TRACKS = 8
# AXI pins four M5 tracks apart. At two, the output buffers under the W
# data pins filled the first rows of about 35 um of the south edge, and
# the worst drop on VDD was 1.27% there, at output1106 (run T25).
export XFB_AXI_PIN_TRACKS = 4
export MACRO_PLACEMENT_TCL = $(XFB_FLOW)/xfb/macros.tcl
# Cell density held under the slices during global placement, in percent
# (flow/xfb/macros.tcl)
export XFB_SPINE_DENSITY ?= 5
export XFB_SRAM_END_STRIP ?= 14
export XFB_SRAM_CHANNEL ?= 20
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(XFB_FLOW)/scripts/tapcell.tcl
export PDN_TCL = $(XFB_FLOW)/xfb/pdn.tcl
export POST_PDN_TCL = $(XFB_FLOW)/xfb/pdn_trim.tcl

# Scan: flops swapped before placement, the top's own chains stitched after
# it, three on clk and one on hclk. The synchronizers' first stages and the
# reset synchronizers stay off the chains.
export POST_FLOORPLAN_TCL = $(XFB_FLOW)/scripts/scan_swap.tcl
export SCAN_CHAINS = clk:16 clk:17 clk:18 hclk:19
export SCAN_EXCLUDE = u_rst_* *meta*
# Delay cell on each link between flops on different clock nets or farther
# apart than a leaf cluster (20 um)
export XFB_SCAN_LINK_DELAY = HB3xp67_ASAP7_75t_R
export XFB_SCAN_LINK_UM = 20

# Routing layers, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(XFB_FLOW)/xfb/pre_global_route.tcl

export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10
# Resistance-aware layer assignment for the worst 10% of nets. On T18b's
# tree the stock router left the long nets to the slices on M2 and M3, whose
# resistance in the platform's RC is three to four times that of M6 and M7,
# and used 6.8% of M7. With it (T18d), M7 carried 10.7%, and before setup
# repair the worst slack rose from -336.3 to -183.1 ps and the violating
# endpoints fell from 1,471 to 959.
export ENABLE_RESISTANCE_AWARE = 1
# Let a global route end with overflow where it cannot settle, so that the
# stage still reports it and writes its database
export XFB_GRT_ALLOW_CONGESTION = 1
# The kit has no diode cell and no antenna rule. In T18b the repair found no
# violation and the stage then stopped on EST-0005 (no global route for the
# parasitics), after 2 h 12 min, so the repair is left out.
export SKIP_ANTENNA_REPAIR = 1

export POST_GLOBAL_ROUTE_TCL = $(XFB_FLOW)/scripts/post_global_route.tcl
# Slew margin, in percent, of the repair after the hold repair, which runs
# on placement parasitics (flow/xfb/pre_global_route.tcl)
export XFB_GRT_SLEW_MARGIN = 25

# The router's last markers are repaired in the detailed-routing stage
# (flow/scripts/route_fix.tcl), as in the slice. T25 ended its detailed
# route with 2 M2 spacing markers beside u_stage/g_bank[4].
export POST_DETAIL_ROUTE_TCL = $(XFB_FLOW)/scripts/post_detail_route.tcl
export XFB_ROUTE_FIX = 1

# Flavour swaps on the route (flow/scripts/eco_vt.tcl) before the filler
# cells, in a stage that can be redone without routing again
export PRE_FILLCELL_TCL = $(XFB_FLOW)/scripts/pre_fillcell.tcl

# Repair after global routing, with a legalizer that reaches the rows beyond
# a slice (the slice is 135 um wide and 110 um tall)
export XFB_DPL_MAX_DISPLACEMENT = 80 60

# Placement
export PLACE_DENSITY = 0.65
export XFB_FLOW_SCRIPTS = $(XFB_FLOW)/scripts
export POST_GLOBAL_PLACE_TCL = $(XFB_FLOW)/xfb/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(XFB_FLOW)/scripts/post_detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(XFB_FLOW)/scripts/post_detail_place.tcl

# Clock tree: a buffered trunk from the clock pin to one tap for each slice
# and each branch of the center and spine (flow/xfb/clock_tree.tcl), the
# builder's trees under the taps, and the registers balanced after it in
# groups by delay buffers in front of their clock gates and root buffers.
# The repair after the tree is run by the hook on the rebuilt port budgets.
export PRE_CTS_TCL = $(XFB_FLOW)/xfb/clock_tree.tcl
export POST_CTS_TCL = $(XFB_FLOW)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export XFB_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export XFB_TRUNK_STAGE_UM = 55
export XFB_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export XFB_CLOCK_DELAY_PS = 28
export XFB_PORT_GROUP_SINKS = 40
# The slice's own mean register insertion delay at SS, 333.4 ps in P11's
# clock report, with the 5% late derate that the top's arrivals carry
export XFB_SLICE_CLOCK_PS = 350

# Inside each branch, keep leaf clusters and clock gate groups inside one
# pin channel, so that no leaf net crosses an SRAM column, where only M6
# runs across and the router detoured such nets by up to 300 um (run T14).
# Long clock nets get buffers after the tree. The trunk carries the clock
# rule, and the branch trees, at most a few tens of um a net, carry none: in
# T23a the builder's own double spacing on 244 branch nets left 11 gcells
# over by one track after 25 of 30 passes, and the router then dropped the
# rule of a trunk net.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
  -distance_between_buffers 60 -apply_ndr none
export XFB_CLOCK_WIRE_MAX = 60
# Longest signal wire, in um, that repair after the tree leaves unbuffered.
# T27 and T28 missed the 320 ps slew limit at SS on 7 pins, all at the far
# end of nets of 90 to 107 um that a 120 um limit left whole: the placement
# estimate that the repair reads puts such a net's wire slew well under the
# extracted one, so no slew margin reached them (T28, 25%). 80 um, as in the
# slice.
export XFB_SIGNAL_WIRE_MAX = 80

# Final report, with resistance on the top's power-only layers
export PRE_FINAL_REPORT_TCL = $(XFB_FLOW)/scripts/pre_final_report.tcl
