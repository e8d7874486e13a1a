# clip-handling revision
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/clip.patch
ECO_CONFIG := signoff/homespun_cal_eco.toml
ECO_THREADS := 3
GATESYN ?= gatesyn
ECO_TESTS := workload resets framing abort irq_ready skips registers clip

# simulation models of the kit
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_MODELS := $(foreach size,512x32 512x16 512x64 64x64,$(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

ECO_POPPY := poppy sim --top tb_homespun_cal --seed 1 --threads 1 --build-threads $(ECO_THREADS) \
  --cache $(ECO_DIR)/poppy_cache -DFUNCTIONAL

.PHONY: eco-rtl eco-cases eco-sim eco-function eco-synth

# A hunk that needs an offset or fuzz means that the base moved under the patch, so that fails too.
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl tb tests model $(ECO_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; exit 1; }
	@if grep -q -E 'Hunk|offset|fuzz|FAILED|ignored' $(ECO_DIR)/patch.log; then \
	  cat $(ECO_DIR)/patch.log; echo "FAIL  $(ECO_PATCH) does not apply cleanly"; exit 1; fi
	@echo "patched copy in $(ECO_SRC)"

# the committed clip case equals what the patched generator writes
eco-cases: eco-rtl
	rm -rf $(ECO_DIR)/cases
	cd $(ECO_SRC) && python3 tests/gen_cases.py --out $(abspath $(ECO_DIR))/cases
	diff -r $(ECO_SRC)/tests/cases $(ECO_DIR)/cases

# a run passes when poppy exits 0, prints no error and ends on BENCH PASS
eco-sim: eco-rtl
	@mkdir -p $(ECO_DIR)/logs; failed=0; \
	for test in $(ECO_TESTS); do \
	  log=$(ECO_DIR)/logs/poppy_$$test.log; \
	  timeout 900 $(ECO_POPPY) $(ECO_SRC)/tb/*.sv $(ECO_SRC)/rtl/*.sv \
	    $(ECO_MODELS) +test=$$test +cases=$(ECO_SRC)/tests/cases +period_ns=8.333 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|Error|ERROR' $$log; then \
	    echo "pass  poppy $$test"; \
	  else \
	    echo "FAIL  poppy $$test, exit $$status, log $$log"; grep -E 'BENCH FAIL|Error|ERROR' $$log | head -n 5; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

eco-function: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(ECO_THREADS) --out $(ECO_DIR)/signoff-function

# quick synthesis of the patched copy, with the base's script and settings
eco-synth: eco-rtl
	rm -rf $(ECO_DIR)/synth
	FLOW_DIR=$(abspath flow) FLOW_BLOCK=homespun_cal SYNTH_FILES="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv)" \
	  SYNTH_SDC=$(abspath constraints/func.sdc) SYNTH_OUT=$(abspath $(ECO_DIR))/synth SYNTH_THREADS=$(ECO_THREADS) \
	  $(GATESYN) tools/synth.tcl > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	cat $(ECO_DIR)/synth/cell_counts.rpt
