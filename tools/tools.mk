# Tools of the flow

# Synthesis
# tools/synth.tcl pins 8 threads. The netlist is the same at any thread count.
SYNTHESIS := gatesyn
SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version)
SYNTHESIS_INPUTS := tools/synth.tcl

# Equivalence
# tools/eqcheck.yaml pins 8 threads and the time budget.
EQUIVALENCE := eqcheck
EQUIVALENCE_VERSION = $(shell $(EQUIVALENCE) --version)
EQUIVALENCE_INPUTS := tools/eqcheck.yaml scripts/drop_ports.tcl

# Simulation
SIMULATOR := poppy sim --threads 4 --build-threads 4
SIMULATOR_VERSION = $(shell poppy --version)

# Libraries of synthesis and the equivalence check
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Run synthesis into $(1)
define run_synthesis
SYNTHESIS_OUT=$(1) CAM_DEPTH=$(CAM_DEPTH) $(SYNTHESIS) tools/synth.tcl $(RTL) 2>&1 | tee $(1)/synth.log
grep -E "\[(FLOW-04[0-9]|PROOF-001)\]" $(1)/synth.log > $(1)/summary.txt
cat $(1)/cell_count.rpt
endef

# Prove netlist $(1) against the RTL in folder $(2)
# The checker refuses paths through symbolic links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. The scan outputs come off both sides, since the chains are stitched
# after synthesis. An x in the RTL's findings makes the reference's x a free choice for the netlist.
define prove_equal
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTHESIS) ref --top lfe -G CAM_DEPTH=$(CAM_DEPTH) --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL) 2>&1 | tee $(2)/ref.log
tclsh scripts/drop_ports.tcl $(1) $(2)/in/net.v scan_out
cp $(CELL_LIB) $(2)/in/cells.lib
cp $(SRAM_LIB) $(2)/in/sram.lib
cp -r $(BUILD)/synth/stages $(2)/in/stages
@golden_x=free; \
	if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " $(2)/in/ref.findings; then golden_x=dont_care; fi; \
	echo "equivalence: golden_x $$golden_x"; \
	sed "s/@GOLDEN_X@/$$golden_x/" tools/eqcheck.yaml > $(2)/job.yaml
@echo "equivalence: proving $(1) in $(2)"
@cd "$$(realpath $(2))"; status=0; \
	$(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep "Verdict" eqcheck.out || true; \
	exit $$status
grep "Verdict" $(2)/eqcheck.out > $(2)/verdict
endef

# Tool-named alias of the equivalence target
.PHONY: eqcheck
eqcheck: equivalence

# Fail at once when a tool of the flow is missing
.PHONY: tools-present
tools-present:
	@for command in signoff gatesyn laypnr poppy eqcheck openroad klayout; do \
		command -v $$command > /dev/null 2>&1 || { echo "tools: $$command is not installed" >&2; exit 1; }; \
	done
	@echo "tools: every tool of the flow is installed"

include tools/mutant_proof.mk
