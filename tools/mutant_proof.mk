# survivors of the mutant draw proved equal to the frozen RTL in eqcheck, in the
# functional configuration, where scan_en and test_mode are held at 0
MUTANT_PROOF_DIR := $(BUILD)/mutant_proof
MUTANT_PROOF_THREADS := 4
MUTANT_PROOF_BUDGET := 600
MUTANT_PROOF_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_PROOF_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

MUTANT_PROOF = FLOW_DIR=$(abspath flow) FLOW_BLOCK=$(BLOCK) python3 tools/hooks/mutant_proof.py \
  --gatesyn $(GATESYN) --eqcheck $(EQCHECK) --threads $(MUTANT_PROOF_THREADS) --budget $(MUTANT_PROOF_BUDGET) \
  --cells $(MUTANT_PROOF_CELLS) --srams $(MUTANT_PROOF_SRAMS) --golden rtl

.PHONY: mutant-proof mutant-proof-bad

mutant-proof:
	python3 tests/mutants/survivors.py --rtl rtl --out $(MUTANT_PROOF_DIR)/src 18 20
	$(MUTANT_PROOF) --work $(MUTANT_PROOF_DIR)/proof --report $(RESULTS)/reports/mutant_proof.rpt --expect equivalent \
	  --case 18 $(MUTANT_PROOF_DIR)/src/18 scan_en=0,test_mode=0 \
	  --case 20 $(MUTANT_PROOF_DIR)/src/20 scan_en=0,test_mode=0

# with scan_en free, survivor 18 opens capture port 0's clock gate in the frozen
# RTL alone, and the proof has to find that difference
mutant-proof-bad:
	python3 tests/mutants/survivors.py --rtl rtl --out $(MUTANT_PROOF_DIR)/src-bad 18
	$(MUTANT_PROOF) --work $(MUTANT_PROOF_DIR)/bad --report $(RESULTS)/reports/mutant_proof_bad.rpt --expect difference \
	  --case 18 $(MUTANT_PROOF_DIR)/src-bad/18 test_mode=0
