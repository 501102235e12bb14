# Verification, sign-off and continuous-integration targets

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/srn.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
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

# Every revision rebuilt to GDS, the base, then revision B on it and revision B1 on that, every sign-off check on
# each, then the project's own checks on the same layouts; the target fails when any of them fails
SIGNOFF_ECO_CONFIG := signoff/srn_eco.toml
SIGNOFF_B1_CONFIG := signoff/srn_b1.toml

# Two run side by side, the third when one ends. Three at four jobs each ran a 48 GB machine out of memory
# (run dry1), since a whole sign-off holds about 10 GB in its own process beside its tools.
signoff: final eco eco-b1
	$(MAKE) -k -j 2 signoff-base signoff-b1 signoff-eco

.PHONY: signoff-base signoff-eco signoff-b1 checks-base checks-eco checks-b1
signoff-base:
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) --record --out $(SIGNOFF_OUT)/srn || status=1; \
	$(MAKE) checks-base || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_FULL_JOBS) --record --out $(SIGNOFF_OUT)/srn_eco || status=1; \
	$(MAKE) checks-eco || status=1; \
	exit $$status

signoff-b1:
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_B1_CONFIG) -j $(SIGNOFF_FULL_JOBS) --record --out $(SIGNOFF_OUT)/srn_b1 || status=1; \
	$(MAKE) checks-b1 || status=1; \
	exit $$status

checks-base: final
	status=0; \
	$(MAKE) check_floorplan || status=1; \
	$(MAKE) route-check || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) bench-sizes || status=1; \
	$(MAKE) equivalence EQ_LAYOUT=$(BUILD)/final/srn.odb || status=1; \
	$(MAKE) scan-shift EQ_LAYOUT=$(BUILD)/final/srn.odb || status=1; \
	exit $$status

checks-eco: eco
	status=0; \
	$(MAKE) eco-frozen || status=1; \
	$(MAKE) eco-route-check || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	$(MAKE) eco-bench-sizes || status=1; \
	$(MAKE) eco-netlist-checks || status=1; \
	exit $$status

checks-b1: eco-b1
	status=0; \
	$(MAKE) b1-frozen || status=1; \
	$(MAKE) b1-route-check || status=1; \
	$(MAKE) b1-xcheck || status=1; \
	$(MAKE) b1-bench-sizes || status=1; \
	$(MAKE) b1-netlist-checks || status=1; \
	exit $$status

# Revision B: macros and grid against the base, route check, the patched RTL's own simulations, then
# equivalence with the patched RTL and the scan shift through the longer chains
ECO_NETCHECK := $(ECO)/netcheck
ECO_NETLIST_ARGS = NETCHECK=$(ECO_NETCHECK) EQ_LAYOUT=$(ECO)/final/srn.odb EQ_RTL="$(ECO_RTL)" \
    EQ_INCLUDE=$(ECO_SRC)/rtl EQ_SYNTH=$(ECO)/synth/srn.v EQ_HINTS=$(ECO)/synth/stages \
    SCAN_STITCH_REPORT=$(ECO)/final/scan_chains.txt

.PHONY: eco-frozen eco-route-check eco-xcheck eco-bench-sizes eco-netlist-checks eco-ci
eco-frozen: $(ECO)/final/srn.odb
	scripts/check_eco_frozen --start $(BUILD)/final/srn.def --final $(ECO)/final/srn.def

eco-route-check: $(ECO)/final/srn.odb
	$(MAKE) route-check ROUTE_CHECK_INPUT=$(ECO)/final/srn.odb ROUTE_CHECK_DRC=$(ECO)/final/drc.rpt \
	    ROUTE_CHECK_BUILD=$(ECO)

eco-xcheck: $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(CURDIR)/scripts/reset_xcheck $(XCHECK_ARGS)

eco-bench-sizes: $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(CURDIR)/scripts/bench_sizes

eco-netlist-checks: $(ECO)/final/srn.odb $(ECO)/synth/srn.v
	status=0; \
	$(MAKE) equivalence $(ECO_NETLIST_ARGS) || status=1; \
	$(MAKE) scan-shift $(ECO_NETLIST_ARGS) || status=1; \
	exit $$status

# Revision B1: the same checks on its own layout and patched copy, macros and grid against the base
ECO_B1_NETCHECK := $(ECO_B1)/netcheck
ECO_B1_NETLIST_ARGS = NETCHECK=$(ECO_B1_NETCHECK) EQ_LAYOUT=$(ECO_B1)/final/srn.odb EQ_RTL="$(ECO_B1_RTL)" \
    EQ_INCLUDE=$(ECO_B1_SRC)/rtl EQ_SYNTH=$(ECO_B1)/synth/srn.v EQ_HINTS=$(ECO_B1)/synth/stages \
    SCAN_STITCH_REPORT=$(ECO_B1)/final/scan_chains.txt

.PHONY: b1-frozen b1-route-check b1-xcheck b1-bench-sizes b1-netlist-checks b1-ci
b1-frozen: $(ECO_B1)/final/srn.odb
	scripts/check_eco_frozen --start $(BUILD)/final/srn.def --final $(ECO_B1)/final/srn.def

b1-route-check: $(ECO_B1)/final/srn.odb
	$(MAKE) route-check ROUTE_CHECK_INPUT=$(ECO_B1)/final/srn.odb ROUTE_CHECK_DRC=$(ECO_B1)/final/drc.rpt \
	    ROUTE_CHECK_BUILD=$(ECO_B1)

b1-xcheck: $(ECO_B1_SRC)/patched
	cd $(ECO_B1_SRC) && $(CURDIR)/scripts/reset_xcheck $(XCHECK_ARGS)

b1-bench-sizes: $(ECO_B1_SRC)/patched
	cd $(ECO_B1_SRC) && $(CURDIR)/scripts/bench_sizes

b1-netlist-checks: $(ECO_B1)/final/srn.odb $(ECO_B1)/synth/srn.v $(ECO_B1)/final/scan_chains.txt
	status=0; \
	$(MAKE) equivalence $(ECO_B1_NETLIST_ARGS) || status=1; \
	$(MAKE) scan-shift $(ECO_B1_NETLIST_ARGS) || status=1; \
	exit $$status

# What continuous integration runs on every landing
# CI proves and shifts the routed netlist, the flow's last, then makes revision B on it by the ECO
ci: tools-present mutants xcheck place early final route-check
	$(MAKE) equivalence scan-shift EQ_LAYOUT=$(BUILD)/final/srn.odb
	$(MAKE) eco-ci
	$(MAKE) b1-ci

eco-ci: $(ECO)/final/srn.odb $(ECO_SRC)/patched
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench
	$(MAKE) eco-frozen eco-route-check
	$(MAKE) eco-netlist-checks

b1-ci: $(ECO_B1)/final/srn.odb $(ECO_B1_SRC)/patched
	$(SIGNOFF) run $(SIGNOFF_B1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,frozen --out $(SIGNOFF_OUT)/b1_bench
	$(MAKE) b1-frozen b1-route-check
	$(MAKE) b1-netlist-checks

# Four-state reset simulation from an unknown state (review finding 7)
.PHONY: xcheck
xcheck:
	scripts/reset_xcheck $(XCHECK_ARGS)

# Scan shift through every chain of the last netlist. The clock gate's model
# needs the table primitives of the INVBUF file, and the kit models the clock
# gates of the other thresholds by the regular one.
SCAN_SHIFT_ARGS ?=
SCAN_STITCH_REPORT ?= $(BUILD)/stitch/scan_chains.txt
SCAN_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $(PLATFORM_DIR)/verilog/stdcell/empty.v macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v

.PHONY: scan-shift
scan-shift: $(EQ_NETLIST) $(SCAN_STITCH_REPORT)
	scripts/scan_shift --netlist $(EQ_NETLIST) --top $(TOP) $(addprefix --liberty ,$(SS_LIBS)) \
	    $(addprefix --library ,$(SCAN_CELL_MODELS)) --alias _L=_R --alias _SL=_R \
	    --stitch-report $(SCAN_STITCH_REPORT) \
	    --threads 4 --out $(NETCHECK)/scan $(SCAN_SHIFT_ARGS)
