# Simulator commands

SIM_THREADS ?= 4
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_MODELS := -DFUNCTIONAL -DUNIT_DELAY=\#1 $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG)
SIM := poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split()[0].split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# run one bench run, TEST=name
.PHONY: sim
sim:
	mkdir -p build/sim
	$(SIM) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top lfe_tb +test=$(TEST) +period_ns=12.8 --seed 1 2>&1 | tee build/sim/$(TEST).log | grep -v warning
	grep -q '^BENCH PASS' build/sim/$(TEST).log

# run every bench run in the simulator
.PHONY: sim-all
sim-all:
	for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory sim TEST=$$run || exit 1; done

# four-state run: no control output unknown after reset
.PHONY: xprop
xprop:
	mkdir -p build/sim
	$(SIM) $(SIM_MODELS) $(RTL_FILES) tests/xprop_tb.sv --top xprop_tb --seed 1 > build/sim/xprop.log 2>&1 || true
	grep '^XPROP' build/sim/xprop.log
	grep -q '^XPROP PASS' build/sim/xprop.log

# the same check on the bad case: a run without reset must fail
.PHONY: xprop-selftest
xprop-selftest:
	mkdir -p build/sim
	$(SIM) $(SIM_MODELS) $(RTL_FILES) tests/xprop_tb.sv --top xprop_tb --seed 1 $(shell cat tests/cases/xprop_no_reset.args) > build/sim/xprop_bad.log 2>&1 || true
	grep '^XPROP' build/sim/xprop_bad.log
	! grep -q '^XPROP PASS' build/sim/xprop_bad.log
	grep -q 'XPROP FAIL' build/sim/xprop_bad.log
	echo "xprop check fails on a run without reset, as it must"

# scan shift through every chain of a netlist, SCAN_NETLIST=file
SCAN_NETLIST ?= build/lfe/final/lfe.v

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	mkdir -p build/sim
	$(SIM) $(SIM_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb --seed 1 > build/sim/scan_shift.log 2>&1 || true
	grep '^SCAN' build/sim/scan_shift.log
	grep -q '^SCAN PASS' build/sim/scan_shift.log

# the same check on the bad case: a netlist with one chain cut must fail
.PHONY: scan-shift-selftest
scan-shift-selftest: $(SCAN_NETLIST)
	mkdir -p build/sim
	sed -f tests/cases/scan_chain_cut.sed $(SCAN_NETLIST) > build/sim/scan_cut.v
	$(SIM) $(SIM_MODELS) build/sim/scan_cut.v tests/scan_shift_tb.sv --top scan_shift_tb --seed 1 > build/sim/scan_cut.log 2>&1 || true
	grep '^SCAN' build/sim/scan_cut.log
	! grep -q '^SCAN PASS' build/sim/scan_cut.log
	grep -q 'SCAN FAIL' build/sim/scan_cut.log
	echo "scan shift check fails on a cut chain, as it must"

# internal checks under the bench: the release of every reset synchronizer and the learn queue's newest record
INTERNAL_RUNS ?= resets collisions
INTERNAL_SIM = $(SIM) $(SIM_MODELS) $(1) $(BENCH_FILES) tests/internal_tb.sv --top internal_tb +test=$(2) +period_ns=12.8 --seed 1

.PHONY: internal
internal:
	mkdir -p build/sim
	@synchronizers=$$(grep -ho '^ *lfe_reset_sync u_' $(RTL_FILES) | wc -l); \
	for run in $(INTERNAL_RUNS); do \
		log=build/sim/internal_$$run.log; \
		echo "internal: run $$run"; \
		$(call INTERNAL_SIM,$(RTL_FILES),$$run) > $$log 2>&1 || true; \
		grep '^INTERNAL\|^BENCH' $$log || true; \
		grep -q '^BENCH PASS' $$log || { echo "internal: run $$run does not pass"; exit 1; }; \
		grep -q '^INTERNAL PASS' $$log || { echo "internal: checks fail in run $$run"; exit 1; }; \
		checked=$$(grep -c '^INTERNAL reset synchronizer' $$log); \
		[ "$$checked" -eq "$$synchronizers" ] || { echo "internal: $$checked of $$synchronizers reset synchronizers checked"; exit 1; }; \
	done

# the same checks on a copy of one RTL file with a bad case applied: $(1) case, $(2) RTL file, $(3) run
define internal_bad_case
mkdir -p build/sim/$(1)
sed -f tests/cases/$(1).sed $(2) > build/sim/$(1)/$(notdir $(2))
! cmp -s $(2) build/sim/$(1)/$(notdir $(2))
$(call INTERNAL_SIM,$(patsubst $(2),build/sim/$(1)/$(notdir $(2)),$(RTL_FILES)),$(3)) > build/sim/$(1)/internal.log 2>&1 || true
grep -m 4 '^INTERNAL' build/sim/$(1)/internal.log
! grep -q '^INTERNAL PASS' build/sim/$(1)/internal.log
grep -q '^INTERNAL FAIL' build/sim/$(1)/internal.log
echo "internal checks fail on $(1), as they must"
endef

.PHONY: internal-selftest
internal-selftest:
	$(call internal_bad_case,reset_sync_first_stage_high,rtl/lfe_reset_sync.sv,resets)
	$(call internal_bad_case,learn_record_address,rtl/lfe_learn_queue.sv,collisions)

# the bench's collisions run on the learn record case, from a start of zeros as the two-state sign-off build has
# it: the station that moves on to context 0 must be found left on context 1
.PHONY: bench-selftest
bench-selftest:
	mkdir -p build/sim/learn_record_address
	sed -f tests/cases/learn_record_address.sed rtl/lfe_learn_queue.sv > build/sim/learn_record_address/lfe_learn_queue.sv
	! cmp -s rtl/lfe_learn_queue.sv build/sim/learn_record_address/lfe_learn_queue.sv
	$(SIM) $(SIM_MODELS) $(patsubst rtl/lfe_learn_queue.sv,build/sim/learn_record_address/lfe_learn_queue.sv,$(RTL_FILES)) \
		$(BENCH_FILES) --top lfe_tb +test=collisions +period_ns=12.8 --seed 1 --x-initial 0 \
		> build/sim/learn_record_address/bench.log 2>&1 || true
	grep -m 4 '^BENCH' build/sim/learn_record_address/bench.log
	! grep -q '^BENCH PASS' build/sim/learn_record_address/bench.log
	grep -q '^BENCH FAIL .*station sent on context 1, then on 0 ' build/sim/learn_record_address/bench.log
	echo "bench fails on learn_record_address, as it must"
