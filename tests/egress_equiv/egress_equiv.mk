# Port equivalence of the result egress with release 1.0, proved in SymbiYosys

EGRESS_EQUIV_HOME := build/egress_equiv

.PHONY: egress-equiv egress-equiv-planted

egress-equiv:
	@tests/egress_equiv/run_egress_equiv.sh egress-equiv $(EGRESS_EQUIV_HOME) prove reach

# The proof on a copy of the current egress whose take uses a registered tready. It must print
# FAIL with the failed assertion and a counterexample trace, and exit non-zero.
egress-equiv-planted:
	@mkdir -p $(EGRESS_EQUIV_HOME)/planted
	@patch -s -o $(CURDIR)/$(EGRESS_EQUIV_HOME)/planted/dpa_result_egress.sv rtl/top/dpa_result_egress.sv \
	  tests/egress_equiv/registered_tready.patch \
	  || { echo "egress-equiv-planted: FAIL the patch does not apply"; exit 1; }
	@tests/egress_equiv/run_egress_equiv.sh egress-equiv-planted $(EGRESS_EQUIV_HOME) planted
