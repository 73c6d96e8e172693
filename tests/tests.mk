# Reference model, generated cases and the top-level testbench

BENCH_THREADS := 3
BENCH_HOME := build/bench
BENCH_RTL = rtl/common/mirid_pkg.sv rtl/common/dpa_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv)) \
            $(sort $(wildcard rtl/sram/*.sv)) $(sort $(wildcard rtl/top/*.sv))
# The sign-off command brings its own cell and SRAM models; these stand in for them here.
BENCH_MODELS = $(sort $(wildcard rtl/macros/*.sv)) \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/mirid_dpa_tb.sv
BENCH_VERILATOR = verilator --binary --assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j $(BENCH_THREADS) --top-module mirid_dpa_tb -o bench

.PHONY: model-test cases bench bench-lanes3

model-test:
	python3 model/test_mirid_model.py

cases: model-test
	python3 model/gen_cases.py

$(BENCH_HOME)/lanes4/obj/bench: $(BENCH_FILES)
	mkdir -p $(BENCH_HOME)/lanes4
	$(BENCH_VERILATOR) --Mdir $(BENCH_HOME)/lanes4/obj $(BENCH_FILES) > $(BENCH_HOME)/lanes4.build.log 2>&1 \
	  || { tail -n 20 $(BENCH_HOME)/lanes4.build.log; exit 1; }

$(BENCH_HOME)/lanes3/obj/bench: $(BENCH_FILES)
	mkdir -p $(BENCH_HOME)/lanes3
	$(BENCH_VERILATOR) +define+MIRID_LANES=3 --Mdir $(BENCH_HOME)/lanes3/obj $(BENCH_FILES) > $(BENCH_HOME)/lanes3.build.log 2>&1 \
	  || { tail -n 20 $(BENCH_HOME)/lanes3.build.log; exit 1; }

bench: $(BENCH_HOME)/lanes4/obj/bench
	tb/run_bench.sh $< $(BENCH_HOME)/lanes4 designs/mirid_dpa_$(GRADE).json

bench-lanes3: $(BENCH_HOME)/lanes3/obj/bench
	tb/run_bench.sh $< $(BENCH_HOME)/lanes3 designs/mirid_dpa_$(GRADE).json

# Four-state reset check of the top in Icarus
RESET_X_HOME := build/reset_x

.PHONY: reset-x
reset-x:
	FLOW_HOME=$(FLOW_HOME) scripts/check_reset_x.sh $(RESET_X_HOME)

# Scan shift through every chain of the tile and top netlists
SCAN_SHIFT_HOME := build/scan_shift

.PHONY: scan-shift
scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/check_scan_shift.sh -w $(SCAN_SHIFT_HOME)

# Flat timing over both levels, and clock insertion and skew from the top pin to every flop
FLAT_HOME := build/flat/$(GRADE)
FLAT_THREADS := 4
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_STA = FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit

# The four sessions, one for each mode and corner, run side by side on one thread each, so they
# share the FLAT_THREADS between them. A session that stops without its verdict line counts as a failure.
.PHONY: flat-timing check-clock
flat-timing:
	@for run in $(FLAT_RUNS); do \
	  mkdir -p $(FLAT_HOME)/$$run; rm -f $(FLAT_HOME)/$$run/summary.txt; \
	  FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_OUT=$(FLAT_HOME)/$$run \
	    $(FLAT_STA) -threads 1 scripts/flat_timing.tcl > $(FLAT_HOME)/$$run/sta.log 2>&1 & \
	done; wait; \
	status=0; \
	for run in $(FLAT_RUNS); do \
	  summary=$(FLAT_HOME)/$$run/summary.txt; \
	  grep -v '^verdict' $$summary 2> /dev/null; \
	  grep -qx 'verdict PASS' $$summary 2> /dev/null || status=1; \
	  grep -q '^verdict' $$summary 2> /dev/null || echo "FAIL $$run stopped without a verdict, see $(FLAT_HOME)/$$run/sta.log"; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; \
	exit $$status

check-clock:
	@mkdir -p $(FLAT_HOME)/clock; rm -f $(FLAT_HOME)/clock/summary.txt; \
	FLAT_OUT=$(FLAT_HOME)/clock $(FLAT_STA) -threads $(FLAT_THREADS) scripts/check_clock_levels.tcl \
	  > $(FLAT_HOME)/clock/sta.log 2>&1; \
	summary=$(FLAT_HOME)/clock/summary.txt; \
	grep -v '^verdict' $$summary 2> /dev/null; \
	if grep -qx 'verdict PASS' $$summary 2> /dev/null; then echo "check-clock: PASS"; exit 0; fi; \
	grep -q '^verdict' $$summary 2> /dev/null || echo "FAIL stopped without a verdict, see $(FLAT_HOME)/clock/sta.log"; \
	echo "check-clock: FAIL"; exit 1
