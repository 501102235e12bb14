# Equivalence checking of the flow's last netlist against the RTL, with eqcheck
#
# Included after the Makefile's own variables and content_sum, since the rules below name them.

NETCHECK := build/netcheck
EQ_LAYOUT ?= $(BUILD)/place/srn.odb
EQ_NETLIST ?= $(NETCHECK)/srn.v
EQ_FOLDER := $(NETCHECK)/eq
EQ_HINTS ?= $(BUILD)/synth/stages
EQ_SYNTH ?= $(BUILD)/synth/srn.v
EQ_RTL ?= $(RTL)
EQ_INCLUDE ?= rtl
EQ_THREADS ?= 4
EQ_WALL ?= 1800

# The RTL can read past the end of vectors whose length is not a power of two (thread_map, entry_ready and
# others) and gives x there, which the reference keeps. Such an x may take any value in the netlist.
EQ_GOLDEN_X := dont_care

# Netlist of the last layout, written by the router from its own database
$(NETCHECK)/srn.v: $(EQ_LAYOUT)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.new > $(@D)/write_netlist.tcl
	$(PNR) -exit -no_splash -threads $(EQ_THREADS) $(@D)/write_netlist.tcl > $(@D)/netlist.log 2>&1
	mv $@.new $@

# Reference from the RTL. The RTL ties scan_out low and the stitched netlist drives it from the chains, so the
# port is left out of both.
$(EQ_FOLDER)/ref.sum: FORCE
	$(call content_sum,$(EQ_RTL) tools/eq.mk,$(TOP) $(SYNTH_PARAMETERS) $(SS_LIBS))

$(EQ_FOLDER)/in/ref.v: $(EQ_FOLDER)/ref.sum
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) -I $(EQ_INCLUDE) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	    --remove-port scan_out --findings $(EQ_FOLDER)/ref_findings.txt --threads $(EQ_THREADS) \
	    -o $@ $(EQ_RTL) > $(EQ_FOLDER)/ref.log 2>&1

# The check runs in the real folder, not through the build link, with its inputs one folder below.
.PHONY: equivalence
equivalence: $(EQ_FOLDER)/in/ref.v $(EQ_NETLIST) $(EQ_SYNTH)
	python3 tools/eq_inputs.py --netlist $(EQ_NETLIST) --folder $(EQ_FOLDER) --top $(TOP) \
	    --remove-port scan_out --constant scan_en=0 --clock clk $(addprefix --liberty ,$(SS_LIBS)) \
	    --hints $(EQ_HINTS) --golden-x $(EQ_GOLDEN_X) --wall $(EQ_WALL) --threads $(EQ_THREADS)
	@folder=$$(realpath $(EQ_FOLDER)) && cd $$folder && rm -f report.json eqcheck.log && \
	    start=$$(date +%s) && { $(EQ) --config job.yaml > run.log 2>&1; status=$$?; } && \
	    grep -h 'Verdict' run.log; \
	    echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s, $(EQ_NETLIST) against the RTL" | tee -a run.log; \
	    exit $${status:-1}
