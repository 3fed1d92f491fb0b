# Pune-LFE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build/lfe
CAM_DEPTH ?= 96
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMP := scripts/stamp

include tools/tools.mk
-include tools/pnr.mk
-include tools/sim.mk

.PHONY: all synth equivalence early floorplan place cts scan_hold route_trial route clock_balance scan_repair timing_repair \
	slew_sizing port_hold hole_fill final handoff FORCE

all: synth equivalence route_trial

# Synthesis
$(BUILD)/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(RTL) constraints/lfe_func.sdc $(SYNTHESIS_INPUTS) \
		CAM_DEPTH=$(CAM_DEPTH) PDK_ROOT=$(PDK_ROOT) "TOOL=$(SYNTHESIS_VERSION)"

$(BUILD)/synth/lfe.v: $(BUILD)/synth/inputs.sha256
	$(call run_synthesis,$(@D))

synth: $(BUILD)/synth/lfe.v

# Equivalence of a netlist with the RTL
# Give EQUIV_NETLIST and EQUIV_FOLDER to prove a netlist of a later stage.
EQUIV_NETLIST ?= $(BUILD)/synth/lfe.v
EQUIV_FOLDER ?= $(BUILD)/equivalence

$(EQUIV_FOLDER).sha256: $(EQUIV_NETLIST) $(BUILD)/synth/lfe.v FORCE
	@$(STAMP) $@ $(EQUIV_NETLIST) $(BUILD)/synth/lfe.v $(RTL) $(EQUIVALENCE_INPUTS) \
		CAM_DEPTH=$(CAM_DEPTH) PDK_ROOT=$(PDK_ROOT) "TOOL=$(EQUIVALENCE_VERSION)"

$(EQUIV_FOLDER)/verdict: $(EQUIV_FOLDER).sha256
	$(call prove_equal,$(EQUIV_NETLIST),$(EQUIV_FOLDER))

equivalence: $(EQUIV_FOLDER)/verdict

# Early sign-off of constraints and taps
# Give EARLY_INPUT a DEF of a placed stage; the synthesized netlist is the default.
EARLY_INPUT ?= $(BUILD)/synth/lfe.v

early: $(EARLY_INPUT)
	signoff run signoff/lfe.toml --early $(EARLY_INPUT)

# Layout stages
# Each stage runs flow/STAGE.tcl through run_layout_stage of tools/pnr.mk and writes $(BUILD)/STAGE/lfe.odb. A
# stage reads the output of the stage before, unless tools/pnr.mk names another input (place_input, say) for a
# step of its own in between. Flow files that are no step script count as inputs of every stage.
ifndef run_layout_stage
run_layout_stage = $(error tools/pnr.mk defines no run_layout_stage)
endif
FLOW_STEPS := kit rules floorplan pdn place cts scan_hold route_trial route clock_balance scan_repair timing_repair \
	slew_sizing port_hold hole_fill final
FLOW_COMMON = $(filter-out $(FLOW_STEPS:%=flow/%.tcl),$(wildcard flow/*))
floorplan_input ?= $(BUILD)/synth/lfe.v
place_input ?= $(BUILD)/floorplan/lfe.odb
cts_input ?= $(BUILD)/place/lfe.odb
route_trial_input ?= $(BUILD)/cts/lfe.odb
scan_hold_input ?= $(BUILD)/cts/lfe.odb
route_input ?= $(BUILD)/scan_hold/lfe.odb
clock_balance_input ?= $(BUILD)/route/lfe.odb
scan_repair_input ?= $(BUILD)/clock_balance/lfe.odb
timing_repair_input ?= $(BUILD)/scan_repair/lfe.odb
slew_sizing_input ?= $(BUILD)/timing_repair/lfe.odb
port_hold_input ?= $(BUILD)/slew_sizing/lfe.odb
hole_fill_input ?= $(BUILD)/port_hold/lfe.odb
final_input ?= $(BUILD)/hole_fill/lfe.odb
# Scripts that a stage runs besides its own
hole_fill_scripts := scripts/find_metal_holes.py

# The set-up's rule files are sourced by the stages, so their content counts as an input of every stage.
RULE_FILES := $(addprefix $(BUILD)/rules/,reserved_tracks.tcl padding.tcl clock_trunk.tcl)

define layout_stage
$(BUILD)/$(1)/inputs.sha256: $$($(1)_input) $(BUILD)/rules/done FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ flow/$(1).tcl $$(FLOW_COMMON) $$($(1)_input) constraints/lfe_func.sdc constraints/lfe_scan_shift.sdc \
		$$(RULE_FILES) $$($(1)_scripts) $$(LAYOUT_TOOL_INPUTS)

$(BUILD)/$(1)/lfe.odb: $(BUILD)/$(1)/inputs.sha256
	$$(call run_layout_stage,$(1),$$($(1)_input))

$(1): $(BUILD)/$(1)/lfe.odb
endef

$(foreach stage,floorplan place cts scan_hold route_trial route clock_balance scan_repair timing_repair slew_sizing port_hold \
	hole_fill final,$(eval $(call layout_stage,$(stage))))

# GDS of the routed block
# The cells and the macro are merged from the kit's own layouts.
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
GDS_LEFS := $(KIT_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef,$(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef,$(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
GDS_CELLS := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds,$(KIT_LIBS)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(BUILD)/final/lfe.gds: $(BUILD)/final/lfe.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/final/lfe.def $(GDS_LEFS) $(GDS_CELLS) lfe $@

final: $(BUILD)/final/lfe.gds

# Parasitics of the routed block
# openroad extracts the final DEF with the kit's rules of each corner and the via resistances of the settings, as
# sign-off does. The clock report of the routed block and the hand-off read these files.
PARASITICS := $(BUILD)/parasitics

$(PARASITICS)/%.spef: $(BUILD)/final/lfe.odb scripts/extract_parasitics.tcl flow/settings.tcl
	@mkdir -p $(@D)
	EXTRACT_CORNER=$* $(OPENROAD) scripts/extract_parasitics.tcl 2>&1 | tee $(PARASITICS)/$*.log

.PHONY: parasitics
parasitics: $(addprefix $(PARASITICS)/,$(addsuffix .spef,slow typical fast))

# Hand-off views
# flow/handoff.tcl writes each corner's timing models of both modes from the routed block and the extracted SPEF,
# one corner and mode a session, through run_handoff_corner of tools/pnr.mk, and in the typical functional session
# the netlists and the pins of the abstract. The functional models then get the reset bounds. The abstract's
# obstructions are drawn from the GDS, the constraints are rewritten to stand alone, and the rule scripts are
# copied with what they read. The manifest is written once every check and bad case has run.
ifndef run_handoff_corner
run_handoff_corner = $(error tools/pnr.mk defines no run_handoff_corner)
endif
FLOW_STEPS += handoff
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func scan_shift
CORNER_NAME_slow := ss_100C_1v60
CORNER_NAME_typical := tt_025C_1v80
CORNER_NAME_fast := ff_n40C_1v95
OPENROAD := openroad -exit -no_splash -threads 4
STA := sta -exit -threads 4
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
MACRO_LEF := $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
ABSTRACT_INPUTS := --tech-lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef --macro-lef $(MACRO_LEF) \
	--reserved-rules $(BUILD)/rules/reserved_tracks.tcl
RULE_SCRIPTS := flow/rules.tcl flow/settings.tcl flow/kit.tcl tools/pnr_hooks.tcl scripts/check_rules.tcl

$(HANDOFF_WORK)/inputs.sha256: $(BUILD)/final/lfe.gds FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/handoff.tcl $(FLOW_COMMON) $(BUILD)/final/lfe.odb constraints/lfe_func.sdc \
		constraints/lfe_scan_shift.sdc scripts/reset_bound_arcs.py $(LAYOUT_TOOL_INPUTS)

# Write the timing views, the netlists and the pins
# The functional model of each corner is written to the work folder, and its reset arcs are written again from
# the bounds that its session measured.
$(HANDOFF_WORK)/views.done: $(HANDOFF_WORK)/inputs.sha256 $(HANDOFF_CORNERS:%=$(PARASITICS)/%.spef)
	$(call run_handoff_corner,slow,func)
	$(call run_handoff_corner,slow,scan_shift)
	$(call run_handoff_corner,typical,func)
	$(call run_handoff_corner,typical,scan_shift)
	$(call run_handoff_corner,fast,func)
	$(call run_handoff_corner,fast,scan_shift)
	for corner in $(foreach corner,$(HANDOFF_CORNERS),$(CORNER_NAME_$(corner))); do \
		python3 scripts/reset_bound_arcs.py $(HANDOFF_WORK)/lfe_$${corner}_writer.lib \
			$(HANDOFF_WORK)/reset_bounds_$${corner}.txt $(HANDOFF)/lfe_$${corner}.lib; \
	done
	touch $@

# Copy the layout and the routed block
$(HANDOFF)/lfe.gds: $(BUILD)/final/lfe.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lfe.def: $(BUILD)/final/lfe.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/lfe.def $@

# Draw the abstract's obstructions from the GDS
$(HANDOFF)/lfe.lef: $(HANDOFF_WORK)/views.done $(HANDOFF)/lfe.gds $(HANDOFF)/lfe.def scripts/lef_abstract.py
	$(PYTHON_EXE) scripts/lef_abstract.py $(HANDOFF_WORK)/lfe_pins.lef $(HANDOFF)/lfe.gds $(HANDOFF)/lfe.def $@ \
		$(ABSTRACT_INPUTS) --cell-lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef 2>&1 | tee $(HANDOFF_WORK)/lef_abstract.log

# Write the standalone constraints of both modes and time the block with them
$(HANDOFF)/lfe_func_standalone.sdc $(HANDOFF)/lfe_scan_shift_standalone.sdc &: $(HANDOFF_WORK)/views.done \
		scripts/standalone_sdc.tcl constraints/lfe_func.sdc constraints/lfe_scan_shift.sdc
	STANDALONE_VIEWS=$(HANDOFF) STANDALONE_WORK=$(HANDOFF_WORK)/standalone_sdc $(OPENROAD) scripts/standalone_sdc.tcl \
		2>&1 | tee $(HANDOFF_WORK)/standalone_sdc.log

# Copy the rule scripts with the rules and macro views that they read
$(HANDOFF_WORK)/rules.done: $(RULE_SCRIPTS) $(BUILD)/rules/done $(BUILD)/kit/done
	rm -rf $(HANDOFF)/rules
	mkdir -p $(HANDOFF)/rules/flow $(HANDOFF)/rules/tools $(HANDOFF)/rules/scripts $(HANDOFF)/rules/rules \
		$(HANDOFF)/rules/kit
	cp flow/rules.tcl flow/settings.tcl flow/kit.tcl $(HANDOFF)/rules/flow/
	cp tools/pnr_hooks.tcl $(HANDOFF)/rules/tools/
	cp scripts/check_rules.tcl $(HANDOFF)/rules/scripts/
	cp $(BUILD)/rules/reserved_tracks.tcl $(BUILD)/rules/padding.tcl $(BUILD)/rules/clock_trunk.tcl \
		$(HANDOFF)/rules/rules/
	cp $(MACRO_LEF) $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(HANDOFF)/rules/kit/
	touch $@

# Check the timing views of each corner against the flat block with its SPEF
# The functional check also holds the model's clock latency to the insertion of the clock report, which reads
# the same SPEF.
$(HANDOFF_WORK)/timing_abstract_func_%.ok: $(HANDOFF_WORK)/views.done $(HANDOFF)/lfe_func_standalone.sdc \
		scripts/check_timing_abstract.tcl $(BUILD)/final/clock_report.ok
	CHECK_MODE=func CHECK_CORNER=$* CHECK_VIEWS=$(HANDOFF) CHECK_WORK=$(HANDOFF_WORK)/abstract_check \
		CHECK_CLOCK_REPORT=$(BUILD)/final/clock_report_$*.txt $(STA) scripts/check_timing_abstract.tcl 2>&1 \
		| tee $(HANDOFF_WORK)/timing_abstract_func_$*.log
	touch $@

$(HANDOFF_WORK)/timing_abstract_scan_shift_%.ok: $(HANDOFF_WORK)/views.done $(HANDOFF)/lfe_scan_shift_standalone.sdc \
		scripts/check_timing_abstract.tcl
	CHECK_MODE=scan_shift CHECK_CORNER=$* CHECK_VIEWS=$(HANDOFF) CHECK_WORK=$(HANDOFF_WORK)/abstract_check $(STA) \
		scripts/check_timing_abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/timing_abstract_scan_shift_$*.log
	touch $@

# Check the LEF abstract against the DEF and the GDS
$(HANDOFF_WORK)/lef_abstract.ok: $(HANDOFF)/lfe.lef scripts/check_lef_abstract.py
	$(PYTHON_EXE) scripts/check_lef_abstract.py $< $(HANDOFF)/lfe.def $(HANDOFF)/lfe.gds $(ABSTRACT_INPUTS) \
		2>&1 | tee $(HANDOFF_WORK)/lef_abstract_check.log
	touch $@

# Run the rule scripts from a copy of their folder
# The set-up must write the copied rules again from the kit, and the check must pass on the DEF with the
# standalone constraints, in the layout tool's session as in the flow and in openroad as a chip flow runs it, with
# the same lines from both.
RULES_RUN := $(abspath $(HANDOFF_WORK))/rules_run

$(HANDOFF_WORK)/rules.ok: $(HANDOFF_WORK)/rules.done $(HANDOFF)/lfe.def $(HANDOFF)/lfe_func_standalone.sdc
	rm -rf $(RULES_RUN)
	cp -r $(HANDOFF)/rules $(RULES_RUN)
	cd $(RULES_RUN) && PNR_DIR=$(RULES_RUN)/setup $(OPENROAD) flow/rules.tcl 2>&1 | tee $(RULES_RUN)/setup.log
	for rule in reserved_tracks padding clock_trunk; do \
		cmp $(HANDOFF)/rules/rules/$$rule.tcl $(RULES_RUN)/setup/rules/$$rule.tcl; \
	done
	@echo "handoff: the set-up wrote the copied rules again"
	cd $(RULES_RUN) && PNR_DIR=. PNR_SDC=$(abspath $(HANDOFF))/lfe_func_standalone.sdc \
		CHECK_DESIGN=$(abspath $(HANDOFF))/lfe.def $(PNR) scripts/check_rules.tcl 2>&1 | tee $(RULES_RUN)/check.log
	cd $(RULES_RUN) && PNR_DIR=. PNR_SDC=$(abspath $(HANDOFF))/lfe_func_standalone.sdc \
		CHECK_DESIGN=$(abspath $(HANDOFF))/lfe.def $(OPENROAD) scripts/check_rules.tcl 2>&1 \
		| tee $(RULES_RUN)/check_openroad.log
	grep -q "^rule check: PASS$$" $(RULES_RUN)/check_openroad.log
	diff <(grep "^rule check:" $(RULES_RUN)/check.log) <(grep "^rule check:" $(RULES_RUN)/check_openroad.log)
	@echo "handoff: the rule check gave the same lines in openroad"
	touch $@

HANDOFF_VIEWS := $(HANDOFF)/lfe.gds $(HANDOFF)/lfe.def $(HANDOFF)/lfe.lef $(HANDOFF_WORK)/views.done \
	$(HANDOFF)/lfe_func_standalone.sdc $(HANDOFF_WORK)/rules.done
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/timing_abstract_$(mode)_%.ok)) \
	$(HANDOFF_WORK)/lef_abstract.ok $(HANDOFF_WORK)/rules.ok

# Bad inputs that the hand-off checks must refuse
# Run $(2) on bad case $(1), which must fail with lines that match $(4); the log is $(3).
define expect_refusal
@echo "handoff: $(1) must fail"
@if $(2) > $(3) 2>&1; then echo "handoff: $(1) passed, see $(3)" >&2; exit 1; fi
@grep -E -m 5 "$(4)" $(3) || { echo "handoff: $(1) failed without the expected finding, see $(3)" >&2; exit 1; }
endef
BAD := $(HANDOFF_WORK)/bad

HANDOFF_CASES := tests/cases/abstract_setup_shifted.py tests/cases/clock_report_other_extraction.py \
	tests/cases/standalone_budget_without_latency.sed \
	tests/cases/lef_abstract_obstruction_on_track.sed tests/cases/lef_abstract_pin_moved.py \
	tests/cases/lef_abstract_obstruction_removed.py tests/cases/lef_abstract_wire_on_track.py \
	tests/cases/handoff_missing_views.txt scripts/handoff_manifest.py scripts/lef_abstract.py

.PHONY: handoff-selftest
handoff-selftest: $(HANDOFF_WORK)/selftest.ok

$(HANDOFF_WORK)/selftest.ok: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_CASES)
	rm -rf $(BAD)
	mkdir -p $(BAD)
	python3 tests/cases/abstract_setup_shifted.py $(HANDOFF)/lfe_ss_100C_1v60.lib $(BAD)/setup_shifted.lib
	$(call expect_refusal,the slow timing view with a setup arc 100 ps late,CHECK_CORNER=slow CHECK_VIEWS=$(HANDOFF) \
		CHECK_ABSTRACT=$(BAD)/setup_shifted.lib CHECK_WORK=$(BAD)/abstract_check $(STA) \
		scripts/check_timing_abstract.tcl,$(BAD)/setup_shifted.log,^  desc_valid setup: slack)
	python3 tests/cases/abstract_setup_shifted.py $(HANDOFF)/lfe_ss_100C_1v60.lib $(BAD)/reset_shifted.lib rst_n
	$(call expect_refusal,the slow timing view with the rst_n bound 100 ps late,CHECK_CORNER=slow \
		CHECK_VIEWS=$(HANDOFF) CHECK_ABSTRACT=$(BAD)/reset_shifted.lib CHECK_WORK=$(BAD)/abstract_check $(STA) \
		scripts/check_timing_abstract.tcl,$(BAD)/reset_shifted.log,^  rst_n setup: slack)
	python3 tests/cases/abstract_setup_shifted.py $(HANDOFF)/lfe_scan_shift_ss_100C_1v60.lib \
		$(BAD)/scan_shift_shifted.lib "scan_in[0]"
	$(call expect_refusal,the slow scan shift view with a scan input setup arc 100 ps late,CHECK_MODE=scan_shift \
		CHECK_CORNER=slow CHECK_VIEWS=$(HANDOFF) CHECK_ABSTRACT=$(BAD)/scan_shift_shifted.lib \
		CHECK_WORK=$(BAD)/abstract_check $(STA) scripts/check_timing_abstract.tcl,$(BAD)/scan_shift_shifted.log,^  scan_in\[0\] setup: slack)
	python3 tests/cases/clock_report_other_extraction.py $(BUILD)/final/clock_report_slow.txt \
		$(HANDOFF)/lfe_tt_025C_1v80.spef $(BAD)/clock_report_slow.txt
	$(call expect_refusal,a slow clock report on other parasitics with insertion 100 ps late,CHECK_CORNER=slow \
		CHECK_VIEWS=$(HANDOFF) CHECK_CLOCK_REPORT=$(BAD)/clock_report_slow.txt CHECK_WORK=$(BAD)/abstract_check \
		$(STA) scripts/check_timing_abstract.tcl,$(BAD)/clock_report.log,^  clock clk insertion from the pin)
	@grep -m 1 "^  the clock report read .*, not the hand-off SPEF" $(BAD)/clock_report.log || { \
		echo "handoff: the clock report on other parasitics was not refused for them, see $(BAD)/clock_report.log" >&2; \
		exit 1; }
	sed -f tests/cases/standalone_budget_without_latency.sed $(HANDOFF)/lfe_func_standalone.sdc \
		> $(BAD)/budget_without_latency.sdc
	$(call expect_refusal,standalone constraints with a budget without its clock arrival,STANDALONE_STEP=prove \
		STANDALONE_MODE=func STANDALONE_CORNER=slow STANDALONE_VIEWS=$(HANDOFF) \
		STANDALONE_WORK=$(HANDOFF_WORK)/standalone_sdc STANDALONE_PROVE_SDC=$(BAD)/budget_without_latency.sdc \
		$(OPENROAD) scripts/standalone_sdc.tcl,$(BAD)/budget_without_latency.log,^standalone sdc: (port desc_.* MISS|func at slow.* [1-9][0-9]* differ))
	sed -f tests/cases/lef_abstract_obstruction_on_track.sed $(HANDOFF)/lfe.lef > $(BAD)/obstruction_on_track.lef
	$(call expect_refusal,an abstract with an obstruction on the reserved tracks,$(PYTHON_EXE) \
		scripts/check_lef_abstract.py $(BAD)/obstruction_on_track.lef $(HANDOFF)/lfe.def $(HANDOFF)/lfe.gds \
		$(ABSTRACT_INPUTS),$(BAD)/obstruction_on_track.log,FAIL reserved_tracks|obstruction in a reserved corridor)
	python3 tests/cases/lef_abstract_pin_moved.py $(HANDOFF)/lfe.lef $(BAD)/pin_moved.lef
	$(call expect_refusal,an abstract with a pin moved,$(PYTHON_EXE) scripts/check_lef_abstract.py \
		$(BAD)/pin_moved.lef $(HANDOFF)/lfe.def $(HANDOFF)/lfe.gds $(ABSTRACT_INPUTS),$(BAD)/pin_moved.log,FAIL pins|pin: )
	$(PYTHON_EXE) tests/cases/lef_abstract_obstruction_removed.py $(HANDOFF)/lfe.lef $(HANDOFF)/lfe.gds \
		$(BAD)/obstruction_removed.lef met3
	$(call expect_refusal,an abstract with an obstruction taken out,$(PYTHON_EXE) scripts/check_lef_abstract.py \
		$(BAD)/obstruction_removed.lef $(HANDOFF)/lfe.def $(HANDOFF)/lfe.gds $(ABSTRACT_INPUTS),$(BAD)/obstruction_removed.log,FAIL cover_met3|met3 shape not covered)
	$(PYTHON_EXE) tests/cases/lef_abstract_wire_on_track.py $(BUILD)/rules/reserved_tracks.tcl $(HANDOFF)/lfe.gds \
		$(BAD)/wire_on_track.gds
	$(call expect_refusal,a block with a met4 wire on a reserved track against its abstract,$(PYTHON_EXE) \
		scripts/check_lef_abstract.py $(HANDOFF)/lfe.lef $(HANDOFF)/lfe.def $(BAD)/wire_on_track.gds \
		$(ABSTRACT_INPUTS),$(BAD)/wire_on_track_check.log,FAIL cover_met4|met4 shape not covered)
	$(call expect_refusal,an abstract drawn from a block with a met4 wire on a reserved track,$(PYTHON_EXE) \
		scripts/lef_abstract.py $(HANDOFF_WORK)/lfe_pins.lef $(BAD)/wire_on_track.gds $(HANDOFF)/lfe.def \
		$(BAD)/wire_on_track.lef $(ABSTRACT_INPUTS),$(BAD)/wire_on_track_abstract.log,in the opening of a reserved track)
	cp -as $(abspath $(HANDOFF)) $(BAD)/views
	rm -f $(BAD)/views/manifest.csv $(addprefix $(BAD)/views/,$(shell grep -v '^#' tests/cases/handoff_missing_views.txt))
	$(call expect_refusal,a hand-off folder with views missing,python3 scripts/handoff_manifest.py $(BAD)/views \
		$(BAD)/manifest.csv,$(BAD)/missing_views.log,missing view)
	@echo "handoff: every bad case was refused"
	touch $@

# Checks of the views alone
.PHONY: handoff-checks
handoff-checks: $(HANDOFF_CHECKS)

# Write the manifest of the checked views
# The stamps of the stages that built the block show whether its sources are those of the commit.
BLOCK_STAMPS := $(foreach stage,synth kit rules floorplan pdn place cts scan_hold route clock_balance scan_repair \
	timing_repair slew_sizing port_hold hole_fill final,$(BUILD)/$(stage)/inputs.sha256)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) handoff-selftest
	python3 scripts/handoff_manifest.py $(HANDOFF) --stamps $(BLOCK_STAMPS)
	du -ah $(HANDOFF) | sort -k2

FORCE:

# Continuous integration
# The function checks need only the sources, and so do the internal checks with their bad cases. The layout part
# runs the flow through placement, proves the placed netlist equal to the RTL, runs early sign-off on the placed
# design, holds it to the floorplan and scan targets, and runs the four-state check.
.PHONY: ci ci-function ci-internal ci-layout place-equivalence place-early
CI_STEPS := tools-present ci-function internal internal-selftest bench-selftest check-floorplan place-equivalence \
	place-early layout-check-cases check-apb-clears xprop xprop-selftest scan-shift-place

ci: tools-present ci-function ci-internal ci-layout
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-function:
	signoff run signoff/lfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-internal: internal internal-selftest bench-selftest

place-equivalence: $(BUILD)/place/lfe.odb
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(BUILD)/place/lfe.v EQUIV_FOLDER=$(BUILD)/equivalence_place

place-early: $(BUILD)/place/lfe.odb
	signoff run signoff/lfe.toml --early $(BUILD)/place/lfe.def

ci-layout: check-floorplan place-equivalence place-early layout-check-cases check-apb-clears xprop xprop-selftest scan-shift-place

# APB handshake clears in a netlist, and the bad case that must fail
APB_NETLIST ?= $(BUILD)/place/lfe.v

.PHONY: check-apb-clears
check-apb-clears: $(APB_NETLIST)
	tclsh scripts/check_apb_clears.tcl $(APB_NETLIST)
	sed -f tests/cases/apb_clear_async_request.sed $(APB_NETLIST) > $(BUILD)/apb_clear_bad.v
	! tclsh scripts/check_apb_clears.tcl $(BUILD)/apb_clear_bad.v
	@echo "apb clears: the bad case was refused"

# Scan shift through the chains of the placed netlist
.PHONY: scan-shift-place
scan-shift-place: $(BUILD)/place/lfe.odb
	$(MAKE) --no-print-directory scan-shift scan-shift-selftest SCAN_NETLIST=$(BUILD)/place/lfe.v

# Clock tree budget at ss from the leaf cells' places on a routed block
BUDGET_DESIGN ?= $(BUILD)/final/lfe.odb

.PHONY: clock-budget
clock-budget: $(BUDGET_DESIGN)
	$(call run_layout_check,scripts/clock_leaf_cells.tcl,CHECK_DESIGN=$(BUDGET_DESIGN) LEAF_FILE=$(BUILD)/clock_leaf_cells.txt)
	python3 scripts/clock_budget.py $(BUILD)/clock_leaf_cells.txt $(CELL_LIB)

# Clock tree figures of the tree stage and the routed block
# Each database and corner gets its log beside the database, with one "clock figures: NAME VALUE" line for each
# figure. The databases are read as they stand, so you build them first (make final). Give CHECK_DESIGN to read
# another database, and CLOCK_FIGURES_CORNERS for other corners.
CLOCK_FIGURES_STAGES ?= cts final
CLOCK_FIGURES_CORNERS ?= slow typical
CLOCK_FIGURES_DESIGNS := $(or $(CHECK_DESIGN),$(CLOCK_FIGURES_STAGES:%=$(BUILD)/%/lfe.odb))

.PHONY: clock-figures
clock-figures:
	for design in $(CLOCK_FIGURES_DESIGNS); do \
		test -f $$design || { echo "clock figures: no database $$design" >&2; exit 1; }; \
		for corner in $(CLOCK_FIGURES_CORNERS); do \
			$(call run_layout_check,scripts/clock_tree_figures.tcl,CHECK_DESIGN=$$design CLOCK_CORNER=$$corner) 2>&1 \
				| tee $$(dirname $$design)/clock_figures_$$corner.log; \
		done; \
	done

# Bad inputs that the clock tree figures must refuse
# The placed database has clock gates but no tree, and the corner named nominal does not exist.
CLOCK_FIGURES_BAD := $(BUILD)/clock_figures_bad

.PHONY: clock-figures-cases
clock-figures-cases:
	@mkdir -p $(CLOCK_FIGURES_BAD)
	@for design in $(BUILD)/place/lfe.odb $(BUILD)/cts/lfe.odb; do \
		test -f $$design || { echo "clock figures: no database $$design" >&2; exit 1; }; \
	done
	@echo "clock figures: the placed database must fail"
	@if $(call run_layout_check,scripts/clock_tree_figures.tcl,CHECK_DESIGN=$(BUILD)/place/lfe.odb CLOCK_CORNER=typical) \
		> $(CLOCK_FIGURES_BAD)/placed.log 2>&1; then \
		echo "clock figures: the placed database passed, see $(CLOCK_FIGURES_BAD)/placed.log" >&2; exit 1; fi
	@grep -m 1 "^clock figures: FAIL no trunk cell" $(CLOCK_FIGURES_BAD)/placed.log || { \
		echo "clock figures: the placed database failed without the expected finding" >&2; exit 1; }
	@echo "clock figures: the corner nominal must fail"
	@if $(call run_layout_check,scripts/clock_tree_figures.tcl,CHECK_DESIGN=$(BUILD)/cts/lfe.odb CLOCK_CORNER=nominal) \
		> $(CLOCK_FIGURES_BAD)/nominal.log 2>&1; then \
		echo "clock figures: the corner nominal passed, see $(CLOCK_FIGURES_BAD)/nominal.log" >&2; exit 1; fi
	@grep -m 1 "^clock figures: FAIL no corner nominal" $(CLOCK_FIGURES_BAD)/nominal.log || { \
		echo "clock figures: the corner nominal failed without the expected finding" >&2; exit 1; }
	@echo "clock figures: every bad case was refused"

# Registers that a clock reaches in each mode, on the routed block
# The check reads the final DEF in openroad, whose timer sign-off's timing runs in. That timer takes a clock gate
# with a constant enable as closed even where scan_en opens it, so registers can drop out of a mode's timing with
# no check failing. The bad case holds desc_valid at 0 while shifting, which closes the descriptor skid gate.
CLOCKED_WORK := $(BUILD)/clocked_registers

$(CLOCKED_WORK)/check.ok: $(BUILD)/final/lfe.odb scripts/check_clocked_registers.tcl constraints/lfe_func.sdc \
		constraints/lfe_scan_shift.sdc tests/cases/scan_shift_valid_held.sed
	@mkdir -p $(@D)
	for mode in func scan_shift; do \
		CHECK_DESIGN=$(BUILD)/final/lfe.def CHECK_MODE=$$mode $(OPENROAD) scripts/check_clocked_registers.tcl 2>&1 \
			| tee $(@D)/$$mode.log; \
	done
	sed -f tests/cases/scan_shift_valid_held.sed constraints/lfe_scan_shift.sdc > $(@D)/scan_shift_valid_held.sdc
	@echo "clocked registers: the scan shift constraints with desc_valid held must fail"
	@if CHECK_DESIGN=$(BUILD)/final/lfe.def CHECK_MODE=scan_shift CHECK_SDC=$(@D)/scan_shift_valid_held.sdc \
		$(OPENROAD) scripts/check_clocked_registers.tcl > $(@D)/bad.log 2>&1; then \
		echo "clocked registers: the bad case passed, see $(@D)/bad.log" >&2; exit 1; fi
	@grep -m 3 "^clocked registers: FAIL no clock reaches 201 " $(@D)/bad.log || { \
		echo "clocked registers: the bad case failed without the expected finding, see $(@D)/bad.log" >&2; exit 1; }
	touch $@

.PHONY: check-clocked-registers
check-clocked-registers: $(CLOCKED_WORK)/check.ok

# Whole sign-off of the routed block, and the project's own checks of it
# The sign-off run goes in the background with its own log while the own checks run beside it. Each own check runs
# even when an earlier one fails, and the target fails when any of them or the sign-off run did. The run records
# its figures in runs/signoff.csv. Give SIGNOFF_ARGS=--release for the release bars, which compare the figures
# with that record and refuse to write it in the same run.
.PHONY: signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?= --record
signoff: final
	status=0; \
	signoff run signoff/lfe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory check-rules || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory check-clocked-registers || status=1; \
	$(MAKE) --no-print-directory check-read-hold || status=1; \
	$(MAKE) --no-print-directory scan-shift scan-shift-selftest SCAN_NETLIST=$(BUILD)/final/lfe.v || status=1; \
	$(MAKE) --no-print-directory check-apb-clears APB_NETLIST=$(BUILD)/final/lfe.v || status=1; \
	$(MAKE) --no-print-directory xprop xprop-selftest || status=1; \
	$(MAKE) --no-print-directory internal internal-selftest bench-selftest || status=1; \
	wait $$run || status=1; \
	tail -n 80 $(BUILD)/signoff_run.log; \
	exit $$status
