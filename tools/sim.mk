# top-level testbench in Verilator and poppy
POPPY ?= poppy
VERILATOR ?= verilator
SIM_THREADS := 3
SIM_DIR := build/tb
SIM_PERIOD := +period_ns=8.333
SIM_TESTS := workload resets framing abort irq_ready skips registers words

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(foreach size,512x32 512x16 512x64 64x64,$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_RTL ?= $(sort $(wildcard rtl/*.sv))
SIM_BENCH := $(sort $(wildcard tb/*.sv))
SIM_BINARY := $(SIM_DIR)/verilator/tb_homespun_cal

.PHONY: sim sim-build sim-cases sim-four-state sim-random sim-lanes sim-reach

sim-cases:
	python3 tests/gen_cases.py

# Verilator
$(SIM_BINARY): $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)/logs
	$(VERILATOR) --binary --timing -Wno-fatal -DFUNCTIONAL --top-module tb_homespun_cal \
	  -Mdir $(SIM_DIR)/verilator -o tb_homespun_cal -j $(SIM_THREADS) \
	  $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) > $(SIM_DIR)/logs/verilator_build.log 2>&1 \
	  || { grep -E '%Error' $(SIM_DIR)/logs/verilator_build.log | head -20; exit 1; }

sim-build: $(SIM_BINARY)

# a run passes when its last line, before Verilator's closing report, is BENCH PASS and it printed no error
define sim_judge
	if [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '%Error|BENCH FAIL|Assertion failed' $(1); then \
	  echo "pass $(2)"; else echo "FAIL $(2)"; grep -E '%Error|BENCH FAIL|Error' $(1) | head -5; failed=1; fi
endef

sim: $(SIM_BINARY)
	@failed=0; start=$$(date +%s.%N); \
	for test in $(SIM_TESTS); do \
	  begin=$$(date +%s.%N); \
	  timeout 300 $(SIM_BINARY) +test=$$test $(SIM_PERIOD) > $(SIM_DIR)/logs/$$test.log 2>&1; \
	  seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$begin" | bc)); \
	  $(call sim_judge,$(SIM_DIR)/logs/$$test.log,$$test $${seconds} s); \
	done; \
	echo "total $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	test $$failed -eq 0

# poppy, four states
SIM_POPPY := $(POPPY) sim --top tb_homespun_cal --seed 1 --threads 1 --cache $(SIM_DIR)/poppy_cache -DFUNCTIONAL \
  $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS)

sim-four-state:
	@mkdir -p $(SIM_DIR)/logs; failed=0; \
	for test in $(SIM_TESTS); do \
	  begin=$$(date +%s.%N); \
	  timeout 900 $(SIM_POPPY) +test=$$test $(SIM_PERIOD) > $(SIM_DIR)/logs/poppy_$$test.log 2>&1; \
	  seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$begin" | bc)); \
	  $(call sim_judge,$(SIM_DIR)/logs/poppy_$$test.log,poppy $$test $${seconds} s); \
	done; \
	test $$failed -eq 0

# random start state of the design, two-state, so that the resets are what sets it
SIM_RANDOM_TESTS := resets registers framing
SIM_RANDOM_SEEDS := 11 12 13

sim-random:
	@mkdir -p $(SIM_DIR)/logs; failed=0; \
	for seed in $(SIM_RANDOM_SEEDS); do for test in $(SIM_RANDOM_TESTS); do \
	  timeout 900 $(SIM_POPPY) --two-state=random:$$seed --two-state-module homespun_cal \
	    +test=$$test $(SIM_PERIOD) > $(SIM_DIR)/logs/random_$${test}_$$seed.log 2>&1; \
	  $(call sim_judge,$(SIM_DIR)/logs/random_$${test}_$$seed.log,random start $$seed $$test); \
	done; done; \
	test $$failed -eq 0

sim-lanes:
	python3 tests/run_lanes.py --threads $(SIM_THREADS)

# single-bit loads of every SRAM word, counted by a monitor bound into the wrappers
SIM_REACH_DIR := build/tb_reach

sim-reach:
	@mkdir -p $(SIM_REACH_DIR)/logs
	$(VERILATOR) --binary --timing -Wno-fatal -DFUNCTIONAL --top-module tb_homespun_cal \
	  -Mdir $(SIM_REACH_DIR)/verilator -o tb_homespun_cal -j $(SIM_THREADS) \
	  $(SIM_BENCH) tests/words/word_monitor.sv $(SIM_RTL) $(SIM_MODELS) > $(SIM_REACH_DIR)/logs/verilator_build.log 2>&1 \
	  || { grep -E '%Error' $(SIM_REACH_DIR)/logs/verilator_build.log | head -20; exit 1; }
	@for test in $(SIM_TESTS); do \
	  timeout 300 $(SIM_REACH_DIR)/verilator/tb_homespun_cal +test=$$test $(SIM_PERIOD) > $(SIM_REACH_DIR)/logs/$$test.log 2>&1; \
	done
	python3 tests/words/reach.py $(SIM_REACH_DIR)/logs --new words
