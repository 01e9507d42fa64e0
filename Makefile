DESIGN := wde
LANES ?= 8
THREADS ?= 3

# Floorplan, placement and the later stages repeat exactly only at a fixed thread count.
PLACE_THREADS := 6
BACKEND_THREADS := 8
ROUTE_THREADS := 14
PLACE_DENSITY ?= 0.60

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

# design variants
# base is release 1.0 in build/wde and build/wde_b, and keeps that release's stamps. Any other variant has its
# own build folders, sign-off names, power file, pin order and picture, and its settings join every stamp.
VARIANT ?= base
include flow/variants/$(VARIANT).mk
SUFFIX := $(if $(filter base,$(VARIANT)),,-$(VARIANT))
VARIANT_STAMP := $(if $(SUFFIX),VARIANT=$(VARIANT) $(VARIANT_SETTINGS))
export VARIANT

BUILD_DIR := build/$(DESIGN)$(SUFFIX)
LOG_DIR := $(BUILD_DIR)/logs
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILE := constraints/wde_func.sdc
FLOW_COMMON := flow/setup.tcl

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export THREADS

.PHONY: all synth floorplan global place place-judge synth-count check-floorplan check-floorplan-bad ci picture clean feed-points signoff FORCE

all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
global: $(BUILD_DIR)/global_legal.odb
place: $(BUILD_DIR)/place.odb

# Stages rerun when the hash of their inputs changes. File dates are not used, because a fresh checkout
# dates every source anew while build/ keeps the earlier results.
# $(1) stage, $(2) input files, $(3) settings, $(4) command, $(5) build folder if not $(BUILD_DIR)
define stage
	@mkdir -p $(or $(5),$(BUILD_DIR))/logs
	@hash=$$( { cat $(2); echo '$(3)';$(if $(VARIANT_STAMP), echo '$(VARIANT_STAMP)';) } | sha256sum | cut -c1-64 ) \
	  || { echo "$(1): missing inputs"; exit 1; }; \
	folder=$(or $(5),$(BUILD_DIR)); \
	stamp=$$folder/$(1).hash; \
	if [ -f $@ ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $$folder/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(4) > $$folder/logs/$(1).log 2>&1; then tail -n 30 $$folder/logs/$(1).log; echo "$(1): failed"; exit 1; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1): done in $$seconds s"; \
	  echo "$(1) $$seconds" >> $$folder/times.txt; \
	  echo $$hash > $$stamp; \
	fi
endef

# synthesis
$(BUILD_DIR)/synth.v: FORCE
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl $(FLOW_COMMON),LANES=$(LANES),\
	  OUT_DIR=$(BUILD_DIR) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

# floorplan, scan flops, power grid and pins
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v FORCE
	$(call stage,floorplan,$< $(BUILD_DIR)/synchronizers.txt flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
	  $(FLOW_COMMON) $(SDC_FILE),,\
	  THREADS=$(PLACE_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/floorplan.tcl)

# global placement, scan stitching, repair and detailed placement
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stage,place,$< flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(SDC_FILE),PLACE_DENSITY=$(PLACE_DENSITY),\
	  THREADS=$(PLACE_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD) -no_init -exit flow/place.tcl)

# a placement judged on a global route of its own, with ideal clocks: area, guide length, overflow, the worst
# setup and hold slack of each mode at each corner, and the nets over 95 ps
place-judge: $(BUILD_DIR)/place.odb
	for mode in func shift; do \
	  JUDGE_MODE=$$mode THREADS=$(PLACE_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=constraints/wde_$$mode.sdc \
	    $(OPENROAD) -no_init -exit flow/place_judge.tcl > $(LOG_DIR)/place_judge_$$mode.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/place_judge_$$mode.log; exit 1; }; \
	done
	cat $(BUILD_DIR)/reports/place_judge_func.txt $(BUILD_DIR)/reports/place_judge_shift.txt

# CI's placement: global placement without timing, scan chains and legalization, with the macro grid checked
$(BUILD_DIR)/global_legal.odb: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stage,global,$< flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(SDC_FILE),PLACE_DENSITY=$(PLACE_DENSITY),\
	  PLACE_STOP=global THREADS=$(PLACE_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) PLACE_DENSITY=$(PLACE_DENSITY) \
	  $(OPENROAD) -no_init -exit flow/place.tcl)

# floorplan and scan targets on the placed design, or on CHECK_PLACED=$(BUILD_DIR)/global_legal.odb in CI
CHECK_PLACED ?= $(BUILD_DIR)/place.odb

check-floorplan: $(CHECK_PLACED)
	BUILD_DIR=$(BUILD_DIR) CHECK_DB=$< $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# The same check must reject a copy of the placed design with one activation bank turned to R180.
check-floorplan-bad: $(CHECK_PLACED)
	CHECK_DB=$< BAD_DB=$(BUILD_DIR)/rotated_macro.odb $(OPENROAD) -no_init -exit flow/rotate_macro.tcl
	BUILD_DIR=$(BUILD_DIR) CHECK_DB=$(BUILD_DIR)/rotated_macro.odb \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl | tee $(LOG_DIR)/check_floorplan_bad.log || true
	grep -q "^FAIL macro_orientation" $(LOG_DIR)/check_floorplan_bad.log

# cell counts at 6, 7 and 8 lanes
LANE_COUNTS := 6 7 8

$(BUILD_DIR)/lanes%/synth.v: FORCE
	$(call stage,lanes$*,$(RTL_FILES) flow/synth.tcl $(FLOW_COMMON),LANES=$*,\
	  OUT_DIR=$(BUILD_DIR)/lanes$* LANES=$* RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

synth-count: $(foreach lanes,$(LANE_COUNTS),$(BUILD_DIR)/lanes$(lanes)/synth.v)
	@mkdir -p runs
	@{ echo "# generated by make synth-count from build/wde/lanes*/synth_cells.txt"; \
	  printf "%-6s %8s %8s %7s %10s\n" lanes cells flops macros area_um2; \
	  for lanes in $(LANE_COUNTS); do \
	    report=$(BUILD_DIR)/lanes$$lanes/synth_cells.txt; \
	    cells=$$(awk '$$NF == "cells" { print $$1; exit }' $$report); \
	    flops=$$(awk '$$NF ~ /^(SDFH|DFFHQN)/ { sum += $$1 } END { print sum + 0 }' $$report); \
	    macros=$$(awk '$$NF ~ /^fakeram/ { sum += $$1 } END { print sum + 0 }' $$report); \
	    area=$$(awk '/Chip area/ { printf "%.0f", $$NF }' $$report); \
	    printf "%-6s %8s %8s %7s %10s\n" $$lanes $$cells $$flops $$macros $$area; \
	  done; } > runs/lanes.txt
	@cat runs/lanes.txt

clean:
	rm -rf $(BUILD_DIR)

FORCE:

include flow/backend.mk
include flow/area.mk

# landing checks
ci:
	bash tests/ci.sh

# layout picture for the README, cells coloured by unit, from the final database
PICTURE ?= runs/layout$(SUFFIX).png

picture: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -no_init -threads 1 -python -exit flow/layout_picture.py $< $(PICTURE) | tee $(LOG_DIR)/picture.log

# micro-bump feed points for the drop analysis, from the power grid of the floorplan
feed-points: $(BUILD_DIR)/floorplan.odb
	FEED_DB=$< $(OPENROAD) -no_init -exit flow/feed_points.tcl > $(LOG_DIR)/feed_points.log
	sed -n '/^# generated/,$$p' $(LOG_DIR)/feed_points.log > signoff/$(DESIGN)$(SUFFIX).power.toml

# the whole sign-off on the final layout: the installed command, then the project's own checks
signoff: $(BUILD_DIR)/final.gds $(B_DIR)/final.gds
	BUILD_DIR=$(BUILD_DIR) SIGNOFF_VARS="$(SIGNOFF_VARS)" bash flow/signoff.sh

# own sign-off measurements on the final layout
.PHONY: views clock-slew clock-slew-bad cell-mix cell-mix-bad guard-bands guard-bands-bad scan-shift scan-shift-bad four-state four-state-bad \
  eco-b-check eco-b-check-bad clock-slew-b setup-endpoints lane-clocks lane-clocks-bad row-time pin-order port-slack
SIGNOFF_REPORTS := $(BUILD_DIR)/reports/signoff

clock-slew: $(BUILD_DIR)/final.odb
	CHECK_DB=$< CHECK_SPEF=$(BUILD_DIR)/final.spef REPORT_DIR=$(SIGNOFF_REPORTS) flow/clock_slew.sh

# The same check must reject a copy of the final layout with its most loaded clock buffer swapped to BUFx2.
clock-slew-bad: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$< BAD_DB=$(BUILD_DIR)/clock_slew_bad.odb $(OPENROAD) -no_init -threads 1 -exit flow/clock_slew_bad.tcl
	CHECK_DB=$(BUILD_DIR)/clock_slew_bad.odb CHECK_SPEF=$(BUILD_DIR)/final.spef REPORT_DIR=$(SIGNOFF_REPORTS)/clock_slew_bad \
	  flow/clock_slew.sh | tee $(LOG_DIR)/clock_slew_bad.log || true
	grep -Eq "^clock_slew FAIL [a-z]+ [a-z]+: .*, [1-9][0-9]* over 80 ps" $(LOG_DIR)/clock_slew_bad.log

cell-mix: $(BUILD_DIR)/final.odb
	@mkdir -p $(SIGNOFF_REPORTS)
	CHECK_DB=$< CHECK_REPORT=$(SIGNOFF_REPORTS)/cell_mix.txt $(OPENROAD) -no_init -threads 1 -exit flow/cell_mix.tcl

# The same check must reject a copy with a third of the standard cells swapped to SLVT.
cell-mix-bad: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOG_DIR) $(SIGNOFF_REPORTS)
	CHECK_DB=$< BAD_DB=$(BUILD_DIR)/cell_mix_bad.odb $(OPENROAD) -no_init -threads 1 -exit flow/cell_mix_bad.tcl
	CHECK_DB=$(BUILD_DIR)/cell_mix_bad.odb CHECK_REPORT=$(SIGNOFF_REPORTS)/cell_mix_bad.txt \
	  $(OPENROAD) -no_init -threads 1 -exit flow/cell_mix.tcl | tee $(LOG_DIR)/cell_mix_bad.log || true
	grep -q "^cell_mix FAIL: .*SLVT share .* over 28%" $(LOG_DIR)/cell_mix_bad.log

# stepping B's bars on A, which a variant may set
GUARD_SLEW_NETS ?= 1000
GUARD_HOLD_SETUP ?= 20
GUARD_SETUP_WNS ?= 10
GUARD_BARS = GUARD_SLEW_NETS=$(GUARD_SLEW_NETS) GUARD_HOLD_SETUP=$(GUARD_HOLD_SETUP) GUARD_SETUP_WNS=$(GUARD_SETUP_WNS)

guard-bands: $(BUILD_DIR)/final.odb
	CHECK_DB=$< CHECK_SPEF=$(BUILD_DIR)/final.spef REPORT_DIR=$(SIGNOFF_REPORTS) $(GUARD_BARS) flow/guard_bands.sh

# The measurement must refuse parasitics that lack half of the nets, and the bars must reject a copy with every
# LVT driver of a signal net swapped to RVT.
guard-bands-bad: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOG_DIR)
	awk -v total=$$(grep -c '^\*D_NET' $(BUILD_DIR)/final.spef) '/^\*D_NET/ { if (++nets > total / 2) exit } { print }' \
	  $(BUILD_DIR)/final.spef > $(BUILD_DIR)/guard_bands_bad.spef
	CHECK_DB=$< CHECK_SPEF=$(BUILD_DIR)/guard_bands_bad.spef REPORT_DIR=$(SIGNOFF_REPORTS)/guard_bands_bad \
	  $(GUARD_BARS) flow/guard_bands.sh | tee $(LOG_DIR)/guard_bands_bad.log || true
	grep -q "^guard_bands FAIL func slow: .*nets with loads have no parasitics" $(LOG_DIR)/guard_bands_bad.log
	CHECK_DB=$< BAD_DB=$(BUILD_DIR)/guard_bands_bad.odb $(OPENROAD) -no_init -threads 1 -exit flow/guard_bands_bad.tcl
	CHECK_DB=$(BUILD_DIR)/guard_bands_bad.odb CHECK_SPEF=$(BUILD_DIR)/final.spef REPORT_DIR=$(SIGNOFF_REPORTS)/guard_bands_bad_rvt \
	  $(GUARD_BARS) flow/guard_bands.sh | tee $(LOG_DIR)/guard_bands_bad_rvt.log || true
	grep -Eq "^guard_bands FAIL func: .*nets over 95 ps at slow .*setup WNS -?[0-9.]+ ps at slow" $(LOG_DIR)/guard_bands_bad_rvt.log

# the func mode's worst setup endpoints at the slow corner, and their hold slack in a fast-corner session
ENDPOINT_DB ?= $(BUILD_DIR)/final.odb
ENDPOINT_SPEF ?= $(ENDPOINT_DB:.odb=.spef)

setup-endpoints: $(ENDPOINT_DB)
	@mkdir -p $(BUILD_DIR)/reports $(LOG_DIR)
	rm -f $(BUILD_DIR)/reports/setup_endpoints.txt $(BUILD_DIR)/reports/setup_endpoints_slow.txt
	for corner in slow fast; do \
	  ENDPOINT_CORNER=$$corner ENDPOINT_DB=$(ENDPOINT_DB) ENDPOINT_SPEF=$(ENDPOINT_SPEF) SDC_FILE=$(SDC_FILE) \
	    REPORT_DIR=$(BUILD_DIR)/reports THREADS=$(THREADS) $(OPENROAD) -no_init -threads $(THREADS) -exit \
	    flow/setup_endpoints.tcl > $(LOG_DIR)/setup_endpoints_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/setup_endpoints_$$corner.log; echo "setup_endpoints: $$corner session failed"; exit 1; }; \
	done
	cat $(BUILD_DIR)/reports/setup_endpoints.txt

# the bench on the RTL with every lane's gated clock watched, and on a copy with lane 0's test enable stuck at 1
lane-clocks:
	$(PYTHON) tb/lane_clocks.py --out $(BUILD_DIR)/lane_clocks

lane-clocks-bad:
	$(PYTHON) tb/lane_clocks.py --out $(BUILD_DIR)/lane_clocks_bad --bad

# the row time of a stream that averages 15 bits a weight in records of 145 and 95 beats, beside the sign-off bench
row-time:
	$(PYTHON) tb/row_time.py --out $(BUILD_DIR)/row_time

# The bench with the design at another lane count, which the sign-off bench never builds: the first row after
# power-up, rows after a core reset that cut a block, and rows that drain while the stream stops behind them, each
# from several random register starts. A run passes only on its line BENCH PASS.
BENCH_LANES ?= 6
BENCH_LANES_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_LANES_DIR = $(BUILD_DIR)/bench_lanes$(BENCH_LANES)
BENCH_LANES_CASES := lanes_power_up lanes_cut_row drain

.PHONY: bench-lanes
bench-lanes:
	rm -rf $(BENCH_LANES_DIR)
	mkdir -p $(BENCH_LANES_DIR)
	$(PYTHON) -c "import sys, json, pathlib; sys.path[:0] = ['model', 'tb']; import make_cases, lane_clocks; \
	  make_cases.write_lane_cases($(BENCH_LANES), '$(BENCH_LANES_DIR)/cases'); \
	  lane_clocks.write_models(json.load(open('design.json')), pathlib.Path('$(BENCH_LANES_DIR)/models.sv'))"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -DBENCH_LANES=$(BENCH_LANES) \
	  --Mdir $(BENCH_LANES_DIR)/obj --top-module wde_tb -o bench $(BENCH_LANES_DIR)/models.sv $(RTL_FILES) tb/wde_tb.sv \
	  > $(BENCH_LANES_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_LANES_DIR)/build.log; echo "bench_lanes FAIL no build"; exit 1; }
	@failed=0; \
	for name in $(BENCH_LANES_CASES); do \
	  for seed in $(BENCH_LANES_SEEDS); do \
	    log=$(BENCH_LANES_DIR)/run.$$name.$$seed.log; \
	    timeout 120 $(BENCH_LANES_DIR)/obj/bench +verilator+rand+reset+2 +verilator+seed+$$seed +case=$$name \
	      +cases=$(BENCH_LANES_DIR)/cases +period_ns=1 > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	      echo "PASS  $$name seed $$seed"; \
	    else \
	      echo "FAIL  $$name seed $$seed: $$(grep -m 1 "BENCH FAIL" $$log || echo "exit $$status, no BENCH PASS")"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	runs=$$(( $(words $(BENCH_LANES_CASES)) * $(words $(BENCH_LANES_SEEDS)) )); \
	if [ $$failed -ne 0 ]; then echo "bench_lanes$(BENCH_LANES) FAIL $$failed of $$runs runs"; exit 1; fi; \
	echo "bench_lanes$(BENCH_LANES) PASS $$runs runs"

# scan shift through every chain and the four-state reset check, on the final netlist
scan-shift: $(BUILD_DIR)/final.odb
	$(PYTHON) tests/scan/scan_shift.py --netlist $(BUILD_DIR)/final.v --out $(BUILD_DIR)/scan_shift

scan-shift-bad: $(BUILD_DIR)/final.odb
	$(PYTHON) tests/scan/scan_shift.py --netlist $(BUILD_DIR)/final.v --out $(BUILD_DIR)/scan_shift_bad --bad

four-state: $(BUILD_DIR)/final.odb
	$(PYTHON) tests/four_state/four_state.py --netlist $(BUILD_DIR)/final.v --out $(BUILD_DIR)/four_state

four-state-bad: $(BUILD_DIR)/final.odb
	$(PYTHON) tests/four_state/four_state.py --netlist $(BUILD_DIR)/final.v --out $(BUILD_DIR)/four_state_bad --bad

# stepping B's own bounds: hold buffers, disturbed instances and unmoved macros against stepping A
B_REPORTS := $(B_DIR)/reports/signoff

eco-b-check: $(B_DIR)/final.odb
	@mkdir -p $(B_REPORTS)
	START_DB=$(B_DIR)/start.odb CHECK_DB=$< CHECK_REPORT=$(B_REPORTS)/eco_b_check.txt \
	  $(OPENROAD) -no_init -threads 1 -exit flow/eco_b_check.tcl

# The same check must reject a copy of B's layout with a macro and one cell in twenty shifted, and cells renamed
# as hold buffers.
eco-b-check-bad: $(B_DIR)/final.odb
	@mkdir -p $(B_DIR)/logs $(B_REPORTS)
	CHECK_DB=$< BAD_DB=$(B_DIR)/eco_b_check_bad.odb $(OPENROAD) -no_init -threads 1 -exit flow/eco_b_check_bad.tcl
	START_DB=$(B_DIR)/start.odb CHECK_DB=$(B_DIR)/eco_b_check_bad.odb CHECK_REPORT=$(B_REPORTS)/eco_b_check_bad.txt \
	  $(OPENROAD) -no_init -threads 1 -exit flow/eco_b_check.tcl | tee $(B_DIR)/logs/eco_b_check_bad.log || true
	grep -q "^eco_b FAIL: disturbed .* over 4%, hold buffers .* not under 10%, 1 macros moved" $(B_DIR)/logs/eco_b_check_bad.log

clock-slew-b: $(B_DIR)/final.odb
	CHECK_DB=$< CHECK_SPEF=$(B_DIR)/final.spef REPORT_DIR=$(B_REPORTS) flow/clock_slew.sh

# worst slack at each interface's ports, both modes, setup at the slow corner and hold at the fast one, for
# doc/integration.rst
port-slack: $(BUILD_DIR)/final.odb $(B_DIR)/final.odb
	rm -f $(BUILD_DIR)/reports/port_slack.txt $(B_DIR)/reports/port_slack.txt
	for corner in slow fast; do \
	  for mode in func shift; do \
	    PORT_MODE=$$mode PORT_CORNER=$$corner PORT_DB=$(BUILD_DIR)/final.odb PORT_SPEF=$(BUILD_DIR)/final.spef \
	      PORT_REPORT=$(BUILD_DIR)/reports/port_slack.txt SDC_FILE=constraints/wde_$$mode.sdc \
	      $(OPENROAD) -no_init -threads 2 -exit flow/port_slack.tcl > $(LOG_DIR)/port_slack.log 2>&1 || exit 1; \
	    PORT_MODE=$$mode PORT_CORNER=$$corner PORT_DB=$(B_DIR)/final.odb PORT_SPEF=$(B_DIR)/final.spef \
	      PORT_REPORT=$(B_DIR)/reports/port_slack.txt SDC_FILE="constraints/wde_$$mode.sdc eco/wde_b.sdc" \
	      $(OPENROAD) -no_init -threads 2 -exit flow/port_slack.tcl > $(B_DIR)/logs/port_slack.log 2>&1 || exit 1; \
	  done; \
	done
	cat $(BUILD_DIR)/reports/port_slack.txt $(B_DIR)/reports/port_slack.txt

# the pin order that chip integration builds to, from stepping A's floorplan
pin-order: $(BUILD_DIR)/floorplan.odb
	PIN_DB=$< PIN_ORDER=doc/pin_order$(SUFFIX).csv $(OPENROAD) -no_init -threads 1 -exit flow/pin_order.tcl

# hand-off views of both steppings: Liberty and parasitics at each corner, abstract LEF, netlist, GDS and the
# constraints of each mode
views: $(BUILD_DIR)/final.gds $(B_DIR)/final.gds
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_NAME=wde VIEW_SDC_FUNC="$(SDC_FILE)" VIEW_SDC_SHIFT=constraints/wde_shift.sdc \
	    THREADS=$(THREADS) BUILD_DIR=$(BUILD_DIR) $(OPENROAD) -no_init -exit flow/views.tcl \
	    > $(LOG_DIR)/views_$$corner.log 2>&1 || exit 1; \
	  VIEW_CORNER=$$corner VIEW_NAME=wde_b VIEW_SDC_FUNC="$(B_FUNC_SDC)" VIEW_SDC_SHIFT="$(B_SHIFT_SDC)" \
	    THREADS=$(THREADS) BUILD_DIR=$(B_DIR) $(OPENROAD) -no_init -exit flow/views.tcl \
	    > $(B_DIR)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	ls $(BUILD_DIR)/views $(B_DIR)/views
