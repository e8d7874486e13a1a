# layout measurements of the routed design that sign-off does not make
LAYOUT_CHECKS := $(BUILD)/layout_checks
CLOCK_SCENES := func/slow func/typical func/fast shift/slow shift/typical shift/fast
SIGNOFF_CHECKS := check-clock check-clock-bad check-gds check-floorplan-final scan-sim xcheck sram-pins mutant-proof wrapper-proof final-equivalence
SIGNOFF_SUMMARY := $(RESULTS)/reports/signoff_checks.rpt

.PHONY: signoff-checks signoff-checks-bad check-clock check-clock-bad check-gds check-floorplan-final late-change

# slack at the estimate write enables, free spare-leaf sinks and the solver's
# long chain on the routed base, before the clip-handling change is made
$(RESULTS)/reports/late_change.rpt: private TOOL_THREADS := 4
$(RESULTS)/reports/late_change.rpt: $(RESULTS)/6_final.odb flow/late_change.tcl
	timeout 900 env $(LAYOUT_RUN) flow/late_change.tcl > $(LOGS)/late_change.log 2>&1 \
	  || { tail -20 $(LOGS)/late_change.log; exit 1; }

late-change: $(RESULTS)/reports/late_change.rpt
	cat $<

# One session a scene, because a session reports the worst over all the
# corners that it has read. The thread count is private, so that it does not
# reach the layout stages, whose stamps hold their own count.
$(LAYOUT_CHECKS)/clock.rpt: private TOOL_THREADS := 4
$(LAYOUT_CHECKS)/clock.rpt: $(RESULTS)/6_final.odb flow/clock_report.tcl $(SDC_ALL) $(LAYOUT_SETUP)
	@mkdir -p $(LAYOUT_CHECKS)/clock
	@for scene in $(CLOCK_SCENES); do \
	  mode=$${scene%/*}; corner=$${scene#*/}; \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT=$(abspath $(LAYOUT_CHECKS))/clock/$$mode.$$corner.rpt \
	    timeout 900 env $(LAYOUT_RUN) flow/clock_report.tcl > $(LAYOUT_CHECKS)/clock/$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(LAYOUT_CHECKS)/clock/$$mode.$$corner.log; exit 1; }; \
	  echo "clock report $$mode $$corner"; \
	done
	cat $(foreach scene,$(CLOCK_SCENES),$(LAYOUT_CHECKS)/clock/$(subst /,.,$(scene)).rpt) > $@.tmp
	mv $@.tmp $@

check-clock: $(LAYOUT_CHECKS)/clock.rpt
	python3 scripts/check_clock.py $< --sdc $(SDC_ALL) --settings $(SETTINGS)

# the same report doctored, one fault a copy: a lead outside the window, an SRAM clock slew over 0.2 ns, ...
check-clock-bad: $(LAYOUT_CHECKS)/clock.rpt
	python3 tests/layout/bad_clock_reports.py $< --sdc $(SDC_ALL) --settings $(SETTINGS) --out $(LAYOUT_CHECKS)/bad_clock

check-gds: $(RESULTS)/6_final.gds
	python3 scripts/check_gds.py $< --def $(RESULTS)/6_final.def --top $(BLOCK)

check-floorplan-final: $(RESULTS)/6_final.odb
	python3 scripts/check_floorplan.py --placed $(RESULTS)/6_final.def \
	  --synthesized $(RESULTS)/1_synth.v --settings $(SETTINGS)

# every check runs, its log is kept, and the summary ends with the tally
signoff-checks: $(RESULTS)/6_final.gds
	@mkdir -p $(LAYOUT_CHECKS)/logs $(dir $(SIGNOFF_SUMMARY))
	@failed=0; \
	{ echo "layout checks of $(RESULTS)/6_final, commit $$(git rev-parse --short HEAD)"; echo; } > $(SIGNOFF_SUMMARY).tmp; \
	for check in $(SIGNOFF_CHECKS); do \
	  log=$(LAYOUT_CHECKS)/logs/$$check.log; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $$log 2>&1; then status=PASS; else status=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$status  $$check  $$(($$(date +%s) - begin)) s  $$(grep -v "^make" $$log | tail -n 1)" | tee -a $(SIGNOFF_SUMMARY).tmp; \
	done; \
	for check in check-clock check-gds; do \
	  { echo; echo "$$check:"; grep -v -E '^(python3|make|cat|mv|clock report) ' $(LAYOUT_CHECKS)/logs/$$check.log; } \
	    >> $(SIGNOFF_SUMMARY).tmp; \
	done; \
	{ echo; echo "$$failed of $(words $(SIGNOFF_CHECKS)) checks failed"; } >> $(SIGNOFF_SUMMARY).tmp; \
	mv $(SIGNOFF_SUMMARY).tmp $(SIGNOFF_SUMMARY); \
	echo "summary in $(SIGNOFF_SUMMARY)"; \
	test $$failed -eq 0

# each check on doctored inputs has to fail
signoff-checks-bad: $(LAYOUT_CHECKS)/clock.rpt $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-clock-bad
	python3 tests/layout/bad_gds.py $(RESULTS)/6_final.gds --def $(RESULTS)/6_final.def --top $(BLOCK) \
	  --out $(LAYOUT_CHECKS)/bad_gds
	$(MAKE) --no-print-directory final-equivalence-bad
	$(MAKE) --no-print-directory wrapper-proof-bad
