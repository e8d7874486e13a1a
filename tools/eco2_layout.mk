# clip-status revision: its synthesis, the metal-only change on the routed
# clip-handling revision, its proof and its layout checks
METAL_DIR := build/eco2
METAL_SRC := $(METAL_DIR)/src
METAL_START ?= build/$(BLOCK)_eco
METAL_RESULTS ?= build/$(BLOCK)_eco2
METAL_LOGS := $(METAL_RESULTS)/logs
METAL_REPORTS := $(METAL_RESULTS)/reports
METAL_CHECKS := $(BUILD)/layout_checks_eco2
METAL_SUMMARY := $(METAL_REPORTS)/signoff_checks.rpt
METAL_CONFIG := signoff/homespun_cal_eco2.toml
METAL_THREADS := 3
METAL_CHANGE := flow/$(BLOCK)/clip_status_change.sv
METAL_TAPS := flow/$(BLOCK)/clip_status_taps.txt
METAL_LAYOUT_CHECKS := eco2-check-clock eco2-check-clock-tree eco2-check-gds eco2-check-floorplan eco2-scan-sim \
  eco2-xcheck eco2-sram-pins eco2-check-frozen eco2-check-cluster eco2-map-bad

METAL_LAYPNR_RUN = FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) FLOW_RESULTS=$(abspath $(METAL_RESULTS)) \
  FLOW_ECO_START=$(abspath $(METAL_START)) FLOW_ECO_EDITS=$(abspath $(METAL_RESULTS))/spare_edits.txt \
  FLOW_NETLIST=$(abspath $(METAL_RESULTS))/1_synth.v FLOW_SDC=$(abspath $(SDC_FUNC)) FLOW_SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
  $(LAYPNR) -threads $(METAL_THREADS) -no_splash -exit

.PHONY: eco2-synth eco2-change eco2-layout eco2-equivalence eco2-check-clock eco2-check-clock-tree eco2-check-gds \
  eco2-check-floorplan eco2-scan-sim eco2-xcheck eco2-sram-pins eco2-check-frozen eco2-check-cluster \
  eco2-signoff-checks eco2-checks-bad eco2-signoff eco2-map-bad eco2-map-routed eco2-map-again

# The patched copy comes from eco2-rtl. Where the revision's own make file is
# missing, the two patches are applied here in the same way.
ifeq ($(wildcard tools/eco2.mk),)
METAL_PATCHES ?= eco/clip.patch eco/clip_status.patch
.PHONY: eco2-rtl
eco2-rtl:
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -R rtl tb tests model $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch > $(METAL_DIR)/patch.log 2>&1 \
	    && ! grep -q -E 'Hunk|offset|fuzz|FAILED|ignored' $(METAL_DIR)/patch.log \
	    || { cat $(METAL_DIR)/patch.log; echo "FAIL  $$patch does not apply cleanly"; exit 1; }; \
	done
	@echo "patched copy in $(METAL_SRC)"
endif

# synthesis of the patched copy with the base's script: the reference of the
# proof and the sign-off's netlist of the revision
eco2-synth: eco2-rtl
	rm -rf $(METAL_DIR)/synth
	FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) SYNTH_FILES="$$(ls $(abspath $(METAL_SRC))/rtl/*.sv)" \
	  SYNTH_SDC=$(abspath constraints/func.sdc) SYNTH_OUT=$(abspath $(METAL_DIR))/synth SYNTH_THREADS=$(METAL_THREADS) \
	  $(GATESYN) tools/synth.tcl > $(METAL_DIR)/synth.log 2>&1 || { tail -20 $(METAL_DIR)/synth.log; exit 1; }
	cat $(METAL_DIR)/synth/cell_counts.rpt

# the change alone, in the kinds of cell that the spare groups hold
eco2-change: $(METAL_CHANGE)
	@mkdir -p $(METAL_LOGS)
	SPARE_SYNTH_OUT=$(abspath $(METAL_RESULTS))/change.v SPARE_SYNTH_RTL=$(abspath $(METAL_CHANGE)) \
	  $(GATESYN) tools/spare_synth.tcl > $(METAL_LOGS)/change_synth.log 2>&1 || { tail -20 $(METAL_LOGS)/change_synth.log; exit 1; }
	cat $(METAL_RESULTS)/change.cells.rpt

# The change mapped onto free spares of the routed clip-handling revision and
# rewired there. The router then completes the changed nets in a session of its
# own, in which every other net is held as special wires, and their wires are
# spliced into the revision's DEF, which the last session reads, checks and times.
METAL_KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
METAL_MACRO_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
eco2-layout: eco2-synth
	@for file in 6_final.odb 6_final.def 6_final_slow.spef reports/scan_chains.rpt; do test -f $(METAL_START)/$$file || \
	  { echo "FAIL  eco2-layout: no $(METAL_START)/$$file of the routed clip-handling revision"; exit 1; }; done
	rm -rf $(METAL_RESULTS)
	mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	$(MAKE) --no-print-directory eco2-change
	cp $(METAL_DIR)/synth/$(BLOCK).v $(METAL_RESULTS)/1_synth.v
	python3 scripts/held_route.py blocked --def $(METAL_START)/6_final.def --lef $(METAL_KIT_LEF)/sg13g2_tech.lef \
	  --cells $(METAL_KIT_LEF)/sg13g2_stdcell.lef --out $(METAL_REPORTS)/spares_under_clock.rpt
	python3 scripts/spare_map.py --def $(METAL_START)/6_final.def --change $(METAL_RESULTS)/change.v --taps $(METAL_TAPS) \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --blocked $(METAL_REPORTS)/spares_under_clock.rpt --spef $(METAL_START)/6_final_slow.spef --macro-lef $(METAL_MACRO_LEF) \
	  --edits $(METAL_RESULTS)/spare_edits.txt --report $(METAL_REPORTS)/spare_map.rpt
	$(METAL_LAYPNR_RUN) flow/$(BLOCK)/eco_metal.tcl > $(METAL_LOGS)/6_eco2_edit.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/6_eco2_edit.log; exit 1; }
	python3 scripts/held_route.py hold --def $(METAL_RESULTS)/6_eco2_edited.def --lef $(METAL_KIT_LEF)/sg13g2_tech.lef \
	  --cells $(METAL_KIT_LEF)/sg13g2_stdcell.lef --nets $(METAL_REPORTS)/eco2_rerouted_nets.rpt \
	  --released $(METAL_REPORTS)/eco2_gave_way_nets.rpt --out $(METAL_RESULTS)/6_eco2_held.def
	FLOW_ROUTE_IN=$(abspath $(METAL_RESULTS))/6_eco2_held.def FLOW_ROUTE_OUT=$(abspath $(METAL_RESULTS))/6_eco2_routed.def \
	  $(METAL_LAYPNR_RUN) flow/$(BLOCK)/eco_metal_route.tcl > $(METAL_LOGS)/6_eco2_route.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/6_eco2_route.log; exit 1; }
	cat $(METAL_REPORTS)/eco2_rerouted_nets.rpt $(METAL_REPORTS)/eco2_gave_way_nets.rpt > $(METAL_RESULTS)/routed_nets.txt
	python3 scripts/held_route.py splice --def $(METAL_RESULTS)/6_eco2_edited.def --routed $(METAL_RESULTS)/6_eco2_routed.def \
	  --nets $(METAL_RESULTS)/routed_nets.txt --out $(METAL_RESULTS)/6_eco2_spliced.def
	$(METAL_LAYPNR_RUN) flow/$(BLOCK)/eco_metal_finish.tcl > $(METAL_LOGS)/6_eco2_finish.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/6_eco2_finish.log; exit 1; }
	python3 scripts/check_metal_change.py --start $(METAL_START)/6_final.def --revised $(METAL_RESULTS)/6_final.def \
	  --rerouted $(METAL_REPORTS)/eco2_rerouted_nets.rpt --gave-way $(METAL_REPORTS)/eco2_gave_way_nets.rpt \
	  --report $(METAL_REPORTS)/eco_changes.rpt > $(METAL_LOGS)/6_eco2_compare.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/6_eco2_compare.log; exit 1; }
	timeout 1800 klayout -zz -rd def_file=$(abspath $(METAL_RESULTS))/6_final.def -rd gds_file=$(abspath $(METAL_RESULTS))/6_final.gds \
	  -rd top_cell=$(BLOCK) -r flow/gds.py > $(METAL_LOGS)/6_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/6_gds.log; exit 1; }
	cat $(METAL_REPORTS)/eco_changes.rpt $(METAL_REPORTS)/eco2_new_paths.rpt

# The change mapped as release 1.5 mapped it, repeated by length alone, with the load
# check still run: it has to stop on the register file's read-data select.
METAL_MAP_BAD := $(BUILD)/eco2_map_bad
eco2-map-bad:
	@for file in 6_final.def 6_final_slow.spef; do test -f $(METAL_START)/$$file || \
	  { echo "FAIL  eco2-map-bad: no $(METAL_START)/$$file of the routed clip-handling revision"; exit 1; }; done
	rm -rf $(METAL_MAP_BAD)
	mkdir -p $(METAL_MAP_BAD)/logs
	$(MAKE) --no-print-directory eco2-change METAL_RESULTS=$(METAL_MAP_BAD)
	python3 scripts/held_route.py blocked --def $(METAL_START)/6_final.def --lef $(METAL_KIT_LEF)/sg13g2_tech.lef \
	  --cells $(METAL_KIT_LEF)/sg13g2_stdcell.lef --out $(METAL_MAP_BAD)/spares_under_clock.rpt
	python3 scripts/spare_map.py --def $(METAL_START)/6_final.def --change $(METAL_MAP_BAD)/change.v --taps $(METAL_TAPS) \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --blocked $(METAL_MAP_BAD)/spares_under_clock.rpt --spef $(METAL_START)/6_final_slow.spef --macro-lef $(METAL_MACRO_LEF) \
	  --no-load-repair \
	  --edits $(METAL_MAP_BAD)/spare_edits.txt --report $(METAL_MAP_BAD)/spare_map.rpt > $(METAL_MAP_BAD)/map.log 2>&1; \
	  status=$$?; cat $(METAL_MAP_BAD)/map.log; \
	  test $$status -ne 0 || { echo "FAIL  eco2-map-bad: the load check passed the mapping by length alone"; exit 1; }; \
	  grep -q -E '^clip_status_005 +_057_ .* over ' $(METAL_MAP_BAD)/map.log || \
	    { echo "FAIL  eco2-map-bad: the load check did not stop on the read-data select (_057_)"; exit 1; }; \
	  echo "PASS  the load check stops the mapping by length alone on the read-data select (_057_), exit $$status"

# The load table's estimates beside the routed slews, on the layout and parasitics of a
# sign-off run of the revision's electrical check. It fails where a net over 0.3 ns
# routed came out more than 1.5 times its estimate in slew or length.
METAL_SIGNOFF_OUT ?= $(BUILD)/so_eco2
eco2-map-routed:
	python3 scripts/routed_slew.py --map $(METAL_REPORTS)/spare_map.rpt --signoff $(METAL_SIGNOFF_OUT) \
	  --out $(METAL_REPORTS)/spare_map_routed.rpt --floor 0.3 --most 1.5

# the nets of a routed table, estimated again with the present wire model on the same
# start and revised layout, against the same bound
METAL_ROUTED_TABLE ?= $(METAL_REPORTS)/spare_map_routed.rpt
eco2-map-again:
	@for file in $(METAL_ROUTED_TABLE) $(METAL_START)/6_final.def $(METAL_RESULTS)/6_final.def; do test -f $$file || \
	  { echo "FAIL  eco2-map-again: no $$file"; exit 1; }; done
	python3 scripts/routed_slew.py --table $(METAL_ROUTED_TABLE) --estimate-again --start $(METAL_START)/6_final.def \
	  --revised $(METAL_RESULTS)/6_final.def --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --spef $(METAL_START)/6_final_slow.spef --macro-lef $(METAL_MACRO_LEF) --floor 0.3 --most 1.5 \
	  --out $(dir $(METAL_ROUTED_TABLE))spare_map_again.rpt

# the final netlist against the patched RTL, scan_en held at 0, in a folder
# reached without a link
eco2-equivalence: eco2-rtl
	@test -f $(METAL_RESULTS)/6_final.v || { echo "FAIL  eco2-equivalence: no $(METAL_RESULTS)/6_final.v, run make eco2-layout"; exit 1; }
	@test -d $(METAL_DIR)/synth/stages || { echo "FAIL  eco2-equivalence: no $(METAL_DIR)/synth/stages, run make eco2-synth"; exit 1; }
	job=$$(realpath -m $(METAL_RESULTS))/eqcheck; rm -rf $$job && mkdir -p $$job/in && \
	FLOW_BLOCK=$(BLOCK) FLOW_DIR=$(abspath flow) GATESYN=$(GATESYN) EQ_DIR=$$job \
	  NETLIST=$$(realpath $(METAL_RESULTS))/6_final.v STAGES=$$(realpath $(METAL_DIR))/synth/stages \
	  THREADS=$(METAL_THREADS) python3 tools/hooks/eqcheck_job.py $(sort $(realpath $(wildcard $(METAL_SRC)/rtl/*.sv))) && \
	cd $$job && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	  grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.log && test $$status -eq 0
	cp $(METAL_RESULTS)/eqcheck/eqcheck.log $(METAL_RESULTS)/equivalence.rpt

# clock report of every scene against the targets of the base
$(METAL_CHECKS)/clock.rpt: $(METAL_RESULTS)/6_final.odb flow/clock_report.tcl $(SDC_ALL)
	@mkdir -p $(METAL_CHECKS)/clock
	@for scene in $(CLOCK_SCENES); do \
	  mode=$${scene%/*}; corner=$${scene#*/}; \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT=$(abspath $(METAL_CHECKS))/clock/$$mode.$$corner.rpt \
	    timeout 900 env $(METAL_LAYPNR_RUN) flow/clock_report.tcl > $(METAL_CHECKS)/clock/$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(METAL_CHECKS)/clock/$$mode.$$corner.log; exit 1; }; \
	  echo "clock report $$mode $$corner"; \
	done
	cat $(foreach scene,$(CLOCK_SCENES),$(METAL_CHECKS)/clock/$(subst /,.,$(scene)).rpt) > $@.tmp
	mv $@.tmp $@

eco2-check-clock: $(METAL_CHECKS)/clock.rpt
	python3 scripts/check_clock.py $< --sdc $(SDC_ALL) --settings $(SETTINGS)

# the spare flip-flops are sinks of the start already, so the change adds none
eco2-check-clock-tree:
	python3 scripts/check_clock_change.py --base $(METAL_START)/6_final.def --revised $(METAL_RESULTS)/6_final.def \
	  --no-new-sink

eco2-check-gds:
	python3 scripts/check_gds.py $(METAL_RESULTS)/6_final.gds --def $(METAL_RESULTS)/6_final.def --top $(BLOCK)

eco2-check-floorplan:
	python3 scripts/check_floorplan.py --placed $(METAL_RESULTS)/6_final.def --synthesized $(METAL_RESULTS)/1_synth.v \
	  --settings $(SETTINGS) --chains $(METAL_REPORTS)/scan_chains.rpt

eco2-scan-sim:
	$(MAKE) --no-print-directory scan-sim CHECKS_RESULTS=$(METAL_RESULTS) CHECKS_DIR=$(BUILD)/checks_eco2

eco2-xcheck: eco2-rtl
	$(MAKE) --no-print-directory xcheck CHECKS_RESULTS=$(METAL_RESULTS) CHECKS_DIR=$(BUILD)/checks_eco2 \
	  CHECKS_RTL="$(sort $(wildcard $(METAL_SRC)/rtl/*.sv))"

eco2-sram-pins:
	python3 tests/structure/sram_pin_registers.py $(METAL_RESULTS)/6_final.v

# no cell added, moved, resized or removed, fill unchanged, and no wire changed
# on a net that the change did not touch
eco2-check-frozen:
	python3 scripts/check_metal_change.py --start $(METAL_START)/6_final.def --revised $(METAL_RESULTS)/6_final.def \
	  --rerouted $(METAL_REPORTS)/eco2_rerouted_nets.rpt --gave-way $(METAL_REPORTS)/eco2_gave_way_nets.rpt

# every cell between the old and the new read data is a spare of the register file's cluster
eco2-check-cluster:
	python3 scripts/check_spare_cluster.py --start $(METAL_START)/6_final.def --revised $(METAL_RESULTS)/6_final.def \
	  --registers 'u_regs.access_rdata[*]' --bits 0-15 --cluster spare_regs_

# every check of the revision runs, its log is kept, and the summary ends with the tally
eco2-signoff-checks:
	@mkdir -p $(METAL_CHECKS)/logs $(dir $(METAL_SUMMARY))
	@failed=0; \
	{ echo "layout checks of $(METAL_RESULTS)/6_final, commit $$(git rev-parse --short HEAD)"; echo; } > $(METAL_SUMMARY).tmp; \
	for check in $(METAL_LAYOUT_CHECKS); do \
	  log=$(METAL_CHECKS)/logs/$$check.log; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $$log 2>&1; then status=PASS; else status=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$status  $$check  $$(($$(date +%s) - begin)) s  $$(grep -v "^make" $$log | tail -n 1)" | tee -a $(METAL_SUMMARY).tmp; \
	done; \
	{ echo; echo "$$failed of $(words $(METAL_LAYOUT_CHECKS)) checks failed"; } >> $(METAL_SUMMARY).tmp; \
	mv $(METAL_SUMMARY).tmp $(METAL_SUMMARY); \
	echo "summary in $(METAL_SUMMARY)"; \
	test $$failed -eq 0

# the two checks of the metal-only change on doctored copies have to fail
eco2-checks-bad:
	@mkdir -p $(METAL_CHECKS)/bad
	python3 tests/layout/bad_metal_change.py --start $(METAL_START)/6_final.def --revised $(METAL_RESULTS)/6_final.def \
	  --rerouted $(METAL_REPORTS)/eco2_rerouted_nets.rpt --gave-way $(METAL_REPORTS)/eco2_gave_way_nets.rpt \
	  --registers 'u_regs.access_rdata[*]' --bits 0-15 \
	  --cluster spare_regs_ --out $(METAL_CHECKS)/bad

eco2-signoff: eco2-layout
	status=0; \
	$(MAKE) handoff REVISION=$(BLOCK)_eco2 || status=1; \
	$(MAKE) eco2-signoff-checks || status=1; \
	$(MAKE) -j 2 --output-sync=target eco2-signoff-run eco2-signoff-run-150 || status=1; \
	$(MAKE) eco2-map-routed || status=1; \
	exit $$status

.PHONY: eco2-signoff-run eco2-signoff-run-150
eco2-signoff-run:
	signoff run $(METAL_CONFIG) --out $(BUILD)/so_eco2 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

eco2-signoff-run-150:
	signoff run $(METAL_CONFIG:.toml=_150.toml) --out $(BUILD)/so_eco2_150 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
