# tool commands and options, included by the top Makefile

THREADS ?= 4

SYNTHESIS ?= gatesyn
ROUTER ?= laypnr
VIEWER ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3
KLAYOUT ?= klayout

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTHESIS) $(SYNTH_SCRIPT)

# the router runs each stage script with no console and stops on the first error
ROUTER_RUN = $(ROUTER) -no_init -exit
# stage hooks of the router's own commands, sourced by the stage scripts when set
ROUTER_HOOKS ?=

# pictures come from the open tool, which can draw headless
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

SIGNOFF_EARLY = $(SIGNOFF) run

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef

# LVT first: it gives the flops and clock buffers
VT_TAGS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# the SRAMs have a typical view only, used at every corner
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

SLOW_LIBS := $(call corner_libs,SS) $(SRAM_LIBS)
FAST_LIBS := $(call corner_libs,FF) $(SRAM_LIBS)
TYPICAL_LIBS := $(call corner_libs,TT) $(SRAM_LIBS)

# synthesis maps flops to the kinds that have a scan twin (DFFHQN to SDFH), so scan cells, the
# Q-output and falling-edge flops and the kit's barred sizes stay out
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*

TAP_CELL := TAPCELL_ASAP7_75t_L
TIE_HIGH := TIEHIx1_ASAP7_75t_L/H
TIE_LOW := TIELOx1_ASAP7_75t_L/L
SCAN_FLOP := SDFHx1_ASAP7_75t_L

TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# extraction rules of the kit, read in place
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
