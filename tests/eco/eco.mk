# Hold ECO stage on planted misses: the delay-buffer step and the closing check

ECO_TEST_THREADS := 4
ECO_TEST_CASES := dont_touch deep thin_setup
ECO_TEST_FLOW = $(TILE_FLOW) NUM_CORES=$(ECO_TEST_THREADS)
ECO_TEST_RESULTS = $(CURDIR)/build/dpa_tile/results/asap7/dpa_tile/eco_test_$*
ECO_TEST_PLANTED = $(ECO_TEST_RESULTS)/planted
ECO_TEST_DIRS = $(foreach kind,results logs objects reports,build/dpa_tile/$(kind)/asap7/dpa_tile/eco_test_$*)

# The stage under test. thin_setup was also run on a copy without the delay step's setup check,
# given here on the command line (runs/tile_eco_branches.rst).
ECO_TEST_STAGE = $(CURDIR)/flow/dpa_tile/eco.tcl

.PHONY: eco-stage-test $(addprefix eco-stage-test-,$(ECO_TEST_CASES))

# Each case routes the tile again, so the cases run one after the other.
.NOTPARALLEL: eco-stage-test
eco-stage-test: $(addprefix eco-stage-test-,$(ECO_TEST_CASES))

# The stage is expected to stop with an error, so its exit status is kept for the verdict.
$(addprefix eco-stage-test-,$(ECO_TEST_CASES)): eco-stage-test-%: $(TILE_BASE)/6_final.odb \
                                                $(TILE_BASE)/6_final.sdc $(TILE_BASE)/6_final.spef
	rm -rf $(ECO_TEST_DIRS)
	$(ECO_TEST_FLOW) FLOW_VARIANT=eco_test_$* run RUN_SCRIPT=$(CURDIR)/tests/eco/plant_hold_miss.tcl \
	  RUN_LOG_NAME_STEM=plant PLANT_CASE=$* ECO_BASE=$(CURDIR)/$(TILE_BASE) PLANT_DIR=$(ECO_TEST_PLANTED)
	$(ECO_TEST_FLOW) FLOW_VARIANT=eco_test_$* run RUN_SCRIPT=$(ECO_TEST_STAGE) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_BASE=$(ECO_TEST_PLANTED); echo $$? > $(ECO_TEST_RESULTS)/eco_status
	tests/eco/check_eco_run.sh $* $(ECO_TEST_RESULTS) build/dpa_tile/logs/asap7/dpa_tile/eco_test_$* \
	  build/dpa_tile/objects/asap7/dpa_tile/eco_test_$*

# The same stage on a case's planted database, in a session that reads the buffered pins after the
# stage stops. It runs after the case and writes the variant eco_report_<case>.
eco-stage-report-%: build/dpa_tile/results/asap7/dpa_tile/eco_test_%/planted/6_final.odb
	$(ECO_TEST_FLOW) FLOW_VARIANT=eco_report_$* run RUN_SCRIPT=$(CURDIR)/tests/eco/report_endpoints.tcl \
	  RUN_LOG_NAME_STEM=report ECO_BASE=$(ECO_TEST_PLANTED)
