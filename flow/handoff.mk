# Hand-off views of both levels, included by the root Makefile

HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_SCRIPTS = $(CURDIR)/flow/handoff

# The signed-off databases, and what each level's sign-off wrote beside its report
HANDOFF_TILE_RESULTS = build/dpa_tile/results/asap7/dpa_tile/eco
HANDOFF_TOP_RESULTS = build/mirid_dpa/results/asap7/mirid_dpa/base
HANDOFF_TILE_SIGNOFF = build/dpa_tile/signoff
HANDOFF_TOP_SIGNOFF = build/mirid_dpa/signoff
SIGNOFF_CORNER_ss = SS
SIGNOFF_CORNER_tt = TT
SIGNOFF_CORNER_ff = FF

# Every session runs on one thread, and make runs HANDOFF_THREADS of them at once. A session that
# writes a model or constraints loads its corner alone.
HANDOFF_TILE_RUN = $(TILE_ECO_FLOW) NUM_CORES=1 run
HANDOFF_TOP_RUN = $(TOP_FLOW) NUM_CORES=1 run \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(TILE_VIEWS))/dpa_tile_tt.lib $$(SRAM_LIBS)'
HANDOFF_MANIFEST = HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_PYTHON) flow/handoff/manifest.py
HANDOFF_STA = sta -no_init -no_splash -threads 1 -exit
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

HANDOFF_TILE = $(HANDOFF)/dpa_tile
HANDOFF_TOP = $(HANDOFF)/mirid_dpa
HANDOFF_SDC_NAMES = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_FILES = \
  $(foreach level,dpa_tile mirid_dpa,$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
    $(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level)_physical.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(corner).spef) \
    $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF)/$(level)/$(level)_$(name).sdc))

.PHONY: handoff handoff-views handoff-check

# Every run starts from an empty folder, so that the manifest speaks for one run alone.
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_WORK)
	$(HANDOFF_MANIFEST) sources
	$(MAKE) --no-print-directory -j $(HANDOFF_THREADS) handoff-views
	$(HANDOFF_MANIFEST) write
	$(MAKE) --no-print-directory -j $(HANDOFF_THREADS) handoff-check

handoff-views: $(HANDOFF_FILES)

# Copies
# No rule names a database or a tile view as a prerequisite, since make would rebuild it through
# the flow's own rules. The sources check has already held each one to its sign-off report.
$(HANDOFF_TILE)/dpa_tile.gds:
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds $@
$(HANDOFF_TOP)/mirid_dpa.gds:
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $@
$(HANDOFF_TILE)/dpa_tile.lef:
	cp $(TILE_VIEWS)/dpa_tile.lef $@
$(HANDOFF_TILE)/dpa_tile_%.lib:
	cp $(TILE_VIEWS)/dpa_tile_$*.lib $@
$(HANDOFF_TILE)/dpa_tile_%.spef:
	cp $(HANDOFF_TILE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$*).spef $@
$(HANDOFF_TOP)/mirid_dpa_%.spef:
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$*).spef $@

# Netlists, and the top's abstract with its M9 supply pins
$(HANDOFF_TILE)/dpa_tile.v $(HANDOFF_TILE)/dpa_tile_physical.v &:
	$(HANDOFF_TILE_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/layout.tcl RUN_LOG_NAME_STEM=handoff_layout \
	  HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF_TILE)/dpa_tile.v HANDOFF_PHYSICAL=$(CURDIR)/$(HANDOFF_TILE)/dpa_tile_physical.v
$(HANDOFF_TOP)/mirid_dpa.v $(HANDOFF_TOP)/mirid_dpa_physical.v $(HANDOFF_TOP)/mirid_dpa.lef &:
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/layout.tcl RUN_LOG_NAME_STEM=handoff_layout \
	  HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF_TOP)/mirid_dpa.v HANDOFF_PHYSICAL=$(CURDIR)/$(HANDOFF_TOP)/mirid_dpa_physical.v \
	  HANDOFF_LEF=$(CURDIR)/$(HANDOFF_TOP)/mirid_dpa.lef

# The top's timing model at each corner
$(HANDOFF_TOP)/mirid_dpa_%.lib: $(HANDOFF_TOP)/mirid_dpa_%.spef
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=handoff_views_$* \
	  CORNERS=$(VIEW_CORNER_$*) VIEW_NAME=$* VIEWS_SDC=$(CURDIR)/constraints/mirid_dpa/views.sdc \
	  HANDOFF_SPEF=$(CURDIR)/$< HANDOFF_LIB=$(CURDIR)/$@ HANDOFF_INSERTION=$(CURDIR)/$(HANDOFF_WORK)/mirid_dpa_$*_insertion.tsv

# Each mode's constraints at each corner, as the sign-off applies them
define handoff_sdc
	$(1) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/constraints.tcl RUN_LOG_NAME_STEM=handoff_$(2)_$(3) \
	  CORNERS=$(VIEW_CORNER_$(3)) HANDOFF_CORNER=$(3) MODE_SDC=$(CURDIR)/constraints/$(4)/$(2).sdc \
	  HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(4)/$(4)_$(3).spef HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/$(4)/$(4)_$(2)_$(3).sdc
endef
$(HANDOFF_TILE)/dpa_tile_func_%.sdc: $(HANDOFF_TILE)/dpa_tile_%.spef
	$(call handoff_sdc,$(HANDOFF_TILE_RUN),func,$*,dpa_tile)
$(HANDOFF_TILE)/dpa_tile_shift_%.sdc: $(HANDOFF_TILE)/dpa_tile_%.spef
	$(call handoff_sdc,$(HANDOFF_TILE_RUN),shift,$*,dpa_tile)
$(HANDOFF_TOP)/mirid_dpa_func_%.sdc: $(HANDOFF_TOP)/mirid_dpa_%.spef
	$(call handoff_sdc,$(HANDOFF_TOP_RUN),func,$*,mirid_dpa)
$(HANDOFF_TOP)/mirid_dpa_shift_%.sdc: $(HANDOFF_TOP)/mirid_dpa_%.spef
	$(call handoff_sdc,$(HANDOFF_TOP_RUN),shift,$*,mirid_dpa)

# Checks
# The manifest against the files, then every file read by a tool: the LEF and the netlists with their
# cells in OpenROAD, Liberty, netlist, SPEF and SDC together in OpenSTA, and the GDS in KLayout.
# Each check writes its verdict line; one that stops without it fails.
HANDOFF_CHECKS = $(HANDOFF_WORK)/check/manifest.txt $(HANDOFF_WORK)/check/lef.txt $(HANDOFF_WORK)/check/gds.txt \
  $(HANDOFF_WORK)/check/liberty.txt $(foreach level,dpa_tile mirid_dpa,$(HANDOFF_WORK)/check/physical_$(level).txt \
    $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_WORK)/check/timing_$(level)_$(name).txt))

handoff-check:
	@rm -rf $(HANDOFF_WORK)/check
	@mkdir -p $(HANDOFF_WORK)/check
	@$(MAKE) --no-print-directory -k $(HANDOFF_CHECKS) > /dev/null 2>&1; \
	status=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if grep -qx 'verdict PASS' $$check 2> /dev/null; then echo "PASS $$(basename $$check .txt)"; \
	  else echo "FAIL $$(basename $$check .txt), see $${check%.txt}.log"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL"; fi; \
	exit $$status

# The kit's Liberty and LEF as the tile flow lists them, and the SRAMs' as the top's does, for the
# sessions outside the flow
$(HANDOFF_WORK)/kit.tcl:
	@mkdir -p $(@D)
	{ for name in SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS; do \
	    $(TILE_FLOW) print-$$name; \
	  done; \
	  for name in SRAM_LIBS ADDITIONAL_LEFS; do \
	    $(TOP_FLOW) print-$$name | sed 's/^/TOP_/'; \
	  done; } | sed -nE 's/^([A-Z_]+): *(.*[^ ]) *$$/set kit(\1) {\2}/p' > $@
	@test $$(grep -c '^set kit' $@) -eq 8

$(HANDOFF_WORK)/check/manifest.txt:
	$(HANDOFF_MANIFEST) check --out $@ > $(@:.txt=.log) 2>&1

$(HANDOFF_WORK)/check/lef.txt: $(HANDOFF_WORK)/kit.tcl
	HANDOFF=$(HANDOFF) KIT=$< CHECK_OUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl > $(@:.txt=.log) 2>&1

$(HANDOFF_WORK)/check/physical_%.txt: $(HANDOFF_WORK)/kit.tcl
	HANDOFF=$(HANDOFF) KIT=$< CHECK_OUT=$@ LEVEL=$* \
	  $(HANDOFF_OPENROAD) flow/handoff/check_physical.tcl > $(@:.txt=.log) 2>&1

$(HANDOFF_WORK)/check/liberty.txt:
	HANDOFF=$(HANDOFF) CHECK_OUT=$@ $(HANDOFF_STA) flow/handoff/check_liberty.tcl > $(@:.txt=.log) 2>&1

$(HANDOFF_WORK)/check/timing_%.txt: $(HANDOFF_WORK)/kit.tcl
	HANDOFF=$(HANDOFF) KIT=$< CHECK_OUT=$@ CHECK_RUN=$* \
	  $(HANDOFF_STA) flow/handoff/check_timing.tcl > $(@:.txt=.log) 2>&1

$(HANDOFF_WORK)/check/gds.txt:
	HANDOFF=$(HANDOFF) CHECK_OUT=$@ $(HANDOFF_PYTHON) flow/handoff/check_gds.py > $(@:.txt=.log) 2>&1
