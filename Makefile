# Reims-TTS build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
DESC_PER_PORT ?= 2

.PHONY: all test lint model bench synth place early check signoff clean
all: place

# The revision stage stamps the design revision (REVISION, major number in
# the high nibble) into reply word 4 of the routed layout as an ECO. Its
# patches in eco/NAME/ are applied to a copy under build/eco/NAME/.
ECO_NAME ?= revision
REVISION ?= 0x23
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_DEF := $(ECO_DIR)/route/reims_tts.def

# tool recipes live in tools/
include $(wildcard tools/*.mk)

test:
	scripts/run_tests.sh

# Unit benches of blocks whose faults the pads do not show (tb/unit_benches.txt)
UNIT_DIR ?= $(BUILD)/unit
.PHONY: unit unit-faults
unit:
	tools/unit_sim.sh run $(UNIT_DIR)

# Every case of tests/cases/unit_faults/faults.txt must fail its bench
unit-faults:
	tools/unit_sim.sh faults $(UNIT_DIR)/faults tests/cases/unit_faults/faults.txt

# Every test of design.json on the RTL with its assertions evaluated, which
# the sign-off bench leaves out, and the largest first-word latency seen
# without contention
BENCH_ASSERT_DIR ?= $(BUILD)/bench_assert
.PHONY: bench-assert bench-assert-faults
bench-assert:
	tools/bench_assert.sh run $(BENCH_ASSERT_DIR)

# The overlap run must fail by first_word_latency alone on a copy of the
# mover whose limit of 2 cycles lies below every latency the bench reaches
bench-assert-faults:
	tools/bench_assert.sh fault $(BENCH_ASSERT_DIR)/fault overlap rtl/mover.sv \
	  's/LatencyLimit = 10;/LatencyLimit = 2;/' first_word_latency

# Mutants of the enables of the clock gates that release 2.0 adds, each run
# through the locked testbench and the clock-gating testbench; a survivor is
# proved against release 1.1 by the unit proof before it counts. A mutant
# takes about three minutes, so 40 of the 197 are drawn (GATE_MUTANTS_SAMPLE=0
# runs all).
GATE_MUTANTS_RTL ?= rtl
GATE_MUTANTS_JOBS ?= 3
GATE_MUTANTS_SAMPLE ?= 40
GATE_MUTANTS_ARGS ?= --jobs $(GATE_MUTANTS_JOBS) --sample $(GATE_MUTANTS_SAMPLE) --seed 1 --extra-bench tb/reims_tts_tb_pkg.sv,tb/clock_gating_tb.sv \
  --extra-plusargs "+test=window_open;+test=counter_clear;+test=time_load;+test=busy_load;+test=cut_port0"

.PHONY: gate-mutants
gate-mutants:
	python3 scripts/gate_mutants.py $(GATE_MUTANTS_RTL) --out $(BUILD)/gate_mutants $(GATE_MUTANTS_ARGS)

clean:
	rm -rf $(BUILD)/*

# Own checks on the routed layout, beside the sign-off command
ROUTED_DEF ?= $(BUILD)/route/reims_tts.def
ROUTED_DB ?= $(BUILD)/route/reims_tts.odb

.PHONY: check-signal-layers check-signal-layers-faults
check-signal-layers: $(ROUTED_DEF)
	python3 scripts/check_signal_layers.py $(ROUTED_DEF)

# The check must fail on a signal wire on TopMetal1
check-signal-layers-faults:
	! python3 scripts/check_signal_layers.py tests/cases/layer_faults/top_metal_wire.def

# Setup and hold by mode and corner from a sign-off folder, cross-checked
# against its report (TIMING_FROM may name a run outside this build)
TIMING_FROM ?= $(SIGNOFF_OUT)
TIMING_SUMMARY ?= runs/timing_summary.rst

.PHONY: timing-summary timing-summary-faults
timing-summary:
	python3 scripts/timing_summary.py $(TIMING_FROM) --output $(TIMING_SUMMARY)

# Every edited copy of tests/cases/timing_summary_faults/reference must be rejected
timing-summary-faults:
	scripts/timing_summary_faults.sh tests/cases/timing_summary_faults $(BUILD)/timing_summary_faults

# Worst setup slack into the reply word's revision bits at the slow corner,
# kept in the record of every revision stage (DR-34); run it on the stamped
# layout with BUILD=$(ECO_DIR)
.PHONY: reply-slack
reply-slack:
	LAYOUT_BUILD=$(BUILD) openroad -no_init -no_splash -exit flow/reply_slack.tcl > $(BUILD)/route/reply_slack.log 2>&1 \
	  || { tail -5 $(BUILD)/route/reply_slack.log; exit 1; }
	@grep "^reply slack:" $(BUILD)/route/reply_slack.log

# Power by group and by unit from a sign-off run's instance table and the
# netlist it read (generated tables in runs/)
POWER_FROM ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(BUILD)/route/reims_tts.v
POWER_TABLE ?= runs/power_release_2_3.rst
POWER_TITLE ?= Release 2.3
POWER_SOURCE ?= the power check of make signoff, configuration reims_tts

.PHONY: power-table power-table-faults
power-table:
	python3 scripts/power_budget.py $(POWER_FROM)/power/instances.tsv $(POWER_NETLIST) --title "$(POWER_TITLE)" \
	  --source "$(POWER_SOURCE)" --output $(POWER_TABLE)

# The table must refuse an instance table with another header or an
# unreadable figure
power-table-faults:
	@for case in tests/cases/power_faults/*.tsv; do \
	  if python3 scripts/power_budget.py $$case /dev/null --title t --source t --output /dev/null > $(BUILD)/power_fault.log 2>&1; then \
	    echo "power table accepted the bad input $$case"; exit 1; \
	  fi; \
	  grep -qE "power budget: .*(header|unreadable power)" $(BUILD)/power_fault.log \
	    || { echo "power table failed on $$case for another reason:"; cat $(BUILD)/power_fault.log; exit 1; }; \
	  echo "rejected: $$case"; \
	done

# Own read-back of the hand-off views (make views) against the pad table,
# the netlist and the routed DEF they were made from
VIEW_CHECK_OPTIONS = --def $(VIEWS_FROM)/route/reims_tts.def --pads doc/pads.csv --settings flow/settings.tcl

.PHONY: views-check views-check-faults
views-check: views
	python3 scripts/check_views.py --views $(VIEWS_DIR) $(VIEW_CHECK_OPTIONS)

# The pad table against the GDS: each slot's pad cell, bond pad and label
PADS_GDS ?= $(BUILD)/gds/reims_tts.gds
pads-gds:
	$${PYTHON_EXE:-python3} scripts/check_pads_gds.py --gds $(PADS_GDS) --pads doc/pads.csv --settings flow/settings.tcl

# Every edited pad table of tests/cases/pads_gds_faults must be rejected
pads-gds-faults:
	scripts/check_pads_gds_faults.sh $(PADS_GDS) $(BUILD)/pads_gds_faults

# Every edited copy of tests/cases/view_faults must be rejected
views-check-faults:
	scripts/check_view_faults.sh $(VIEWS_DIR) $(BUILD)/views_faults tests/cases/view_faults $(VIEW_CHECK_OPTIONS)

# Clock insertion, skew, stagger and slew of the routed layout, one OpenROAD
# session for each mode and corner (run with -j2 at most)
CLOCK_DIR ?= $(BUILD)/clock_check
CLOCK_DB ?= $(ROUTED_DB)
CLOCK_SPEF_STEM ?= $(BUILD)/route/reims_tts
CLOCK_REPORTS := $(foreach mode,func capture shift,$(foreach corner,slow fast typ,$(CLOCK_DIR)/clock_$(mode)_$(corner).txt))

.PHONY: clock-check clock-check-faults clock-trace-fault
clock-check: $(CLOCK_REPORTS)
	python3 scripts/check_clocks.py $(CLOCK_DIR)

$(CLOCK_DIR)/clock_%.txt: $(CLOCK_DB) $(CLOCK_SPEF_STEM)_slow.spef flow/clock_report.tcl flow/settings.tcl \
                          constraints/func.sdc constraints/capture.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	CLOCK_MODE=$(firstword $(subst _, ,$*)) CLOCK_CORNER=$(lastword $(subst _, ,$*)) CLOCK_DB=$(CLOCK_DB) \
	  CLOCK_SPEF=$(CLOCK_SPEF_STEM)_$(lastword $(subst _, ,$*)).spef CLOCK_OUT=$(CLOCK_DIR) LAYOUT_BUILD=$(BUILD) \
	  openroad -no_init -no_splash -exit flow/clock_report.tcl > $(CLOCK_DIR)/clock_$*.log 2>&1 \
	  || { tail -n 5 $(CLOCK_DIR)/clock_$*.log; rm -f $@; exit 1; }

# Every case of tests/cases/clock_faults must be rejected
clock-check-faults:
	@for case in tests/cases/clock_faults/*/; do \
	  if python3 scripts/check_clocks.py $$case --summary /dev/null > /dev/null; then \
	    echo "clock check passed the bad input $$case"; exit 1; \
	  fi; \
	  echo "rejected: $$case"; \
	done

# The traced trees must find no clocked register in shift constraints that
# hold scan_en low (tests/cases/clock_faults/scan_en_low.sed)
clock-trace-fault: $(CLOCK_REPORTS)
	@mkdir -p $(CLOCK_DIR)/trace_fault
	cp $(CLOCK_REPORTS) $(CLOCK_DIR)/trace_fault/
	sed -f tests/cases/clock_faults/scan_en_low.sed constraints/shift.sdc > $(CLOCK_DIR)/trace_fault/shift.sdc
	CLOCK_SDC=$(CLOCK_DIR)/trace_fault/shift.sdc CLOCK_MODE=shift CLOCK_CORNER=fast CLOCK_DB=$(CLOCK_DB) \
	  CLOCK_SPEF=$(CLOCK_SPEF_STEM)_fast.spef CLOCK_OUT=$(CLOCK_DIR)/trace_fault LAYOUT_BUILD=$(BUILD) \
	  openroad -no_init -no_splash -exit flow/clock_report.tcl > $(CLOCK_DIR)/trace_fault/clock_shift_fast.log 2>&1
	python3 scripts/check_clocks.py $(CLOCK_DIR)/trace_fault --summary /dev/null > $(CLOCK_DIR)/trace_fault/check.txt; \
	  test $$? -eq 1
	grep "FAIL structure: shift/fast: .* differs from the traced tree" $(CLOCK_DIR)/trace_fault/check.txt

CHECKED_GDS ?= $(BUILD)/gds/reims_tts.gds
OUTLINE_DEF ?= $(ROUTED_DEF)

# Maps of the last ir-drop run, VDD and VSS side by side, one picture a mode
ir-maps: flow/ir_map.py
	@for mode in func shift; do \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/ir_map.py -rd stem=$(POWER_DIR)/ir_$${mode}_$(IR_CORNER) \
	    -rd outline_file=$(POWER_DIR)/outline.csv -rd image_file=$(POWER_DIR)/ir_$${mode}.png \
	    > $(POWER_DIR)/ir_map_$${mode}.log 2>&1 || { tail -5 $(POWER_DIR)/ir_map_$${mode}.log; exit 1; }; \
	  test -s $(POWER_DIR)/ir_$${mode}.png || { echo "ir map: no picture for $$mode"; exit 1; }; \
	  grep "^ir map:" $(POWER_DIR)/ir_map_$${mode}.log; \
	done

# The check must fail on a run whose VDD drop is over the functional limit,
# and on one within it whose solver found SRAM supply pins partly not joined
# to the grid (the warning as the closure layout's run gave it, which
# tools/ir_warnings.sh must turn into the check's line)
check-ir-faults:
	@mkdir -p $(POWER_DIR)
	@cp tools/ir_warning_sample.log $(POWER_DIR)/ir_warning_sample.log; \
	  tools/ir_warnings.sh $(POWER_DIR)/ir_warning_sample.log && \
	  grep -qx 'ir: unjoined VDD 2 u_core.g_port\\\[4\\\].u_port.u_bank.u_sram.u_macro/VDD! 61.9' $(POWER_DIR)/ir_warning_sample.log \
	  || { echo "ir warnings: the sample warning was not turned into the check's line"; exit 1; }
	@python3 scripts/check_ir.py --mode func --stem tests/cases/ir_faults/ir_func_slow > $(POWER_DIR)/ir_faults.log 2>&1; \
	  status=$$?; cat $(POWER_DIR)/ir_faults.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL ir: VDD drop 2.315% in func is over the limit" $(POWER_DIR)/ir_faults.log
	@python3 scripts/check_ir.py --mode func --stem tests/cases/ir_unjoined/ir_func_slow > $(POWER_DIR)/ir_unjoined.log 2>&1; \
	  status=$$?; cat $(POWER_DIR)/ir_unjoined.log; \
	  [ $$status -eq 1 ] && [ $$(grep -c "^FAIL" $(POWER_DIR)/ir_unjoined.log) -eq 1 ] && \
	  grep -q "^FAIL ir: VDD: 2 supply pins of blocks are partly not joined to the grid" $(POWER_DIR)/ir_unjoined.log

tm2-spacing: $(CHECKED_GDS) flow/tm2_spacing.py
	@mkdir -p $(POWER_DIR)
	klayout -b -r flow/tm2_spacing.py -rd gds_file=$(CHECKED_GDS) -rd report_file=$(POWER_DIR)/tm2_spacing.txt

# The check must find exactly the two breaking pairs of the test layout
tm2-spacing-faults: tests/cases/tm2_faults/tm2_pairs.gds flow/tm2_spacing.py
	@mkdir -p $(POWER_DIR)
	@klayout -b -r flow/tm2_spacing.py -rd gds_file=tests/cases/tm2_faults/tm2_pairs.gds > $(POWER_DIR)/tm2_faults.log 2>&1; \
	  status=$$?; cat $(POWER_DIR)/tm2_faults.log; \
	  [ $$status -eq 1 ] && grep -q "^tm2 spacing: 2 violations" $(POWER_DIR)/tm2_faults.log

check-outline: $(OUTLINE_DEF)
	python3 scripts/check_outline.py --def $(OUTLINE_DEF) --pads doc/pads.csv --settings flow/settings.tcl --macros flow/macros.tcl

# Exits 1 only when every injected fault is reported, so it is run inverted
check-outline-faults:
	python3 scripts/check_outline.py --def $(OUTLINE_DEF) --pads doc/pads.csv --settings flow/settings.tcl --macros flow/macros.tcl \
	  --inject tests/cases/outline_faults/faults.txt

.PHONY: fill-faults fill-space fill-space-faults strict-antenna strict-antenna-faults
# Fill-to-fill spacing on the filled GDS, by the kit's filler rules
fill-space: $(GDS_FILE) scripts/check_fill_space.py
	python3 scripts/check_fill_space.py $(GDS_FILE)

# The spacing check must reject each small layout of the fault cases
fill-space-faults:
	@mkdir -p $(BUILD)/fill_space_faults
	@for gds in $$(python3 tests/cases/fill_space_faults/make_faults.py $(BUILD)/fill_space_faults); do \
	  if python3 scripts/check_fill_space.py $$gds > $$gds.log; then \
	    echo "fill-space-faults: $$gds passed"; exit 1; \
	  fi; \
	  grep -q "FAIL, [0-9]* markers" $$gds.log || { echo "fill-space-faults: $$gds failed for another reason"; cat $$gds.log; exit 1; }; \
	  echo "fill-space-faults: $$gds rejected"; \
	done

# The fill's density check must fail with Metal3 left unfilled
fill-faults:
	! python3 flow/fill.py --threads $(LAYOUT_THREADS) --leave-out tests/cases/fill_leave_out.txt \
	  $(BUILD)/gds/reims_tts_unfilled.gds $(BUILD)/gds/fill_fault.gds > $(BUILD)/gds/fill_fault.log 2>&1
	grep "density limits missed: Metal3" $(BUILD)/gds/fill_fault.log

# The kit's antenna deck with a stricter count of diodes. Fill floats and
# joins no gate, so the unfilled GDS gives the same ratios, faster.
strict-antenna: $(GDS_FILE) scripts/strict_antenna.sh
	scripts/strict_antenna.sh $(BUILD)/gds/reims_tts_unfilled.gds $(BUILD)/gds/antenna reims_tts $(LAYOUT_THREADS)

# The judge must fail on a report with a ratio of 250 against the 220 that may stand
strict-antenna-faults:
	! scripts/strict_antenna.sh --judge tests/cases/strict_antenna_over.lyrdb

# Every level from the RTL to the GDS, the revision stage on the routed
# layout, the sign-off command on both configurations, the own checks of
# what it does not measure, the hand-off views and the timing summaries. A
# failed check does not stop the others, and the target fails at the end if
# any did.
#
# The memory-heavy stages are spread out so that the machine's 47 GB are
# never approached. One sign-off run took 10 to 12 GB itself, with up to
# eight DRC, LVS and extraction workers of 1.2 to 4.2 GB each at -j 5, and
# two runs side by side in their DRC reached 39 to 47 GB. The two runs
# therefore go one after the other, at -j 6. A strict antenna count (about
# 4 GB for an hour) and a layout's own checks (OpenROAD sessions of 1 to
# 3 GB, two at a time) go beside each run, which we expect to stay near
# 30 GB at most:
#
#   phase  foreground                       background
#   1      release's own checks             release's sign-off run, stamp's antenna count
#   2      stamp's own checks, release's    stamp's sign-off run, release's antenna count
#          drop analysis, views, summary
#   3      stamp's drop analysis, views,
#          summary
#
# scripts/memory_peak.py samples the memory in use for the whole target into
# build/signoff/memory.log and prints its peak at the end. SIGNOFF_DRY=1
# puts a short sleep in place of each heavy command, to try the order.
# A sign-off run alone at -j 6 reached 28 GB in use on the machine, other
# jobs included, during its DRC and LVS.
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT ?= $(BUILD)/signoff/reims_tts
SIGNOFF_LOGS := $(BUILD)/signoff
# --record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=
SIGNOFF_DRY ?=
SIGNOFF_DRY_SECONDS ?= 2
SIGNOFF_DRY_RUN_SECONDS ?= 40
OWN_CHECKS ?= check-floorplan check-outline check-signal-layers clock-check scan-sim capture-sim reset-sim tm2-spacing fill-space \
  pads-gds pads-gds-faults

# Shell function that runs a heavy command, or its stand-in. A stand-in of a
# sign-off run or antenna count is given dry_seconds=$(SIGNOFF_DRY_RUN_SECONDS), so
# that it outlasts the checks beside it.
HEAVY = heavy() { \
  if [ "$(SIGNOFF_DRY)" = 1 ]; then \
    echo "$$(date +%T) stand-in: $$*"; sleep $${dry_seconds:-$(SIGNOFF_DRY_SECONDS)}; echo "$$(date +%T) stand-in ended: $$*"; \
  else "$$@"; fi; }

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	$(HEAVY); \
	phase() { echo "=== $$(date +%T) $$*"; }; \
	python3 scripts/memory_peak.py --log $(SIGNOFF_LOGS)/memory.log & monitor=$$!; \
	status=0; \
	finish() { \
	  kill -TERM $$monitor; wait $$monitor || { echo "memory monitor failed"; status=1; }; \
	  exit $$status; \
	}; \
	\
	phase "layout and revision $(REVISION)"; \
	heavy $(MAKE) synth place cts route routed-timing export-db gds layout-image && heavy $(MAKE) eco-layout \
	  || { status=1; finish; }; \
	\
	phase "1: sign-off reims_tts, strict antenna count of the stamp, own checks"; \
	dry_seconds=$(SIGNOFF_DRY_RUN_SECONDS) heavy signoff run signoff/reims_tts.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_LOGS)/reims_tts.log 2>&1 & release_run=$$!; \
	dry_seconds=$(SIGNOFF_DRY_RUN_SECONDS) heavy $(ECO_CHECK_MAKE) strict-antenna > $(SIGNOFF_LOGS)/strict_antenna_$(ECO_NAME).log 2>&1 & eco_antenna=$$!; \
	for check in $(OWN_CHECKS); do \
	  phase "$$check"; heavy $(MAKE) -j2 $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	phase "sign-off reims_tts"; wait $$release_run || status=1; cat $(SIGNOFF_LOGS)/reims_tts.log; \
	phase "$(ECO_NAME): strict-antenna"; \
	wait $$eco_antenna || { echo "own check failed: $(ECO_NAME) strict-antenna"; status=1; }; \
	tail -n 3 $(SIGNOFF_LOGS)/strict_antenna_$(ECO_NAME).log; \
	\
	phase "2: sign-off reims_tts_$(ECO_NAME), strict antenna count of the release, own checks"; \
	dry_seconds=$(SIGNOFF_DRY_RUN_SECONDS) heavy signoff run signoff/reims_tts_$(ECO_NAME).toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS) \
	  > $(SIGNOFF_LOGS)/reims_tts_$(ECO_NAME).log 2>&1 & eco_run=$$!; \
	dry_seconds=$(SIGNOFF_DRY_RUN_SECONDS) heavy $(MAKE) strict-antenna > $(SIGNOFF_LOGS)/strict_antenna.log 2>&1 & release_antenna=$$!; \
	$(MAKE) eco-checks || status=1; \
	phase "ir-drop"; \
	heavy $(MAKE) ir-drop ir-maps FUNC_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl || { echo "own check failed: ir-drop"; status=1; }; \
	phase "views"; heavy $(MAKE) views-check || { echo "own check failed: views"; status=1; }; \
	phase "timing-summary"; heavy $(MAKE) timing-summary || { echo "own check failed: timing-summary"; status=1; }; \
	phase "power-table"; heavy $(MAKE) power-table || { echo "own check failed: power-table"; status=1; }; \
	phase "sign-off reims_tts_$(ECO_NAME)"; wait $$eco_run || status=1; cat $(SIGNOFF_LOGS)/reims_tts_$(ECO_NAME).log; \
	phase "strict-antenna"; wait $$release_antenna || { echo "own check failed: strict-antenna"; status=1; }; \
	tail -n 3 $(SIGNOFF_LOGS)/strict_antenna.log; \
	\
	phase "3: drop analysis, views and timing summary of the stamp"; \
	$(MAKE) eco-after-signoff || status=1; \
	finish

# The revision stage: the patched copy, its synthesis and the ECO on the
# routed layout of this build. The own checks and views of the stamped
# layout reuse the release's rules in a make of their own on the stage's
# build folder, in which its layout files count as made. The scan chains
# are the release's, which the ECO keeps.
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_TEST_PATCHES := $(filter-out eco/$(ECO_NAME)/rtl.patch,$(ECO_PATCHES))
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/tests/*.py tests/cases/*.json constraints/*.sdc))
ECO_REVISION_FILE := $(ECO_DIR)/revision.txt
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/reims_tts_$(ECO_NAME)
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO_SETTINGS = BUILD=$(ECO_DIR) SIM_CHAINS=$(BUILD)/place/scan_chains.txt SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  FUNC_ACTIVITY=$(ECO_SIGNOFF_OUT)/activity/activity.tcl LAYOUT_IMAGE=runs/layout_$(ECO_NAME).png \
  TIMING_SUMMARY=runs/timing_summary_$(ECO_NAME).rst
ECO_BUILD_MAKE = $(MAKE) $(ECO_SETTINGS) -o $(ECO_DEF)
ECO_CHECK_MAKE = $(MAKE) $(ECO_SETTINGS) -o $(ECO_DEF) -o $(ECO_DIR)/route/reims_tts.odb -o $(ECO_DIR)/gds/reims_tts.gds
ECO_OWN_CHECKS ?= check-outline check-signal-layers clock-check scan-sim capture-sim reset-sim tm2-spacing fill-space \
  pads-gds

.PHONY: eco-source eco-source-tests eco-layout eco-checks FORCE
eco-source: $(ECO_DESIGN)
$(ECO_DESIGN): scripts/eco_source.sh $(ECO_PATCHES) $(ECO_SOURCES) $(ECO_REVISION_FILE)
	REVISION=$(REVISION) scripts/eco_source.sh $(ECO_NAME) $(ECO_DIR)

# Rewritten only when REVISION differs from the value in it, so that a new
# value makes the copy and the layout again
$(ECO_REVISION_FILE): FORCE
	@mkdir -p $(@D); [ "$$(cat $@ 2> /dev/null)" = "$(REVISION)" ] || echo "$(REVISION)" > $@
FORCE:

# The copy with the test patches alone, on the release RTL. The value file
# is removed so that the next eco-source makes the whole copy again.
eco-source-tests:
	REVISION=$(REVISION) scripts/eco_source.sh $(ECO_NAME) $(ECO_DIR) $(ECO_TEST_PATCHES)
	rm -f $(ECO_REVISION_FILE)

# Every testbench run on the patched copy in the simulator (ECO_BENCH_TESTS
# narrows the list), the model's tests on the patched model, and the
# patched testbench on the release RTL, where one run must fail by the
# reply check alone
ECO_BENCH_DIR ?= $(BUILD)/eco/bench
ECO_BENCH_TESTS ?=
.PHONY: eco-bench eco-bench-fault eco-model
eco-bench: $(ECO_DESIGN)
	tools/eco_bench.sh $(ECO_DIR) $(ECO_BENCH_DIR)/$(ECO_NAME) $(ECO_BENCH_TESTS)

eco-bench-fault:
	REVISION=$(REVISION) tools/eco_bench_fault.sh $(ECO_BENCH_DIR)/release scan_shift

eco-model: $(ECO_DESIGN)
	PYTHONPATH=$(ECO_DIR) python3 -m pytest -q -p no:cacheprovider $(ECO_DIR)/model/tests

# The edge-case testbench in the simulator. Every run of its [[extra_bench]]
# entry must pass on rtl/, and each run that shows a release's fault must
# fail by the bench's own checks on that release's RTL: release 2.0 (commit
# ead538f) for the first six, release 2.1 (commit 319c1ed) for
# empty_mask_run, release 2.2 (commit 8737595) for
# write_adds_destination, empty_copy_repair and write_same_value, the
# first release 2.3 RTL (commit c53202e) for write_one_copy and
# write_inserts_entry, and the release 2.3 RTL of commit c2fd601 for
# write_full_ring_insert, write_full_ring_eight and write_pace_marks.
# write_read_ahead and write_ring_slots guard the handling of a write to an
# entry read ahead and pass on release 2.1, write_ring_inserts guards the
# insertion of an entry passed over at every ring place and slot and passes
# on release 2.3, and reply_behind_frame and write_after_start are held to
# the faults of edge-cases-faults. A time-out or a run that does
# not build counts as not failed. Both sweep every point by default.
EDGE_CASES_DIR ?= $(BUILD)/edge_cases
EDGE_CASES_ARGS ?= +sweep=full
EDGE_CASES_2_0 := reload_waiting_frame stop_waiting_frame cut_multicast_sending cut_multicast_waiting rx_er_preamble \
  table_write_reset
EDGE_CASES_2_1 := empty_mask_run
EDGE_CASES_2_2 := write_adds_destination empty_copy_repair write_same_value
EDGE_CASES_2_3 := write_one_copy write_inserts_entry
EDGE_CASES_2_4 := write_full_ring_insert write_full_ring_eight write_pace_marks
.PHONY: edge-cases edge-cases-release-fault
edge-cases:
	EDGE_CASES_ARGS="$(EDGE_CASES_ARGS)" tools/edge_cases_sim.sh $(EDGE_CASES_DIR)/current design.json

edge-cases-release-fault:
	EDGE_CASES_ARGS="$(EDGE_CASES_ARGS)" scripts/edge_cases_release_fault.sh $(EDGE_CASES_DIR)/release_2_0 ead538f $(EDGE_CASES_2_0)
	EDGE_CASES_ARGS="$(EDGE_CASES_ARGS)" scripts/edge_cases_release_fault.sh $(EDGE_CASES_DIR)/release_2_1 319c1ed $(EDGE_CASES_2_1)
	EDGE_CASES_ARGS="$(EDGE_CASES_ARGS)" scripts/edge_cases_release_fault.sh $(EDGE_CASES_DIR)/release_2_2 8737595 $(EDGE_CASES_2_2)
	EDGE_CASES_ARGS="$(EDGE_CASES_ARGS)" scripts/edge_cases_release_fault.sh $(EDGE_CASES_DIR)/release_2_3 c53202e $(EDGE_CASES_2_3)
	EDGE_CASES_ARGS="$(EDGE_CASES_ARGS)" scripts/edge_cases_release_fault.sh $(EDGE_CASES_DIR)/release_2_3_c2fd601 c2fd601 $(EDGE_CASES_2_4)

# Every fault of tests/cases/edge_faults/faults.txt, each a one-line change
# of a copy of rtl/, must fail its edge-case run by the bench's own checks
EDGE_FAULTS_ARGS ?=
EDGE_FAULTS ?= tests/cases/edge_faults/faults.txt
EDGE_FAULTS_DIR ?= $(EDGE_CASES_DIR)/faults
.PHONY: edge-cases-faults
edge-cases-faults:
	EDGE_CASES_ARGS="$(EDGE_FAULTS_ARGS)" scripts/edge_cases_faults.sh $(EDGE_FAULTS_DIR) $(EDGE_FAULTS)

# Routed database, routed timing, the filled GDS, its picture and a
# close-up of the new cells
ECO_IMAGE ?= runs/eco_$(ECO_NAME)_cells.png
eco-layout: $(ECO_DESIGN)
	$(MAKE) eco-synth eco-route
	@# The stage's make takes its DEF as old (-o), so a database or GDS
	@# older than a new DEF would count as made: remove them first.
	@for made in $(ECO_DIR)/route/reims_tts.odb $(ECO_DIR)/gds/reims_tts.gds; do \
	  if [ -e $$made ] && [ $(ECO_DEF) -nt $$made ]; then echo "eco: $$made is older than the stage's DEF, made again"; rm -f $$made; fi; \
	done
	$(ECO_BUILD_MAKE) export-db routed-timing gds layout-image
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_image.py -rd gds_file=$(ECO_DIR)/gds/reims_tts_unfilled.gds \
	  -rd changes_file=$(ECO_DIR)/route/eco_changes.txt -rd image_file=$(ECO_DIR)/gds/eco_cells.png
	magick $(ECO_DIR)/gds/eco_cells.png -resize 500x500 -colors 32 $(ECO_IMAGE)

# The release's own checks on the stamped layout. The floorplan check reads
# the routed DEF, since the ECO has no placed one, and counts utilization
# from the release's placed DEF, which is the stamp's placement (the tree,
# the routing repairs and the stamp's cells come after it). make signoff
# runs the stamp's strict antenna count beside the release's sign-off run.
eco-checks:
	@$(HEAVY); \
	status=0; \
	echo "=== $$(date +%T) $(ECO_NAME): check-floorplan"; \
	heavy python3 scripts/check_floorplan.py --def $(ECO_DEF) --placed-def $(BUILD)/place/reims_tts.def \
	  --pads doc/pads.csv --settings flow/settings.tcl \
	  --chains $(BUILD)/place/scan_chains.txt || { echo "own check failed: $(ECO_NAME) check-floorplan"; status=1; }; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "=== $$(date +%T) $(ECO_NAME): $$check"; \
	  heavy $(ECO_CHECK_MAKE) -j2 $$check || { echo "own check failed: $(ECO_NAME) $$check"; status=1; }; \
	done; \
	exit $$status

# After the stamp's sign-off run: drop analysis on its workload, the views
# of the stamped layout with their read-back, and its timing summary
.PHONY: eco-after-signoff
eco-after-signoff:
	@$(HEAVY); \
	status=0; \
	echo "=== $$(date +%T) $(ECO_NAME): ir-drop"; \
	heavy $(ECO_CHECK_MAKE) ir-drop ir-maps || { echo "own check failed: $(ECO_NAME) ir-drop"; status=1; }; \
	echo "=== $$(date +%T) $(ECO_NAME): views"; \
	heavy $(ECO_CHECK_MAKE) views-check || { echo "own check failed: $(ECO_NAME) views"; status=1; }; \
	echo "=== $$(date +%T) $(ECO_NAME): timing-summary"; \
	heavy $(ECO_CHECK_MAKE) timing-summary || { echo "own check failed: $(ECO_NAME) timing-summary"; status=1; }; \
	echo "=== $$(date +%T) $(ECO_NAME): power-table"; \
	heavy $(ECO_CHECK_MAKE) power-table POWER_TABLE=runs/power_$(ECO_NAME).rst POWER_TITLE="Release 2.3 with revision $(REVISION)" \
	  POWER_SOURCE="the power check of make signoff, configuration reims_tts_$(ECO_NAME)" \
	  || { echo "own check failed: $(ECO_NAME) power-table"; status=1; }; \
	echo "=== $$(date +%T) $(ECO_NAME): drop maps into runs/"; \
	for mode in func shift; do \
	  heavy cp $(ECO_DIR)/power_check/ir_$$mode.png runs/ir_$$mode.png || { echo "own check failed: $(ECO_NAME) ir map $$mode"; status=1; }; \
	done; \
	exit $$status
