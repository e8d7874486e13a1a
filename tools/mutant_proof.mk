# survivors of the mutant draw proved equal to the frozen RTL in eqcheck, and survivors 90
# and 105 in SBY, in the functional configuration, where scan_en and test_mode are held at 0
MUTANT_PROOF_DIR := $(BUILD)/mutant_proof
MUTANT_PROOF_THREADS := 4
MUTANT_PROOF_BUDGET := 600
MUTANT_PROOF_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_PROOF_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

MUTANT_PROOF = FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) python3 tools/hooks/mutant_proof.py \
  --gatesyn $(GATESYN) --eqcheck $(EQCHECK) --threads $(MUTANT_PROOF_THREADS) --budget $(MUTANT_PROOF_BUDGET) \
  --cells $(MUTANT_PROOF_CELLS) --srams $(MUTANT_PROOF_SRAMS) --golden rtl

# Survivor 105 changes the solver's accumulated flag only while the flag is set and a fit
# runs, and the frozen solver is proved in SBY never to reach that state. Survivor 90
# changes a reference bank's read word only while read_done is low and the word differs
# from the macro output, and the frozen wrapper never reaches that state once the word has
# powered up equal to the macro output, so the mutant acts as the frozen RTL with that
# power-up. eqcheck ends undecided or refutes a register pairing on both, with no trace.
SOLVER_UNIT_PROOF = python3 tests/mutants/unit_proof.py --unit cal_solver --never "accumulated && fit_state != FIT_IDLE"
BANK_UNIT_PROOF = python3 tests/mutants/unit_proof.py --unit cal_sram_512x16 --model tests/mutants/macro_512x16.sv \
  --never "!read_done && read_data != macro_out"

.PHONY: mutant-proof mutant-proof-bad

mutant-proof:
	python3 tests/mutants/survivors.py --rtl rtl --out $(MUTANT_PROOF_DIR)/src 20 19 90 105
	$(MUTANT_PROOF) --work $(MUTANT_PROOF_DIR)/proof --report $(RESULTS)/reports/mutant_proof.rpt --expect equivalent \
	  --case 20 $(MUTANT_PROOF_DIR)/src/20 scan_en=0,test_mode=0 \
	  --case 19 $(MUTANT_PROOF_DIR)/src/19 scan_en=0,test_mode=0
	$(SOLVER_UNIT_PROOF) --rtl rtl --mutant $(MUTANT_PROOF_DIR)/src/105 --work $(MUTANT_PROOF_DIR)/unit/105 --expect never
	$(BANK_UNIT_PROOF) --rtl rtl --mutant $(MUTANT_PROOF_DIR)/src/90 --start "read_data == macro_out" \
	  --work $(MUTANT_PROOF_DIR)/unit/90 --expect never

# With scan_en free, the change of survivor 20 on the code window gate opens it in the frozen
# RTL alone, and the proof has to find that difference. The unit proofs have to find the
# accumulated flag of survivor 105 stuck at 0 set while a fit runs, a read gate opened by
# read_q a cycle early, and the read word of the frozen wrapper apart from the macro output
# when their power-up values are left free.
mutant-proof-bad:
	python3 tests/mutants/survivors.py --rtl rtl --out $(MUTANT_PROOF_DIR)/src-bad window 105_kept 90_early
	$(MUTANT_PROOF) --work $(MUTANT_PROOF_DIR)/bad --report $(RESULTS)/reports/mutant_proof_bad.rpt --expect difference \
	  --case window $(MUTANT_PROOF_DIR)/src-bad/window test_mode=0
	$(SOLVER_UNIT_PROOF) --rtl $(MUTANT_PROOF_DIR)/src-bad/105_kept --work $(MUTANT_PROOF_DIR)/unit/105_kept --expect reached
	$(BANK_UNIT_PROOF) --rtl $(MUTANT_PROOF_DIR)/src-bad/90_early --start "read_data == macro_out" \
	  --work $(MUTANT_PROOF_DIR)/unit/90_early --expect reached
	$(BANK_UNIT_PROOF) --rtl rtl --work $(MUTANT_PROOF_DIR)/unit/90_free --expect reached

# The RTL against that of release 1.2, which the committed reverse patch rebuilds
# from a copy of rtl/. tests/power/gating_proof_rtl.py makes the same shim and
# masks on both sides, since eqcheck takes no masks or assumptions: box A_ADDR
# and A_DIN masked by A_MEN and A_WEN, a box output that changes only in the
# cycle after a read, and reg_rdata compared only while reg_ack answers a read.
# Every other output and macro pin is compared, with scan_en and test_mode at 0.
GATING_PROOF_DIR := $(BUILD)/gating_proof
GATING_REFERENCE := tests/power/release_1_2_rtl.patch
GATING_SHIM := python3 tests/power/gating_proof_rtl.py
GATING_PROOF = FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) python3 tools/hooks/mutant_proof.py \
  --gatesyn $(GATESYN) --eqcheck $(EQCHECK) --threads $(MUTANT_PROOF_THREADS) --budget $(MUTANT_PROOF_BUDGET) \
  --cells $(MUTANT_PROOF_CELLS) --srams $(MUTANT_PROOF_SRAMS) --golden $(GATING_PROOF_DIR)/golden --label rtl

.PHONY: gating-proof gating-proof-bad gating-release-rtl

gating-release-rtl:
	rm -rf $(GATING_PROOF_DIR)/release_1_2
	mkdir -p $(GATING_PROOF_DIR)/release_1_2
	cp -R rtl $(GATING_PROOF_DIR)/release_1_2/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GATING_PROOF_DIR)/release_1_2 \
	  < $(GATING_REFERENCE) > $(GATING_PROOF_DIR)/patch.log 2>&1 || { cat $(GATING_PROOF_DIR)/patch.log; exit 1; }
	$(GATING_SHIM) --rtl $(GATING_PROOF_DIR)/release_1_2/rtl --out $(GATING_PROOF_DIR)/golden

gating-proof: gating-release-rtl
	$(GATING_SHIM) --rtl rtl --out $(GATING_PROOF_DIR)/gated
	$(GATING_PROOF) --work $(GATING_PROOF_DIR)/proof --report $(RESULTS)/reports/gating_proof.rpt --expect equivalent \
	  --case gated $(GATING_PROOF_DIR)/gated scan_en=0,test_mode=0

# a read-data gate that misses the reads of odd addresses has to be found
gating-proof-bad: gating-release-rtl
	python3 tests/power/missed_read.py --rtl rtl --out $(GATING_PROOF_DIR)/missed_read_rtl
	$(GATING_SHIM) --rtl $(GATING_PROOF_DIR)/missed_read_rtl --out $(GATING_PROOF_DIR)/missed_read
	cp $(GATING_PROOF_DIR)/missed_read_rtl/change.txt $(GATING_PROOF_DIR)/missed_read/
	$(GATING_PROOF) --work $(GATING_PROOF_DIR)/bad --report $(RESULTS)/reports/gating_proof_bad.rpt --expect difference \
	  --case missed_read $(GATING_PROOF_DIR)/missed_read scan_en=0,test_mode=0
