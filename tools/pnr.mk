# Layout steps

# Runner
# Every stage runs in one session with a fixed thread count, so that runs repeat. Routing
# takes eight threads, the other stages and the checks four.
PNR_THREADS := 4
PNR_THREADS_route := 8
pnr_session = laypnr -exit -threads $(or $(PNR_THREADS_$(1)),$(PNR_THREADS)) -no_splash
PNR := $(call pnr_session,)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
PNR_DIR ?= $(BUILD)
export PNR_DIR
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
LAYOUT_TOOL_INPUTS := $(PNR_HOOKS) "TOOL=$(shell laypnr -version 2>/dev/null)"

# Messages of a constraint that matches nothing
UNMATCHED := ^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)

# Run stage $(1), whose input is $(2)
# The stage scripts find their inputs and outputs by stage name under $(PNR_DIR). A stage fails when its
# session fails or when a constraint matched nothing.
define run_layout_stage
@test -f flow/$(1).tcl || { echo "layout: no stage script flow/$(1).tcl" >&2; exit 1; }
@mkdir -p $(PNR_DIR)/$(1)
$(call pnr_session,$(1)) flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/$(1)/stage.log
@if grep -E "$(UNMATCHED)" $(PNR_DIR)/$(1)/stage.log; then echo "layout: $(1) has constraints that match nothing" >&2; exit 1; fi
endef

# Run check script $(1) with the settings in $(2)
define run_layout_check
$(2) $(PNR) $(1)
endef

# Write the hand-off views of corner $(1) in mode $(2)
# Each corner and mode gets a session of its own, because with several corners loaded the fast timing view takes
# the slow corner's clock-to-output. A session fails when a constraint matched nothing.
define run_handoff_corner
@mkdir -p $(PNR_DIR)/handoff $(PNR_DIR)/handoff_work
HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) $(PNR) flow/handoff.tcl 2>&1 | tee $(PNR_DIR)/handoff_work/$(1)_$(2).log
@if grep -E "$(UNMATCHED)" $(PNR_DIR)/handoff_work/$(1)_$(2).log; then echo "layout: handoff at $(1) in $(2) has constraints that match nothing" >&2; exit 1; fi
endef

# Draw DEF $(1) as picture $(2)
define draw_layout
@mkdir -p $(@D)
PICTURE_MACRO_LEF=$(PNR_DIR)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	PICTURE_CELLS_ONLY=1 $(PICTURE) scripts/layout_picture.tcl
endef

# Set-up from the kit
$(PNR_DIR)/kit/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/kit.tcl flow/settings.tcl PDK_ROOT=$(PDK_ROOT)

$(PNR_DIR)/kit/done: $(PNR_DIR)/kit/inputs.sha256
	$(call run_layout_stage,kit,)
	touch $@

$(PNR_DIR)/rules/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/rules.tcl flow/settings.tcl PDK_ROOT=$(PDK_ROOT)

$(PNR_DIR)/rules/done: $(PNR_DIR)/rules/inputs.sha256
	$(call run_layout_stage,rules,)
	touch $@

$(PNR_DIR)/floorplan/inputs.sha256: $(PNR_DIR)/kit/done $(PNR_DIR)/rules/done

# Macro pin access at the floorplan
$(PNR_DIR)/floorplan/pin_access.ok: $(PNR_DIR)/floorplan/lfe.odb scripts/check_pin_access.tcl flow/pin_access.tcl
	$(call run_layout_check,scripts/check_pin_access.tcl,CHECK_DESIGN=$<) 2>&1 | tee $(@D)/pin_access.log
	touch $@

# Power grid
# The grid keeps off the reserved tracks, so the set-up's rule files count as its inputs.
$(PNR_DIR)/pdn/inputs.sha256: $(PNR_DIR)/floorplan/pin_access.ok $(PNR_DIR)/rules/done FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/pdn.tcl flow/settings.tcl $(PNR_DIR)/floorplan/lfe.odb $(RULE_FILES)

$(PNR_DIR)/pdn/lfe.odb: $(PNR_DIR)/pdn/inputs.sha256
	$(call run_layout_stage,pdn,$(PNR_DIR)/floorplan/lfe.odb)

# Placement starts from the power grid
place_input := $(PNR_DIR)/pdn/lfe.odb

# Checks of the placed design
$(PNR_DIR)/place/floorplan_check.ok: $(PNR_DIR)/place/lfe.odb scripts/check_floorplan.tcl flow/pin_access.tcl flow/scan.tcl
	$(call run_layout_check,scripts/check_floorplan.tcl,CHECK_DESIGN=$<) 2>&1 | tee $(@D)/floorplan_check.log
	touch $@

$(PNR_DIR)/cts/clock_report.ok: $(PNR_DIR)/cts/lfe.odb scripts/clock_report.tcl
	$(call run_layout_check,scripts/clock_report.tcl,CHECK_DESIGN=$< CLOCK_CORNER=slow) 2>&1 | tee $(@D)/clock_report_slow.log
	$(call run_layout_check,scripts/clock_report.tcl,CHECK_DESIGN=$< CLOCK_CORNER=fast) 2>&1 | tee $(@D)/clock_report_fast.log
	touch $@

# Checks of the routed design
# The clock report reads the SPEF of the sign-off style extraction, which the hand-off gives too, and writes its
# figures for the hand-off's check of the timing model.
$(PNR_DIR)/final/clock_report.ok: $(PNR_DIR)/final/lfe.odb scripts/clock_report.tcl \
		$(addprefix $(PNR_DIR)/parasitics/,slow.spef typical.spef fast.spef)
	$(call run_layout_check,scripts/clock_report.tcl,CHECK_DESIGN=$< CLOCK_CORNER=slow \
		CLOCK_SPEF=$(PNR_DIR)/parasitics/slow.spef CLOCK_FIGURES=$(@D)/clock_report_slow.txt) 2>&1 | tee $(@D)/clock_report_slow.log
	$(call run_layout_check,scripts/clock_report.tcl,CHECK_DESIGN=$< CLOCK_CORNER=typical \
		CLOCK_SPEF=$(PNR_DIR)/parasitics/typical.spef CLOCK_FIGURES=$(@D)/clock_report_typical.txt) 2>&1 | tee $(@D)/clock_report_typical.log
	$(call run_layout_check,scripts/clock_report.tcl,CHECK_DESIGN=$< CLOCK_CORNER=fast \
		CLOCK_SPEF=$(PNR_DIR)/parasitics/fast.spef CLOCK_FIGURES=$(@D)/clock_report_fast.txt) 2>&1 | tee $(@D)/clock_report_fast.log
	touch $@

$(PNR_DIR)/final/rules_check.ok: $(PNR_DIR)/final/lfe.odb scripts/check_rules.tcl
	$(call run_layout_check,scripts/check_rules.tcl,CHECK_DESIGN=$<) 2>&1 | tee $(@D)/rules_check.log
	touch $@

$(PNR_DIR)/final/read_hold.ok: $(PNR_DIR)/final/lfe.odb scripts/check_macro_read_hold.tcl
	$(call run_layout_check,scripts/check_macro_read_hold.tcl,CHECK_DESIGN=$< CHECK_CORNER=slow) 2>&1 | tee $(@D)/read_hold_slow.log
	$(call run_layout_check,scripts/check_macro_read_hold.tcl,CHECK_DESIGN=$< CHECK_CORNER=fast) 2>&1 | tee $(@D)/read_hold_fast.log
	touch $@

# Bad inputs that the routed checks must refuse
# Every case runs even when an earlier one was not refused, and the target fails when any was not.
.PHONY: routed-check-cases
routed-check-cases: $(PNR_DIR)/final/lfe.odb $(PNR_DIR)/parasitics/slow.spef
	@status=0; \
	echo "layout: tests/cases/rules_shifted_tracks.tcl must fail scripts/check_rules.tcl"; \
	if CHECK_DESIGN=$< CHECK_RULES_SETTINGS=tests/cases/rules_shifted_tracks.tcl $(PNR) scripts/check_rules.tcl; then \
		echo "layout: the bad case passed scripts/check_rules.tcl" >&2; status=1; fi; \
	echo "layout: tests/cases/read_hold_late_registers.sdc must fail scripts/check_macro_read_hold.tcl"; \
	if CHECK_DESIGN=$< CHECK_CORNER=fast CHECK_EXTRA_SDC=tests/cases/read_hold_late_registers.sdc \
		$(PNR) scripts/check_macro_read_hold.tcl; then \
		echo "layout: the bad case passed scripts/check_macro_read_hold.tcl" >&2; status=1; fi; \
	echo "layout: tests/cases/clock_report_weak_driver.sdc must fail scripts/clock_report.tcl on the insertion" \
		"with the driver alone"; \
	if CHECK_DESIGN=$< CLOCK_CORNER=slow CLOCK_SPEF=$(PNR_DIR)/parasitics/slow.spef \
		CLOCK_EXTRA_SDC=tests/cases/clock_report_weak_driver.sdc $(PNR) scripts/clock_report.tcl \
		> $(PNR_DIR)/final/clock_report_weak_driver.log 2>&1; then \
		echo "layout: the bad case passed scripts/clock_report.tcl" >&2; status=1; fi; \
	limit=$$(awk '$$1 == "set" && $$2 == "clock_max_insertion" {print $$3}' flow/settings.tcl); \
	awk -v limit="$$limit" '/^clock report: (PASS|FAIL) clk slow, [0-9]+ pins, insertion / { \
		found = 1; print; if ($$3 == "FAIL" && $$9 > limit && $$14 <= limit) refused = 1 } \
		/^clock report: (PASS|FAIL) clk slow, skew / { print; if ($$3 != "PASS") refused = 0 } \
		END { exit !(limit != "" && found && refused) }' $(PNR_DIR)/final/clock_report_weak_driver.log || { \
		echo "layout: the bad case was not refused on the insertion with the driver alone, see" \
			"$(PNR_DIR)/final/clock_report_weak_driver.log" >&2; status=1; }; \
	if [ $$status -ne 0 ]; then echo "layout: a bad routed case was not refused" >&2; exit 1; fi; \
	echo "layout: every bad routed case was refused"

# Bad inputs that the checks must refuse
.PHONY: layout-check-cases
layout-check-cases: $(PNR_DIR)/kit/done $(PNR_DIR)/rules/done
	@for case in tests/cases/pin_access_*.def; do \
		for check in check_pin_access check_floorplan; do \
			echo "layout: $$case must fail scripts/$$check.tcl"; \
			if CHECK_DESIGN=$$case $(PNR) scripts/$$check.tcl; then \
				echo "layout: $$case passed scripts/$$check.tcl" >&2; exit 1; \
			fi; \
		done; \
	done
	@echo "layout: every bad case was refused"

# Pictures
$(PNR_DIR)/pictures/%.png: $(PNR_DIR)/%/lfe.def scripts/layout_picture.tcl
	$(call draw_layout,$<,$@)

# Small routed picture for the README
$(PNR_DIR)/pictures/final.png: $(PNR_DIR)/final/lfe.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_MACRO_LEF=$(PNR_DIR)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef PICTURE_DEF=$< PICTURE_PNG=$@ \
		PICTURE_RESOLUTION=5.0 $(PICTURE) scripts/layout_picture.tcl

.PHONY: pdn check-pin-access check-floorplan clock-report check-rules check-read-hold layout-pictures
pdn: $(PNR_DIR)/pdn/lfe.odb
check-pin-access: $(PNR_DIR)/floorplan/pin_access.ok
check-floorplan: $(PNR_DIR)/place/floorplan_check.ok
clock-report: $(PNR_DIR)/cts/clock_report.ok $(PNR_DIR)/final/clock_report.ok
check-rules: $(PNR_DIR)/final/rules_check.ok
check-read-hold: $(PNR_DIR)/final/read_hold.ok
layout-pictures: $(PNR_DIR)/pictures/floorplan.png $(PNR_DIR)/pictures/place.png $(PNR_DIR)/pictures/cts.png \
	$(PNR_DIR)/pictures/final.png
