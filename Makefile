BLOCK := homespun_cal
BUILD := build
RESULTS := $(BUILD)/$(BLOCK)
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps

RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/common.sdc)
SETTINGS := flow/$(BLOCK)/settings.tcl
LAYOUT_SETUP := flow/setup.tcl flow/parasitics.tcl $(SETTINGS)

.PHONY: all synth floorplan place global-route cts route finish gds signoff signoff-early picture ci-flow eqcheck check-floorplan check-floorplan-bad clean FORCE
.DELETE_ON_ERROR:

all: place

include tools/tools.mk

# A stage is redone when the content of its inputs changes: each stamp holds a
# hash of the input files and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(TOOL_THREADS)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(SDC_ALL) tools/synth.tcl tools/tools.mk $(SETTINGS))

$(STAMPS)/floorplan: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/floorplan.tcl flow/$(BLOCK)/floorplan.tcl \
	  flow/scan.tcl flow/pins.tcl flow/pdn.tcl)

$(STAMPS)/global_place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/global_place.tcl flow/scan.tcl)

$(STAMPS)/detail_place: $(RESULTS)/3_1_global_place.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/detail_place.tcl flow/timing.tcl)

$(STAMPS)/cts: $(RESULTS)/3_2_detail_place.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/cts.tcl flow/clock.tcl flow/timing.tcl)

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/route.tcl)

$(STAMPS)/finish: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/finish.tcl flow/timing.tcl)

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_2_detail_place.odb
global-route: $(RESULTS)/reports/groute_timing.rpt
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# the routed DEF merged with the kit's cell and SRAM layouts
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/gds.py
	timeout 1800 klayout -zz -rd def_file=$(abspath $(RESULTS))/6_final.def -rd gds_file=$(abspath $@) \
	  -rd top_cell=$(BLOCK) -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

# sign-off of the whole layout, and the early run on the placed design
signoff: $(RESULTS)/6_final.gds
	signoff run signoff/$(BLOCK).toml

signoff-early: $(RESULTS)/3_2_detail_place.odb
	signoff run signoff/$(BLOCK).toml --early $(RESULTS)/3_2_detail_place.def

# picture of the placed design
doc/layout_placed.png: $(RESULTS)/3_2_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(RESULTS))/3_2_detail_place.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=600 \
	  timeout 300 openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
picture: doc/layout_placed.png

# floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_2_detail_place.odb
	python3 scripts/check_floorplan.py --placed $(RESULTS)/3_2_detail_place.def \
	  --synthesized $(RESULTS)/1_synth.v --settings $(SETTINGS)

# the same check on a doctored copy has to fail
check-floorplan-bad: $(RESULTS)/3_2_detail_place.odb
	python3 tests/flow/doctored_def.py --placed $(RESULTS)/3_2_detail_place.def --settings $(SETTINGS)

eqcheck: $(RESULTS)/eqcheck.rpt

ci-flow: $(RESULTS)/reports/design_checks.rpt check-floorplan check-floorplan-bad
	cat $(RESULTS)/reports/design_checks.rpt

clean:
	rm -rf $(RESULTS)

FORCE:
