# synthesis gatesyn, layout laypnr, simulation poppy, equivalence eqcheck
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# every tool runs on exactly this many threads, so that runs repeat
TOOL_THREADS := 6

# options of laypnr's own that the flow's scripts take, where they are read
LAYOUT_OPTIONS := tools/hooks/layout_options.tcl
LAYOUT_SETUP += $(LAYOUT_OPTIONS)

LAYPNR_RUN = FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) FLOW_RESULTS=$(abspath $(RESULTS)) \
  FLOW_NETLIST=$(abspath $(RESULTS)/1_synth.v) FLOW_SDC=$(abspath $(SDC_FUNC)) FLOW_SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
  FLOW_TOOL_OPTIONS=$(abspath $(LAYOUT_OPTIONS)) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit

# the same command under a neutral name, for rules outside tools/
LAYOUT_RUN = $(LAYPNR_RUN)

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	rm -rf $(RESULTS)/synth
	FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) SYNTH_FILES="$(abspath $(RTL))" SYNTH_SDC=$(abspath $(SDC_FUNC)) \
	  SYNTH_OUT=$(abspath $(RESULTS))/synth SYNTH_THREADS=$(TOOL_THREADS) \
	  $(GATESYN) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	cp $(RESULTS)/synth/$(BLOCK).v $@
	cat $(RESULTS)/synth/cell_counts.rpt

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(LAYPNR_RUN) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(RESULTS)/3_1_global_place.odb: $(STAMPS)/global_place
	$(LAYPNR_RUN) flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1 || { tail -20 $(LOGS)/3_1_global_place.log; exit 1; }

$(RESULTS)/3_2_detail_place.odb: $(STAMPS)/detail_place
	$(LAYPNR_RUN) flow/detail_place.tcl > $(LOGS)/3_2_detail_place.log 2>&1 || { tail -20 $(LOGS)/3_2_detail_place.log; exit 1; }

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(LAYPNR_RUN) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -20 $(LOGS)/4_cts.log; exit 1; }

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(LAYPNR_RUN) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }

$(RESULTS)/5_1_clock.odb: $(STAMPS)/routed_clock
	$(LAYPNR_RUN) flow/routed_clock.tcl > $(LOGS)/5_1_clock.log 2>&1 || { tail -20 $(LOGS)/5_1_clock.log; exit 1; }

$(RESULTS)/6_final.odb: $(STAMPS)/finish
	$(LAYPNR_RUN) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || { tail -20 $(LOGS)/6_finish.log; exit 1; }

# congestion and timing on global routes of the placed design
$(RESULTS)/reports/groute_timing.rpt: $(RESULTS)/3_2_detail_place.odb flow/global_route.tcl flow/timing.tcl
	$(LAYPNR_RUN) flow/global_route.tcl > $(LOGS)/3_3_global_route.log 2>&1 || { tail -20 $(LOGS)/3_3_global_route.log; exit 1; }

# constraints, supplies and unconstrained ends of the placed design
$(RESULTS)/reports/design_checks.rpt: $(RESULTS)/3_2_detail_place.odb flow/checks.tcl
	$(LAYPNR_RUN) flow/checks.tcl > $(LOGS)/design_checks.log 2>&1 || { tail -20 $(LOGS)/design_checks.log; exit 1; }
	python3 tools/hooks/layout_log.py $(LOGS)/design_checks.log > $@.tmp
	mv $@.tmp $@

# equivalence of the last netlist of the CI flow with the RTL, run in a real
# folder with its inputs one level below
EQ_DIR = $(realpath $(RESULTS))/eqcheck
$(RESULTS)/equivalence.rpt: $(RESULTS)/3_2_detail_place.odb $(RTL) tools/hooks/eqcheck_job.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	FLOW_BLOCK=$(BLOCK) FLOW_DIR=$(abspath flow) GATESYN=$(GATESYN) EQ_DIR=$(EQ_DIR) \
	  NETLIST=$(abspath $(RESULTS))/3_2_detail_place.v STAGES=$(abspath $(RESULTS))/synth/stages \
	  THREADS=$(TOOL_THREADS) python3 tools/hooks/eqcheck_job.py $(abspath $(RTL))
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	  test $$status -eq 0
	cp $(EQ_DIR)/eqcheck.log $@

equivalence: $(RESULTS)/equivalence.rpt

# The base's final netlist against the RTL in full, scan_en held at 0. The job
# folder is resolved in the shell, because make's realpath is empty for a
# folder that does not exist yet.
FINAL_EQ_THREADS := 4
FINAL_EQ_BUDGET := 600
FINAL_EQ_BAD := $(RESULTS)/final_equivalence_bad

define final_inputs
	@test -f $(RESULTS)/6_final.v || { echo "FAIL  $@: no $(RESULTS)/6_final.v, run make finish"; exit 1; }
	@test -d $(RESULTS)/synth/stages || { echo "FAIL  $@: no $(RESULTS)/synth/stages, run make synth"; exit 1; }
endef

define final_proof
	job=$$(realpath -m $(RESULTS))/$(2); rm -rf $$job && mkdir -p $$job/in && \
	FLOW_BLOCK=$(BLOCK) FLOW_DIR=$(abspath flow) GATESYN=$(GATESYN) EQ_DIR=$$job NETLIST=$(abspath $(1)) \
	  STAGES=$(abspath $(RESULTS))/synth/stages THREADS=$(FINAL_EQ_THREADS) BUDGET=$(FINAL_EQ_BUDGET) \
	  python3 tools/hooks/eqcheck_job.py $(abspath $(RTL)) > $$job/job.log 2>&1 || { tail -20 $$job/job.log; exit 1; }; \
	python3 tools/hooks/final_proof.py --eqcheck $(EQCHECK) --job $$job --budget $(FINAL_EQ_BUDGET) --hold scan_en=0 \
	  --expect $(3) --report $(4) $(5)
endef

.PHONY: final-equivalence final-equivalence-bad

final-equivalence:
	$(final_inputs)
	$(call final_proof,$(RESULTS)/6_final.v,final_eqcheck,equivalent,$(RESULTS)/final_equivalence.rpt,--name "final netlist")

# One gate of the estimate fill's address counter is given another function,
# and the proof has to name that gate. Gates of the lanes' products and sums
# lie too many cycles before a compared pin for the search to reach a difference.
final-equivalence-bad:
	$(final_inputs)
	@mkdir -p $(FINAL_EQ_BAD)
	python3 tests/layout/swap_gate.py $(RESULTS)/6_final.v --out $(FINAL_EQ_BAD)/6_final.v \
	  --cone u_estimate.fill_address u_estimate.fill_busy > $(FINAL_EQ_BAD)/change.txt || { cat $(FINAL_EQ_BAD)/change.txt; exit 1; }
	$(call final_proof,$(FINAL_EQ_BAD)/6_final.v,final_eqcheck_bad,difference,$(RESULTS)/final_equivalence_bad.rpt,\
	  --name "final netlist with one gate changed" --change $(FINAL_EQ_BAD)/change.txt \
	  --suspect $$(cut -d : -f 1 $(FINAL_EQ_BAD)/change.txt))
