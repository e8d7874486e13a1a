# clip-handling revision
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/clip.patch
ECO_CONFIG := signoff/homespun_cal_eco.toml
ECO_THREADS := 3
GATESYN ?= gatesyn
ECO_TESTS := workload resets framing abort irq_ready skips registers clip words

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

# layout of the revision, changed from the routed base database
ECO_RESULTS := build/$(BLOCK)_eco
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_CHECKS := $(BUILD)/layout_checks_eco
ECO_SUMMARY := $(ECO_RESULTS)/reports/signoff_checks.rpt
ECO_LAYOUT_CHECKS := eco-check-clock eco-check-clock-tree eco-check-gds eco-check-floorplan eco-scan-sim eco-xcheck eco-sram-pins

ECO_LAYPNR_RUN = FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) FLOW_RESULTS=$(abspath $(ECO_RESULTS)) \
  FLOW_BASE=$(abspath $(RESULTS)) FLOW_ECO_NETLIST=$(abspath $(ECO_RESULTS))/1_synth.v \
  FLOW_NETLIST=$(abspath $(ECO_RESULTS))/1_synth.v FLOW_SDC=$(abspath $(SDC_FUNC)) FLOW_SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
  $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit

.PHONY: eco-layout eco-equivalence eco-check-clock eco-check-clock-tree eco-check-gds eco-check-floorplan eco-scan-sim eco-xcheck \
  eco-sram-pins eco-signoff-checks eco-checks-bad eco-signoff

# patched copy, its synthesis, the change script on the base database, GDS
eco-layout: eco-synth $(RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_LOGS)
	cp $(ECO_DIR)/synth/$(BLOCK).v $(ECO_RESULTS)/1_synth.v
	$(ECO_LAYPNR_RUN) flow/$(BLOCK)/eco.tcl > $(ECO_LOGS)/6_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/6_eco.log; exit 1; }
	timeout 1800 klayout -zz -rd def_file=$(abspath $(ECO_RESULTS))/6_final.def -rd gds_file=$(abspath $(ECO_RESULTS))/6_final.gds \
	  -rd top_cell=$(BLOCK) -r flow/gds.py > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }
	cat $(ECO_RESULTS)/reports/eco_changes.rpt

# the revision's final netlist against the patched RTL, scan_en held at 0
ECO_EQ_DIR = $(abspath $(ECO_RESULTS))/eqcheck
eco-equivalence: eco-rtl
	@test -f $(ECO_RESULTS)/6_final.v || { echo "FAIL  eco-equivalence: no $(ECO_RESULTS)/6_final.v, run make eco-layout"; exit 1; }
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	FLOW_BLOCK=$(BLOCK) FLOW_DIR=$(abspath flow) GATESYN=$(GATESYN) EQ_DIR=$(ECO_EQ_DIR) \
	  NETLIST=$(abspath $(ECO_RESULTS))/6_final.v STAGES=$(abspath $(ECO_DIR))/synth/stages \
	  THREADS=$(ECO_THREADS) python3 tools/hooks/eqcheck_job.py $(sort $(abspath $(wildcard $(ECO_SRC)/rtl/*.sv)))
	cd $(ECO_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	  test $$status -eq 0
	cp $(ECO_EQ_DIR)/eqcheck.log $(ECO_RESULTS)/equivalence.rpt

# clock report of every scene on the revision against the targets of the
# base, and the tree of the base with the new flops as its only new sinks
$(ECO_CHECKS)/clock.rpt: $(ECO_RESULTS)/6_final.odb flow/clock_report.tcl $(SDC_ALL)
	@mkdir -p $(ECO_CHECKS)/clock
	@for scene in $(CLOCK_SCENES); do \
	  mode=$${scene%/*}; corner=$${scene#*/}; \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT=$(abspath $(ECO_CHECKS))/clock/$$mode.$$corner.rpt \
	    timeout 900 env $(ECO_LAYPNR_RUN) flow/clock_report.tcl > $(ECO_CHECKS)/clock/$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(ECO_CHECKS)/clock/$$mode.$$corner.log; exit 1; }; \
	  echo "clock report $$mode $$corner"; \
	done
	cat $(foreach scene,$(CLOCK_SCENES),$(ECO_CHECKS)/clock/$(subst /,.,$(scene)).rpt) > $@.tmp
	mv $@.tmp $@

eco-check-clock: $(ECO_CHECKS)/clock.rpt
	python3 scripts/check_clock.py $< --sdc $(SDC_ALL) --settings $(SETTINGS)

eco-check-clock-tree:
	python3 scripts/check_clock_change.py --base $(RESULTS)/6_final.def --revised $(ECO_RESULTS)/6_final.def \
	  --new-sinks 'u_capture.g_port*.clipped*' 'u_estimate.write_clipped*'

eco-check-gds:
	python3 scripts/check_gds.py $(ECO_RESULTS)/6_final.gds --def $(ECO_RESULTS)/6_final.def --top $(BLOCK)

eco-check-floorplan:
	python3 scripts/check_floorplan.py --placed $(ECO_RESULTS)/6_final.def --synthesized $(ECO_RESULTS)/1_synth.v \
	  --settings $(SETTINGS) --chains $(ECO_RESULTS)/reports/scan_chains.rpt

eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim CHECKS_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(BUILD)/checks_eco

eco-xcheck: eco-rtl
	$(MAKE) --no-print-directory xcheck CHECKS_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(BUILD)/checks_eco \
	  CHECKS_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

eco-sram-pins:
	python3 tests/structure/sram_pin_registers.py $(ECO_RESULTS)/6_final.v

# every check of the revision runs, its log is kept, and the summary ends with the tally
eco-signoff-checks:
	@mkdir -p $(ECO_CHECKS)/logs $(dir $(ECO_SUMMARY))
	@failed=0; \
	{ echo "layout checks of $(ECO_RESULTS)/6_final, commit $$(git rev-parse --short HEAD)"; echo; } > $(ECO_SUMMARY).tmp; \
	for check in $(ECO_LAYOUT_CHECKS); do \
	  log=$(ECO_CHECKS)/logs/$$check.log; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $$log 2>&1; then status=PASS; else status=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$status  $$check  $$(($$(date +%s) - begin)) s  $$(grep -v "^make" $$log | tail -n 1)" | tee -a $(ECO_SUMMARY).tmp; \
	done; \
	{ echo; echo "$$failed of $(words $(ECO_LAYOUT_CHECKS)) checks failed"; } >> $(ECO_SUMMARY).tmp; \
	mv $(ECO_SUMMARY).tmp $(ECO_SUMMARY); \
	echo "summary in $(ECO_SUMMARY)"; \
	test $$failed -eq 0

# the revision's own checks on doctored copies have to fail
eco-checks-bad:
	python3 tests/layout/bad_clock_change.py --base $(RESULTS)/6_final.def --revised $(ECO_RESULTS)/6_final.def \
	  --new-sinks 'u_capture.g_port*.clipped*' 'u_estimate.write_clipped*' --out $(ECO_CHECKS)/bad_clock_change
	python3 tests/layout/bad_chain_report.py --placed $(ECO_RESULTS)/6_final.def --synthesized $(ECO_RESULTS)/1_synth.v \
	  --settings $(SETTINGS) --chains $(ECO_RESULTS)/reports/scan_chains.rpt --out $(ECO_CHECKS)/bad_chains

eco-signoff: eco-layout
	status=0; \
	$(MAKE) handoff REVISION=homespun_cal_eco || status=1; \
	$(MAKE) eco-signoff-checks || status=1; \
	$(MAKE) -j 2 --output-sync=target eco-signoff-run eco-signoff-run-150 || status=1; \
	exit $$status

.PHONY: eco-signoff-run eco-signoff-run-150
eco-signoff-run:
	signoff run $(ECO_CONFIG) --out $(BUILD)/so_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

eco-signoff-run-150:
	signoff run $(ECO_CONFIG:.toml=_150.toml) --out $(BUILD)/so_eco_150 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
