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
# Slice views that the top reads, the slice's own results unless named
XFB_SLICE_VIEWS ?= $(SLICE_RESULTS)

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
  XFB_SLICE_VIEWS=$(XFB_SLICE_VIEWS) \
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

# Timing views of the routed top for chip integration, one corner a
# session. TOP_VIEW_DIR can point elsewhere, so that the views of a routed
# top are written without touching its results.
TOP_VIEW_DIR ?= $(TOP_RESULTS)
TOP_VIEW_LOGS ?= $(TOP_WORK)
views-top:
	mkdir -p $(TOP_VIEW_DIR) $(TOP_VIEW_LOGS)
	cd $(XFB_ROOT) && for corner in slow typ fast; do \
	  DESIGN_NAME=xfb VIEW_CORNER=$$corner VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=constraints/xfb_views.sdc VIEW_DIR=$(TOP_VIEW_DIR) \
	  VIEW_EXTRA_LIBS="$(FLOW_LIBS)/fakeram7_64x256.lib $(XFB_SLICE_VIEWS)/xfb_slice_CORNER.lib" \
	  $(FLOW_OPENROAD) flow/scripts/write_views.tcl > $(TOP_VIEW_LOGS)/views_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_VIEW_LOGS)/views_$$corner.log; exit 1; }; \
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
	  EXTRA_LIBS="$(FLOW_LIBS)/fakeram7_64x256.lib $(XFB_SLICE_VIEWS)/xfb_slice_$$corner.lib" \
	  $(FLOW_OPENROAD) flow/scripts/report_place.tcl > $(TOP_WORK)/report_$$corner.log 2>&1 || exit 1; \
	  grep '^report:' $(TOP_WORK)/report_$$corner.log; \
	done

picture-slice:
	cd $(XFB_ROOT) && ODB=$(SLICE_RESULTS)/$(SLICE_STAGE).odb PNG=$(FLOW_BUILD)/xfb_slice_placed.png PIXELS=1000 \
	  $(FLOW_OPENROAD) flow/scripts/save_layout.tcl > $(SLICE_WORK)/picture.log 2>&1

TOP_PICTURE ?= $(FLOW_BUILD)/xfb_placed.png
picture-top:
	cd $(XFB_ROOT) && ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb PNG=$(TOP_PICTURE) PIXELS=2000 \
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
