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
