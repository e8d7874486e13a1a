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
LAYOUT_SETUP := flow/setup.tcl flow/parasitics.tcl $(SETTINGS) tools/tools.mk

.PHONY: revisions-signoff signoff-run signoff-run-150 speed-grade signoff-function-150 signoff-early-150 release-checks power-bars power-base power-eco power-eco2 wrapper-proof wrapper-proof-bad gating-reference model-test signoff-function sram-pins sram-pins-bad pin-table all synth floorplan place global-route cts route routed-clock finish gds signoff signoff-early picture ci ci-layout ci-flow equivalence check-floorplan check-floorplan-bad spare-report spare-report-routed spare-report-bad clean FORCE
.DELETE_ON_ERROR:

all: place

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include flow/signoff.mk
include tools/eco.mk
include tools/eco2.mk
include tools/eco2_layout.mk
include tools/handoff.mk
include tools/mutant_proof.mk
include tools/power.mk

# a stage is redone when the content of its inputs changes, so each stamp holds
# a hash of the input files and is rewritten only when that hash moves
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
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/global_place.tcl flow/scan.tcl flow/spares.tcl flow/ready_tree.tcl)

$(STAMPS)/detail_place: $(RESULTS)/3_1_global_place.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/detail_place.tcl flow/timing.tcl flow/spares.tcl)

$(STAMPS)/cts: $(RESULTS)/3_2_detail_place.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/cts.tcl flow/clock.tcl flow/timing.tcl flow/spares.tcl)

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/route.tcl flow/clock_trim.tcl flow/clock.tcl flow/spares.tcl)

$(STAMPS)/routed_clock: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/routed_clock.tcl flow/clock.tcl flow/extract.tcl)

$(STAMPS)/finish: $(RESULTS)/5_1_clock.odb FORCE
	$(call stamp,$< $(SDC_ALL) $(LAYOUT_SETUP) flow/finish.tcl flow/min_area.tcl flow/extract.tcl flow/timing.tcl flow/spares.tcl)

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_2_detail_place.odb
global-route: $(RESULTS)/reports/groute_timing.rpt
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
routed-clock: $(RESULTS)/5_1_clock.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# the routed DEF merged with the kit's cell and SRAM layouts
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/gds.py
	timeout 1800 klayout -zz -rd def_file=$(abspath $(RESULTS))/6_final.def -rd gds_file=$(abspath $@) \
	  -rd top_cell=$(BLOCK) -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

# sign-off of the base, the clip-handling revision and the clip-status
# revision, each holding its committed views to the built ones
# (SIGNOFF_ARGS=--record renews runs/signoff.csv)
SIGNOFF_ARGS ?=

# Each revision is signed off at 120 MHz and at 150 MHz side by side, and the
# revisions are laid out and signed off while the base's runs go on, so that
# up to four sign-off runs share the cores.
SIGNOFF_JOBS := 5

signoff: $(RESULTS)/6_final.gds handoff
	status=0; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) spare-report-routed || status=1; \
	$(MAKE) -j 3 --output-sync=target signoff-run signoff-run-150 revisions-signoff || status=1; \
	$(MAKE) release-checks || status=1; \
	exit $$status

revisions-signoff:
	status=0; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-run-150:
	signoff run signoff/$(BLOCK)_150.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The revisions' final netlists against their patched RTL, and the power of
# the workload by phase on all three final layouts, each from the base
# testbench's workload run. The three power reports run side by side.
release-checks:
	status=0; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) eco2-equivalence || status=1; \
	$(MAKE) -j 3 power-base power-eco power-eco2 || status=1; \
	$(MAKE) power-bars || status=1; \
	exit $$status

# workload power at 120 MHz and the typical corner, from each revision's
# sign-off report, against release 2.0's bars
power-bars:
	python3 scripts/check_power.py --report $(BUILD)/signoff/$(BLOCK)/report.json $(BLOCK) 15.9 \
	  --report $(BUILD)/so_eco/report.json $(BLOCK)_eco 16.0 \
	  --report $(BUILD)/so_eco2/report.json $(BLOCK)_eco2 16.1

power-base:
	$(MAKE) power-report POWER_JOBS=2 POWER_RESULTS=$(RESULTS) POWER_DIR=$(BUILD)/power/base
power-eco:
	$(MAKE) power-report POWER_JOBS=2 POWER_RESULTS=$(ECO_RESULTS) POWER_DIR=$(BUILD)/power/eco
power-eco2:
	$(MAKE) power-report POWER_JOBS=2 POWER_RESULTS=$(METAL_RESULTS) POWER_DIR=$(BUILD)/power/eco2

signoff-early: $(RESULTS)/3_2_detail_place.odb
	signoff run signoff/$(BLOCK).toml --early $(RESULTS)/3_2_detail_place.def

# the 150 MHz grade: its configurations against their 120 MHz sources, the
# testbench at 6.666 ns and the placed base's constraints and taps
speed-grade:
	python3 scripts/speed_grade.py --check

signoff-function-150:
	signoff run signoff/$(BLOCK)_150.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/function_150

signoff-early-150: $(RESULTS)/3_2_detail_place.odb
	signoff run signoff/$(BLOCK)_150.toml --early $(RESULTS)/3_2_detail_place.def --out $(BUILD)/signoff/early_150

# picture of the placed design
doc/layout_placed.png: $(RESULTS)/3_2_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(RESULTS))/3_2_detail_place.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=600 \
	  timeout 300 openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	python3 scripts/png_note.py $@ "Generated by flow/picture.tcl (make picture) from the detail-placed DEF"
picture: doc/layout_placed.png doc/layout_final.png

# picture of the routed design, from the GDS
doc/layout_final.png: $(RESULTS)/6_final.gds flow/picture_gds.py
	timeout 600 klayout -zz -rd gds_file=$(abspath $<) -rd png_file=$(abspath $@) -rd width=600 \
	  -rd layer_properties=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  -r flow/picture_gds.py > $(LOGS)/picture_final.log 2>&1 || { tail -20 $(LOGS)/picture_final.log; exit 1; }
	python3 scripts/png_note.py $@ "Generated by flow/picture_gds.py (make picture) from the routed GDS"

# pin and strap tables of the integration manual, from the committed abstract
doc/integration_pins.rst: handoff/$(BLOCK)/$(BLOCK).lef scripts/pin_table.py
	python3 scripts/pin_table.py $< --out $@ --source "the committed abstract of the base revision"
pin-table: doc/integration_pins.rst

# floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_2_detail_place.odb
	python3 scripts/check_floorplan.py --placed $(RESULTS)/3_2_detail_place.def \
	  --synthesized $(RESULTS)/1_synth.v --settings $(SETTINGS)

# the same check on a doctored copy has to fail
check-floorplan-bad: $(RESULTS)/3_2_detail_place.odb
	python3 tests/flow/doctored_def.py --placed $(RESULTS)/3_2_detail_place.def --settings $(SETTINGS)

# reach of the free spares from every logic cell, the hot spots' buffers, the
# register file's cluster and the budgets; SPARE_DEF reads another layout as it
# stands, and a routed one loses the spares under clock wires
SPARE_DEF ?= $(RESULTS)/3_2_detail_place.def
SPARE_BUILT := $(if $(filter $(RESULTS)/3_2_detail_place.def,$(SPARE_DEF)),$(RESULTS)/3_2_detail_place.odb)

spare-report: $(SPARE_BUILT)
	python3 scripts/spare_report.py $(SPARE_DEF) --settings $(SETTINGS)

spare-report-routed: $(RESULTS)/6_final.odb
	python3 scripts/spare_report.py $(RESULTS)/6_final.def --settings $(SETTINGS) --routed

# the report on a copy without the west group of port 0's capture channel, and
# on one without port 1's hot-spot buffers, has to fail
spare-report-bad: $(SPARE_BUILT)
	python3 tests/layout/bad_spares.py $(SPARE_DEF) --settings $(SETTINGS) --groups $(dir $(SPARE_DEF))reports/spares.rpt \
	  --channel capture_port0_west --unit u_capture --hot-spot capture_port1 --out $(BUILD)/spare_report_bad


ci-flow: $(RESULTS)/reports/design_checks.rpt check-floorplan check-floorplan-bad
	cat $(RESULTS)/reports/design_checks.rpt

# the layout's part of continuous integration
ci-layout: ci-flow equivalence signoff-early

clean:
	rm -rf $(RESULTS)

FORCE:

# continuous integration: every step runs, and the last line tallies them
CI_STEPS := model-test+speed-grade unit signoff-function+signoff-function-150+eco-function+eco2-function+gating-proof-bad wrapper-proof wrapper-proof-bad ci-flow spare-report spare-report-bad equivalence signoff-early signoff-early-150 xcheck xcheck-bad \
  scan-sim scan-sim-bad sram-pins sram-pins-bad sram-hold-bad
ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci.sh

model-test:
	python3 -m pytest -q -p no:cacheprovider model

signoff-function:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

# the RTL of release 1.2 as a reverse patch on rtl/, for the gating proof
gating-reference:
	{ echo "Generated by make gating-reference. Applied to rtl/, it gives the RTL of release 1.2 (commit 4954561)."; \
	  echo; git diff --no-color -R 4954561 -- rtl; } > tests/power/release_1_2_rtl.patch

# Each SRAM wrapper against its release 1.2 form in SBY, one size at a time: macro enables
# equal in every cycle, address and write data while the macro reads them, read data once a
# read has reached it. The bad case misses the reads of odd addresses in the reference banks.
WRAPPER_PROOF_DIR := $(BUILD)/wrapper_proof
WRAPPER_PROOF_PREVIOUS := $(BUILD)/gating_proof/release_1_2/rtl

wrapper-proof: gating-release-rtl
	python3 tests/power/wrapper_proof.py --rtl rtl --previous $(WRAPPER_PROOF_PREVIOUS) --work $(WRAPPER_PROOF_DIR)/proof

wrapper-proof-bad: gating-release-rtl
	python3 tests/power/missed_read.py --rtl rtl --out $(WRAPPER_PROOF_DIR)/missed_read
	python3 tests/power/wrapper_proof.py --rtl $(WRAPPER_PROOF_DIR)/missed_read --previous $(WRAPPER_PROOF_PREVIOUS) \
	  --work $(WRAPPER_PROOF_DIR)/bad --expect fail --size 512x16

# every SRAM input pin comes from a flip-flop without reset, on the newest netlist
SRAM_PIN_NETLIST = $(lastword $(sort $(wildcard $(RESULTS)/[1-9]_*.v)))
sram-pins: $(RESULTS)/1_synth.v
	python3 tests/structure/sram_pin_registers.py $(SRAM_PIN_NETLIST)

sram-pins-bad: $(RESULTS)/1_synth.v
	python3 tests/structure/sram_pin_registers.py --break-one $(SRAM_PIN_NETLIST)
