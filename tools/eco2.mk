# clip-status revision, on top of the clip-handling revision
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCH) eco/clip_status.patch
ECO2_CONFIG := signoff/homespun_cal_eco2.toml
ECO2_TESTS := workload resets framing abort irq_ready skips registers clip clip_status words

ECO2_POPPY := poppy sim --top tb_homespun_cal --seed 1 --threads 1 --build-threads $(ECO_THREADS) \
  --cache $(ECO2_DIR)/poppy_cache -DFUNCTIONAL

.PHONY: eco2-rtl eco2-cases eco2-sim eco2-function

# both patches in order, each held to the strictness of eco-rtl
eco2-rtl:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -R rtl tb tests model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  log=$(ECO2_DIR)/$$(basename $$patch .patch).log; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "FAIL  $$patch does not apply"; exit 1; }; \
	  if grep -q -E 'Hunk|offset|fuzz|FAILED|ignored' $$log; then \
	    cat $$log; echo "FAIL  $$patch does not apply cleanly"; exit 1; fi; \
	done
	@echo "patched copy in $(ECO2_SRC)"

# the committed cases equal what the patched generator writes, and the patched model passes its tests
eco2-cases: eco2-rtl
	rm -rf $(ECO2_DIR)/cases
	cd $(ECO2_SRC) && python3 tests/gen_cases.py --out $(abspath $(ECO2_DIR))/cases
	diff -r $(ECO2_SRC)/tests/cases $(ECO2_DIR)/cases
	python3 -m pytest -q -p no:cacheprovider $(ECO2_SRC)/model

# a run passes when poppy exits 0, prints no error and ends on BENCH PASS
eco2-sim: eco2-rtl
	@mkdir -p $(ECO2_DIR)/logs; failed=0; \
	for test in $(ECO2_TESTS); do \
	  log=$(ECO2_DIR)/logs/poppy_$$test.log; begin=$$(date +%s); \
	  timeout 900 $(ECO2_POPPY) $(ECO2_SRC)/tb/*.sv $(ECO2_SRC)/rtl/*.sv \
	    $(ECO_MODELS) +test=$$test +cases=$(ECO2_SRC)/tests/cases +period_ns=8.333 > $$log 2>&1; status=$$?; \
	  seconds=$$(($$(date +%s) - begin)); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|Error|ERROR' $$log; then \
	    echo "pass  poppy $$test $$seconds s"; \
	  else \
	    echo "FAIL  poppy $$test, exit $$status, log $$log"; grep -E 'BENCH FAIL|Error|ERROR' $$log | head -n 8; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

eco2-function: eco2-rtl
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(ECO_THREADS) --out $(ECO2_DIR)/signoff-function
