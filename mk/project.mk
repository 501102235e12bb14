# Verification, sign-off and continuous-integration targets

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/srn.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: bench mutants early signoff ci tools-present

-include tools/present.mk

# Testbench on the RTL, every run, as sign-off builds it
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Testbench, then the mutants drawn over the RTL
mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

# Constraints and taps on the placed database
early: $(BUILD)/place/srn.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place/srn.def --out $(SIGNOFF_OUT)/early

# Every check on the finished layout
signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/srn

# What continuous integration runs on every landing
ci: tools-present mutants xcheck place early equivalence

# Four-state reset simulation from an unknown state (review finding 7)
.PHONY: xcheck
xcheck:
	scripts/reset_xcheck $(XCHECK_ARGS)
