# TOOLS AND PATHS
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff
THREADS ?= 4

SYNTH_EXE ?= gatesyn
OPENROAD_EXE := /usr/local/bin/laypnr
VIEW_EXE ?= openroad
SIGNOFF_EXE ?= signoff
PYTHON_EXE ?= /opt/eda/bin/python
export OPENROAD_EXE PYTHON_EXE

STAMP := $(PROJECT_ROOT)/flow/common/stamp.sh

# LIBRARIES
# The slow corner is the synthesis corner; the flow times the slow and fast corners.
VT_LIST ?= RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(foreach vt,$(VT_LIST),$(subst PLACEHOLDER,$(call vt_tag,$(vt)), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_PLACEHOLDERVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_PLACEHOLDERVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_PLACEHOLDERVT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_PLACEHOLDERVT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_PLACEHOLDERVT_SS_nldm_211120.lib.gz))
SYNTH_LIBS = $(slow_libs)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Flops without a scan twin, latches, delay cells and the scan flops themselves stay out of synthesis.
SYNTH_DONT_USE = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFLQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# SYNTHESIS
# $(call synthesize,TOP,FILES,SDC,NETLIST,REPORT_DIR)
define synthesize
	mkdir -p $(dir $(4)) $(5)
	cd $(PROJECT_ROOT) && \
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' SYNTH_REPORTS='$(5)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC_DIR='$(SIGNOFF_HOME)' SYNTH_THREADS='$(THREADS)' TMPDIR=/tmp \
	$(SYNTH_EXE) --run-record $(5)/run.json $(PROJECT_ROOT)/tools/synth.tcl > $(5)/synth.log 2>&1 || \
	  { tail -30 $(5)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(5)/synth.log || true
endef

# PLACE AND ROUTE
# $(call orfs,CONFIG,WORK,TARGETS)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) FLOW_VARIANT=base \
  PROJECT_ROOT=$(PROJECT_ROOT) $(3)

# A one-off session of the layout tool on a script, with the flow's environment given by the caller.
layout_session = $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit
view_session = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -threads $(THREADS) -exit
