# Conebill-MWD: flow, checks and sign-off
SHELL := bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
CORES ?= 8
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/mwd/$(FLOW_VARIANT)
REPORTS := $(WORK)/reports/asap7/mwd/$(FLOW_VARIANT)

# DFFHQx4 and DFFLQx4 have no scan twin. The platform sets DONT_USE_CELLS itself, so the whole
# list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The flow's Makefile reads files that an earlier recipe writes on the side, so it runs one recipe at a
# time even under make -j.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(CORES) DONT_USE_CELLS='$(DONT_USE)'

SIGNOFF = signoff run signoff/mwd.toml -j $(CORES)

.PHONY: signoff-mwd signoff-run-mwd own-scripts-mwd model all synth floorplan place global-place cts route finish pin-order check-floorplan \
  check-floorplan-case eco eco-vt eco-vt-case bench-cases timing picture early signoff-design coverage fourstate lanes clocks cells timing-cases scan-shift scan-shift-case handoff handoff-pin-order bumps handoff-case ci signoff clean-flow

all: finish

# flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

# The tree stage ends with a hold repair of the shift mode in a session of its own, whose database
# takes the place of the stage's copy.
cts: $(RESULTS)/4_2_shift_hold.odb

$(RESULTS)/4_1_cts.odb: FORCE
	$(ORFS) $@

$(RESULTS)/4_2_shift_hold.odb: $(RESULTS)/4_1_cts.odb flow/shift_hold.tcl constraints/mwd_shift.sdc
	set -o pipefail; MWD_INPUT=$< MWD_OUTPUT=$@ MWD_SHIFT_SDC=constraints/mwd_shift.sdc MWD_DONT_USE='$(DONT_USE)' \
	  MWD_HOLD_MARGIN=8 FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads $(CORES) \
	  flow/shift_hold.tcl 2>&1 | tee $(WORK)/logs/asap7/mwd/$(FLOW_VARIANT)/4_2_shift_hold.log
	test -f $@
	cp $@ $(RESULTS)/4_cts.odb

route: cts
	$(ORFS) route

finish: cts
	$(ORFS) finish

.PHONY: FORCE
FORCE:

# ECO rounds with routing, on a routed database with its extraction. A round is written as the fill
# stage of a variant of its own, which then gets its final report from the flow. The repair
# (flow/eco.tcl) and the detailed routing (flow/eco_route.tcl, up to four sessions by
# scripts/eco_route.sh) are sessions of their own.
#   first round (make eco): design rules, setup and hold on the routed flow result, as ECO_VARIANT
#   design-rule round (make eco-drv): slew and capacitance alone on the first round's routed result,
#     read with its final extraction, as ECO_DRV_VARIANT. The first round repairs design rules on
#     estimates for the nets that it changes, and its routing can take up more nets again
#     (DRT-1231); on release run r17 that left 13 pins over the slew limit at SS and 30 at FF.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS := $(WORK)/results/asap7/mwd/$(ECO_VARIANT)
ECO_DRV_VARIANT ?= $(ECO_VARIANT)_drv
ECO_DRV_RESULTS := $(WORK)/results/asap7/mwd/$(ECO_DRV_VARIANT)
ECO_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(CORES) DONT_USE_CELLS='$(DONT_USE)'

# Each round is a file target, so that make signoff run again on the same build folder goes on
# from the last database that was written. A round that fails leaves no database.
.DELETE_ON_ERROR:

# The rounds read the routed database and its extraction from the final report; the GDS of a
# database that another round replaces is never read, so only the last round of each level writes
# one.
$(RESULTS)/6_final.odb: cts
	$(ORFS) $(WORK)/logs/asap7/mwd/$(FLOW_VARIANT)/6_report.log $(RESULTS)/6_final.sdc

eco: $(ECO_RESULTS)/6_final.odb
eco-drv: $(ECO_DRV_RESULTS)/6_final.odb

# eco_round: the file targets of one round, so that a run stopped after the routing goes on from the
# routed database
#   $(1) input variant, $(2) output variant, $(3) variant of the repair session (its log folder),
#   $(4) 1 to repair setup and hold after the design rules, 0 for design rules alone
define eco_round
$(WORK)/results/asap7/mwd/$(2)/6_0_eco_repaired.odb: $(WORK)/results/asap7/mwd/$(1)/6_final.odb
	test -f $(WORK)/results/asap7/mwd/$(1)/6_final.odb && test -f $(WORK)/results/asap7/mwd/$(1)/6_final.spef
	mkdir -p $(WORK)/results/asap7/mwd/$(2) $(WORK)/logs/asap7/mwd/$(2) $(WORK)/reports/asap7/mwd/$(2)
	cp $(WORK)/results/asap7/mwd/$(1)/1_2_yosys.v $(WORK)/results/asap7/mwd/$(1)/1_synth.sdc $(WORK)/results/asap7/mwd/$(2)/
	$(ECO_ORFS) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  MWD_ECO_INPUT=$(WORK)/results/asap7/mwd/$(1)/6_final.odb MWD_ECO_SPEF=$(WORK)/results/asap7/mwd/$(1)/6_final.spef \
	  MWD_ECO_OUTPUT=$(WORK)/results/asap7/mwd/$(2)/6_0_eco_repaired.odb MWD_ECO_TIMING=$(4) \
	  MWD_ECO_SETUP_MARGIN=5 MWD_ECO_HOLD_MARGIN=3
	test -f $$@

$(WORK)/results/asap7/mwd/$(2)/6_1_fill.odb: $(WORK)/results/asap7/mwd/$(2)/6_0_eco_repaired.odb
	scripts/eco_route.sh $(WORK)/results/asap7/mwd/$(2)/6_0_eco_repaired.odb $(WORK)/results/asap7/mwd/$(2)/6_1_fill.odb \
	  $(WORK)/logs/asap7/mwd/$(2) 4 \
	  $(ECO_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl
	test -f $$@

$(WORK)/results/asap7/mwd/$(2)/6_final.odb: $(WORK)/results/asap7/mwd/$(2)/6_1_fill.odb
	cp $(WORK)/results/asap7/mwd/$(1)/6_final.sdc $(WORK)/results/asap7/mwd/$(2)/6_1_fill.sdc
	cp $(WORK)/results/asap7/mwd/$(1)/6_final.sdc $(WORK)/results/asap7/mwd/$(2)/6_final.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(2) do-6_report
	MWD_DB=$(WORK)/results/asap7/mwd/$(2)/6_final.odb openroad -python -no_init -exit scripts/grid_collisions.py
endef
$(eval $(call eco_round,$(FLOW_VARIANT),$(ECO_VARIANT),$(FLOW_VARIANT),1))
$(eval $(call eco_round,$(ECO_VARIANT),$(ECO_DRV_VARIANT),$(ECO_DRV_VARIANT),0))

# Last ECO round: threshold voltage swaps alone on the routed result of the design-rule round, read with its
# final extraction (the flow's final report extracts with the same rules and settings as sign-off,
# and the two SPEF files of run r10 differed only in their date). No wire changes, so the database is
# written as the fill stage of ECO_VT_VARIANT, which gets its final report and GDS from the flow.
ECO_VT_VARIANT ?= $(ECO_VARIANT)_vt
ECO_VT_RESULTS := $(WORK)/results/asap7/mwd/$(ECO_VT_VARIANT)

eco-vt: $(ECO_VT_RESULTS)/6_final.odb

$(ECO_VT_RESULTS)/6_final.odb: $(ECO_DRV_RESULTS)/6_final.odb
	test -f $(ECO_DRV_RESULTS)/6_final.odb && test -f $(ECO_DRV_RESULTS)/6_final.spef
	mkdir -p $(ECO_VT_RESULTS) $(WORK)/logs/asap7/mwd/$(ECO_VT_VARIANT) $(WORK)/reports/asap7/mwd/$(ECO_VT_VARIANT)
	cp $(ECO_DRV_RESULTS)/1_2_yosys.v $(ECO_DRV_RESULTS)/1_synth.sdc $(ECO_VT_RESULTS)/
	rm -f $(ECO_VT_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VT_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt \
	  MWD_ECO_INPUT=$(ECO_DRV_RESULTS)/6_final.odb MWD_ECO_SPEF=$(ECO_DRV_RESULTS)/6_final.spef \
	  MWD_ECO_OUTPUT=$(ECO_VT_RESULTS)/6_1_fill.odb MWD_ECO_SETUP_MARGIN=5 MWD_ECO_HOLD_MARGIN=3
	test -f $(ECO_VT_RESULTS)/6_1_fill.odb
	cp $(ECO_DRV_RESULTS)/6_1_fill.sdc $(ECO_VT_RESULTS)/6_1_fill.sdc
	cp $(ECO_DRV_RESULTS)/6_final.sdc $(ECO_VT_RESULTS)/6_final.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VT_VARIANT) do-6_report do-gds
	MWD_DB=$(ECO_VT_RESULTS)/6_final.odb openroad -python -no_init -exit scripts/grid_collisions.py

# the swap check of the swap round must reject a resized and a moved cell (run on a routed
# database, outside CI)
eco-vt-case:
	mkdir -p build/eco_vt_case
	rm -f build/eco_vt_case/case.odb
	-$(ECO_ORFS) FLOW_VARIANT=$(ECO_VT_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt_case \
	  MWD_ECO_INPUT=$(ECO_DRV_RESULTS)/6_final.odb MWD_ECO_SPEF=$(ECO_DRV_RESULTS)/6_final.spef \
	  MWD_ECO_OUTPUT=$(CURDIR)/build/eco_vt_case/case.odb MWD_ECO_SETUP_MARGIN=5 MWD_ECO_HOLD_MARGIN=3 \
	  MWD_CASE=$(CURDIR)/tests/cases/eco_vt_resized.tcl > build/eco_vt_case/eco_vt_case.log 2>&1
	test ! -f build/eco_vt_case/case.odb
	grep -q "^eco_vt: .* changed from BUFx2_ASAP7_75t_.* to BUFx4f_ASAP7_75t_SL" build/eco_vt_case/eco_vt_case.log
	grep -q "^eco_vt: .* was moved" build/eco_vt_case/eco_vt_case.log
	grep -q "eco_vt: 2 changes other than threshold voltage swaps" build/eco_vt_case/eco_vt_case.log
	@echo "eco_vt rejects tests/cases/eco_vt_resized.tcl"

# The floorplan writes the pin order into the build. It is committed as flow/pin_order.csv.
pin-order: $(RESULTS)/2_1_floorplan.odb
	cp $(WORK)/objects/asap7/mwd/$(FLOW_VARIANT)/pin_order.csv flow/pin_order.csv
	python3 tests/cases/pin_order_groups_swapped.py flow/pin_order.csv tests/cases/pin_order_groups_swapped.csv

$(RESULTS)/2_1_floorplan.odb:
	$(ORFS) $@

# own checks on the placed database
PLACED ?= $(RESULTS)/3_3_place_gp.odb
check-floorplan:
	MWD_DB=$(PLACED) MWD_PIN_ORDER=flow/pin_order.csv MWD_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# the check must reject a pin order with the groups of the east edge swapped
check-floorplan-case:
	@if MWD_DB=$(PLACED) MWD_PIN_ORDER=tests/cases/pin_order_groups_swapped.csv MWD_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > build/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a swapped pin order"; exit 1; \
	else \
	  grep -q "^check_floorplan: .* [1-9][0-9]* failed" build/check_floorplan_case.log && \
	  echo "check_floorplan rejects tests/cases/pin_order_groups_swapped.csv"; \
	fi

# timing of the placed database at the slow corner, in both modes
timing:
	for mode in func shift; do \
	  MWD_DB=$(RESULTS)/3_place.odb MWD_SDC=constraints/mwd_$$mode.sdc MWD_CORNER=SS FLOW_HOME=$(FLOW_HOME) \
	    MWD_REPORT=$(REPORTS)/timing_placed_$${mode}_SS.txt openroad -no_init -exit scripts/report_timing.tcl || exit 1; \
	  head -3 $(REPORTS)/timing_placed_$${mode}_SS.txt; \
	done

picture:
	openroad -python -exit scripts/layout_picture.py $(PLACED) $(REPORTS)/placed.png

early:
	$(SIGNOFF) --early $(PLACED) --out build/signoff_early

signoff-design:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_design

coverage:
	$(SIGNOFF) --only coverage --out build/signoff_coverage

# four-state reset simulation, reset edges and their bad-input cases (Icarus)
fourstate:
	$(MAKE) -C tests/fourstate all

# CI parts, side by side
# .ci/run starts at most four recipes at once (make -j 4), and every part has its own thread count
# below, so CI never takes more than 15 threads (6 + 6 + 2 + 1).
CI_PARTS := signoff-design fourstate bench-cases global-place early check-floorplan check-floorplan-case handoff-case
CI_TARGETS := $(addprefix ci-,$(CI_PARTS))
.PHONY: $(CI_TARGETS) ci-summary
PART_CORES = 1

ci: $(CI_TARGETS)

ci-early ci-check-floorplan ci-check-floorplan-case ci-handoff-case: ci-global-place

ci-signoff-design ci-global-place ci-early: PART_CORES = 6
ci-bench-cases: PART_CORES = 2

$(CI_TARGETS): ci-%:
	@mkdir -p build/ci
	@start=$$(date +%s); echo "ci: $* started at $$(date +%T)"; \
	$(MAKE) --no-print-directory $* CORES=$(PART_CORES); status=$$?; \
	echo "$$status $$start $$(date +%s)" > build/ci/$*; \
	echo "ci: $* ended at $$(date +%T) with status $$status"; exit $$status

# result and time of every part, from the start of the first
ci-summary:
	@first=$$(cut -d' ' -f2 build/ci/* 2>/dev/null | sort -n | head -1); \
	passed=0; failed=""; missing=""; \
	for part in $(CI_PARTS); do \
	  if [ ! -f build/ci/$$part ]; then \
	    printf 'ci: %-22s not run\n' $$part; missing="$$missing $$part"; continue; \
	  fi; \
	  read status start end < build/ci/$$part; \
	  if [ "$$status" -eq 0 ]; then result=passed; passed=$$((passed + 1)); else result=FAILED; failed="$$failed $$part"; fi; \
	  printf 'ci: %-22s %-7s %5d s to %5d s, %5d s\n' $$part $$result $$((start - first)) $$((end - first)) $$((end - start)); \
	done; \
	[ -z "$$failed" ] || echo "ci: failed:$$failed"; \
	[ -z "$$missing" ] || echo "ci: not run:$$missing"; \
	echo "ci: $$passed passed, $$(echo $$failed $$missing | wc -w) failed"

# own reports on the routed database, one corner per session
ROUTED ?= $(RESULTS)/6_final.odb
TIMING_SDC ?= constraints/mwd_func.sdc
SPEF ?= $(RESULTS)/6_final.spef
PLACEMENT_PARASITICS ?=
TIMING_ENV = MWD_DB=$(ROUTED) MWD_SDC=$(TIMING_SDC) MWD_SPEF=$(SPEF) \
  MWD_PLACEMENT_PARASITICS=$(PLACEMENT_PARASITICS) FLOW_HOME=$(FLOW_HOME)

TIMING_DIR ?= build/timing
LANES_CSV ?= handoff/mwd_lanes.csv

lanes:
	mkdir -p $(TIMING_DIR) $(dir $(LANES_CSV))
	rm -f $(LANES_CSV)
	status=0; for corner in SS FF; do \
	  $(TIMING_ENV) MWD_CORNER=$$corner MWD_CSV=$(LANES_CSV) openroad -no_init -exit -threads 3 \
	    scripts/lane_report.tcl > $(TIMING_DIR)/lanes_$$corner.log 2>&1 || status=1; \
	  grep -E "^(transmit|receive|lane_report)" $(TIMING_DIR)/lanes_$$corner.log; \
	done; exit $$status

clocks:
	mkdir -p $(TIMING_DIR)
	status=0; for corner in SS FF; do \
	  $(TIMING_ENV) MWD_CORNER=$$corner MWD_REPORT=$(TIMING_DIR)/clocks_$$corner.txt openroad -no_init -exit -threads 3 \
	    scripts/clock_report.tcl > $(TIMING_DIR)/clocks_$$corner.log 2>&1 || status=1; \
	  grep -E "^(ok|FAIL|note|clock_report)" $(TIMING_DIR)/clocks_$$corner.log; \
	done; exit $$status

cells:
	mkdir -p $(TIMING_DIR)
	MWD_DB=$(ROUTED) MWD_REPORT=$(TIMING_DIR)/cells.txt openroad -no_init -exit scripts/cell_report.tcl

# The bad inputs move cells, which only placement estimates see, so they run on the clock tree database.
CASE_DB ?= $(RESULTS)/4_cts.odb
CASE_ENV = MWD_DB=$(CASE_DB) MWD_SDC=$(TIMING_SDC) MWD_CORNER=SS MWD_PLACEMENT_PARASITICS=1 FLOW_HOME=$(FLOW_HOME)
timing-cases:
	mkdir -p build/timing
	rm -f build/timing/case_lanes.csv
	! $(CASE_ENV) MWD_CASE=tests/cases/lane_input_buffer_moved.tcl MWD_CSV=build/timing/case_lanes.csv \
	  openroad -no_init -exit -threads 3 scripts/lane_report.tcl > build/timing/case_lanes.log 2>&1
	grep -q "^FAIL mrx1_data\[30\] .* outside its window" build/timing/case_lanes.log
	! $(CASE_ENV) MWD_CASE=tests/cases/clock_capture_buffer_moved.tcl \
	  openroad -no_init -exit -threads 3 scripts/clock_report.tcl > build/timing/case_clocks.log 2>&1
	grep -q "^FAIL rx_fwd0, capture flops" build/timing/case_clocks.log
	! MWD_DB=$(CASE_DB) MWD_CASE=tests/cases/cell_lvt_to_slvt.tcl \
	  openroad -no_init -exit scripts/cell_report.tcl > build/timing/case_cells.log 2>&1
	grep -q "^FAIL SLVT" build/timing/case_cells.log
	rm -f build/timing/case_lanes_tx.csv build/timing/case_lanes_cell.csv
	! $(CASE_ENV) MWD_CORNER=FF MWD_CASE=tests/cases/lane_pin_xor_moved.tcl MWD_CSV=build/timing/case_lanes_tx.csv \
	  openroad -no_init -exit -threads 3 scripts/lane_report.tcl > build/timing/case_lanes_tx.log 2>&1
	grep -q "^FAIL mtx0_data\[12\] .* outside its window at FF" build/timing/case_lanes_tx.log
	! $(CASE_ENV) MWD_CORNER=FF MWD_CASE=tests/cases/lane_pin_xor_one_edge.tcl MWD_CSV=build/timing/case_lanes_cell.csv \
	  openroad -no_init -exit -threads 3 scripts/lane_report.tcl > build/timing/case_lanes_cell.log 2>&1
	grep -q "^FAIL mtx0_data\[3\] ends in an XOR that is not fed by a rising and a falling lane flop" build/timing/case_lanes_cell.log
	rm -f build/timing/case_lanes_buffer.csv
	! $(CASE_ENV) MWD_CORNER=FF MWD_CASE=tests/cases/lane_output_buffer_resized.tcl MWD_CSV=build/timing/case_lanes_buffer.csv \
	  openroad -no_init -exit -threads 3 scripts/lane_report.tcl > build/timing/case_lanes_buffer.log 2>&1
	grep -q "^FAIL mtx1_cmd\[2\] has the output buffer BUFx4f_ASAP7_75t_SL, 89 other lanes BUFx6f_ASAP7_75t_SL" build/timing/case_lanes_buffer.log

# bench_patch_case NAME PATCH: the bench, run on a copy of the sources with PATCH applied, must fail
define bench_patch_case
rm -rf build/$(1) && mkdir -p build/$(1)/tree/flow
cp -r design.json signoff rtl tb model constraints build/$(1)/tree/
cp flow/config.mk build/$(1)/tree/flow/
patch -s -d build/$(1)/tree -p1 < $(2)
! (cd build/$(1)/tree && signoff run signoff/mwd.toml -j $(CORES) --only bench --out ../out) > build/$(1)/bench.log 2>&1
endef

# the bench must reject a lane 1 ps late, a forwarded clock whose edges swap the unit intervals,
# (random-start run) a lane cell whose pin depends on the start state of its flops, and a
# corrected-error crossing taken from the old count in a cycle that clears the counter
bench-cases:
	$(SIGNOFF) --only bench --out build/bench_cases
	build/bench_cases/bench/obj/bench +test=latency +lane_fault=late +period_ns=1 > build/bench_cases/late.log 2>&1
	grep -q "^BENCH ERROR .*: transmit lanes mtx0_data\[5\] changed at .*, 0.001 ns after the tx_fwd0 edge" build/bench_cases/late.log
	build/bench_cases/bench/obj/bench +test=latency +lane_fault=swap +period_ns=1 > build/bench_cases/swap.log 2>&1
	grep -q "^BENCH ERROR .*: second UI of group 0 follows a rising tx_fwd0 edge" build/bench_cases/swap.log
	$(call bench_patch_case,bench_start_case,tests/cases/lane_cell_start_state.patch)
	grep -q "fail run/test=latency,verilator+rand+reset+2" build/bench_start_case/bench.log
	$(call bench_patch_case,bench_ce_case,tests/cases/ce_crossing_from_old_count.patch)
	grep -q "fail run/test=errors" build/bench_ce_case/bench.log
	grep -q "^BENCH ERROR .*: clear sweep: write 0 edges after a count of 4 at threshold 4: INGRESS_CORRECTED 00000004 and IRQ_STATUS\[3\] 0, expected 00000004 and 1" \
	  build/bench_ce_case/out/bench/run.test=errors.log

# scan shift simulation of a database, the final one unless SCAN_DB names another
SCAN_DB ?= $(RESULTS)/6_final.odb
SCAN_DIR ?= build/scan
scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(SCAN_DB) $(SCAN_DIR)

# the simulation must reject a chain cut open, an unclocked flop and a wrong chain table
scan-shift-case: scan-shift
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_case.sh $(SCAN_DB) $(SCAN_DIR)

# hand-off views and IR feed points, from the final database
HANDOFF_DB ?= $(RESULTS)/6_final.odb
handoff:
	MWD_DB=$(HANDOFF_DB) FLOW_HOME=$(FLOW_HOME) scripts/handoff_views.sh

# pin order of the final database, committed as handoff/mwd_pin_order.csv
handoff-pin-order:
	mkdir -p handoff
	MWD_DB=$(HANDOFF_DB) MWD_PIN_ORDER_OUT=handoff/mwd_pin_order.csv openroad -no_init -exit scripts/pin_order.tcl

bumps:
	MWD_DB=$(HANDOFF_DB) openroad -no_init -exit scripts/bumps.tcl

# The LEF check must reject two misplaced pins and a hand-off pin order with two pins swapped, and
# the feed points a pattern that leaves the die. The LEF cases are cut from run r07 and carry its
# die, so they are checked against that die and not the current outline.
handoff-case:
	@mkdir -p build/handoff
	@if MWD_LEF=tests/cases/handoff_lef_pins_misplaced.lef MWD_PIN_ORDER=tests/cases/handoff_lef_pins_misplaced.csv \
	  MWD_CONFIG=tests/cases/handoff_lef_die.mk openroad -no_init -exit scripts/handoff_check_lef.tcl > build/handoff/lef_case.log 2>&1; then \
	  echo "handoff_check_lef passed two misplaced pins"; exit 1; \
	else \
	  grep -q "^handoff_check_lef: .* 2 failed" build/handoff/lef_case.log && \
	  echo "handoff_check_lef rejects tests/cases/handoff_lef_pins_misplaced.lef"; \
	fi
	@if MWD_LEF=tests/cases/handoff_pin_order_swapped.lef MWD_PIN_ORDER=tests/cases/handoff_pin_order_swapped.csv \
	  MWD_CONFIG=tests/cases/handoff_lef_die.mk openroad -no_init -exit scripts/handoff_check_lef.tcl > build/handoff/pin_order_case.log 2>&1; then \
	  echo "handoff_check_lef passed two swapped pins"; exit 1; \
	else \
	  grep -q "^FAIL tx_fwd0 is at 166.812 on the east edge, the pin order says 166.620" build/handoff/pin_order_case.log && \
	  grep -q "^handoff_check_lef: .* 2 failed" build/handoff/pin_order_case.log && \
	  echo "handoff_check_lef rejects tests/cases/handoff_pin_order_swapped.csv"; \
	fi
	@if MWD_DB=$(PLACED) MWD_BUMP_SHIFT=120 MWD_BUMPS=build/handoff/bumps_case.toml \
	  openroad -no_init -exit scripts/bumps.tcl > build/handoff/bumps_case.log 2>&1; then \
	  echo "bumps.tcl passed pads off the die"; exit 1; \
	else \
	  grep -q "^bumps: 32 pads, [1-9][0-9]* failed" build/handoff/bumps_case.log && \
	  grep -q "^FAIL .* leaves the die" build/handoff/bumps_case.log && \
	  echo "bumps.tcl rejects a pattern that leaves the die"; \
	fi

# Functional ECO 1 (release 1.1) is part of the RTL from release 1.2 on. Its stage, patches and
# sign-off level (flow/eco1_*.tcl, eco/, signoff/mwd_eco1.toml) build release 1.1 at commit 1de07c5.

# protocol models, outside CI (rumur)
model:
	$(MAKE) -C model/murphi model MURPHI_BUILD=$(CURDIR)/build/murphi

# Sign-off of the level and its own scripts. The own scripts read the flow's final extraction, which
# equals sign-off's, so they run beside the sign-off run. Every step runs, and a part fails if any
# of its steps did. RECORD=1 writes the level's figures to runs/signoff.csv under its own name.
# Two sign-off runs at once need more than the machine's 48 GB (run r16, where the kernel killed
# one of them), so every sign-off run takes one lock.
SIGNOFF_LOCK = flock build/signoff_run.lock

# Detailed routing at 8 threads holds about 43 GB of the machine's 48 (run r15, where it was killed
# once with bench builds beside it), so it takes the memory lock alone, and the sign-off run and own
# scripts, which may run together, take it shared.
ROUTER_LOCK = mkdir -p build && flock -x build/memory.lock
SHARED_LOCK = flock -s build/memory.lock
SIGNOFF_CORES ?= 8
# The sign-off run and the own scripts leave a stamp in build/stamps when they pass (exit 0), dated
# after the database they judged and the sources' sum (build/source.sum, rewritten by
# scripts/build_stamp.sh only when a source changes), so that make signoff run again goes on without
# repeating them. A run that writes the record (RECORD=1) has a stamp of its own.
STAMPS := build/stamps
SOURCE_SUM := $(wildcard build/source.sum)
RECORDED = $(if $(RECORD),_recorded)

signoff-mwd: eco-vt
	status=0; \
	$(MAKE) -k --no-print-directory -j 2 signoff-run-mwd own-scripts-mwd || status=1; \
	exit $$status

signoff-run-mwd: $(STAMPS)/signoff_mwd$(RECORDED)
$(STAMPS)/signoff_mwd$(RECORDED): $(ECO_VT_RESULTS)/6_final.odb $(SOURCE_SUM)
	mkdir -p $(STAMPS) && rm -f $@
	$(SHARED_LOCK) $(SIGNOFF_LOCK) signoff run signoff/mwd.toml -j $(SIGNOFF_CORES) $(if $(RECORD),--record) -D variant=$(ECO_VT_VARIANT) --out build/signoff_full
	touch $@

own-scripts-mwd: $(STAMPS)/own_scripts_mwd
$(STAMPS)/own_scripts_mwd: $(ECO_VT_RESULTS)/6_final.odb $(SOURCE_SUM)
	mkdir -p $(STAMPS) && rm -f $@
	$(SHARED_LOCK) $(MAKE) -k --no-print-directory lanes clocks cells scan-shift-case FLOW_VARIANT=$(ECO_VT_VARIANT) \
	  SPEF=$(ECO_VT_RESULTS)/6_final.spef TIMING_DIR=build/timing_mwd SCAN_DIR=build/scan_mwd
	touch $@

# The whole release run: the block built from RTL to its final database and signed off. Run again
# on the same build folder, in the same checkout or a new one of the same sources
# (scripts/build_stamp.sh), it goes on from the databases already written; build/release_run.log
# names each part.
signoff:
	scripts/build_stamp.sh resume
	scripts/build_stamp.sh save
	$(MAKE) --no-print-directory signoff-mwd

clean-flow:
	rm -rf $(WORK)/results/asap7/mwd/$(FLOW_VARIANT) $(WORK)/logs/asap7/mwd/$(FLOW_VARIANT) \
	  $(WORK)/objects/asap7/mwd/$(FLOW_VARIANT) $(REPORTS)
