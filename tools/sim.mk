# Simulator command lines

# Four-state reset check, run by scripts/reset_xcheck; the clock gate cell comes from the kit's model
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SIM = $(SIM) sim --threads 1 --seed 1 -nospecify -v $(XCHECK_CELLS) -f tests/xcheck/srn_xcheck.f --top srn_xcheck_tb
export XCHECK_SIM

# One run of the testbench in the four-state simulator: make sim RUN=review [SEED=N] [ARGS=+seed=2]
RUN ?= workload
SEED ?= 1
BENCH_SIM = $(SIM) sim --threads 1 --seed $(SEED) -v $(XCHECK_CELLS) -f tools/bench.f --top srn_tb

.PHONY: sim
sim:
	mkdir -p build/sim
	$(BENCH_SIM) +test=$(RUN) $(ARGS) +period_ns=0.952 > build/sim/$(RUN).log 2>&1; status=$$?; \
	    tail -3 build/sim/$(RUN).log; [ $$status -eq 0 ] && [ "$$(tail -1 build/sim/$(RUN).log)" = "BENCH PASS" ]

# Bench runs on the RTL elaborated at other pool sizes: scripts/bench_sizes appends
# the entry count define, the elaborated netlist and the run's plusargs
SIZES_SIM = $(SIM) sim --threads 1 --seed 1 -v $(XCHECK_CELLS) -f tools/sizes.f --top srn_tb
export SIZES_SIM

.PHONY: bench-sizes
bench-sizes:
	scripts/bench_sizes
