# Speed grades of clk_core, included by the root Makefile
#
# GRADE selects the grade in MHz: 1120 (893 ps) or 1060 (943 ps, the grade of release 1.0).
# The layout is built once, to the faster grade, and signed off at both (doc/specification.rst,
# Speed grades). GRADE reaches the SDC through the environment (constraints/*/func.sdc)
# and the sign-off configurations through -D grade=...
GRADE ?= 1120
GRADES := 1120 1060
export GRADE

# clk_core's period at each grade (ps), which the hand-off checks hold each grade's constraints to
GRADE_PERIODS := 1120 893 1060 943

# Study: a level's databases timed at a grade and their setup paths sorted by class
# (scripts/grade_study.tcl). STUDY_FROM names the build whose databases are read.
STUDY_FROM ?= build
STUDY_HOME = build/grade_study
STUDY_TILE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dpa_tile/config.mk WORK_HOME=$(abspath $(STUDY_FROM))/dpa_tile \
             NUM_CORES=2 CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/grade_study.tcl \
             STUDY_SDC=$(CURDIR)/constraints/dpa_tile/func.sdc
STUDY_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mirid_dpa/config.mk WORK_HOME=$(abspath $(STUDY_FROM))/mirid_dpa \
            TILE_VIEWS=$(abspath $(STUDY_FROM))/dpa_tile/views NUM_CORES=2 CORNERS=slow \
            RUN_SCRIPT=$(CURDIR)/scripts/grade_study.tcl STUDY_SDC=$(CURDIR)/constraints/mirid_dpa/func.sdc

.PHONY: grade-study
grade-study:
	mkdir -p $(STUDY_HOME)
	$(STUDY_TILE) FLOW_VARIANT=base run STUDY_ODB=4_cts.odb STUDY_PARASITICS=placement \
	  STUDY_OUT=$(CURDIR)/$(STUDY_HOME)/tile_cts RUN_LOG_NAME_STEM=study_cts > $(STUDY_HOME)/tile_cts.log 2>&1 & \
	$(STUDY_TILE) FLOW_VARIANT=eco run STUDY_ODB=6_final.odb STUDY_PARASITICS=6_final.spef \
	  STUDY_OUT=$(CURDIR)/$(STUDY_HOME)/tile_routed RUN_LOG_NAME_STEM=study_routed > $(STUDY_HOME)/tile_routed.log 2>&1 & \
	$(STUDY_TOP) run STUDY_ODB=4_cts.odb STUDY_PARASITICS=placement \
	  STUDY_OUT=$(CURDIR)/$(STUDY_HOME)/top_cts RUN_LOG_NAME_STEM=study_cts > $(STUDY_HOME)/top_cts.log 2>&1 & \
	$(STUDY_TOP) run STUDY_ODB=6_final.odb STUDY_PARASITICS=6_final.spef \
	  STUDY_OUT=$(CURDIR)/$(STUDY_HOME)/top_routed RUN_LOG_NAME_STEM=study_routed > $(STUDY_HOME)/top_routed.log 2>&1 & \
	wait; \
	for run in tile_cts tile_routed top_cts top_routed; do cat $(STUDY_HOME)/$$run/summary.tsv || exit 1; done
