# Verification, sign-off and continuous-integration targets

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/srn.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
# The whole run on the routed layout holds about 9 GB a job: four jobs fit a 48 GB machine
SIGNOFF_FULL_JOBS ?= 4

.PHONY: bench mutants early signoff ci tools-present

-include tools/present.mk
-include tools/eq.mk

# Testbench on the RTL, every run, as sign-off builds it
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Testbench, coverage, then the mutants drawn over the RTL
mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

# Constraints and taps on the placed database
early: $(BUILD)/place/srn.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place/srn.def --out $(SIGNOFF_OUT)/early

# The layout rebuilt to GDS, every sign-off check on it, then the project's
# own checks on the same layout; the target fails when any of them fails
signoff: final
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) --record --out $(SIGNOFF_OUT)/srn || status=1; \
	$(MAKE) check_floorplan || status=1; \
	$(MAKE) route-check || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) bench-sizes || status=1; \
	$(MAKE) equivalence EQ_LAYOUT=$(BUILD)/final/srn.odb || status=1; \
	$(MAKE) scan-shift EQ_LAYOUT=$(BUILD)/final/srn.odb || status=1; \
	exit $$status

# What continuous integration runs on every landing
# CI proves and shifts the routed netlist, the flow's last
ci: tools-present mutants xcheck place early final route-check
	$(MAKE) equivalence scan-shift EQ_LAYOUT=$(BUILD)/final/srn.odb

# Four-state reset simulation from an unknown state (review finding 7)
.PHONY: xcheck
xcheck:
	scripts/reset_xcheck $(XCHECK_ARGS)

# Scan shift through every chain of the last netlist. The clock gate's model
# needs the table primitives of the INVBUF file, and the kit models the clock
# gates of the other thresholds by the regular one.
SCAN_SHIFT_ARGS ?=
SCAN_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $(PLATFORM_DIR)/verilog/stdcell/empty.v macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v

.PHONY: scan-shift
scan-shift: $(EQ_NETLIST) $(BUILD)/stitch/srn.odb
	scripts/scan_shift --netlist $(EQ_NETLIST) --top $(TOP) $(addprefix --liberty ,$(SS_LIBS)) \
	    $(addprefix --library ,$(SCAN_CELL_MODELS)) --alias _L=_R --alias _SL=_R \
	    --stitch-report $(BUILD)/stitch/scan_chains.txt \
	    --threads 4 --out build/netcheck/scan $(SCAN_SHIFT_ARGS)
