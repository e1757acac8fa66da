# Haven-XFB build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
BUILD := build
COMMA := ,

KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := rtl/xfb_pkg.sv $(filter-out rtl/xfb.sv rtl/xfb_pkg.sv,$(sort $(wildcard rtl/*.sv))) rtl/xfb.sv
SRAM_MODELS := $(sort $(wildcard rtl/models/*.v))
TB := tb/xfb_axi_slave.sv tb/xfb_tb.sv
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',').lstrip('+') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: all model sim sim-latency-views03 sim-credit-wait sim-latency-idle sim-latency-sweep ci signoff-rtl synth place layout handoff handoff-views check-lef-bad signoff clean
.PHONY: prove-unreachable prove-unreachable-bad
.PHONY: check-scan-slice check-scan-top check-scan-bad check-xprop check-xprop-bad
.PHONY: check-slvt check-slvt-bad check-ir-clock check-ir-clock-bad ir-maps
.PHONY: check-flat-timing check-flat-timing-bad report-clocks prove-unreachable prove-unreachable-bad
.PHONY: check-gather-width check-gather-width-bad

all: model sim

# Reference model and bench vectors
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py

# RTL simulation of every bench run
$(BUILD)/sim/Vxfb_tb: $(RTL) $(SRAM_MODELS) $(TB)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module xfb_tb -Mdir $(BUILD)/sim -o Vxfb_tb \
	  $(SRAM_MODELS) $(KIT_SEQ) $(RTL) $(TB) > $(BUILD)/sim/build.log 2>&1 \
	  || { tail -30 $(BUILD)/sim/build.log; exit 1; }

sim: $(BUILD)/sim/Vxfb_tb
	@pass=0; fail=0; \
	for run in $$($(PYTHON) -c "import json; [print(a.replace(' ', '@')) for a in json.load(open('design.json'))['bench']['plusargs']]"); do \
	  args=$${run//@/ }; \
	  echo "sim: running $$args"; \
	  if $(BUILD)/sim/Vxfb_tb $$args +period_ns=1 > $(BUILD)/sim/$${run//[+@=]/_}.log 2>&1 \
	     && grep -qx 'BENCH PASS' $(BUILD)/sim/$${run//[+@=]/_}.log \
	     && ! grep -q 'BENCH FAIL' $(BUILD)/sim/$${run//[+@=]/_}.log; then \
	    pass=$$((pass+1)); grep -h '^FIGURE' $(BUILD)/sim/$${run//[+@=]/_}.log || true; \
	  else \
	    fail=$$((fail+1)); echo "sim: FAIL $$args"; tail -5 $(BUILD)/sim/$${run//[+@=]/_}.log; \
	  fi; \
	done; \
	echo "sim: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Latency of views 0 and 3 into one buffer of a 1-dword record
sim-latency-views03: $(BUILD)/sim/Vxfb_tb
	@echo "sim: running +test=latency_views03"
	@log=$(BUILD)/sim/latency_views03.log; \
	$(BUILD)/sim/Vxfb_tb +test=latency_views03 +period_ns=1 > $$log 2>&1; \
	grep -E '^(FIGURE|BENCH)|MISMATCH' $$log; \
	grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log

# Outer slices out of input credits, with idle cycles inside primitives
sim-credit-wait: $(BUILD)/sim/Vxfb_tb
	@echo "sim: running +test=credit_wait"
	@log=$(BUILD)/sim/credit_wait.log; \
	$(BUILD)/sim/Vxfb_tb +test=credit_wait +period_ns=1 > $$log 2>&1; \
	grep -E '^(summary|BENCH)|MISMATCH' $$log; \
	grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log

# Latency with idle input cycles inside primitives, for a few seeds. The
# latency is printed and not judged, since the bound assumes that a
# primitive's beats come in consecutive cycles.
IDLE_PERCENT ?= 30
IDLE_SEEDS ?= 1 2 3 4 5
sim-latency-idle: $(BUILD)/sim/Vxfb_tb
	@fail=0; \
	for seed in $(IDLE_SEEDS); do \
	  log=$(BUILD)/sim/latency_idle_$(IDLE_PERCENT)_$$seed.log; \
	  echo "sim: running +test=latency +inner_idle=$(IDLE_PERCENT) +seed=$$seed"; \
	  $(BUILD)/sim/Vxfb_tb +test=latency +inner_idle=$(IDLE_PERCENT) +seed=$$seed +period_ns=1 > $$log 2>&1; \
	  grep -E '^(FIGURE|BENCH)|MISMATCH' $$log; \
	  grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || fail=$$((fail+1)); \
	done; \
	echo "sim: $$fail of $(words $(IDLE_SEEDS)) seeds failed"; \
	test $$fail -eq 0

# Latency of every view set at every line alignment, with records of 1 to 4
# dwords and of a whole vertex, for points, lines and triangles of 8- and
# 16-dword vertices, three primitives from idle each. The runs share
# THREADS, and the worst figure is printed with its configuration.
SWEEP_RUNS := $(foreach size,16 8,$(foreach shape,points lines triangles,latency_sweep_$(size)_$(shape)))

sim-latency-sweep: $(BUILD)/sim/Vxfb_tb
	@printf '%s\n' $(SWEEP_RUNS) | xargs -P $(THREADS) -I RUN sh -c \
	  'echo "sim: running +test=RUN"; $(BUILD)/sim/Vxfb_tb +test=RUN +limit_us=2000 +period_ns=1 > $(BUILD)/sim/RUN.log 2>&1; true'
	@fail=0; \
	for run in $(SWEEP_RUNS); do \
	  log=$(BUILD)/sim/$$run.log; \
	  grep -H -E '^sweep:|MISMATCH|watchdog' $$log | head -5; \
	  grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || fail=$$((fail+1)); \
	done; \
	worst=$$(for run in $(SWEEP_RUNS); do sed -n 's/^sweep: .* worst \([0-9]*\) cycles with \(.*\)/\1 \2/p' $(BUILD)/sim/$$run.log; done \
	  | sort -n -r | head -1); \
	test -n "$$worst" || { echo "sim: latency sweep gave no figure"; exit 1; }; \
	echo "sim: latency sweep worst $${worst%% *} cycles with $${worst#* }"; \
	echo "sim: $$fail of $(words $(SWEEP_RUNS)) sweep runs failed"; \
	test $$fail -eq 0 && test $${worst%% *} -le 24

# Elaboration of the slice at gather widths of 4 and 8 dwords, in Verilator
# and in the synthesis reader. Width 4 must stop on the gather's own error
# and 8 must elaborate. GATHER_RTL names the gather that is checked.
# Verilator's -Wno-fatal would let an elaboration $error through as a
# warning, so USERERROR is made an error.
GATHER_RTL ?= rtl/xfb_gather.sv
GATHER_WIDTH_DIR := $(BUILD)/gather_width
GATHER_REFUSAL := xfb_gather: GATHER_DWORDS is 4, and only 8 is supported
SLICE_RTL = $(patsubst rtl/xfb_gather.sv,$(GATHER_RTL),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/xfb_slice.json'))['files']))"))

check-gather-width:
	@mkdir -p $(GATHER_WIDTH_DIR); \
	fail=0; \
	for width in 4 8; do \
	  for tool in verilator yosys; do \
	    log=$(GATHER_WIDTH_DIR)/$${tool}_$$width.log; \
	    echo "check-gather-width: elaborating xfb_slice with GATHER_DWORDS $$width in $$tool"; \
	    if [ $$tool = verilator ]; then \
	      verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR --top-module xfb_slice \
	        -GGATHER_DWORDS=$$width rtl/models/fakeram_256x64.v $(KIT_SEQ) $(SLICE_RTL) > $$log 2>&1; \
	    else \
	      yosys -p "read_slang --top xfb_slice -G GATHER_DWORDS=$$width --single-unit --ignore-timing \
	        --unroll-limit 100000 tests/cases/formal/icg_model.sv rtl/models/fakeram_256x64.v $(SLICE_RTL)" > $$log 2>&1; \
	    fi; \
	    status=$$?; \
	    if [ $$width = 8 ] && [ $$status -eq 0 ]; then \
	      echo "check-gather-width: $$tool elaborates width 8"; \
	    elif [ $$width = 4 ] && [ $$status -ne 0 ] && grep -qF '$(GATHER_REFUSAL)' $$log; then \
	      echo "check-gather-width: $$tool refuses width 4 with the gather's error"; \
	    else \
	      fail=$$((fail+1)); \
	      echo "check-gather-width: FAIL $$tool at width $$width, status $$status, see $$log"; \
	      grep -m 3 -E '%Error|error:|ERROR:' $$log; \
	    fi; \
	  done; \
	done; \
	echo "check-gather-width: $$fail of 4 elaborations failed"; \
	test $$fail -eq 0

# The same check on the gather with its width check taken out, which must fail
check-gather-width-bad:
	@mkdir -p $(GATHER_WIDTH_DIR)/bad
	sed '/g_width_check/,/^  end/d' rtl/xfb_gather.sv > $(GATHER_WIDTH_DIR)/bad/xfb_gather.sv
	@! cmp -s rtl/xfb_gather.sv $(GATHER_WIDTH_DIR)/bad/xfb_gather.sv || { echo "check-gather-width-bad: the width check was not found"; exit 1; }
	@if $(MAKE) --no-print-directory check-gather-width GATHER_RTL=$(GATHER_WIDTH_DIR)/bad/xfb_gather.sv \
	    GATHER_WIDTH_DIR=$(GATHER_WIDTH_DIR)/bad > $(GATHER_WIDTH_DIR)/bad/check.log 2>&1; then \
	  cat $(GATHER_WIDTH_DIR)/bad/check.log; echo "check-gather-width-bad: the check passed a gather without its width check"; exit 1; \
	fi; \
	grep -E 'FAIL|failed' $(GATHER_WIDTH_DIR)/bad/check.log; \
	test $$(grep -c '^check-gather-width: FAIL .* at width 4' $(GATHER_WIDTH_DIR)/bad/check.log) -eq 2 && \
	  ! grep -q '^check-gather-width: FAIL .* at width 8' $(GATHER_WIDTH_DIR)/bad/check.log

# Sign-off of the function checks on the RTL
signoff-rtl:
	signoff run signoff/xfb.toml --only lock,design,bench --out $(BUILD)/signoff/xfb.rtl
	signoff run signoff/xfb_slice.toml --only lock,design,bench --out $(BUILD)/signoff/xfb_slice.rtl

-include flow/flow.mk

# Both levels, slice first, since the top reads its views
synth: synth-slice abstract-slice synth-top

place: repair-slice abstract-slice repair-top

# Both levels to GDS, the slice's timing views between them
layout:
	$(MAKE) -f flow/flow.mk finish-slice
	$(MAKE) -f flow/flow.mk views-slice
	$(MAKE) -f flow/flow.mk finish-top

# Hand-off views of both levels, from the layouts of record
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := slow typ fast

handoff: layout
	$(MAKE) --no-print-directory handoff-views

# Copy one level's views, from its results and the folder of its LEF and
# Liberty. The kit has one OpenRCX rule set with one process corner, so the
# SPEF of every corner is a copy of the same extraction (6_final.spef).
define copy_views
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(3)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in $(VIEW_CORNERS); do \
	  cp $(3)/$(1)_$$corner.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib && \
	  cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
endef

# Check one level's LEF against its GDS and netlist
define check_views
	$(PYTHON) scripts/check_lef.py --level $(1) --lef $(HANDOFF)/$(1)/$(1).lef \
	  --gds $(HANDOFF)/$(1)/$(1).gds --netlist $(HANDOFF)/$(1)/$(1).v --supply-layers $(2)
endef

# The slice's views are the files that views-slice wrote into its results
# and that the top was built with, so they are copied, not written again.
# The top's grid has no pin layer of its own: its supply pins are the stubs
# where the M1, M2, M6 and M8 grid meets the west edge, and M9, which the
# bumps feed, carries none.
handoff-views:
	$(MAKE) -f flow/flow.mk views-top
	rm -rf $(HANDOFF)
	$(call copy_views,xfb_slice,$(SLICE_RESULTS),$(SLICE_RESULTS))
	$(call copy_views,xfb,$(TOP_RESULTS),$(TOP_VIEW_DIR))
	$(call check_views,xfb_slice,M6)
	$(call check_views,xfb,M1$(COMMA)M2$(COMMA)M6$(COMMA)M8)
	@echo "handoff: views of xfb_slice and xfb in $(HANDOFF)"

# A slice LEF with one pin moved along its edge must fail on that pin
# alone, and a missing GDS must fail
LEF_BAD := $(BUILD)/check_lef_bad
check-lef-bad:
	mkdir -p $(LEF_BAD)
	$(PYTHON) scripts/check_lef.py --level xfb_slice --lef $(SLICE_RESULTS)/xfb_slice.lef \
	  --gds $(SLICE_RESULTS)/6_final.gds --netlist $(SLICE_RESULTS)/6_final.v --supply-layers M6 \
	  --move-pin 'cfg_addr[0]' --moved-lef $(LEF_BAD)/xfb_slice.lef > $(LEF_BAD)/moved.log 2>&1; status=$$?; \
	  grep -E '^check_lef: (FAIL|xfb_slice)' $(LEF_BAD)/moved.log; \
	  test $$status -eq 1 && test $$(grep -c '^check_lef: FAIL' $(LEF_BAD)/moved.log) -eq 1 && \
	  grep -q '^check_lef: FAIL signal pins: .* differing: cfg_addr\[0\] ' $(LEF_BAD)/moved.log
	$(PYTHON) scripts/check_lef.py --level xfb_slice --lef $(SLICE_RESULTS)/xfb_slice.lef \
	  --gds $(LEF_BAD)/missing.gds --netlist $(SLICE_RESULTS)/6_final.v --supply-layers M6 \
	  > $(LEF_BAD)/missing.log 2>&1; status=$$?; \
	  grep -E '^check_lef: (FAIL|xfb_slice)' $(LEF_BAD)/missing.log; \
	  test $$status -eq 1 && grep -q '^check_lef: FAIL inputs: GDS' $(LEF_BAD)/missing.log

# Scan shift through every chain of the final netlists
SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

check-scan-slice:
	$(PYTHON) scripts/scan_shift_sim.py --level slice --slice $(SCAN_SLICE_NETLIST)

check-scan-top:
	$(PYTHON) scripts/scan_shift_sim.py --level top --top $(SCAN_TOP_NETLIST) --slice $(SCAN_SLICE_NETLIST)

# Crossed chains, a lost scan enable and a missing netlist must each fail
check-scan-bad:
	$(PYTHON) scripts/scan_shift_sim.py --level slice --self-test --slice $(SCAN_SLICE_NETLIST)

# No control output unknown after reset, in Icarus
check-xprop:
	$(PYTHON) scripts/four_state_sim.py

check-xprop-bad:
	$(PYTHON) scripts/four_state_sim.py --self-test

# Proofs that logic no bench run can reach stays unseen at the ports, and
# that the staging SRAMs are written as with one shared write bus
prove-unreachable:
	$(PYTHON) scripts/prove_unreachable.py --work $(BUILD)/prove

# Each proof on a bad input, which must fail
prove-unreachable-bad:
	$(PYTHON) scripts/prove_unreachable.py --self-test --work $(BUILD)/prove

# Flat timing of the top with its four slices, both modes, slow and fast.
# FLAT_INPUTS names the build folder whose sign-off runs and layouts are
# read, and FLAT_VIEWS the slice's views for the clock report.
FLAT_INPUTS ?= $(BUILD)
FLAT_VIEWS ?= $(FLAT_INPUTS)/flow/xfb_slice/results/asap7/xfb_slice/base
FLAT_OPTIONS = --inputs $(FLAT_INPUTS) --slice-views $(FLAT_VIEWS)

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_OPTIONS) --work $(BUILD)/flat_timing

# A tighter clock, lost output delays, a misplaced SPEF, a missing file and
# a broken SDC must each fail
check-flat-timing-bad:
	$(PYTHON) scripts/flat_timing.py --self-test $(FLAT_OPTIONS) --work $(BUILD)/flat_timing_bad

# Clock latency and skew of each level alone and flat, without a verdict
report-clocks:
	$(PYTHON) scripts/flat_timing.py --clocks $(FLAT_OPTIONS) --work $(BUILD)/clock_report

# SLVT share of both levels' final databases
check-slvt:
	cd $(XFB_ROOT) && $(FLOW_OPENROAD) -python scripts/slvt_share.py \
	  $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

# The slice with SLVT cells swapped in past the limit, and a missing
# database, must each fail
check-slvt-bad:
	mkdir -p $(BUILD)/slvt_share
	cd $(XFB_ROOT) && $(FLOW_OPENROAD) -python scripts/slvt_share.py --bad $(SLICE_RESULTS)/6_final.odb \
	  --work $(BUILD)/slvt_share > $(BUILD)/slvt_share/bad.log 2>&1; status=$$?; \
	  grep '^slvt_share' $(BUILD)/slvt_share/bad.log; \
	  test $$status -eq 1 && ! grep -q MISSED $(BUILD)/slvt_share/bad.log

# Static IR at every clock buffer and gate from both levels' sign-off
# runs, the top's drop at each slice's pins added to the slice's own
IR_SLICE_RUN ?= $(BUILD)/signoff/xfb_slice
IR_TOP_RUN ?= $(BUILD)/signoff/xfb

check-ir-clock:
	mkdir -p $(BUILD)/ir_clock_cells
	cd $(XFB_ROOT) && $(FLOW_OPENROAD) -python scripts/ir_clock_cells.py \
	  --slice $(IR_SLICE_RUN) --top $(IR_TOP_RUN) --report $(BUILD)/ir_clock_cells/cells.tsv

# A clock buffer's supply pin sunk past the limit, a missing voltage file
# and a line cut short must each fail
check-ir-clock-bad:
	mkdir -p $(BUILD)/ir_clock_cells
	cd $(XFB_ROOT) && $(FLOW_OPENROAD) -python scripts/ir_clock_cells.py --bad \
	  --slice $(IR_SLICE_RUN) --top $(IR_TOP_RUN) --work $(BUILD)/ir_clock_cells \
	  > $(BUILD)/ir_clock_cells/bad.log 2>&1; status=$$?; \
	  grep -E '^ir_clock_cells: (bad input|FAIL)' $(BUILD)/ir_clock_cells/bad.log; \
	  test $$status -eq 1 && ! grep -q MISSED $(BUILD)/ir_clock_cells/bad.log

# IR maps of the power-virus runs, one picture a level and rail
ir-maps:
	cd $(XFB_ROOT) && $(FLOW_OPENROAD) -python scripts/ir_map.py \
	  --slice $(IR_SLICE_RUN) --top $(IR_TOP_RUN) --output $(BUILD)/ir_maps

# Full sign-off from a clean checkout: both levels to GDS, signoff at each
# level, slice first, then the project's own checks. Every step runs, and the
# target fails at the end unless both levels say SIGNOFF PASS and every check
# passed.
SIGNOFF_JOBS ?= 8
SIGNOFF_CHECKS := check-scan-slice check-scan-top check-xprop check-floorplan-slice check-floorplan-top \
  check-flat-timing report-clocks check-slvt check-ir-clock ir-maps

signoff: layout
	@failed=""; \
	mkdir -p $(BUILD)/signoff; \
	for level in xfb_slice xfb; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level 2>&1 | tee $(BUILD)/signoff/$$level.log; \
	  tail -n 1 $(BUILD)/signoff/$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-$$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SLICE_STAGE=6_final TOP_STAGE=6_final || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS at both levels and every project check passed"

# What continuous integration runs
ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/sim
