# Implementation flow targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
XFB_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

FLOW_BUILD := $(XFB_ROOT)/build/flow
FLOW_RTL_DIR ?= $(XFB_ROOT)/rtl
# The slice reads only its own sources, as listed for its sign-off, so that
# changes to the top's units leave its stages current
FLOW_SLICE_RTL := $(addprefix $(XFB_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(XFB_ROOT)/designs/xfb_slice.json'))['files']))"))
FLOW_TOP_RTL := $(wildcard $(FLOW_RTL_DIR)/*.sv)

# The slice's views come from its repaired placement until its clock tree
# builds without running out of hold buffers
SLICE_ABSTRACT_SOURCE ?= 3_6_place_repair_timing
SLICE_WORK := $(FLOW_BUILD)/xfb_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/xfb_slice/base
TOP_WORK := $(FLOW_BUILD)/xfb
TOP_RESULTS := $(TOP_WORK)/results/asap7/xfb/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin and must never be mapped. The platform's
# weak xp cells stay barred except the HB delay cells, which repair hold
# at a fraction of the buffers.
FLOW_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* \
  SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_SLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(XFB_ROOT)/flow/xfb_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) \
  XFB_RTL="$(FLOW_SLICE_RTL)" \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(XFB_ROOT)/flow/xfb/config.mk \
  WORK_HOME=$(TOP_WORK) \
  XFB_RTL="$(FLOW_TOP_RTL)" \
  XFB_SLICE_VIEWS=$(SLICE_RESULTS) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth-slice floorplan-slice place-gp-slice place-slice place-again-slice repair-slice cts-slice abstract-slice
.PHONY: finish-slice views-slice
.PHONY: synth-top synth-top-netlist floorplan-top place-gp-top place-top repair-top finish-top views-top
.PHONY: report-slice report-top picture-slice picture-top step-slice step-top
.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-bad

# Slice
synth-slice:
	$(ORFS_SLICE) synth

floorplan-slice:
	$(ORFS_SLICE) floorplan

place-gp-slice:
	$(ORFS_SLICE) $(SLICE_RESULTS)/3_3_place_gp.odb

place-slice:
	$(ORFS_SLICE) place

# Placement again on the floorplan as it stands
place-again-slice:
	$(ORFS_SLICE) do-place

# Setup and hold repair on the placed slice, at both corners. It starts
# from the placed database as it stands, even where the sources moved on.
repair-slice:
	$(ORFS_SLICE) do-3_6_place_repair_timing

# Clock tree of the placed slice, so that its timing views carry a built
# clock tree. Like the repair, it starts from the placed database.
cts-slice:
	$(ORFS_SLICE) do-cts

# Routing, fill and GDS
finish-slice:
	$(ORFS_SLICE) finish

# The routing repair of flow/scripts/route_fix.tcl on a written detailed
# route (the stage runs it itself as its POST_DETAIL_ROUTE_TCL hook; this
# target serves a stage that ran without the hook). The stage's database is
# kept as 5_2_route_drt.odb. FLOW_VARIANT names the variant, base if unset.
ROUTE_FIX_RESULTS = $(SLICE_WORK)/results/asap7/xfb_slice/$(or $(FLOW_VARIANT),base)
.PHONY: route-fix-slice
route-fix-slice:
	[ -f $(ROUTE_FIX_RESULTS)/5_2_route_drt.odb ] || cp $(ROUTE_FIX_RESULTS)/5_2_route.odb $(ROUTE_FIX_RESULTS)/5_2_route_drt.odb
	$(ORFS_SLICE) RUN_SCRIPT=$(XFB_ROOT)/flow/scripts/route_fix_run.tcl RUN_LOG_NAME_STEM=5_2_route_fix run

# Timing views of the routed slice for the top, one corner a session, from
# constraints without input drivers
SLICE_VIEW_RESULTS ?= $(SLICE_RESULTS)
SLICE_VIEW_LOGS ?= $(SLICE_WORK)
views-slice:
	mkdir -p $(SLICE_VIEW_LOGS)
	cd $(XFB_ROOT) && for corner in slow typ fast; do \
	  DESIGN_NAME=xfb_slice VIEW_CORNER=$$corner VIEW_ODB=$(SLICE_VIEW_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(SLICE_VIEW_RESULTS)/6_final.spef VIEW_SDC=constraints/xfb_slice_views.sdc VIEW_DIR=$(SLICE_VIEW_RESULTS) \
	  VIEW_EXTRA_LIBS="$(FLOW_LIBS)/fakeram_256x64.lib" \
	  $(FLOW_OPENROAD) flow/scripts/write_views.tcl > $(SLICE_VIEW_LOGS)/views_$$corner.log 2>&1 \
	  || { tail -20 $(SLICE_VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	done

# Early timing views for the top, one corner a session
abstract-slice:
	$(ORFS_SLICE) do-generate_abstract ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=slow
	$(ORFS_SLICE) do-generate_abstract ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=typ
	$(ORFS_SLICE) do-generate_abstract ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=fast

# Top
synth-top:
	$(ORFS_TOP) synth

# Netlist for early sign-off, with the slice as a black box that needs no
# views yet
synth-top-netlist:
	$(ORFS_TOP) WORK_HOME=$(FLOW_BUILD)/xfb_early XFB_SLICE_BLACKBOX=1 \
	  $(FLOW_BUILD)/xfb_early/results/asap7/xfb/base/1_2_yosys.v

floorplan-top:
	$(ORFS_TOP) floorplan

place-gp-top:
	$(ORFS_TOP) $(TOP_RESULTS)/3_3_place_gp.odb

place-top:
	$(ORFS_TOP) place

repair-top:
	$(ORFS_TOP) do-3_6_place_repair_timing

finish-top:
	$(ORFS_TOP) finish

# Timing views of the routed top for chip integration
views-top:
	cd $(XFB_ROOT) && for corner in slow typ fast; do \
	  DESIGN_NAME=xfb VIEW_CORNER=$$corner VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=constraints/xfb_views.sdc VIEW_DIR=$(TOP_RESULTS) \
	  VIEW_EXTRA_LIBS="$(FLOW_LIBS)/fakeram7_64x256.lib $(SLICE_RESULTS)/xfb_slice_CORNER.lib" \
	  $(FLOW_OPENROAD) flow/scripts/write_views.tcl > $(TOP_WORK)/views_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/views_$$corner.log; exit 1; }; \
	done

# One ORFS step of either level, to restart from the stage that changed
# (for example STEP=do-5_1_grt)
step-slice:
	$(ORFS_SLICE) $(STEP)

step-top:
	$(ORFS_TOP) $(STEP)

# Reports and checks
SLICE_STAGE ?= 3_6_place_repair_timing
TOP_STAGE ?= 3_6_place_repair_timing
FLOW_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_CORES)

report-slice:
	cd $(XFB_ROOT) && for corner in slow fast; do \
	  LEVEL=xfb_slice CORNER=$$corner ODB=$(SLICE_RESULTS)/$(SLICE_STAGE).odb \
	  SDC=constraints/xfb_slice_func.sdc EXTRA_LIBS=$(FLOW_LIBS)/fakeram_256x64.lib \
	  $(FLOW_OPENROAD) flow/scripts/report_place.tcl > $(SLICE_WORK)/report_$$corner.log 2>&1 || exit 1; \
	  grep '^report:' $(SLICE_WORK)/report_$$corner.log; \
	done

report-top:
	cd $(XFB_ROOT) && for corner in slow fast; do \
	  LEVEL=xfb CORNER=$$corner ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb SDC=constraints/xfb_func.sdc \
	  EXTRA_LIBS="$(FLOW_LIBS)/fakeram7_64x256.lib $(SLICE_RESULTS)/xfb_slice_$$corner.lib" \
	  $(FLOW_OPENROAD) flow/scripts/report_place.tcl > $(TOP_WORK)/report_$$corner.log 2>&1 || exit 1; \
	  grep '^report:' $(TOP_WORK)/report_$$corner.log; \
	done

picture-slice:
	cd $(XFB_ROOT) && ODB=$(SLICE_RESULTS)/$(SLICE_STAGE).odb PNG=$(FLOW_BUILD)/xfb_slice_placed.png PIXELS=1000 \
	  $(FLOW_OPENROAD) flow/scripts/save_layout.tcl > $(SLICE_WORK)/picture.log 2>&1

picture-top:
	cd $(XFB_ROOT) && ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb PNG=$(FLOW_BUILD)/xfb_placed.png PIXELS=2000 \
	  $(FLOW_OPENROAD) flow/scripts/save_layout.tcl > $(TOP_WORK)/picture.log 2>&1

check-floorplan-slice:
	cd $(XFB_ROOT) && $(FLOW_OPENROAD) -python scripts/check_floorplan.py \
	  --level xfb_slice --odb $(SLICE_RESULTS)/$(SLICE_STAGE).odb --config flow/xfb_slice/config.mk

check-floorplan-top:
	cd $(XFB_ROOT) && $(FLOW_OPENROAD) -python scripts/check_floorplan.py \
	  --level xfb --odb $(TOP_RESULTS)/$(TOP_STAGE).odb --config flow/xfb/config.mk

# The check must fail on the kept faulty floorplan, for the two faults it
# holds and not for a crash
check-floorplan-bad:
	cd $(XFB_ROOT) && $(FLOW_OPENROAD) -python scripts/check_floorplan.py \
	  --level xfb_slice --def tests/cases/floorplan_bad/xfb_slice.def --config flow/xfb_slice/config.mk \
	  --no-chains > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; status=$$?; \
	  grep '^check_floorplan' $(FLOW_BUILD)/check_floorplan_bad.log; \
	  test $$status -ne 0 && \
	  grep -q 'FAIL orientation' $(FLOW_BUILD)/check_floorplan_bad.log && \
	  grep -q 'FAIL pin sides' $(FLOW_BUILD)/check_floorplan_bad.log

# Closure ECO of the routed slice as flow variant eco, from the base
# database and the parasitics of its sign-off run. The netlist from
# synthesis is copied, because the ECO leaves the function unchanged.
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/xfb_slice/eco
SLICE_ECO_SPEF ?= $(XFB_ROOT)/build/signoff/xfb_slice.full/parasitics

.PHONY: eco-slice
eco-slice:
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_ECO_RESULTS)/1_2_yosys.v
	$(ORFS_SLICE) FLOW_VARIANT=eco ECO_BASE_DIR=$(SLICE_RESULTS) ECO_SPEF_DIR=$(SLICE_ECO_SPEF) \
	  RUN_SCRIPT=$(XFB_ROOT)/flow/scripts/eco_slice.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS_SLICE) FLOW_VARIANT=eco do-6_report do-gds
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc

# Timing views of the eco variant for the top, one corner a session
SLICE_ECO_LOGS := $(SLICE_WORK)/logs/asap7/xfb_slice/eco

.PHONY: views-slice-eco
views-slice-eco:
	$(MAKE) --no-print-directory -f $(XFB_ROOT)/flow/flow.mk views-slice \
	  SLICE_VIEW_RESULTS=$(SLICE_ECO_RESULTS) SLICE_VIEW_LOGS=$(SLICE_ECO_LOGS)

# Edit phase of the slice ECO alone, as flow variant eco2: the edits, the
# repairs and the global route, written before detailed routing
SLICE_ECO_EDIT_RESULTS := $(SLICE_WORK)/results/asap7/xfb_slice/eco2

.PHONY: eco-slice-edit
eco-slice-edit:
	mkdir -p $(SLICE_ECO_EDIT_RESULTS)
	$(ORFS_SLICE) FLOW_VARIANT=eco2 ECO_BASE_DIR=$(SLICE_RESULTS) ECO_SPEF_DIR=$(SLICE_ECO_SPEF) \
	  ECO_STOP_BEFORE_ROUTE=1 RUN_SCRIPT=$(XFB_ROOT)/flow/scripts/eco_slice.tcl RUN_LOG_NAME_STEM=5_4_eco_edit run

# Closure ECO of a routed slice before fill (flow/scripts/eco_close.tcl):
# from flow variant ECO_CLOSE_FROM to ECO_CLOSE_TO, on the parasitics of a
# sign-off run of the former, then the flow's fill, final report and GDS
ECO_CLOSE_FROM ?= base
ECO_CLOSE_TO ?= close
ECO_CLOSE_SPEF ?= $(XFB_ROOT)/build/signoff/xfb_slice.$(ECO_CLOSE_FROM)/parasitics
ECO_CLOSE_BASE := $(SLICE_WORK)/results/asap7/xfb_slice/$(ECO_CLOSE_FROM)
ECO_CLOSE_RESULTS := $(SLICE_WORK)/results/asap7/xfb_slice/$(ECO_CLOSE_TO)

.PHONY: eco-close-slice eco-close-slice-edit
eco-close-slice:
	mkdir -p $(ECO_CLOSE_RESULTS)
	cd $(ECO_CLOSE_BASE) && cp 1_2_yosys.v 1_2_yosys.sdc 4_cts.sdc 5_1_grt.sdc $(ECO_CLOSE_RESULTS)/
	$(ORFS_SLICE) FLOW_VARIANT=$(ECO_CLOSE_TO) ECO_BASE_DIR=$(ECO_CLOSE_BASE) ECO_SPEF_DIR=$(ECO_CLOSE_SPEF) \
	  RUN_SCRIPT=$(XFB_ROOT)/flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=5_2_eco_close run
	$(ORFS_SLICE) FLOW_VARIANT=$(ECO_CLOSE_TO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The edits of the closure ECO alone, up to the guides, with no routing
eco-close-slice-edit:
	mkdir -p $(ECO_CLOSE_RESULTS)
	$(ORFS_SLICE) FLOW_VARIANT=$(ECO_CLOSE_TO) ECO_BASE_DIR=$(ECO_CLOSE_BASE) ECO_SPEF_DIR=$(ECO_CLOSE_SPEF) \
	  XFB_ECO_DRY=1 RUN_SCRIPT=$(XFB_ROOT)/flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=5_2_eco_close_edit run

# Flavour swaps alone on a routed slice, from variant ECO_CLOSE_FROM to
# ECO_CLOSE_TO, with no new wires: the final report and the GDS follow
.PHONY: eco-vt-slice
eco-vt-slice:
	mkdir -p $(ECO_CLOSE_RESULTS)
	cd $(ECO_CLOSE_BASE) && cp 1_2_yosys.v 1_2_yosys.sdc 6_1_fill.sdc $(ECO_CLOSE_RESULTS)/
	$(ORFS_SLICE) FLOW_VARIANT=$(ECO_CLOSE_TO) ECO_BASE_DIR=$(ECO_CLOSE_BASE) ECO_SPEF_DIR=$(ECO_CLOSE_SPEF) ECO_VT_ONLY=1 \
	  RUN_SCRIPT=$(XFB_ROOT)/flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=5_5_eco_vt run
	$(ORFS_SLICE) FLOW_VARIANT=$(ECO_CLOSE_TO) do-6_report do-gds
	cp $(ECO_CLOSE_RESULTS)/6_1_fill.sdc $(ECO_CLOSE_RESULTS)/6_final.sdc

# Flavour swaps alone on the routed top (flow/scripts/eco_close.tcl with
# ECO_VT_ONLY = 1), as flow variant vt, on the parasitics of the base's
# sign-off run, then the final report and the GDS
TOP_VT_RESULTS := $(TOP_WORK)/results/asap7/xfb/vt
TOP_VT_SPEF ?= $(XFB_ROOT)/build/signoff/xfb/parasitics

.PHONY: eco-vt-top
eco-vt-top:
	mkdir -p $(TOP_VT_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_1_fill.sdc $(TOP_VT_RESULTS)/
	$(ORFS_TOP) FLOW_VARIANT=vt ECO_BASE_DIR=$(TOP_RESULTS) ECO_SPEF_DIR=$(TOP_VT_SPEF) ECO_VT_ONLY=1 \
	  RUN_SCRIPT=$(XFB_ROOT)/flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=5_5_eco_vt run
	$(ORFS_TOP) FLOW_VARIANT=vt do-6_report do-gds
	cp $(TOP_VT_RESULTS)/6_1_fill.sdc $(TOP_VT_RESULTS)/6_final.sdc

# Closure ECO of the routed top as flow variant eco, from the base database
# and the parasitics of its sign-off run (flow/scripts/eco_top.tcl). Delay
# cells with over ECO_DELAY_SLEW_PS of output slew at SS become buffers.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/xfb/eco
TOP_ECO_SPEF ?= $(XFB_ROOT)/build/signoff/xfb/parasitics

.PHONY: eco-top
eco-top:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	$(ORFS_TOP) FLOW_VARIANT=eco ECO_BASE_DIR=$(TOP_RESULTS) ECO_SPEF_DIR=$(TOP_ECO_SPEF) \
	  ECO_DELAY_SLEW_PS=120 ECO_SETUP_MARGIN=10 ECO_STOP_BEFORE_ROUTE=1 \
	  RUN_SCRIPT=$(XFB_ROOT)/flow/scripts/eco_top.tcl RUN_LOG_NAME_STEM=5_4_eco_edit run
	$(MAKE) --no-print-directory -f $(XFB_ROOT)/flow/flow.mk eco-top-route

# Detailed routing of the top ECO alone, from the edit phase's database
# (5_4_eco_groute.odb), then the final report and GDS
.PHONY: eco-top-route
eco-top-route:
	$(ORFS_TOP) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(XFB_ROOT)/flow/scripts/eco_detail.tcl RUN_LOG_NAME_STEM=5_4_eco_route run
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
