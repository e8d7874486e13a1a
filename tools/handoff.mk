# views for the chip, from the final database of the base or, with
# REVISION=homespun_cal_eco, of the clip-handling revision
REVISION ?= $(BLOCK)
HANDOFF_FROM := $(BUILD)/$(REVISION)
HANDOFF := $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_COMMITTED := handoff/$(REVISION)
HANDOFF_THREADS := 3
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_NOTE := Generated from the routed layout by make handoff REVISION=$(REVISION). Do not edit.

HANDOFF_SPEFS := $(foreach rc,rcmax rcnom rcmin,$(HANDOFF)/$(BLOCK).$(rc).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(BLOCK)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(BLOCK).$(mode).sdc)
HANDOFF_SDCS += $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(BLOCK)_150.$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/$(BLOCK).gds $(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK).v $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_LIBERTY)

# the base's stage rule remakes its database; a revision's is taken as built
HANDOFF_DB := $(HANDOFF_FROM)/6_final.odb
HANDOFF_DEF := $(HANDOFF_FROM)/6_final.def

HANDOFF_LAYPNR = FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) HANDOFF_DB=$(abspath $(HANDOFF_DB)) \
  $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit

.PHONY: handoff handoff-check handoff-commit

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/model_check.rpt
	@ls -l $(HANDOFF_VIEWS) | awk '{print $$5, $$9}'

# GDS, held to the layer and keep-out rules
$(HANDOFF)/$(BLOCK).gds: $(HANDOFF_FROM)/6_final.gds $(HANDOFF_DB) scripts/check_gds.py
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/check_gds.py $< --def $(HANDOFF_DEF) --top $(BLOCK) > $(HANDOFF_WORK)/gds_check.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/gds_check.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/gds_check.log
	cp $< $@

# abstract and netlists in one session
$(HANDOFF_WORK)/abstract.lef: $(HANDOFF_DB) flow/handoff_abstract.tcl $(SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_RAW_LEF=$(abspath $@) HANDOFF_NETLIST=$(abspath $(HANDOFF))/$(BLOCK).v \
	  HANDOFF_PG_NETLIST=$(abspath $(HANDOFF))/$(BLOCK).pg.v \
	  timeout 900 env $(HANDOFF_LAYPNR) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF)/$(BLOCK).v: $(HANDOFF_WORK)/abstract.lef
	test -s $@ && test -s $(HANDOFF)/$(BLOCK).pg.v

$(HANDOFF)/$(BLOCK).lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_DEF) scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $< --def $(HANDOFF_DEF) --out $@ --note "$(HANDOFF_NOTE)"

# Parasitics come from the extraction that sign-off runs, in OpenROAD from the
# DEF, because the layout tool's own differs by a few percent. The rules are
# nominal, and the corners scale their capacitance by 1.12 and 0.88 as
# sign-off does.
$(HANDOFF)/$(BLOCK).rcnom.spef: $(HANDOFF_DB) flow/handoff_extract.tcl $(SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) HANDOFF_DEF=$(abspath $(HANDOFF_DEF)) HANDOFF_SPEF=$(abspath $@).tmp \
	  timeout 1800 openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_extract.tcl \
	  > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	grep -q '^\*C_UNIT 1 PF' $@.tmp
	mv $@.tmp $@

$(HANDOFF)/$(BLOCK).rcmax.spef: $(HANDOFF)/$(BLOCK).rcnom.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $< > $@

$(HANDOFF)/$(BLOCK).rcmin.spef: $(HANDOFF)/$(BLOCK).rcnom.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $< > $@

# reference pins of the port budgets, one session a mode with all corners
$(HANDOFF_WORK)/references.%.txt: $(HANDOFF_DB) $(HANDOFF_SPEFS) constraints/%.sdc $(SDC_ALL) flow/handoff_references.tcl
	HANDOFF_SPEF_SLOW=$(abspath $(HANDOFF))/$(BLOCK).rcmax.spef HANDOFF_SPEF_TYPICAL=$(abspath $(HANDOFF))/$(BLOCK).rcnom.spef \
	  HANDOFF_SPEF_FAST=$(abspath $(HANDOFF))/$(BLOCK).rcmin.spef HANDOFF_MODE_SDC=$(abspath constraints/$*.sdc) \
	  HANDOFF_REFERENCES=$(abspath $@).tmp HANDOFF_LATENCIES=$(abspath $(HANDOFF_WORK))/latencies.$*.txt \
	  timeout 900 env $(HANDOFF_LAYPNR) flow/handoff_references.tcl > $(HANDOFF_WORK)/references.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/references.$*.log; exit 1; }
	test $$(wc -l < $@.tmp) -eq 2
	mv $@.tmp $@

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/references.$(mode).txt)

$(HANDOFF)/$(BLOCK).%.sdc: $(HANDOFF_WORK)/references.%.txt scripts/standalone_sdc.tcl
	tclsh scripts/standalone_sdc.tcl constraints/$*.sdc $< $@ -note "$(HANDOFF_NOTE)" \
	  -note "Port budgets count from the clock arrival at the reference pin, the register nearest the mean arrival at every corner."

# the 150 MHz grade, the same constraints with the core clock at 6.666 ns
$(HANDOFF)/$(BLOCK)_150.%.sdc: $(HANDOFF_WORK)/references.%.txt scripts/standalone_sdc.tcl
	CORE_PERIOD=6.666 tclsh scripts/standalone_sdc.tcl constraints/$*.sdc $< $@ -note "$(HANDOFF_NOTE)" \
	  -note "The 150 MHz grade: clk_core at 6.666 ns." \
	  -note "Port budgets count from the clock arrival at the reference pin, the register nearest the mean arrival at every corner."

# the model's SDC has no driving cell, which would count into every arc
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_WORK)/references.func.txt scripts/standalone_sdc.tcl
	tclsh scripts/standalone_sdc.tcl constraints/func.sdc $< $@ -no_driving_cell

# One session a corner, because the fast and typical models take the slow
# corner's minimum period of both clocks when all three are read (run 29).
define handoff_model
$(HANDOFF)/$(BLOCK)_$(1).lib: $(HANDOFF)/$(BLOCK).$(2).spef $(HANDOFF_WORK)/model.sdc flow/handoff_model.tcl $(HANDOFF_DB)
	HANDOFF_CORNER=$(1) HANDOFF_SPEF=$$(abspath $$<) HANDOFF_MODEL_SDC=$$(abspath $(HANDOFF_WORK))/model.sdc \
	  HANDOFF_LIBRARY=$(BLOCK)_$(1) HANDOFF_LIBERTY=$$(abspath $$@).tmp \
	  timeout 900 env $$(HANDOFF_LAYPNR) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1; }
	sed '1s|^/\*.*\*/$$$$|/* $(HANDOFF_NOTE) */|' $$@.tmp > $$@
	rm $$@.tmp
endef
$(eval $(call handoff_model,slow,rcmax))
$(eval $(call handoff_model,typical,rcnom))
$(eval $(call handoff_model,fast,rcmin))

# The model in a top of its own against the flat block, in OpenSTA, per corner
# and with and without a driver on the inputs. Both sides count port budgets
# from the clock ports and leave the block's inner exceptions to the block.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_CHECK_VARIANTS := bare driven
HANDOFF_CHECK_RESULTS := $(foreach variant,$(HANDOFF_CHECK_VARIANTS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach side,block model,$(HANDOFF_CHECK)/$(side).$(variant).$(corner).txt)))

$(HANDOFF_CHECK)/block.bare.sdc: $(HANDOFF_WORK)/references.func.txt scripts/standalone_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/standalone_sdc.tcl constraints/func.sdc $< $@ -at_clock_port -no_driving_cell
$(HANDOFF_CHECK)/model.bare.sdc: $(HANDOFF_WORK)/references.func.txt scripts/standalone_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/standalone_sdc.tcl constraints/func.sdc $< $@ -at_clock_port -no_driving_cell -boundary_only
$(HANDOFF_CHECK)/block.driven.sdc: $(HANDOFF_WORK)/references.func.txt scripts/standalone_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/standalone_sdc.tcl constraints/func.sdc $< $@ -at_clock_port
$(HANDOFF_CHECK)/model.driven.sdc: $(HANDOFF_WORK)/references.func.txt scripts/standalone_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/standalone_sdc.tcl constraints/func.sdc $< $@ -at_clock_port -boundary_only

$(HANDOFF_CHECK)/top.v: $(HANDOFF)/$(BLOCK).v scripts/model_top.py
	@mkdir -p $(@D)
	python3 scripts/model_top.py $< --block $(BLOCK) --top $(BLOCK)_top --out $@

define handoff_check
$(HANDOFF_CHECK)/block.$(1).$(2).txt: $(HANDOFF_CHECK)/block.$(1).sdc $(HANDOFF)/$(BLOCK).v $(HANDOFF)/$(BLOCK).$(3).spef flow/model_check.tcl
	FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) CHECK_SIDE=block CHECK_CORNER=$(2) CHECK_NETLIST=$(HANDOFF)/$(BLOCK).v \
	  CHECK_SPEF=$(HANDOFF)/$(BLOCK).$(3).spef CHECK_SDC=$$< CHECK_OUT=$$@.tmp \
	  timeout 1800 sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/model_check.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }
	mv $$@.tmp $$@
$(HANDOFF_CHECK)/model.$(1).$(2).txt: $(HANDOFF_CHECK)/model.$(1).sdc $(HANDOFF)/$(BLOCK)_$(2).lib $(HANDOFF_CHECK)/top.v flow/model_check.tcl
	FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) CHECK_SIDE=model CHECK_CORNER=$(2) CHECK_LIBERTY=$(HANDOFF)/$(BLOCK)_$(2).lib CHECK_TOP=$(HANDOFF_CHECK)/top.v CHECK_TOP_NAME=$(BLOCK)_top \
	  CHECK_SDC=$$< CHECK_OUT=$$@.tmp timeout 900 sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/model_check.tcl \
	  > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach variant,$(HANDOFF_CHECK_VARIANTS),$(eval $(call handoff_check,$(variant),slow,rcmax)))
$(foreach variant,$(HANDOFF_CHECK_VARIANTS),$(eval $(call handoff_check,$(variant),typical,rcnom)))
$(foreach variant,$(HANDOFF_CHECK_VARIANTS),$(eval $(call handoff_check,$(variant),fast,rcmin)))

$(HANDOFF)/model_check.rpt: $(HANDOFF_CHECK_RESULTS) scripts/compare_model.py
	python3 scripts/compare_model.py --folder $(HANDOFF_CHECK) --variants $(HANDOFF_CHECK_VARIANTS) \
	  --corners $(HANDOFF_CORNERS) --revision $(REVISION) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

handoff-check: $(HANDOFF)/model_check.rpt

# the committed abstract and models, which sign-off holds to the built ones
handoff-commit: $(HANDOFF)/$(BLOCK).lef $(HANDOFF_LIBERTY)
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $^ $(HANDOFF_COMMITTED)/

# The check's port slacks against the sign-off's own, from the sign-off's
# timing folder of the same revision. The check files are read as they stand,
# so that this never starts the hand-off.
SIGNOFF_TIMING_$(BLOCK) := $(BUILD)/signoff/$(BLOCK)/timing
SIGNOFF_TIMING_$(BLOCK)_eco := $(BUILD)/so_eco/timing
SIGNOFF_TIMING ?= $(SIGNOFF_TIMING_$(REVISION))

.PHONY: handoff-signoff-compare handoff-signoff-compare-bad

handoff-signoff-compare:
	$(if $(SIGNOFF_TIMING),,$(error no sign-off timing folder for $(REVISION), give SIGNOFF_TIMING))
	@mkdir -p $(HANDOFF)
	python3 scripts/compare_signoff.py --check $(HANDOFF_CHECK) --signoff $(SIGNOFF_TIMING) \
	  --corners $(HANDOFF_CORNERS) --revision $(REVISION) > $(HANDOFF)/signoff_compare.rpt; \
	  status=$$?; cat $(HANDOFF)/signoff_compare.rpt; exit $$status

handoff-signoff-compare-bad:
	$(if $(SIGNOFF_TIMING),,$(error no sign-off timing folder for $(REVISION), give SIGNOFF_TIMING))
	python3 tests/flow/bad_signoff_slack.py --check $(HANDOFF_CHECK) --signoff $(SIGNOFF_TIMING) \
	  --out $(HANDOFF_WORK)/signoff_bad
