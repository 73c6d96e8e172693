# Activation skid buffer: its entries never load (SymbiYosys), and the top without them equals
# release 1.1's at its ports (Yosys)

ACT_SKID_HOME := build/act_skid_proof

.PHONY: act-skid-proof act-skid-proof-planted act-skid-equiv act-skid-equiv-planted

act-skid-proof:
	@tests/act_skid_proof/run_act_skid.sh act-skid-proof $(ACT_SKID_HOME) act_skid_proof.sby prove reach

# The claim alone on a copy of the activation filler whose tready check leaves out the beat being
# taken. It must print FAIL with the failed assertion and a counterexample trace, and exit non-zero.
act-skid-proof-planted:
	@mkdir -p $(ACT_SKID_HOME)/planted
	@patch -s -o $(CURDIR)/$(ACT_SKID_HOME)/planted/dpa_act_ingress.sv rtl/top/dpa_act_ingress.sv \
	  tests/act_skid_proof/early_tready.patch \
	  || { echo "act-skid-proof-planted: FAIL the patch does not apply"; exit 1; }
	@tests/act_skid_proof/run_act_skid.sh act-skid-proof-planted $(ACT_SKID_HOME) act_skid_proof.sby planted

ACT_SKID_EQUIV_HOME := build/act_skid_equiv

act-skid-equiv:
	@tests/act_skid_proof/run_act_skid_equiv.sh act-skid-equiv $(ACT_SKID_EQUIV_HOME)

# The same on a copy of the skid buffer whose held count stays 0 without entries. It must print
# FAIL with the signals it could not prove, and exit non-zero.
act-skid-equiv-planted:
	@mkdir -p $(ACT_SKID_EQUIV_HOME)/planted
	@patch -s -o $(CURDIR)/$(ACT_SKID_EQUIV_HOME)/planted/dpa_skid_buffer.sv rtl/top/dpa_skid_buffer.sv \
	  tests/act_skid_proof/held_zero.patch \
	  || { echo "act-skid-equiv-planted: FAIL the patch does not apply"; exit 1; }
	@tests/act_skid_proof/run_act_skid_equiv.sh act-skid-equiv-planted $(ACT_SKID_EQUIV_HOME) \
	  $(ACT_SKID_EQUIV_HOME)/planted/dpa_skid_buffer.sv
