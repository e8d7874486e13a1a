# power of the workload on a stage's netlist: activity from a gate-level run in
# Verilator, power in laypnr at the typical corner, tables from both
POWER_STAGE ?= 6_final
POWER_RESULTS ?= $(RESULTS)
POWER_DIR = $(BUILD)/power/$(POWER_STAGE)
POWER_WINDOWS := whole load pass1 pass2 pass3 pass4 tail
POWER_THREADS := 4
POWER_JOBS := 6
POWER_TIMEOUT := 1800
POWER_SCOPE := power_tb/bench/dut
POWER_REFERENCE ?=

POWER_DB = $(POWER_RESULTS)/$(POWER_STAGE).odb
POWER_DEF = $(POWER_RESULTS)/$(POWER_STAGE).def
POWER_SPEF = $(wildcard $(POWER_RESULTS)/$(POWER_STAGE)_typical.spef)
POWER_NETLIST = $(POWER_DIR)/netlist.v
POWER_BINARY = $(POWER_DIR)/verilator/power_tb
POWER_SAIFS = $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/activity/$(window).saif)
POWER_REPORTS = $(POWER_DIR)/reports
POWER_BENCH := tests/power/power_tb.sv $(sort $(wildcard tb/*.sv))
POWER_SRAM_LIBERTY := $(foreach size,512x32 512x16 512x64 64x64,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)

POWER_LAYPNR = FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) POWER_DB=$(abspath $(POWER_DB)) \
  POWER_SDC=$(abspath $(SDC_FUNC)) POWER_SPEF=$(abspath $(POWER_SPEF)) POWER_SCOPE=$(POWER_SCOPE) \
  POWER_ACTIVITY=$(abspath $(POWER_DIR))/activity POWER_WINDOWS="$(POWER_WINDOWS)" \
  $(LAYPNR) -threads $(POWER_THREADS) -no_splash -exit

.PHONY: power-report

power-report:
	$(MAKE) -j $(POWER_JOBS) $(POWER_REPORTS)/whole.cells.json $(POWER_DIR)/crosscheck/whole.cells.json
	python3 scripts/power_tables.py --netlist $(POWER_NETLIST) --reports $(POWER_REPORTS) \
	  --activity $(POWER_DIR)/activity --scope $(POWER_SCOPE) --windows $(POWER_WINDOWS) \
	  --crosscheck $(POWER_DIR)/crosscheck --sram-liberty $(POWER_SRAM_LIBERTY) \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) --out $(POWER_DIR)/tables.rst
	@echo "tables in $(POWER_DIR)/tables.rst"

# The stage's inputs are hashed rather than named as prerequisites, so that the
# analysis never rebuilds a stage and can read results from another build.
$(POWER_DIR)/inputs: FORCE
	@test -f $(POWER_DB) || { echo "no $(POWER_DB): build the stage first"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(POWER_DB) $(POWER_SPEF) $(wildcard $(POWER_DEF) $(POWER_RESULTS)/$(POWER_STAGE).v) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the flow's netlist where the stage wrote one, else one written from its database
$(POWER_NETLIST): $(POWER_DIR)/inputs flow/power_netlist.tcl
	@mkdir -p $(@D)/logs
	if [ -f $(POWER_RESULTS)/$(POWER_STAGE).v ]; then cp $(POWER_RESULTS)/$(POWER_STAGE).v $@; else \
	  POWER_DB=$(abspath $(POWER_DB)) POWER_NETLIST=$(abspath $@) timeout 600 \
	    $(LAYPNR) -threads $(POWER_THREADS) -no_splash -exit flow/power_netlist.tcl > $(@D)/logs/netlist.log 2>&1 \
	    || { tail -20 $(@D)/logs/netlist.log; exit 1; }; \
	fi

$(POWER_BINARY): $(POWER_NETLIST) $(POWER_BENCH) $(CHECKS_GATE_CELLS) $(CHECKS_CELLS)
	@mkdir -p $(POWER_DIR)/logs
	$(VERILATOR) --binary --timing -Wno-fatal -DFUNCTIONAL --trace-saif --trace-underscore \
	  --x-assign unique --x-initial unique --top-module power_tb -Mdir $(@D) -o power_tb -j $(POWER_THREADS) \
	  $(POWER_BENCH) $(POWER_NETLIST) $(CHECKS_GATE_CELLS) $(CHECKS_CELLS) $(CHECKS_SRAM) \
	  > $(POWER_DIR)/logs/verilator_build.log 2>&1 \
	  || { grep -E '%Error' $(POWER_DIR)/logs/verilator_build.log | head -20; exit 1; }

# Each window is a run of its own on one thread, dumped from its opening edge
# to its closing one, with a fixed random start state.
$(POWER_DIR)/activity/%.saif: $(POWER_BINARY) scripts/power_window.py
	@mkdir -p $(@D)
	timeout $(POWER_TIMEOUT) $(POWER_BINARY) +test=workload $(SIM_PERIOD) +window=$* +saif=$(abspath $(@D))/$*.raw.saif \
	  +verilator+rand+reset+2 +verilator+seed+1 > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	python3 scripts/power_window.py --window $* --log $(@D)/$*.log --saif $(@D)/$*.raw.saif --out $@
	rm $(@D)/$*.raw.saif

$(POWER_REPORTS)/whole.cells.json: $(POWER_SAIFS) $(POWER_DIR)/inputs flow/power_report.tcl $(SDC_ALL) $(SETTINGS)
	@mkdir -p $(POWER_REPORTS)
	POWER_REPORTS=$(abspath $(POWER_REPORTS)) timeout $(POWER_TIMEOUT) env $(POWER_LAYPNR) flow/power_report.tcl \
	  > $(POWER_DIR)/logs/power.log 2>&1 || { tail -20 $(POWER_DIR)/logs/power.log; exit 1; }

# the whole run's report in OpenROAD, from the DEF, as a second opinion
$(POWER_DIR)/crosscheck/whole.cells.json: $(POWER_DIR)/activity/whole.saif $(POWER_DIR)/inputs flow/power_report.tcl \
  $(SDC_ALL) $(SETTINGS)
	@mkdir -p $(@D)
	FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) POWER_DEF=$(abspath $(POWER_DEF)) POWER_SDC=$(abspath $(SDC_FUNC)) \
	  POWER_SPEF=$(abspath $(POWER_SPEF)) POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(abspath $(POWER_DIR))/activity \
	  POWER_WINDOWS=whole POWER_REPORTS=$(abspath $(@D)) \
	  timeout $(POWER_TIMEOUT) openroad -threads $(POWER_THREADS) -no_init -no_splash -exit flow/power_report.tcl \
	  > $(@D)/openroad.log 2>&1 || { tail -20 $(@D)/openroad.log; exit 1; }
