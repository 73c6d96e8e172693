# mirid_dpa stages, included by the root Makefile

TOP_THREADS := 4
TOP_WORK = $(CURDIR)/build/mirid_dpa
TOP_RESULTS = $(TOP_WORK)/results/asap7/mirid_dpa/base
TILE_VIEWS ?= build/dpa_tile/views
TOP_FLOW = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/mirid_dpa/config.mk \
           WORK_HOME=$(TOP_WORK) TILE_VIEWS=$(abspath $(TILE_VIEWS))

.PHONY: mirid_dpa-synth mirid_dpa-floorplan mirid_dpa-place mirid_dpa-cts mirid_dpa-route mirid_dpa-finish \
        mirid_dpa-signoff mirid_dpa-bumps mirid_dpa-check ci-top-early ci-top-flow \
        flow-check-bad-sdc

mirid_dpa-synth: $(TILE_VIEWS)/dpa_tile_ss.lib $(TILE_VIEWS)/dpa_tile_ff.lib
	$(TOP_FLOW) synth

# Every stage from the floorplan on needs the outline, which a clean build makes first.
mirid_dpa-floorplan: $(TOP_WORK)/outline.mk
	$(TOP_FLOW) floorplan

mirid_dpa-place: $(TOP_WORK)/outline.mk
	$(TOP_FLOW) place

# The clock tree, then its latency on placement estimates
TOP_CLOCK_REPORT = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mirid_dpa/clock_report.tcl CORNERS=slow \
                   CHECK_SDC=$(CURDIR)/constraints/mirid_dpa/func.sdc
mirid_dpa-cts: $(TOP_WORK)/outline.mk
	$(TOP_FLOW) cts
	$(TOP_CLOCK_REPORT) CHECK_ODB=4_cts.odb CHECK_PARASITICS=placement CHECK_REPORT=clock_latency_cts.tsv \
	  RUN_LOG_NAME_STEM=clock_report_cts

mirid_dpa-route: $(TOP_WORK)/outline.mk
	$(TOP_FLOW) route

# Fill, GDS and extraction, then the latency on the extracted layout
mirid_dpa-finish: $(TOP_WORK)/outline.mk
	$(TOP_FLOW) finish
	$(TOP_CLOCK_REPORT) CHECK_ODB=6_final.odb CHECK_PARASITICS=6_final.spef CHECK_REPORT=clock_latency.tsv \
	  RUN_LOG_NAME_STEM=clock_report

# On 4 cores drc takes about 36 minutes and everything else about 9.
mirid_dpa-signoff: mirid_dpa-finish
	signoff run signoff/mirid_dpa.toml -D grade=$(GRADE) -j $(TOP_THREADS) --out build/mirid_dpa/signoff_$(GRADE)

# Supply bumps
# The sign-off configuration lists the bumps' feed points, which bumps.tcl finds on the floorplan's
# M9 straps. A new grid or outline moves them, and the list in signoff/mirid_dpa.toml must follow.
mirid_dpa-bumps:
	ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb TOML_FILE=$(TOP_WORK)/bumps.toml \
	  openroad -no_splash -no_init -threads 1 -exit flow/mirid_dpa/bumps.tcl > $(TOP_WORK)/bumps.log 2>&1
	@sed -n '/^sources\.V[DS][DS] = \[/,/^\]/p' signoff/mirid_dpa.toml | cmp -s - $(TOP_WORK)/bumps.toml \
	  || { echo "bumps: FAIL, the sources in signoff/mirid_dpa.toml differ from $(TOP_WORK)/bumps.toml"; exit 1; }
	@echo "bumps: PASS"

# Channels, tile orientation and the SLVT share of the finished top
mirid_dpa-check:
	CHECK_ODB=$(TOP_RESULTS)/6_final.odb PROJECT_FLOW=$(CURDIR)/flow \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_top_floorplan.tcl

# Outline
# The die follows the tile's LEF size, so a new tile outline also discards the floorplan.
# The tile flow writes dpa_tile.lef together with its slow view.
$(TOP_WORK)/outline.mk: flow/mirid_dpa/plan.tcl flow/mirid_dpa/outline.tcl $(TILE_VIEWS)/dpa_tile_ss.lib
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mirid_dpa/outline.tcl OUTLINE_FILE=$@.new RUN_LOG_NAME_STEM=outline
	@if ! cmp -s $@.new $@; then mv $@.new $@; $(TOP_FLOW) clean_floorplan; else rm $@.new; touch $@; fi

# CI
# CI places the tile but does not finish it, so the top's early run takes views of the placed
# tile, made by the flow's abstract in a session of its own for each corner, and synthesizes
# the top apart from the main build.
TILE_PLACED = build/dpa_tile/results/asap7/dpa_tile/base/3_place.odb
TILE_PLACED_WORK = $(CURDIR)/build/mirid_dpa/tile_placed
TILE_PLACED_VIEWS = build/mirid_dpa/tile_placed/views
TILE_ABSTRACT = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/dpa_tile/config.mk \
                WORK_HOME=$(TILE_PLACED_WORK) ABSTRACT_SOURCE=3_place 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)'
TILE_ABSTRACT_RESULTS = $(TILE_PLACED_WORK)/results/asap7/dpa_tile/base

$(TILE_PLACED_VIEWS)/dpa_tile.lef: $(TILE_PLACED) constraints/dpa_tile/views.sdc
	mkdir -p $(TILE_ABSTRACT_RESULTS) $(@D)
	cp $(TILE_PLACED) $(TILE_ABSTRACT_RESULTS)/3_place.odb
	echo "source $(CURDIR)/constraints/dpa_tile/views.sdc" > $(TILE_ABSTRACT_RESULTS)/3_place.sdc
	$(TILE_ABSTRACT) CORNERS=slow do-generate_abstract
	$(TILE_ABSTRACT) CORNERS=typical do-generate_abstract
	$(TILE_ABSTRACT) CORNERS=fast do-generate_abstract
	cp $(TILE_ABSTRACT_RESULTS)/dpa_tile_slow.lib $(@D)/dpa_tile_ss.lib
	cp $(TILE_ABSTRACT_RESULTS)/dpa_tile_typical.lib $(@D)/dpa_tile_tt.lib
	cp $(TILE_ABSTRACT_RESULTS)/dpa_tile_fast.lib $(@D)/dpa_tile_ff.lib
	cp $(TILE_ABSTRACT_RESULTS)/dpa_tile.lef $@

TOP_CI_WORK = $(CURDIR)/build/mirid_dpa/ci
TOP_CI_FLOW = $(TOP_FLOW) WORK_HOME=$(TOP_CI_WORK) TILE_VIEWS=$(abspath $(TILE_PLACED_VIEWS))
ci-top-early: $(TILE_PLACED_VIEWS)/dpa_tile.lef
	$(TOP_CI_FLOW) synth
	signoff run signoff/mirid_dpa.toml --early build/mirid_dpa/ci/results/asap7/mirid_dpa/base/1_2_yosys.v \
	  --out build/mirid_dpa/early -D tile_views=$(TILE_PLACED_VIEWS)

# The top through placement on the same views, its strip's chains stitched, and the flow check
# in both modes (scripts/check_flow.tcl), as the tile gets in ci-flow
TOP_CI_CHECK = $(TOP_CI_FLOW) run CHECK_ODB=3_place.odb RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl
ci-top-flow: $(TILE_PLACED_VIEWS)/dpa_tile.lef
	$(TOP_CI_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mirid_dpa/outline.tcl OUTLINE_FILE=$(TOP_CI_WORK)/outline.mk.new \
	  RUN_LOG_NAME_STEM=outline
	@if ! cmp -s $(TOP_CI_WORK)/outline.mk.new $(TOP_CI_WORK)/outline.mk; then \
	  mv $(TOP_CI_WORK)/outline.mk.new $(TOP_CI_WORK)/outline.mk; $(TOP_CI_FLOW) clean_floorplan; \
	else rm $(TOP_CI_WORK)/outline.mk.new; fi
	$(TOP_CI_FLOW) place
	$(TOP_CI_CHECK) RUN_LOG_NAME_STEM=check_flow_func CHECK_MODE=func CHECK_SDC=$(CURDIR)/constraints/mirid_dpa/func.sdc
	$(TOP_CI_CHECK) RUN_LOG_NAME_STEM=check_flow_shift CHECK_MODE=shift CHECK_SDC=$(CURDIR)/constraints/mirid_dpa/shift.sdc

# The flow check on a bad input: each level's shift.sdc without the scan_out[*] output delays,
# on the databases that ci-flow and ci-top-flow placed. Each check must fail on the scan outputs.
BAD_SDC = build/flow_check_bad
flow-check-bad-sdc:
	mkdir -p $(BAD_SDC)
	grep -v 'scan_out' constraints/dpa_tile/shift.sdc > $(BAD_SDC)/dpa_tile_shift.sdc
	grep -v 'scan_out' constraints/mirid_dpa/shift.sdc > $(BAD_SDC)/mirid_dpa_shift.sdc
	! $(TILE_CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_bad_sdc \
	  CHECK_MODE=shift CHECK_SDC=$(CURDIR)/$(BAD_SDC)/dpa_tile_shift.sdc > $(BAD_SDC)/dpa_tile.log 2>&1
	! $(TOP_CI_CHECK) RUN_LOG_NAME_STEM=check_flow_bad_sdc CHECK_MODE=shift \
	  CHECK_SDC=$(CURDIR)/$(BAD_SDC)/mirid_dpa_shift.sdc > $(BAD_SDC)/mirid_dpa.log 2>&1
	@for level in dpa_tile mirid_dpa; do \
	  grep -q '^FAIL check_setup reports unconstrained or unclocked paths in shift mode' $(BAD_SDC)/$$level.log \
	    && grep -A1 '^Warning: There are [0-9]* unconstrained endpoints' $(BAD_SDC)/$$level.log | grep -q 'scan_out' \
	    || { echo "flow-check-bad-sdc: FAIL, $$level's check did not fail on the scan outputs"; exit 1; }; \
	  grep -E '^Warning: There are|^FAIL' $(BAD_SDC)/$$level.log | sed "s/^/$$level: /"; \
	done
	@echo "flow-check-bad-sdc: PASS, both checks failed on the scan outputs"

# Any other stage or target of the flow, for example mirid_dpa-clean_place
mirid_dpa-%:
	$(TOP_FLOW) $*
