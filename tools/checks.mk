# unit testbenches, reset and scan checks in poppy
CHECKS_DIR := build/checks
CHECKS_RESULTS ?= build/homespun_cal
CHECKS_THREADS := 3
CHECKS_TIMEOUT := 600
CHECKS_YOSYS ?= yosys
CHECKS_POPPY := poppy sim --seed 1 --threads 1 --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps -DFUNCTIONAL

CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAM := $(foreach size,512x32 512x16 512x64 64x64,$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECKS_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_CELLS := tests/xcheck/kit_cells.v
CHECKS_GATE_CELLS := $(CHECKS_DIR)/cells/liberty_cells.v
CHECKS_RTL = $(sort $(wildcard rtl/*.sv))
CHECKS_PLACED = $(lastword $(sort $(wildcard $(CHECKS_RESULTS)/[3-9]_*.v)))
CHECKS_NETLISTS = $(wildcard $(CHECKS_RESULTS)/1_synth.v) $(CHECKS_PLACED)
CHECKS_CHAIN_REPORT = $(CHECKS_RESULTS)/reports/scan_chains.rpt

.PHONY: unit xcheck xcheck-bad scan-sim scan-sim-bad

unit:
	python3 scripts/run_unit.py --jobs $(CHECKS_THREADS) --build $(CHECKS_DIR)/unit \
	  --simulator "poppy sim --seed 1 --threads 1 --timescale 1ns/1ps -DFUNCTIONAL"

# Gate-level cells come from the platform's Liberty, less the two that kit_cells.v
# models. The clock gates have no function there and are left out.
$(CHECKS_GATE_CELLS): $(CHECKS_LIBERTY)
	@mkdir -p $(@D)
	$(CHECKS_YOSYS) -q -p "read_liberty -ignore_miss_func $<; delete sg13g2_and2_1; write_verilog -noattr $@.tmp" \
	  > $(@D)/yosys.log 2>&1 || { cat $(@D)/yosys.log; exit 1; }
	mv $@.tmp $@

# a run passes when it exits 0, prints no error and ends on BENCH PASS
define checks_run
	begin=$$(date +%s.%N); \
	timeout $(CHECKS_TIMEOUT) $(CHECKS_POPPY) $(3) > $(2) 2>&1; status=$$?; \
	seconds=$$(printf "%.1f" $$(echo "$$(date +%s.%N) - $$begin" | bc)); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q -E '^(ERROR|FATAL)' $(2); then \
	  echo "pass  $(1)  $$seconds s"; \
	else \
	  echo "FAIL  $(1)  $$seconds s, exit $$status, log $(2)"; grep -E '^(ERROR|FATAL)|error' $(2) | head -n 5; failed=1; \
	fi
endef

xcheck: $(CHECKS_GATE_CELLS)
	@mkdir -p $(CHECKS_DIR)/xcheck; failed=0; \
	$(call checks_run,xcheck rtl,$(CHECKS_DIR)/xcheck/rtl.log,--top xcheck_tb tests/xcheck/xcheck_tb.sv $(CHECKS_RTL) $(CHECKS_CELLS) $(CHECKS_SRAM)); \
	for netlist in $(CHECKS_NETLISTS); do \
	  name=$$(basename $$netlist .v); \
	  $(call checks_run,xcheck $$name,$(CHECKS_DIR)/xcheck/$$name.log,--top xcheck_tb tests/xcheck/xcheck_tb.sv $$netlist $(CHECKS_GATE_CELLS) $(CHECKS_CELLS) $(CHECKS_SRAM)); \
	done; \
	if [ -z "$(strip $(CHECKS_NETLISTS))" ]; then echo "not run  xcheck of a netlist: none under $(CHECKS_RESULTS)"; fi; \
	test $$failed -eq 0

# the same check on the RTL without the reset of the capture ready flop must fail on cap0_tready
xcheck-bad:
	@mkdir -p $(CHECKS_DIR)/xcheck-bad
	python3 tests/xcheck/doctor_rtl.py --rtl rtl --out $(CHECKS_DIR)/xcheck-bad/rtl
	@log=$(CHECKS_DIR)/xcheck-bad/rtl.log; \
	timeout $(CHECKS_TIMEOUT) $(CHECKS_POPPY) --top xcheck_tb tests/xcheck/xcheck_tb.sv \
	  $(CHECKS_DIR)/xcheck-bad/rtl/*.sv $(CHECKS_CELLS) $(CHECKS_SRAM) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'cap0_tready is unknown' $$log; then \
	  echo "pass  xcheck fails on the doctored RTL: $$(grep -m 1 'cap0_tready is unknown' $$log)"; \
	else \
	  echo "FAIL  xcheck-bad: exit $$status without the expected cap0_tready report, log $$log"; tail -n 5 $$log; exit 1; \
	fi

scan-sim: $(CHECKS_GATE_CELLS)
	@test -n "$(CHECKS_PLACED)" || { echo "FAIL  scan-sim: no placed netlist under $(CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	@echo "scan chains of $(CHECKS_PLACED)"
	@if [ ! -f $(CHECKS_CHAIN_REPORT) ]; then echo "note  no $(CHECKS_CHAIN_REPORT), chain lengths not compared with the flow"; fi
	python3 tests/scan/trace_chains.py $(CHECKS_PLACED) $(if $(wildcard $(CHECKS_CHAIN_REPORT)),--report $(CHECKS_CHAIN_REPORT)) \
	  --out $(CHECKS_DIR)/scan/chains.hex --list $(CHECKS_DIR)/scan/chains.txt
	@failed=0; \
	$(call checks_run,scan shift $(notdir $(CHECKS_PLACED)),$(CHECKS_DIR)/scan/shift.log,--top scan_tb tests/scan/scan_tb.sv $(CHECKS_PLACED) $(CHECKS_GATE_CELLS) $(CHECKS_CELLS) $(CHECKS_SRAM) +chains=$(CHECKS_DIR)/scan/chains.hex); \
	test $$failed -eq 0

# Two flops of chains 3 and 4 swap scan inputs in a copy of the netlist. The trace
# must then disagree with the flow's report, and the shift must fail against the
# chain lengths of the intact netlist.
scan-sim-bad: scan-sim
	@mkdir -p $(CHECKS_DIR)/scan-bad
	python3 tests/scan/doctor_netlist.py $(CHECKS_PLACED) --chains $(CHECKS_DIR)/scan/chains.txt \
	  --out $(CHECKS_DIR)/scan-bad/swapped.v
	@dir=$(CHECKS_DIR)/scan-bad; failed=0; \
	python3 tests/scan/trace_chains.py $$dir/swapped.v --report $(CHECKS_CHAIN_REPORT) \
	  --out $$dir/chains.hex > $$dir/trace.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL chain' $$dir/trace.log; then \
	  echo "pass  trace fails on the swapped netlist: $$(grep -m 1 '^FAIL chain' $$dir/trace.log)"; \
	else \
	  echo "FAIL  scan-sim-bad: the trace of the swapped netlist exited $$status, log $$dir/trace.log"; failed=1; \
	fi; \
	timeout $(CHECKS_TIMEOUT) $(CHECKS_POPPY) --top scan_tb tests/scan/scan_tb.sv $$dir/swapped.v $(CHECKS_GATE_CELLS) \
	  $(CHECKS_CELLS) $(CHECKS_SRAM) +chains=$(CHECKS_DIR)/scan/chains.hex > $$dir/shift.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^chain 3: .* mismatches' $$dir/shift.log && grep -q '^chain 4: .* mismatches' $$dir/shift.log; then \
	  echo "pass  shift fails on the swapped netlist: $$(grep '^chain [34]: .* mismatches' $$dir/shift.log | tr '\n' ' ')"; \
	else \
	  echo "FAIL  scan-sim-bad: the shift of the swapped netlist exited $$status, log $$dir/shift.log"; failed=1; \
	fi; \
	test $$failed -eq 0

# The smoke bench on a copy of the kit's SRAM model in which every write also loads
# A_DOUT. The hold assertion of each of the four wrappers must fail.
SRAM_HOLD_DIR := $(CHECKS_DIR)/sram-hold-bad
SRAM_HOLD_MODEL := $(SRAM_HOLD_DIR)/model/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: sram-hold-bad

sram-hold-bad:
	@mkdir -p $(SRAM_HOLD_DIR)
	python3 tests/power/doctor_sram_model.py $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  --out $(SRAM_HOLD_MODEL)
	@log=$(SRAM_HOLD_DIR)/smoke.log; missing=""; \
	timeout $(CHECKS_TIMEOUT) $(CHECKS_POPPY) --top homespun_cal_smoke_tb tests/unit/homespun_cal_smoke_tb.sv \
	  $(CHECKS_RTL) $(CHECKS_CELLS) $(filter-out %core_behavioral_bm_bist.v,$(CHECKS_SRAM)) $(SRAM_HOLD_MODEL) > $$log 2>&1; status=$$?; \
	for wrapper in 512x16 512x32 512x64 64x64; do \
	  grep -q "rtl/cal_sram_$$wrapper.sv:[0-9]*: \[ProcAssertFail\]" $$log || missing="$$missing $$wrapper"; \
	done; \
	if [ $$status -eq 1 ] && [ -z "$$missing" ]; then \
	  echo "pass  the hold assertion fails in all four wrappers: $$(grep -c ProcAssertFail $$log) failures, first $$(grep -m 1 ProcAssertFail $$log)"; \
	else \
	  echo "FAIL  sram-hold-bad: exit $$status, no assertion failure from$${missing:- any wrapper}, log $$log"; tail -n 5 $$log; exit 1; \
	fi
