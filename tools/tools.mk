# Tool commands and their options, included by the Makefile

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* DFFASRHQN*_ASAP7*
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, on OpenROAD's commands; the hooks hold what the layout tool does in its own way
PNR := laypnr
PNR_CMD = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_HOOKS := tools/layout_hooks.tcl

# Pictures and DEF reading, where the router's database is passed on as DEF
VIEW := openroad
VIEW_CMD = QT_QPA_PLATFORM=offscreen $(VIEW) -exit -no_splash -threads $(THREADS)

# Simulation and equivalence checking
SIM := poppy
EQ := eqcheck

export THREADS SYNTH_EFFORT SYNTH_DONT_USE PNR_HOOKS

# Simulator command lines
-include tools/sim.mk

# GDS merge
STREAM := klayout
STREAM_CMD = $(STREAM) -zz
