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
	slew_sizing final handoff FORCE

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
	slew_sizing final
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
final_input ?= $(BUILD)/slew_sizing/lfe.odb

define layout_stage
$(BUILD)/$(1)/inputs.sha256: $$($(1)_input) FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ flow/$(1).tcl $$(FLOW_COMMON) $$($(1)_input) constraints/lfe_func.sdc constraints/lfe_scan_shift.sdc \
		$$(LAYOUT_TOOL_INPUTS)

$(BUILD)/$(1)/lfe.odb: $(BUILD)/$(1)/inputs.sha256
	$$(call run_layout_stage,$(1),$$($(1)_input))

$(1): $(BUILD)/$(1)/lfe.odb
endef

$(foreach stage,floorplan place cts scan_hold route_trial route clock_balance scan_repair timing_repair slew_sizing final,$(eval $(call layout_stage,$(stage))))

# GDS of the routed block
# The cells and the macro are merged from the kit's own layouts.
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
GDS_LEFS := $(KIT_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef,$(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef,$(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
GDS_CELLS := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds,$(KIT_LIBS)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(BUILD)/final/lfe.gds: $(BUILD)/final/lfe.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/final/lfe.def $(GDS_LEFS) $(GDS_CELLS) lfe $@

final: $(BUILD)/final/lfe.gds

# Hand-off views
# flow/handoff.tcl writes the LEF abstract, the netlist, the constraints and each corner's Liberty and SPEF from
# the routed block, one corner a session, through run_handoff_corner of tools/pnr.mk. The GDS is copied last, so
# it stands for the whole set.
ifndef run_handoff_corner
run_handoff_corner = $(error tools/pnr.mk defines no run_handoff_corner)
endif
FLOW_STEPS += handoff

$(BUILD)/handoff/inputs.sha256: $(BUILD)/final/lfe.gds FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/handoff.tcl $(FLOW_COMMON) $(BUILD)/final/lfe.odb $(BUILD)/final/lfe.gds constraints/lfe_func.sdc \
		$(LAYOUT_TOOL_INPUTS)

$(BUILD)/handoff/lfe.gds: $(BUILD)/handoff/inputs.sha256
	$(call run_handoff_corner,slow)
	$(call run_handoff_corner,typical)
	$(call run_handoff_corner,fast)
	cp $(BUILD)/final/lfe.gds $@

handoff: $(BUILD)/handoff/lfe.gds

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

# Whole sign-off of the routed block, and the project's own checks of it
# The sign-off run goes in the background with its own log while the own checks run beside it. Each own check runs
# even when an earlier one fails, and the target fails when any of them or the sign-off run did.
.PHONY: signoff
SIGNOFF_JOBS ?= 8
signoff: final
	status=0; \
	signoff run signoff/lfe.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory check-rules || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory check-read-hold || status=1; \
	$(MAKE) --no-print-directory scan-shift scan-shift-selftest SCAN_NETLIST=$(BUILD)/final/lfe.v || status=1; \
	$(MAKE) --no-print-directory check-apb-clears APB_NETLIST=$(BUILD)/final/lfe.v || status=1; \
	$(MAKE) --no-print-directory xprop xprop-selftest || status=1; \
	$(MAKE) --no-print-directory internal internal-selftest bench-selftest || status=1; \
	wait $$run || status=1; \
	tail -n 80 $(BUILD)/signoff_run.log; \
	exit $$status
