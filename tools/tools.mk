# Tool commands

export FLOW_HOME ?= /opt/orfs/flow

export SYNTH ?= gatesyn
export PNR ?= laypnr
export SIM ?= poppy
export EQUIV ?= eqcheck

# Synthesize one level: $(call synthesize,TOP,OUT,DEFINES[,SDC]), where SDC
# (constraints/TOP.sdc if not given) sets the build's period
synthesize = SYNTH_SDC=$(or $(4),constraints/$(1).sdc) $(SYNTH) tools/synth.tcl $(1) $(2) $(THREADS) \
  $(addprefix define:,$(3)) $(RTL)

# Settings of the layout tool's timer when it reads views back
LAYOUT_TIMING_SETUP := tools/view_timing.tcl

# Run a layout script: $(call pnr,SCRIPT)
pnr = $(PNR) -no_init -exit -threads $(LAYOUT_THREADS) $(1)

# Prove a netlist equal to the RTL: $(call equivalence,TOP,CLOCKS,RESETS,NETLIST,SYNTH_DIR,OUT,DEFINES,FLAGS),
# where FLAGS go to the reference's reader (--blackbox MODULE for a hardened partition)
equivalence = THREADS=$(THREADS) DEFINES="$(7)" tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6) $(RTL) $(8)

# Versions that a stage's result depends on
synth_version := $(shell $(SYNTH) --version 2>&1)
equiv_version := $(shell $(EQUIV) --version 2>&1)
