# Mutant proof

# Mutant 3 of sign-off's whole draw holds the learn engine's check for OP 4 at 1 in the drain state. The register
# block refuses OP 0 and 7, so the mutant is equivalent in the whole block but not in the learn engine alone, and
# the proof runs on the top from reset against the unchanged RTL. The control mutant clears the error of a bus
# access that the core is not ready for, a few pclk edges after reset, so its check has to end as not equivalent.
# The checks work beside the block's build folder and leave it alone.
MUTANT_PROOF := $(dir $(BUILD))mutant_proof
MUTANTS := proof control
mutant_source_proof := rtl/lfe_learn.sv
mutant_line_proof := 615
mutant_edit_proof := s/(active_op == OP_WRITE_CAM)/1'b1/
mutant_exit_proof := 0
mutant_source_control := rtl/lfe_apb.sv
mutant_line_control := 148
mutant_edit_control := s/apb_pslverr <= 1'b1;/apb_pslverr <= 1'b0;/
mutant_exit_control := 1
mutant_copy = $(MUTANT_PROOF)/$(1)/rtl/$(notdir $(mutant_source_$(1)))
mutant_rtl = $(patsubst $(mutant_source_$(1)),$(call mutant_copy,$(1)),$(RTL))

# The machine is shared with layout runs. The checker starts helpers beside its own threads, so every step is also
# held to four processors.
MUTANT_PROOF_THREADS := 4
MUTANT_PROOF_CPUS ?= 0-3
MUTANT_PROOF_RUN := taskset -c $(MUTANT_PROOF_CPUS)

MUTANT_PROOF_INPUTS := tools/synth.tcl tools/mutant_proof.mk tools/mutant_proof.yaml tools/mutant_proof.lec \
	constraints/lfe_func.sdc scripts/drop_ports.tcl

.PHONY: mutant-proof mutant-proof-control
mutant-proof: $(MUTANT_PROOF)/proof/verdict
mutant-proof-control: $(MUTANT_PROOF)/control/verdict

$(MUTANT_PROOF)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(RTL) $(MUTANT_PROOF_INPUTS) CAM_DEPTH=$(CAM_DEPTH) PDK_ROOT=$(PDK_ROOT) \
		"SYNTHESIS=$(SYNTHESIS_VERSION)" "EQUIVALENCE=$(EQUIVALENCE_VERSION)"

# Write the reference of the unchanged RTL
$(MUTANT_PROOF)/golden/ref.v: $(MUTANT_PROOF)/inputs.sha256
	@mkdir -p $(@D)
	$(MUTANT_PROOF_RUN) $(SYNTHESIS) ref --top lfe -G CAM_DEPTH=$(CAM_DEPTH) --lib $(CELL_LIB) --lib $(SRAM_LIB) \
		--remove-port scan_out --threads $(MUTANT_PROOF_THREADS) --findings $(@D)/ref.findings -o $@ $(RTL) \
		2>&1 | tee $(@D)/ref.log

# Write a mutant copy
# The edit names its line and its text, so a moved or changed line fails here instead of giving another mutant.
define write_mutant
@mkdir -p $(@D)
@echo "mutant_proof: writing the $(1) mutant of $(mutant_source_$(1))"
sed "$(mutant_line_$(1))$(mutant_edit_$(1))" $(mutant_source_$(1)) > $@
@changes=$$(diff $(mutant_source_$(1)) $@ | grep -v '^[<>-]' || true); \
if [ "$$changes" != "$(mutant_line_$(1))c$(mutant_line_$(1))" ]; then \
	echo "mutant_proof: the $(1) edit has to change line $(mutant_line_$(1)) alone, and changed: $${changes:-nothing}" >&2; \
	rm -f $@; \
	exit 1; \
fi
@diff $(mutant_source_$(1)) $@ || true
endef

$(call mutant_copy,proof): $(MUTANT_PROOF)/inputs.sha256
	$(call write_mutant,proof)

$(call mutant_copy,control): $(MUTANT_PROOF)/inputs.sha256
	$(call write_mutant,control)

# Pin the synthesis script to four threads
# The netlist is the same at any thread count.
$(MUTANT_PROOF)/synth.tcl: $(MUTANT_PROOF)/inputs.sha256
	sed 's/^set_thread_count [0-9]*$$/set_thread_count $(MUTANT_PROOF_THREADS)/' tools/synth.tcl > $@
	@if [ "$$(grep -c 'set_thread_count' $@)" != 1 ] || ! grep -q '^set_thread_count $(MUTANT_PROOF_THREADS)$$' $@; then \
		echo "mutant_proof: tools/synth.tcl has no single thread count to pin" >&2; \
		rm -f $@; \
		exit 1; \
	fi

# Synthesize each mutant as the flow does
$(MUTANT_PROOF)/proof/synth/lfe.v: $(call mutant_copy,proof)
$(MUTANT_PROOF)/control/synth/lfe.v: $(call mutant_copy,control)

$(MUTANTS:%=$(MUTANT_PROOF)/%/synth/lfe.v): $(MUTANT_PROOF)/%/synth/lfe.v: $(MUTANT_PROOF)/synth.tcl
	@mkdir -p $(@D)
	SYNTHESIS_OUT=$(@D) CAM_DEPTH=$(CAM_DEPTH) TMPDIR=/tmp $(MUTANT_PROOF_RUN) $(SYNTHESIS) $(MUTANT_PROOF)/synth.tcl \
		$(call mutant_rtl,$*) 2>&1 | tee $(@D)/synth.log

# Gather the inputs of each check
# The checker refuses paths through symbolic links and inputs in its working folder, so the inputs lie one folder
# below the job file. The scan outputs come off both sides, since the chains are stitched after synthesis.
$(MUTANTS:%=$(MUTANT_PROOF)/%/check/job.yaml): $(MUTANT_PROOF)/%/check/job.yaml: $(MUTANT_PROOF)/%/synth/lfe.v \
		$(MUTANT_PROOF)/golden/ref.v
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(MUTANT_PROOF)/golden/ref.v $(MUTANT_PROOF)/golden/ref.v.boxes $(@D)/in/
	tclsh scripts/drop_ports.tcl $< $(@D)/in/net.v scan_out
	cp $(CELL_LIB) $(@D)/in/cells.lib
	cp $(SRAM_LIB) $(@D)/in/sram.lib
	cp -r $(MUTANT_PROOF)/$*/synth/stages $(@D)/in/stages
	cp tools/mutant_proof.lec $(@D)/in/invariant.lec
	cp tools/mutant_proof.yaml $@

# Run each check
# The proof passes on exit 0 alone, since an undecided proof exits 2. The control passes on exit 1 alone.
$(MUTANTS:%=$(MUTANT_PROOF)/%/verdict): $(MUTANT_PROOF)/%/verdict: $(MUTANT_PROOF)/%/check/job.yaml
	@echo "mutant_proof: checking the $* mutant against the RTL, which has to end with exit $(mutant_exit_$*)"
	@cd "$$(realpath $(<D))"; \
	start=$$(date +%s); \
	status=0; \
	$(MUTANT_PROOF_RUN) $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo "$$status" > exit_status; \
	grep "Verdict" eqcheck.out || true; \
	echo "mutant_proof: the $* check ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ "$$status" != "$(mutant_exit_$*)" ]; then \
		echo "mutant_proof: the $* check has to end with exit $(mutant_exit_$*)" >&2; \
		exit 1; \
	fi
	grep "Verdict" $(<D)/eqcheck.out > $@
