# Harriero-SRN build

SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

TOP := srn
ENTRIES ?=
BUILD := build/flow
ECO := build/eco

include tools/tools.mk

# ---------------------------------------------------------------- kit

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

VT_LIST := LVT RVT SLVT
kit_libs = $(foreach vt,$(VT_LIST), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call kit_libs,SS) $(MACRO_LIBS)
FF_LIBS := $(call kit_libs,FF) $(MACRO_LIBS)
TT_LIBS := $(call kit_libs,TT) $(MACRO_LIBS)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS FF_LIBS TT_LIBS

# ---------------------------------------------------------------- content sums

# A stage is redone when the content of its inputs changes, not their dates: its inputs are hashed into an
# inputs.sum that is rewritten only when the hash differs, and its outputs depend on that file.
# $(call content_sum,FILES,WORDS): rewrite $@ only when the files or words change
# The new sum goes to a file of the shell's own, since two makes may check one stage at once.
define content_sum
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- synthesis

RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
FUNC_SDC := constraints/srn_func.sdc
SHIFT_SDC := constraints/srn_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/srn_ports.sdc
SYNTH_PARAMETERS := $(if $(ENTRIES),ENTRIES=$(ENTRIES))

$(BUILD)/synth/inputs.sum: FORCE
	$(call content_sum,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP) $(SYNTH_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SS_LIBS))

$(BUILD)/synth/srn.v: $(BUILD)/synth/inputs.sum
	SYNTH_OUT=$(@D) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH_CMD) > $(@D)/synth.log 2>&1

# Threshold mix of the synthesized cells (the SLVT share is held to 28% of cells)
$(BUILD)/synth/vt_share.txt: $(BUILD)/synth/srn.v
	grep -oE '^ +[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) ' $< | sed -E 's/.*_ASAP7_75t_//' | sort | uniq -c | \
	    awk '{count[$$2] = $$1; total += $$1} END {for (vt in count) printf "%-3s %7d %5.1f%%\n", vt, count[vt], 100 * count[vt] / total}' > $@
	awk '$$1 == "SL" && $$3 + 0 > 28 {print "SLVT share over 28%"; exit 1}' $@

.PHONY: synth
synth: $(BUILD)/synth/srn.v $(BUILD)/synth/vt_share.txt

# ---------------------------------------------------------------- layout

FLOW_COMMON := flow/config.tcl $(SDC_FILES) $(PNR_HOOKS)
export FUNC_SDC SHIFT_SDC

# $(call stage,NAME,SCRIPT,PREVIOUS[,MORE]): NAME/srn.odb from PREVIOUS by SCRIPT, which also sources MORE
define stage
$(BUILD)/$(1)/inputs.sum: $(3) $(4) FORCE
	$$(call content_sum,$(2) $(FLOW_COMMON) $(3) $(4),$(THREADS))

$(BUILD)/$(1)/srn.odb: $(BUILD)/$(1)/inputs.sum
	STAGE=$(1) BUILD=$(BUILD) INPUT=$(3) NETLIST=$(BUILD)/synth/srn.v \
	    $$(PNR_CMD) -log $(BUILD)/$(1)/run.log $(2) > /dev/null
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl,$(BUILD)/synth/srn.v))
$(eval $(call stage,pdn,flow/pdn.tcl,$(BUILD)/floorplan/srn.odb))
$(eval $(call stage,scan,flow/scan_swap.tcl,$(BUILD)/pdn/srn.odb))
$(eval $(call stage,global,flow/place_global.tcl,$(BUILD)/scan/srn.odb))
$(eval $(call stage,spares,flow/spares.tcl,$(BUILD)/global/srn.odb))
$(eval $(call stage,stitch,flow/scan_stitch.tcl,$(BUILD)/spares/srn.odb))
$(eval $(call stage,place,flow/place_detail.tcl,$(BUILD)/stitch/srn.odb))
$(eval $(call stage,cts,flow/cts.tcl,$(BUILD)/place/srn.odb,flow/scan_order.tcl))
$(eval $(call stage,groute,flow/route_global.tcl,$(BUILD)/cts/srn.odb,flow/clock_report.tcl flow/clock_balance.tcl flow/port_delay.tcl))
$(eval $(call stage,droute,flow/route_detail.tcl,$(BUILD)/groute/srn.odb))
$(eval $(call stage,clock_eco,flow/clock_eco.tcl,$(BUILD)/droute/srn.odb,flow/clock_report.tcl flow/clock_balance.tcl))
$(eval $(call stage,final,flow/finish.tcl,$(BUILD)/clock_eco/srn.odb,flow/clock_report.tcl))

$(BUILD)/final/gds.sum: $(BUILD)/final/srn.odb FORCE
	$(call content_sum,$(BUILD)/final/srn.def flow/stream.py,)

$(BUILD)/final/srn.gds: $(BUILD)/final/gds.sum
	$(STREAM_CMD) -rd input_def=$(BUILD)/final/srn.def -rd output_gds=$@ -r flow/stream.py > $(BUILD)/final/stream.log 2>&1

$(BUILD)/stitch/scan_chains.txt: $(BUILD)/stitch/srn.odb

.PHONY: floorplan pdn place cts route final check_floorplan
floorplan: $(BUILD)/pdn/srn.odb
pdn: $(BUILD)/pdn/srn.odb
place: $(BUILD)/place/srn.odb check_floorplan
cts: $(BUILD)/cts/srn.odb
route: $(BUILD)/clock_eco/srn.odb
final: $(BUILD)/final/srn.gds

check_floorplan: $(BUILD)/place/srn.odb
	BUILD=$(BUILD) INPUT=$< $(PNR_CMD) scripts/check_floorplan.tcl

# Routed design, each mode: constraints, legality, supplies, wiring, router violations and extracted slack.
# signoff/pending may allow router violations (srn:routing) and negative slack (srn:slack).
ROUTE_CHECK_INPUT ?= $(BUILD)/final/srn.odb
ROUTE_CHECK_DRC ?= $(BUILD)/clock_eco/drc.rpt
ROUTE_CHECK_PENDING ?= signoff/pending
ROUTE_CHECK_BUILD ?= $(BUILD)
ROUTE_CHECK_MODES := func shift

.PHONY: route-check
route-check: $(addprefix route-check-,$(ROUTE_CHECK_MODES))

route-check-%: $(ROUTE_CHECK_INPUT) FORCE
	@mkdir -p $(ROUTE_CHECK_BUILD)/route_check
	STAGE=route_check MODE=$* BUILD=$(ROUTE_CHECK_BUILD) INPUT=$(ROUTE_CHECK_INPUT) DRC_REPORT=$(ROUTE_CHECK_DRC) \
	PENDING=$(ROUTE_CHECK_PENDING) $(PNR_CMD) -log $(ROUTE_CHECK_BUILD)/route_check/$*.log scripts/check_route.tcl \
	    > /dev/null || { grep -E '^(MISS|FAIL|Error)' $(ROUTE_CHECK_BUILD)/route_check/$*.log; exit 1; }
	grep -E '^(allowed|PASS)' $(ROUTE_CHECK_BUILD)/route_check/$*.log

# Any layout script on a stage's database, e.g. make script SCRIPT=x.tcl INPUT=build/flow/place/srn.odb
.PHONY: script
script:
	BUILD=$(BUILD) INPUT=$(INPUT) $(PNR_CMD) $(SCRIPT)

# Pictures of the placed and the final layout
$(BUILD)/place/srn.png: $(BUILD)/place/srn.odb flow/image.tcl
	INPUT=$(BUILD)/place/srn.def OUTPUT=$@ $(VIEW_CMD) flow/image.tcl > $(BUILD)/place/image.log 2>&1

# doc/layout.png is generated here from the final DEF by flow/image.tcl and committed for the README: remake it, never edit it.
doc/layout.png: $(BUILD)/final/srn.odb flow/image.tcl
	INPUT=$(BUILD)/final/srn.def OUTPUT=$(BUILD)/final/layout.png WIDTH=1200 $(VIEW_CMD) flow/image.tcl \
	    > $(BUILD)/final/image.log 2>&1
	cp $(BUILD)/final/layout.png $@

.PHONY: image layout-image
image: $(BUILD)/place/srn.png
layout-image: doc/layout.png

# ---------------------------------------------------------------- views

# Hand-off views of one revision's final layout: make views (the base), REVISION=b or REVISION=b1. Each corner's
# timing model comes from a session of its own, on an SDC without the ports' driving cell. Each mode's SDC is
# written as the timer resolved it on the layout and its corners' SPEF, then read by a fresh timing session on
# the views' netlist, which must report nothing.
REVISION ?= base
VIEWS := build/views/$(REVISION)
VIEWS_LAYOUT := $(if $(filter b1,$(REVISION)),build/eco_b1/final,$(if $(filter b,$(REVISION)),$(ECO)/final,$(if $(filter base,$(REVISION)),$(BUILD)/final,$(error REVISION is base, b or b1))))
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
SDC_READ_CMD := sta -no_splash -exit

$(VIEWS)/model_sdc/srn_func.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	cp $(FUNC_SDC) $@
	grep -v set_driving_cell constraints/srn_ports.sdc > $(@D)/srn_ports.sdc

$(VIEWS)/sdc/srn_%.sdc: $(VIEWS_LAYOUT)/srn.odb $(SDC_FILES) flow/views.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/srn_$(corner).lib)
	@mkdir -p $(@D)
	STAGE=views VIEW=sdc MODE=$* VIEWS=$(VIEWS) BUILD=$(BUILD) INPUT=$< $(PNR_CMD) -log $(@D)/$*.log flow/views.tcl > /dev/null

$(VIEWS)/sdc/read_%.log: $(VIEWS)/sdc/srn_%.sdc $(VIEWS)/srn.lef scripts/check_view_sdc.tcl
	NETLIST=$(VIEWS)/srn.v SDC=$< $(SDC_READ_CMD) scripts/check_view_sdc.tcl > $@.new 2>&1 \
	    || { grep -E '^(FAIL|Error)' $@.new | head -20; exit 1; }
	mv $@.new $@
	grep '^PASS' $@

$(VIEWS)/srn_%.lib: $(VIEWS_LAYOUT)/srn.odb $(VIEWS)/model_sdc/srn_func.sdc flow/views.tcl
	STAGE=views VIEW=corner CORNER=$* VIEWS=$(VIEWS) BUILD=$(BUILD) INPUT=$< FUNC_SDC=$(VIEWS)/model_sdc/srn_func.sdc \
	    $(PNR_CMD) -log $(VIEWS)/$*.log flow/views.tcl > /dev/null

$(VIEWS)/srn.lef: $(VIEWS_LAYOUT)/srn.odb flow/views.tcl
	@mkdir -p $(@D)
	STAGE=views VIEW=common VIEWS=$(VIEWS) BUILD=$(BUILD) INPUT=$< $(PNR_CMD) -log $(VIEWS)/common.log flow/views.tcl > /dev/null

$(VIEWS)/srn.gds: $(VIEWS_LAYOUT)/srn.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views views-all
views: $(VIEWS)/srn.gds $(VIEWS)/srn.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/srn_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/srn_$(mode).sdc $(VIEWS)/sdc/read_$(mode).log)
	@echo "views of revision $(REVISION) from $(VIEWS_LAYOUT) in $(VIEWS):"; ls $(VIEWS)

views-all:
	$(MAKE) views REVISION=base
	$(MAKE) views REVISION=b
	$(MAKE) views REVISION=b1

# ---------------------------------------------------------------- entry-state trial

# The trial top wires the entry state to the rename map, with the neighbours' registers as ports. It is a flow
# input, not part of the design, so it stays out of rtl/.
TRIAL := $(BUILD)/trial
TRIAL_TOP := flow/trial_top.v
TRIAL_RTL := rtl/srn_entry_state.v rtl/srn_entry.v rtl/srn_rename.v rtl/srn_clock_gate.v $(TRIAL_TOP)

$(TRIAL)/synth/inputs.sum: FORCE
	$(call content_sum,$(TRIAL_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(TRIAL)/synth/srn_trial.v: $(TRIAL)/synth/inputs.sum
	SYNTH_OUT=$(@D) SYNTH_TOP=srn_trial SYNTH_RTL="$(TRIAL_RTL)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH_CMD) > $(@D)/synth.log 2>&1

$(TRIAL)/place/inputs.sum: $(TRIAL)/synth/srn_trial.v FORCE
	$(call content_sum,$< flow/trial.tcl $(FLOW_COMMON),$(THREADS))

$(TRIAL)/place/srn_trial.odb: $(TRIAL)/place/inputs.sum
	STAGE=place BUILD=$(TRIAL) NETLIST=$(TRIAL)/synth/srn_trial.v $(PNR_CMD) -log $(@D)/run.log flow/trial.tcl > /dev/null

.PHONY: trial
trial: $(TRIAL)/place/srn_trial.odb

# ---------------------------------------------------------------- revision B

# Revision B is the base's routed database with one change made by ECO. Its RTL and bench changes are patches
# applied to a copy of the sources, so the base still rebuilds from the same checkout.
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/revision_b_rtl.patch eco/revision_b_bench.patch
ECO_COPIED := rtl tb model tests macros scripts tools
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f | LC_ALL=C sort)

$(ECO_SRC)/inputs.sum: FORCE
	$(call content_sum,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sum
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Revision B1 adds the reserved code-segment check of IA-32e mode to revision B. Its copy takes the same
# folders with revision B's patches and then its own.
ECO_B1 := build/eco_b1
ECO_B1_SRC := $(ECO_B1)/src
ECO_B1_PATCHES := eco/revision_b1_rtl.patch eco/revision_b1_bench.patch

$(ECO_B1_SRC)/inputs.sum: FORCE
	$(call content_sum,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO_B1_PATCHES),)

$(ECO_B1_SRC)/patched: $(ECO_B1_SRC)/inputs.sum
	rm -rf $(addprefix $(ECO_B1_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_B1_SRC)
	for patch in $(ECO_PATCHES) $(ECO_B1_PATCHES); do patch -p1 -s -d $(ECO_B1_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-b1-src
eco-b1-src: $(ECO_B1_SRC)/patched

ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

$(ECO)/synth/inputs.sum: $(ECO_SRC)/patched FORCE
	$(call content_sum,$(ECO_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP) $(SYNTH_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SS_LIBS))

# The patched RTL synthesized on its own: sign-off proves the ECO's layout equal to it
$(ECO)/synth/srn.v: $(ECO)/synth/inputs.sum
	SYNTH_OUT=$(@D) SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO_RTL)" SYNTH_INCLUDE=$(ECO_SRC)/rtl SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH_CMD) > $(@D)/synth.log 2>&1

# The ECO itself: a script on the base's routed and filled database, not a run of the flow
$(ECO)/final/inputs.sum: $(BUILD)/final/srn.odb FORCE
	$(call content_sum,flow/eco_revision_b.tcl $(FLOW_COMMON) $(BUILD)/final/srn.odb,$(THREADS))

$(ECO)/final/srn.odb: $(ECO)/final/inputs.sum
	STAGE=final BUILD=$(ECO) INPUT=$(BUILD)/final/srn.odb $(PNR_CMD) -log $(ECO)/final/run.log flow/eco_revision_b.tcl > /dev/null

$(ECO)/final/srn.def $(ECO)/final/drc.rpt $(ECO)/final/scan_chains.txt: $(ECO)/final/srn.odb

$(ECO)/final/gds.sum: $(ECO)/final/srn.odb FORCE
	$(call content_sum,$(ECO)/final/srn.def flow/stream.py,)

$(ECO)/final/srn.gds: $(ECO)/final/gds.sum
	$(STREAM_CMD) -rd input_def=$(ECO)/final/srn.def -rd output_gds=$@ -r flow/stream.py > $(ECO)/final/stream.log 2>&1

.PHONY: eco-src eco-synth eco
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO)/synth/srn.v
eco: $(ECO)/final/srn.gds $(ECO)/synth/srn.v

# ---------------------------------------------------------------- revision B1

# Revision B1 is revision B's routed database with one more change, made in the metal and via layers alone by
# rewiring spare cells of the base. Its sources are the copy of $(ECO_B1_SRC) (revision B's patches and its own).
ECO_B1_RTL = $(sort $(wildcard $(ECO_B1_SRC)/rtl/*.v))

$(ECO_B1)/synth/inputs.sum: $(ECO_B1_SRC)/patched FORCE
	$(call content_sum,$(ECO_B1_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP) $(SYNTH_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SS_LIBS))

# The patched RTL synthesized on its own: sign-off proves the layout equal to it
$(ECO_B1)/synth/srn.v: $(ECO_B1)/synth/inputs.sum
	SYNTH_OUT=$(@D) SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO_B1_RTL)" SYNTH_INCLUDE=$(ECO_B1_SRC)/rtl SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH_CMD) > $(@D)/synth.log 2>&1

$(ECO_B1)/final/inputs.sum: $(ECO)/final/srn.odb FORCE
	$(call content_sum,flow/eco_revision_b1.tcl flow/spare_eco.tcl $(FLOW_COMMON) $(ECO)/final/srn.odb,$(THREADS))

$(ECO_B1)/final/srn.odb: $(ECO_B1)/final/inputs.sum
	STAGE=final BUILD=$(ECO_B1) INPUT=$(ECO)/final/srn.odb $(PNR_CMD) -log $(ECO_B1)/final/run.log flow/eco_revision_b1.tcl > /dev/null

$(ECO_B1)/final/srn.def $(ECO_B1)/final/drc.rpt: $(ECO_B1)/final/srn.odb

# The chains are revision B's: the change touches no scan connection
$(ECO_B1)/final/scan_chains.txt: $(ECO)/final/scan_chains.txt $(ECO_B1)/final/srn.odb
	cp $< $@

$(ECO_B1)/final/gds.sum: $(ECO_B1)/final/srn.odb FORCE
	$(call content_sum,$(ECO_B1)/final/srn.def flow/stream.py,)

$(ECO_B1)/final/srn.gds: $(ECO_B1)/final/gds.sum
	$(STREAM_CMD) -rd input_def=$(ECO_B1)/final/srn.def -rd output_gds=$@ -r flow/stream.py > $(ECO_B1)/final/stream.log 2>&1

.PHONY: eco-b1-synth eco-b1
eco-b1-synth: $(ECO_B1)/synth/srn.v
eco-b1: $(ECO_B1)/final/srn.gds $(ECO_B1)/synth/srn.v $(ECO_B1)/final/scan_chains.txt

# ---------------------------------------------------------------- trial of the spare cells

# Revision B's change made again on the base as a metal-only change on spare cells, in a scratch folder
SPARE_TRIAL := build/spare_trial

$(SPARE_TRIAL)/final/inputs.sum: $(BUILD)/final/srn.odb FORCE
	$(call content_sum,flow/trial_spares.tcl flow/spare_eco.tcl $(FLOW_COMMON) $(BUILD)/final/srn.odb,$(THREADS))

$(SPARE_TRIAL)/final/srn.odb: $(SPARE_TRIAL)/final/inputs.sum
	STAGE=final BUILD=$(SPARE_TRIAL) INPUT=$(BUILD)/final/srn.odb $(PNR_CMD) -log $(SPARE_TRIAL)/final/run.log flow/trial_spares.tcl > /dev/null

.PHONY: spare-trial
spare-trial: $(SPARE_TRIAL)/final/srn.odb

# ---------------------------------------------------------------- housekeeping

.PHONY: clean
clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------- project targets

-include mk/project.mk
