# Tool commands and their options, included by the Makefile and mk/pnr.mk

THREADS := 4

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := LVT RVT SLVT

cell_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SS_LIBS := $(call cell_libs,SS)
TT_LIBS := $(call cell_libs,TT)
FF_LIBS := $(call cell_libs,FF)

# The SRAM views are typical only, so every corner reads the same file.
MACROS := fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
# Fewest register bits behind one inferred clock gate, or off
SYNTH_GATING ?= 4
SIGNOFF_SDC_DIR := /opt/signoff

# Environment of one synthesis run: $(call synth_env,TOP,OUT,SDC,FILES,BLACKBOXES,RESETS,BOX_LIBS)
synth_env = env SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_RESETS='$(6)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GATING=$(SYNTH_GATING) \
  SYNTH_CELL_LIBS='$(SS_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS) $(7)' \
  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
  PLATFORM_DIR='$(PLATFORM_DIR)' SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)
SYNTH_RUN = $(SYNTH) --run-record

# Reference netlist for the equivalence check
REF := gatesyn ref

# Place and route: OpenROAD's command line and Tcl
PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit
PNR_RECORD := --run-record

# Timing views and pictures need stock OpenROAD
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
STA := sta -no_init -no_splash -exit

# Four-state simulation
SIM := poppy sim --threads $(THREADS)
SIM_SEED ?= 1

# Equivalence
EQUIV := eqcheck
EQUIV_JOB := tools/eqcheck/job.yaml.in
EQUIV_RUN := tools/eqcheck/run.sh
EQUIV_WALL_S ?= 1800

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
