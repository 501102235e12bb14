# Every tool that the build and the checks call must be on PATH

PRESENT_TOOLS := $(SYNTH) $(PNR) $(SIM) $(EQ) $(VIEW) signoff verilator yosys klayout

tools-present:
	@status=0; for tool in $(PRESENT_TOOLS); do \
	    if command -v $$tool >/dev/null; then echo "found $$tool"; else echo "MISSING $$tool"; status=1; fi; \
	done; exit $$status
