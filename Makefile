SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export FLOW_HOME PLATFORM_DIR

include tools/tools.mk

TOP := epp
JOINT_TYPES ?= 4
THREADS ?= 4

BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
LAYOUT_WORK := $(CURDIR)/$(BUILD)/orfs
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/$(TOP)/base

# kit views
VT_TAGS := R L SL
SLOW_CELL_LIBS := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# sources
RTL_FILES ?= rtl/epp_pkg.sv $(filter-out rtl/epp_pkg.sv rtl/epp.sv,$(sort $(wildcard rtl/*.sv))) rtl/epp.sv
FUNC_SDC := constraints/func.sdc
FLOW_FILES := $(sort $(wildcard flow/*.tcl flow/*.py)) flow/config.mk

.PHONY: all synth floorplan place cts route final picture check-floorplan power-sources versions clean FORCE
all: place

# content stamps
# A stage is redone when the hash of its inputs changes, whatever the files' dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(TOP) $(JOINT_TYPES) $(DONT_USE) $(SLOW_CELL_LIBS) $(MACRO_LIBS))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call content_stamp,$< $(FLOW_FILES) $(FUNC_SDC) constraints/shift.sdc,$(THREADS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call content_stamp,$< $(FLOW_FILES),$(THREADS))

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_JOINT_TYPES=$(JOINT_TYPES) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORT_DIR=$(SYNTH_DIR)/reports SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@

# layout
LAYOUT_VARS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
  PROJECT_DIR=$(CURDIR) OUTLINE_FILE=$(CURDIR)/$(FLOORPLAN_DIR)/outline.mk NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)"
LAYOUT_KEEP = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(SYNTH_DIR)/$(TOP).v
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS) $(FLOORPLAN_DIR)
	python3 flow/size_floorplan.py --netlist $(SYNTH_DIR)/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS) --top $(TOP) \
	  --report $(FLOORPLAN_DIR)/size.txt --outline $(FLOORPLAN_DIR)/outline.mk
	cat $(FLOORPLAN_DIR)/size.txt
	cp $(SYNTH_DIR)/$(TOP).v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) $(LAYOUT_VARS) $(LAYOUT_KEEP) floorplan
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	rm -f $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_MAKE) $(LAYOUT_VARS) $(LAYOUT_KEEP) place
	touch $@

# next stages
cts route final: place
	@echo "$@: not part of the flow yet"; exit 1

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(LAYOUT_RESULTS)/3_place.def --config flow/config.mk \
	  --outline $(FLOORPLAN_DIR)/outline.mk --report $(BUILD)/check_floorplan.txt

picture: $(BUILD)/place.png

$(BUILD)/place.png: $(STAMPS)/place.done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def PICTURE=$@ \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# feed points for the sign-off IR drop check, at bump sites over the placed grid
power-sources: $(STAMPS)/place.done
	python3 flow/bump_sources.py --def $(LAYOUT_RESULTS)/3_place.def --output signoff/epp.power.toml

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
