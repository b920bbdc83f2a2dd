SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export FLOW_HOME PLATFORM_DIR

TOP := epp
PYTHON_EXE ?= python3
# layout results repeat exactly only at one thread count; 8 leaves room for a second run beside it
THREADS ?= 8

BUILD ?= build/flow
# the layout's settings; the compact derivative names its own
FLOW_CONFIG ?= flow/config.mk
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
KIT_STAGING_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STAGING_LEF = $(BUILD)/macros/fakeregfile_128x64.lef
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(STAGING_LEF)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# sources
RTL_SOURCES := rtl/epp_pkg.sv $(filter-out rtl/epp_pkg.sv rtl/epp.sv,$(sort $(wildcard rtl/*.sv))) rtl/epp.sv
RTL_FILES ?= $(RTL_SOURCES)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
FLOW_SDC := $(BUILD)/flow.sdc
FLOORPLAN_FILES := flow/config.mk flow/start_utilization.py flow/staging_view.py flow/dont_use.tcl flow/macros.tcl flow/density.tcl \
  flow/pdn.tcl flow/scan_swap.tcl flow/pins.tcl $(FLOW_EXTRA_FILES)
PLACE_FILES := flow/scan_stitch.tcl flow/port_buffers.tcl flow/release_density.tcl flow/placed.tcl flow/timing_summary.tcl \
  $(PLACE_EXTRA_FILES)
CTS_FILES := flow/clock_tree.tcl flow/clock_repair.tcl $(CTS_EXTRA_FILES)
ROUTE_FILES := flow/global_route.tcl flow/routed_timing.tcl flow/routed.tcl flow/filled.tcl
ECO_FILES := flow/routed_scenes.tcl flow/extract.tcl flow/eco.tcl flow/seq_timing_view.py $(FUNC_SDC) $(SHIFT_SDC)
LEAKAGE_FILES := flow/routed_scenes.tcl flow/extract.tcl flow/leakage_recovery.tcl flow/scene_timing.tcl flow/scene_table.py \
  flow/seq_timing_view.py $(FUNC_SDC) $(SHIFT_SDC)
FINAL_FILES := flow/upper_metal_rc.tcl

.PHONY: all macro-views synth floorplan place cts route eco leakage final gds views check-handoff-sdc check-handoff-sdc-bad \
  check-timing-views check-timing-views-bad \
  signoff layout-checks picture pictures \
  check-floorplan power-sources ir-estimate mesh-picture versions clean FORCE
all: views

# tool commands, and the equivalence target
include tools/tools.mk

# content stamps
# A stage is redone when the hash of its inputs changes, whatever the files' dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(TOP) $(DONT_USE) $(SLOW_CELL_LIBS) $(MACRO_LIBS))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call content_stamp,$< $(FLOORPLAN_FILES) $(FUNC_SDC),$(THREADS) $(LAYOUT_SETTINGS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call content_stamp,$< $(PLACE_FILES),$(THREADS))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call content_stamp,$< $(CTS_FILES),$(THREADS))

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call content_stamp,$< $(ROUTE_FILES),$(THREADS))

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call content_stamp,$< $(ECO_FILES),$(THREADS))

$(STAMPS)/leakage.hash: $(STAMPS)/eco.hash FORCE
	$(call content_stamp,$< $(LEAKAGE_FILES),$(THREADS) $(LEAKAGE_MARGIN))

$(STAMPS)/final.hash: $(STAMPS)/leakage.hash FORCE
	$(call content_stamp,$< $(FINAL_FILES),$(THREADS))

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.hash | $(STAGING_LEF)
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORT_DIR=$(SYNTH_DIR)/reports SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@

# staging macro abstract for the layout and sign-off
macro-views: $(STAGING_LEF)
$(STAGING_LEF): $(KIT_STAGING_LEF) flow/staging_view.py
	@mkdir -p $(@D)
	python3 flow/staging_view.py --lef $< --output $@

# flow constraints
# The layout takes the functional constraints with scan_en left free, so that its fanout gets a buffer
# tree under the slew limits and the shift paths get hold repair; the sign-off modes hold it by case
# analysis. Its setup is left out, since it changes only between shift cycles of 10 ns, and timed at
# the functional period it took the repairs from the datapath (SS WNS -74 ps at global route). The scan
# ports also count from ring_clk, as in the shift mode, so that the ring_clk chains' first and last
# flops get hold repair (six missed by up to 28 ps in the shift mode).
$(FLOW_SDC): $(FUNC_SDC) Makefile
	@mkdir -p $(@D)
	grep -q '^set_case_analysis 0 \[get_ports scan_en\]$$' $<
	{ grep -v '^set_case_analysis 0 \[get_ports scan_en\]$$' $<; \
	  echo 'set_false_path -setup -from [get_ports scan_en]'; \
	  echo 'set_input_delay {*}$$ring_outside -min 0 -add_delay [get_ports scan_in*]'; \
	  echo 'set_output_delay {*}$$ring_outside -min 0 -add_delay [get_ports scan_out*]'; } > $@.new
	@# an edit elsewhere in the Makefile leaves the file and its date alone, so the layout is not redone
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout
LAYOUT_VARS = DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(LAYOUT_WORK) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) \
  PROJECT_DIR=$(CURDIR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" STAGING_LEF=$(abspath $(STAGING_LEF)) $(LAYOUT_SETTINGS)
LAYOUT_KEEP = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(SYNTH_DIR)/$(TOP).v $(STAGING_LEF) $(FLOW_SDC)
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS) $(FLOORPLAN_DIR)
	python3 flow/start_utilization.py --netlist $(SYNTH_DIR)/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS) --top $(TOP) \
	  --config $(FLOW_CONFIG) --report $(FLOORPLAN_DIR)/size.txt
	cat $(FLOORPLAN_DIR)/size.txt
	cp $(SYNTH_DIR)/$(TOP).v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) $(LAYOUT_VARS) $(LAYOUT_KEEP) floorplan
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	rm -f $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_MAKE) $(LAYOUT_VARS) $(LAYOUT_KEEP) place
	touch $@

# A stage removes its own and the later stages' results, so that the open flow redoes them from the
# saved database of the stage before.
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) $(LAYOUT_VARS) $(LAYOUT_KEEP) cts
	touch $@

# global and detailed routing and fill
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) $(LAYOUT_VARS) $(LAYOUT_KEEP) route
	touch $@

# sequential libraries for the timer
# Clock gates keep their arcs whatever the enables, as sign-off times them (flow/seq_timing_view.py).
SEQ_LIB_DIR := $(BUILD)/liberty
SEQ_TIMING_LIBS := $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(SEQ_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib flow/seq_timing_view.py
	@mkdir -p $(@D)
	python3 flow/seq_timing_view.py $< $@

# timing repair on the routed database, in both modes at both corners
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/asap7/$(TOP)/base
LAYOUT_LOGS := $(LAYOUT_WORK)/logs/asap7/$(TOP)/base
ROUTED_VARS = PROJECT_DIR=$(CURDIR) ROUTED_THREADS=$(THREADS) MODE_FUNC_SDC=$(FUNC_SDC) MODE_SHIFT_SDC=$(SHIFT_SDC) \
  SEQ_LIB_DIR=$(abspath $(SEQ_LIB_DIR)) TIMER_EXE=$(TIMER_EXE) STAGING_LEF=$(abspath $(STAGING_LEF))

# parasitics and worst slack of each mode at each corner, each in a session of its own as sign-off
# times them: $(call scene_timing,DEF,SPEF,FOLDER)
define scene_timing
	@mkdir -p $(3)
	for scene in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do mode=$${scene%%:*}; for corner in SS FF; do \
	  SCENE_CORNER=$$corner SCENE_SDC=$${scene#*:} SCENE_DEF=$(1) SCENE_SPEF=$(2) \
	  SEQ_LIB_DIR=$(SEQ_LIB_DIR) STAGING_LEF=$(STAGING_LEF) SCENE_RESULT=$(3)/$${mode}_$$corner.tsv \
	    $(TIMER_EXE) -no_splash -no_init -threads 1 -exit flow/scene_timing.tcl > $(3)/$${mode}_$$corner.log 2>&1 & \
	done; done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	if [ $$failed = 1 ]; then tail -5 $(3)/*.log; exit 1; fi
endef
EXTRACT = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) STAGING_LEF=$(STAGING_LEF) \
  $(TIMER_EXE) -no_splash -no_init -exit flow/extract.tcl > $(basename $(2))_extract.log 2>&1 \
  || { tail -5 $(basename $(2))_extract.log; exit 1; }

eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done $(SEQ_TIMING_LIBS)
	rm -f $(LAYOUT_RESULTS)/5_4_* $(LAYOUT_RESULTS)/5_5_* $(LAYOUT_RESULTS)/6_*
	$(ROUTED_VARS) ROUTED_DB=$(LAYOUT_RESULTS)/5_route.odb ECO_OUTPUT=$(LAYOUT_RESULTS)/5_4_eco.odb \
	ECO_SPEF=$(LAYOUT_RESULTS)/5_4_eco.spef ECO_REPORT=$(LAYOUT_REPORTS)/5_4_eco.rpt \
	ECO_DRC_REPORT=$(LAYOUT_REPORTS)/5_4_eco_drc.rpt \
	  $(LAYOUT_EXE) -no_init -exit flow/eco.tcl > $(LAYOUT_LOGS)/5_4_eco.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/5_4_eco.log; exit 1; }
	cat $(LAYOUT_REPORTS)/5_4_eco.rpt
	touch $@

# LVT and SLVT cells to RVT, or SLVT to LVT, where every mode's setup and hold at both corners hold
# The stage is judged by the timer that sign-off uses, on sign-off's extraction, before and after.
LEAKAGE_MARGIN ?= 0.5
leakage: $(STAMPS)/leakage.done
$(STAMPS)/leakage.done: $(STAMPS)/leakage.hash $(STAMPS)/eco.done $(SEQ_TIMING_LIBS)
	rm -rf $(LAYOUT_RESULTS)/5_5_* $(LAYOUT_RESULTS)/6_* $(LAYOUT_REPORTS)/5_5_*
	$(call scene_timing,$(LAYOUT_RESULTS)/5_4_eco.def,$(LAYOUT_RESULTS)/5_4_eco.spef,$(LAYOUT_REPORTS)/5_5_scenes_before)
	$(ROUTED_VARS) ROUTED_DB=$(LAYOUT_RESULTS)/5_4_eco.odb LEAKAGE_OUTPUT=$(LAYOUT_RESULTS)/5_5_leakage.odb \
	LEAKAGE_SPEF=$(LAYOUT_RESULTS)/5_4_eco.spef LEAKAGE_REPORT=$(LAYOUT_REPORTS)/5_5_leakage.rpt LEAKAGE_MARGIN=$(LEAKAGE_MARGIN) \
	  $(LAYOUT_EXE) -no_init -exit flow/leakage_recovery.tcl > $(LAYOUT_LOGS)/5_5_leakage.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/5_5_leakage.log; exit 1; }
	$(call EXTRACT,$(LAYOUT_RESULTS)/5_5_leakage.def,$(LAYOUT_RESULTS)/5_5_leakage.spef)
	$(call scene_timing,$(LAYOUT_RESULTS)/5_5_leakage.def,$(LAYOUT_RESULTS)/5_5_leakage.spef,$(LAYOUT_REPORTS)/5_5_scenes_after)
	cat $(LAYOUT_REPORTS)/5_5_leakage.rpt
	python3 flow/scene_table.py --before $(LAYOUT_REPORTS)/5_5_scenes_before --after $(LAYOUT_REPORTS)/5_5_scenes_after \
	  --report $(LAYOUT_REPORTS)/5_5_scenes.rpt
	touch $@

# final database, netlist, parasitics and report
# The open flow's finish starts from the database of its fill step, which on this platform (no metal
# fill) is a copy of the routed one, so the recovered database takes its place.
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/leakage.done
	rm -f $(LAYOUT_RESULTS)/6_*
	cp $(LAYOUT_RESULTS)/5_5_leakage.odb $(LAYOUT_RESULTS)/6_1_fill.odb
	$(LAYOUT_MAKE) $(LAYOUT_VARS) $(LAYOUT_KEEP) finish
	touch $@

gds: $(LAYOUT_RESULTS)/6_final.gds
$(LAYOUT_RESULTS)/6_final.gds: $(STAMPS)/final.done
	$(LAYOUT_MAKE) $(LAYOUT_VARS) $(LAYOUT_KEEP) gds

# hand-off views
# Each corner's timing view is written in a session that loads that corner alone, since with both
# loaded the fast view takes the slow clock-to-output. The timing views read the functional
# constraints without set_driving_cell, which the timing model would otherwise count into every arc.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)
views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEW_SDCS) $(VIEW_TIMING) $(VIEWS)/$(TOP)_vt.txt \
  $(VIEWS)/$(TOP)_scan_chains.tsv

$(STAMPS)/views.hash: $(STAMPS)/final.hash FORCE
	$(call content_stamp,$< flow/views.tcl flow/extract.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) scripts/vt_mix.py,$(TOP))

$(VIEWS)/$(TOP).gds: $(LAYOUT_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v: $(STAMPS)/views.hash $(STAMPS)/final.done
	@mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/6_final.v $@

$(VIEWS)/$(TOP)_scan_chains.tsv: $(STAMPS)/views.hash $(STAMPS)/final.done
	@mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/scan_chains.tsv $@

# constraints of each mode as plain SDC, with the port references resolved on the final layout and
# the parasitics of the views
HANDOFF_SPEF ?= $(VIEWS)/$(TOP)_ss.spef
HANDOFF_THREADS ?= 2
$(VIEWS)/$(TOP)_%.sdc: $(STAMPS)/views.hash $(STAMPS)/final.done $(VIEWS)/$(TOP)_ss.spef
	@mkdir -p $(@D)
	STAGING_LEF=$(abspath $(STAGING_LEF)) HANDOFF_DEF=$(LAYOUT_RESULTS)/6_final.def HANDOFF_SPEF=$(HANDOFF_SPEF) \
	HANDOFF_MODE_SDC=$(MODE_SDC_$*) HANDOFF_SDC=$@.tmp HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_SDC_EXE) -no_init -exit flow/handoff_sdc.tcl > $(VIEWS)/$(TOP)_$*_sdc.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(TOP)_$*_sdc.log; exit 1; }
	grep -q '^set_driving_cell' $@.tmp
	mv $@.tmp $@

# the functional constraints without set_driving_cell, for the timing views
MODEL_SDC := $(BUILD)/view_constraints/$(TOP)_func.sdc
$(MODEL_SDC): $(VIEWS)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# parasitics as sign-off extracts them, from the kit's single model, so SS and FF are the same
$(VIEWS)/$(TOP)_ss.spef: $(STAMPS)/views.hash $(STAMPS)/final.done
	@mkdir -p $(@D)
	$(call EXTRACT,$(LAYOUT_RESULTS)/6_final.def,$@)

$(VIEWS)/$(TOP)_ff.spef: $(VIEWS)/$(TOP)_ss.spef
	cp $< $@

VIEW_CORNER_ss := slow
VIEW_CORNER_ff := fast
$(VIEWS)/$(TOP)_%.lib: $(MODEL_SDC) $(VIEWS)/$(TOP)_%.spef $(STAMPS)/views.hash $(STAMPS)/final.done
	@mkdir -p $(VIEWS)/reports
	VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_SDC=$< VIEW_LIB=$(VIEWS)/$(TOP)_$*.lib VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef \
	VIEW_LEF=$(VIEWS)/$(TOP).lef VIEW_REPORTS=$(VIEWS)/reports VIEW_DB=$(LAYOUT_RESULTS)/6_final.odb \
	STAGING_LEF=$(abspath $(STAGING_LEF)) \
	  $(LAYOUT_EXE) -no_init -exit flow/views.tcl > $(VIEWS)/$(TOP)_$*.log 2>&1 || { tail -20 $(VIEWS)/$(TOP)_$*.log; exit 1; }

# the abstract is written in the slow corner's session
$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_ss.lib
	test -s $@

# threshold voltage count of the hand-off netlist
$(VIEWS)/$(TOP)_vt.txt: $(VIEWS)/$(TOP).v
	python3 scripts/vt_mix.py $< > $@

# each mode's hand-off constraints, read alone, against the mode's own constraints on the same layout
HANDOFF_CHECK := $(BUILD)/check_handoff_sdc
HANDOFF_CHECK_VARS = STAGING_LEF=$(abspath $(STAGING_LEF)) CHECK_DEF=$(LAYOUT_RESULTS)/6_final.def \
  CHECK_SPEF=$(HANDOFF_SPEF) CHECK_TIMER=$(HANDOFF_SDC_EXE)
check-handoff-sdc: $(VIEW_SDCS)
	@mkdir -p $(HANDOFF_CHECK)
	failed=""; \
	for scene in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do mode=$${scene%%:*}; original=$${scene#*:}; \
	  $(HANDOFF_CHECK_VARS) CHECK_SDC=$(VIEWS)/$(TOP)_$$mode.sdc CHECK_ORIGINAL_SDC=$$original \
	  CHECK_WORK=$(HANDOFF_CHECK)/$$mode $(HANDOFF_SDC_EXE) -no_init -exit scripts/check_handoff_sdc.tcl \
	    > $(HANDOFF_CHECK)/$$mode.txt 2>&1 || failed="$$failed $$mode"; \
	  grep '^CHECK_HANDOFF_SDC' $(HANDOFF_CHECK)/$$mode.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "check-handoff-sdc: failed:$$failed"; exit 1; fi

# the same check on broken copies of the functional constraints, which it must fail: one output delay
# taken out, the sign-off command's SDC library sourced, and a load on a port that does not exist
check-handoff-sdc-bad: $(VIEWS)/$(TOP)_func.sdc
	@mkdir -p $(HANDOFF_CHECK)/bad
	awk '/^set_output_delay/ && !done { done = 1; next } { print }' $< > $(HANDOFF_CHECK)/bad/output_delay.sdc
	{ echo 'source /opt/signoff/sdc.tcl'; cat $<; } > $(HANDOFF_CHECK)/bad/source.sdc
	awk '/^set_load/ && !done { sub(/get_ports \{/, "get_ports {missing_"); done = 1 } { print }' $< \
	  > $(HANDOFF_CHECK)/bad/unmatched.sdc
	passed=""; \
	for copy in output_delay source unmatched; do \
	  $(HANDOFF_CHECK_VARS) CHECK_SDC=$(HANDOFF_CHECK)/bad/$$copy.sdc CHECK_ORIGINAL_SDC=$(FUNC_SDC) \
	  CHECK_WORK=$(HANDOFF_CHECK)/bad/$$copy $(HANDOFF_SDC_EXE) -no_init -exit scripts/check_handoff_sdc.tcl \
	    > $(HANDOFF_CHECK)/bad/$$copy.txt 2>&1 && passed="$$passed $$copy"; \
	  grep '^CHECK_HANDOFF_SDC' $(HANDOFF_CHECK)/bad/$$copy.txt; \
	done; \
	if [ -n "$$passed" ]; then echo "check-handoff-sdc-bad: passed on a bad copy:$$passed"; exit 1; fi

# the timing views read back: each parses and reads alone in a fresh timer session, carries every port
# of the hand-off netlist, times the same arcs at both corners, and is faster at FF on every delay arc
TIMING_VIEW_CHECK := $(BUILD)/timing_view_check
check-timing-views: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(VIEWS)/$(TOP).v
	@mkdir -p $(TIMING_VIEW_CHECK)
	python3 scripts/check_timing_views.py --ss $(VIEWS)/$(TOP)_ss.lib --ff $(VIEWS)/$(TOP)_ff.lib \
	  --netlist $(VIEWS)/$(TOP).v --top $(TOP) --timer $(TIMER_EXE) --work $(TIMING_VIEW_CHECK) \
	  > $(TIMING_VIEW_CHECK)/report.txt 2>&1; status=$$?; cat $(TIMING_VIEW_CHECK)/report.txt; exit $$status

# the same check on broken copies, which it must fail: the SS view standing as the FF view under the
# FF library's name (a view written with both corners loaded), one output bit under another name, and
# a view cut short
check-timing-views-bad: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(VIEWS)/$(TOP).v
	@mkdir -p $(TIMING_VIEW_CHECK)/bad
	sed 's/^library (epp_slow)/library (epp_fast)/' $(VIEWS)/$(TOP)_ss.lib > $(TIMING_VIEW_CHECK)/bad/slow_as_fast.lib
	grep -q '^library (epp_fast)' $(TIMING_VIEW_CHECK)/bad/slow_as_fast.lib
	sed 's/pin("ldpc_t0_bits\[3\]")/pin("ldpc_t0_bits_spare[3]")/' $(VIEWS)/$(TOP)_ff.lib > $(TIMING_VIEW_CHECK)/bad/pin_renamed.lib
	grep -q 'ldpc_t0_bits_spare' $(TIMING_VIEW_CHECK)/bad/pin_renamed.lib
	head -c $$(( $$(stat -c %s $(VIEWS)/$(TOP)_ff.lib) / 2 )) $(VIEWS)/$(TOP)_ff.lib > $(TIMING_VIEW_CHECK)/bad/cut_short.lib
	passed=""; \
	for copy in slow_as_fast pin_renamed cut_short; do \
	  python3 scripts/check_timing_views.py --ss $(VIEWS)/$(TOP)_ss.lib --ff $(TIMING_VIEW_CHECK)/bad/$$copy.lib \
	    --netlist $(VIEWS)/$(TOP).v --top $(TOP) --timer $(TIMER_EXE) --work $(TIMING_VIEW_CHECK)/bad/$$copy \
    > $(TIMING_VIEW_CHECK)/bad/$$copy.txt 2>&1 && passed="$$passed $$copy"; \
	  echo "$$copy:"; grep 'FAIL' $(TIMING_VIEW_CHECK)/bad/$$copy.txt; \
	done; \
	if [ -n "$$passed" ]; then echo "check-timing-views-bad: passed on a bad copy:$$passed"; exit 1; fi

# read indexes of the deskew prefetch buffer and of the formatter's alignment history, proved in range
# from the first reset on, under any inputs
FORMAL ?= build/formal
.PHONY: formal-array-index formal-array-index-bad
formal-array-index:
	@mkdir -p $(FORMAL)
	for task in deskew formatter; do \
	  (cd formal && sby -f -d $(abspath $(FORMAL))/array_index_$$task array_index.sby $$task) \
	    > $(FORMAL)/array_index_$$task.log 2>&1 || { tail -8 $(FORMAL)/array_index_$$task.log; exit 1; }; \
	  grep 'DONE' $(FORMAL)/array_index_$$task.log; \
	done

# the same proof on broken copies, which it must fail with a trace: the prefetch head wrapping after
# a fourth entry, and the alignment window locking one slot late
formal-array-index-bad:
	rm -rf $(FORMAL)/bad
	mkdir -p $(FORMAL)/bad/rtl
	cp -r formal $(FORMAL)/bad/
	cp rtl/epp_pkg.sv rtl/epp_deskew.sv rtl/epp_formatter.sv $(FORMAL)/bad/rtl/
	sed -i "s/buffer_head <= (buffer_head == 2'd2)/buffer_head <= (buffer_head == 2'd3)/" $(FORMAL)/bad/rtl/epp_deskew.sv
	grep -q "buffer_head == 2'd3" $(FORMAL)/bad/rtl/epp_deskew.sv
	sed -i "s/(window_next == 3'(ALIGN_WINDOW))/(window_next == 3'(ALIGN_WINDOW + 1))/" $(FORMAL)/bad/rtl/epp_formatter.sv
	grep -q "ALIGN_WINDOW + 1" $(FORMAL)/bad/rtl/epp_formatter.sv
	failed=""; \
	for pair in deskew:head_in_range formatter:tap_in_range; do \
	  task=$${pair%%:*}; check=$${pair##*:}; \
	  (cd $(FORMAL)/bad/formal && sby -f -d ../run_$$task array_index.sby $$task) > $(FORMAL)/bad/$$task.log 2>&1; \
	  status=$$?; \
	  grep -E 'failed assertion|DONE' $(FORMAL)/bad/$$task.log; \
	  if [ $$status -ne 2 ] || ! grep -q "failed assertion .*$$check" $(FORMAL)/bad/$$task.log; then failed="$$failed $$task"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "formal-array-index-bad: passed or undecided on a bad copy:$$failed"; exit 1; fi

# ECO 1: the sources with the patches of eco/eco1 applied, in a copy under build/
# The frozen sources stay as they are, so that every target above still builds release 1.1. The
# copy's cases are generated again from its patched model.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_INPUTS = $(RTL_SOURCES) $(sort $(wildcard model/*.py)) tb/epp_tb.sv tb/epp_xcheck_tb.sv $(sort $(wildcard tb/models/*.sv)) \
  tests/model/test_model.py design.json $(ECO1_PATCHES)
.PHONY: eco1-source
eco1-source: $(ECO1_SRC)/design.json

$(ECO1)/stamps/source.hash: FORCE
	$(call content_stamp,$(ECO1_INPUTS),eco1)

$(ECO1_SRC)/design.json: $(ECO1)/stamps/source.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl model tb design.json $(ECO1_SRC)/
	cp -r tests/model $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO1_SRC)/model/gen_cases.py --quiet

# the patched RTL synthesized as release 1.1's RTL is; the ECO takes its difference to the frozen netlist
ECO1_SYNTH := $(ECO1)/synth
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_STAMPS := $(ECO1)/stamps
.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/$(TOP).v

$(ECO1_STAMPS)/synth.hash: $(ECO1_SRC)/design.json FORCE
	$(call content_stamp,$(ECO1_RTL) $(FUNC_SDC) tools/synth.tcl,$(TOP) $(DONT_USE) $(SLOW_CELL_LIBS) $(MACRO_LIBS))

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_STAMPS)/synth.hash | $(STAGING_LEF)
	@mkdir -p $(ECO1_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL_FILES="$(ECO1_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORT_DIR=$(ECO1_SYNTH)/reports SYNTH_STAGES=$(ECO1_SYNTH)/stages \
	$(SYNTHESIZE) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO1_SYNTH)/synth.log; exit 1; }
	mv $@.tmp $@

# the ECO on release 1.1's final database: netlist edits, placement of the new cells, routing of the
# touched nets, then the timing repair stage of the base flow and its finish on the result
ECO1_LAYOUT := $(ECO1)/layout
ECO1_WORK := $(CURDIR)/$(ECO1)/orfs
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/$(TOP)/base
# the first-beat paths aim this far, in ps, above release 1.1's worst setup at SS
ECO1_SETUP_MARGIN ?= 1.0
ECO1_LAYOUT_VARS = $(subst WORK_HOME=$(LAYOUT_WORK),WORK_HOME=$(ECO1_WORK),$(LAYOUT_VARS))
.PHONY: eco1
eco1: $(ECO1_RESULTS)/6_final.gds

$(ECO1_STAMPS)/layout.hash: $(ECO1_SYNTH)/$(TOP).v $(STAMPS)/final.hash FORCE
	$(call content_stamp,$< $(STAMPS)/final.hash eco/eco1/plan.py eco/eco1/layout.tcl flow/routed_scenes.tcl flow/extract.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC),$(THREADS) $(ECO1_SETUP_MARGIN))

$(ECO1_STAMPS)/repair.hash: $(ECO1_STAMPS)/layout.hash FORCE
	$(call content_stamp,$< $(ECO_FILES),$(THREADS))

$(ECO1_STAMPS)/final.hash: $(ECO1_STAMPS)/repair.hash FORCE
	$(call content_stamp,$< $(FINAL_FILES),$(THREADS))

$(ECO1_LAYOUT)/edits.tcl: $(ECO1_STAMPS)/layout.hash $(STAMPS)/final.done
	@mkdir -p $(@D)
	python3 eco/eco1/plan.py --final $(LAYOUT_RESULTS)/6_final.v --def $(LAYOUT_RESULTS)/6_final.def \
	  --synth $(ECO1_SYNTH)/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --edits $@.tmp --report $(ECO1_LAYOUT)/plan.txt
	mv $@.tmp $@
	rm -f $(ECO1_LAYOUT)/patched.odb $(ECO1_LAYOUT)/repaired.odb

$(ECO1_LAYOUT)/patched.odb: $(ECO1_LAYOUT)/edits.tcl $(SEQ_TIMING_LIBS)
	$(ROUTED_VARS) ROUTED_DB=$(LAYOUT_RESULTS)/6_final.odb ECO1_EDITS=$< ECO1_REPORT=$(ECO1_LAYOUT)/patched.rpt \
	ECO1_CHAINS_IN=$(LAYOUT_RESULTS)/scan_chains.tsv ECO1_CHAINS_OUT=$(ECO1_LAYOUT)/scan_chains.tsv \
	ECO1_DRC_REPORT=$(ECO1_LAYOUT)/patched_drc.rpt ECO1_SPEF=$(ECO1_LAYOUT)/patched.spef ECO1_OUTPUT=$@.tmp \
	ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	  $(LAYOUT_EXE) -no_init -exit eco/eco1/layout.tcl > $(ECO1_LAYOUT)/patched.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/patched.log; exit 1; }
	mv $@.tmp $@
	cat $(ECO1_LAYOUT)/patched.rpt

$(ECO1_LAYOUT)/repaired.odb: $(ECO1_STAMPS)/repair.hash $(ECO1_LAYOUT)/patched.odb $(SEQ_TIMING_LIBS)
	$(ROUTED_VARS) ROUTED_DB=$(ECO1_LAYOUT)/patched.odb ECO_OUTPUT=$@.tmp ECO_SPEF=$(ECO1_LAYOUT)/repaired.spef \
	ECO_REPORT=$(ECO1_LAYOUT)/repaired.rpt ECO_DRC_REPORT=$(ECO1_LAYOUT)/repaired_drc.rpt \
	  $(LAYOUT_EXE) -no_init -exit flow/eco.tcl > $(ECO1_LAYOUT)/repaired.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/repaired.log; exit 1; }
	mv $@.tmp $@
	cat $(ECO1_LAYOUT)/repaired.rpt

# the open flow's finish and GDS merge, in a work folder of the ECO's own
$(ECO1_RESULTS)/6_final.gds: $(ECO1_STAMPS)/final.hash $(ECO1_LAYOUT)/repaired.odb
	rm -rf $(ECO1_WORK)
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_LAYOUT)/repaired.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(ECO1_LAYOUT)/scan_chains.tsv $(ECO1_RESULTS)/scan_chains.tsv
	$(LAYOUT_MAKE) $(ECO1_LAYOUT_VARS) do-6_report do-6_final.sdc
	$(LAYOUT_MAKE) $(ECO1_LAYOUT_VARS) do-gds
	test -s $@

# ECO 1's hand-off views, written as release 1.1's are, from the ECO's final database
ECO1_VIEWS := $(ECO1)/views
ECO1_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(ECO1_VIEWS)/$(TOP)_$(mode).sdc)
ECO1_VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/$(TOP)_$(corner).lib $(ECO1_VIEWS)/$(TOP)_$(corner).spef)
ECO1_MODEL_SDC := $(ECO1)/view_constraints/$(TOP)_func.sdc
.PHONY: eco1-views
eco1-views: $(ECO1_VIEWS)/$(TOP).gds $(ECO1_VIEWS)/$(TOP).lef $(ECO1_VIEWS)/$(TOP).v $(ECO1_VIEW_SDCS) $(ECO1_VIEW_TIMING) \
  $(ECO1_VIEWS)/$(TOP)_vt.txt $(ECO1_VIEWS)/$(TOP)_scan_chains.tsv

$(ECO1_STAMPS)/views.hash: $(ECO1_STAMPS)/final.hash FORCE
	$(call content_stamp,$< flow/views.tcl flow/extract.tcl flow/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc scripts/vt_mix.py,$(TOP))

$(ECO1_VIEWS)/$(TOP).gds: $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/$(TOP).v: $(ECO1_STAMPS)/views.hash $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.v $@

$(ECO1_VIEWS)/$(TOP)_scan_chains.tsv: $(ECO1_STAMPS)/views.hash $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO1_RESULTS)/scan_chains.tsv $@

$(ECO1_VIEWS)/$(TOP)_%.sdc: $(ECO1_STAMPS)/views.hash $(ECO1_RESULTS)/6_final.gds $(ECO1_VIEWS)/$(TOP)_ss.spef
	@mkdir -p $(@D)
	STAGING_LEF=$(abspath $(STAGING_LEF)) HANDOFF_DEF=$(ECO1_RESULTS)/6_final.def HANDOFF_SPEF=$(ECO1_VIEWS)/$(TOP)_ss.spef \
	HANDOFF_MODE_SDC=constraints/$*.sdc HANDOFF_SDC=$@.tmp HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_SDC_EXE) -no_init -exit flow/handoff_sdc.tcl > $(ECO1_VIEWS)/$(TOP)_$*_sdc.log 2>&1 \
	  || { tail -20 $(ECO1_VIEWS)/$(TOP)_$*_sdc.log; exit 1; }
	grep -q '^set_driving_cell' $@.tmp
	mv $@.tmp $@

$(ECO1_MODEL_SDC): $(ECO1_VIEWS)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO1_VIEWS)/$(TOP)_ss.spef: $(ECO1_STAMPS)/views.hash $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(call EXTRACT,$(ECO1_RESULTS)/6_final.def,$@)

$(ECO1_VIEWS)/$(TOP)_ff.spef: $(ECO1_VIEWS)/$(TOP)_ss.spef
	cp $< $@

$(ECO1_VIEWS)/$(TOP)_%.lib: $(ECO1_MODEL_SDC) $(ECO1_VIEWS)/$(TOP)_%.spef $(ECO1_STAMPS)/views.hash $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(ECO1_VIEWS)/reports
	VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_SDC=$< VIEW_LIB=$(ECO1_VIEWS)/$(TOP)_$*.lib VIEW_SPEF=$(ECO1_VIEWS)/$(TOP)_$*.spef \
	VIEW_LEF=$(ECO1_VIEWS)/$(TOP).lef VIEW_REPORTS=$(ECO1_VIEWS)/reports VIEW_DB=$(ECO1_RESULTS)/6_final.odb \
	STAGING_LEF=$(abspath $(STAGING_LEF)) \
	  $(LAYOUT_EXE) -no_init -exit flow/views.tcl > $(ECO1_VIEWS)/$(TOP)_$*.log 2>&1 || { tail -20 $(ECO1_VIEWS)/$(TOP)_$*.log; exit 1; }

$(ECO1_VIEWS)/$(TOP).lef: $(ECO1_VIEWS)/$(TOP)_ss.lib
	test -s $@

$(ECO1_VIEWS)/$(TOP)_vt.txt: $(ECO1_VIEWS)/$(TOP).v
	python3 scripts/vt_mix.py $< > $@

# every mode's worst setup and hold at both corners on ECO 1's layout against release 1.1's, each scene
# in a session of its own as sign-off times it
.PHONY: eco1-scenes
eco1-scenes: $(ECO1_VIEWS)/$(TOP)_ss.spef $(STAMPS)/leakage.done
	$(call scene_timing,$(ECO1_RESULTS)/6_final.def,$(ECO1_VIEWS)/$(TOP)_ss.spef,$(ECO1)/scenes)
	python3 eco/eco1/scene_floors.py --before $(LAYOUT_REPORTS)/5_5_scenes_after --after $(ECO1)/scenes \
	  --report $(ECO1)/scenes.rpt

eco1-equivalence: $(ECO1_RESULTS)/6_final.gds $(ECO1_SYNTH)/$(TOP).v
eco1-xcheck: $(ECO1_RESULTS)/6_final.gds

# ECO 1's routed layout pictures, as release 1.1's
.PHONY: eco1-pictures
eco1-pictures: $(ECO1_RESULTS)/6_final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO1_RESULTS)/6_final.def PICTURE=$(ECO1)/layout.png \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(ECO1)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO1_RESULTS)/6_final.def PICTURE=$(ECO1)/layout_large.png PICTURE_RESOLUTION=0.19 \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl >> $(ECO1)/picture.log 2>&1

# the abstract is release 1.1's, since ECO 1 keeps pins and outline
.PHONY: eco1-check-lef
eco1-check-lef: $(ECO1_VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).lef
	cmp $(VIEWS)/$(TOP).lef $(ECO1_VIEWS)/$(TOP).lef && echo "eco1-check-lef: the LEF equals release 1.1's"

# the view checks on ECO 1's views
.PHONY: eco1-check-handoff-sdc eco1-check-timing-views
eco1-check-handoff-sdc: $(ECO1_VIEW_SDCS)
	@mkdir -p $(ECO1)/check_handoff_sdc
	failed=""; \
	for mode in $(VIEW_MODES); do \
	  STAGING_LEF=$(abspath $(STAGING_LEF)) CHECK_DEF=$(ECO1_RESULTS)/6_final.def CHECK_SPEF=$(ECO1_VIEWS)/$(TOP)_ss.spef \
	  CHECK_TIMER=$(HANDOFF_SDC_EXE) CHECK_SDC=$(ECO1_VIEWS)/$(TOP)_$$mode.sdc CHECK_ORIGINAL_SDC=constraints/$$mode.sdc \
	  CHECK_WORK=$(ECO1)/check_handoff_sdc/$$mode $(HANDOFF_SDC_EXE) -no_init -exit scripts/check_handoff_sdc.tcl \
	    > $(ECO1)/check_handoff_sdc/$$mode.txt 2>&1 || failed="$$failed $$mode"; \
	  grep '^CHECK_HANDOFF_SDC' $(ECO1)/check_handoff_sdc/$$mode.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-check-handoff-sdc: failed:$$failed"; exit 1; fi

eco1-check-timing-views: $(ECO1_VIEWS)/$(TOP)_ss.lib $(ECO1_VIEWS)/$(TOP)_ff.lib $(ECO1_VIEWS)/$(TOP).v
	@mkdir -p $(ECO1)/timing_view_check
	python3 scripts/check_timing_views.py --ss $(ECO1_VIEWS)/$(TOP)_ss.lib --ff $(ECO1_VIEWS)/$(TOP)_ff.lib \
	  --netlist $(ECO1_VIEWS)/$(TOP).v --top $(TOP) --timer $(TIMER_EXE) --work $(ECO1)/timing_view_check \
	  > $(ECO1)/timing_view_check/report.txt 2>&1; status=$$?; cat $(ECO1)/timing_view_check/report.txt; exit $$status

# compact derivative: the patched copy laid out again in an outline of its own, by the same scripts
# with the settings of flow/compact.mk, in a build folder of its own
COMPACT := build/compact
COMPACT_BUILD := $(COMPACT)/flow
COMPACT_THREADS ?= 6
# The recovery times its batches in the router's timer, which read a path of the compact layout 0.04 ps
# slower in OpenROAD than in itself, so that the worst setup at SS fell from 23.89 to 23.85 ps with a
# margin of 0.5 ps. At 1 ps the cells behind every endpoint within 1 ps of a scene's worst keep their
# flavour.
COMPACT_LEAKAGE_MARGIN ?= 1.0
COMPACT_FILES := flow/compact.mk flow/pin_plan.tcl flow/site_map.tcl flow/pin_order.tsv
COMPACT_PLACE_FILES := flow/spare_cells.tcl flow/spare_stitch.tcl flow/boundary_release.tcl flow/spare_keep.tcl
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) FLOW_CONFIG=flow/compact.mk THREADS=$(COMPACT_THREADS) \
  RTL_FILES="$(ECO1_RTL)" FLOW_EXTRA_FILES="$(COMPACT_FILES)" PLACE_EXTRA_FILES="$(COMPACT_PLACE_FILES)" \
  CTS_EXTRA_FILES=flow/spare_clock.tcl POWER_SOURCES=signoff/epp_compact.power.toml LEAKAGE_MARGIN=$(COMPACT_LEAKAGE_MARGIN)
COMPACT_RESULTS := $(CURDIR)/$(COMPACT_BUILD)/orfs/results/asap7/$(TOP)/base
COMPACT_VIEWS := $(COMPACT_BUILD)/views
.PHONY: compact
compact: eco1-source
	$(COMPACT_MAKE) views

# any stage or check of the base flow on the compact build, such as compact-place or compact-pictures
compact-%: eco1-source
	$(COMPACT_MAKE) $*

# the compact layout's pins against release 1.2's: the same edges, layers and order along each edge
.PHONY: compact-check-pins compact-check-pins-bad compact-pin-report
compact-check-pins: $(ECO1_VIEWS)/$(TOP).lef
	$(COMPACT_MAKE) views
	python3 scripts/check_pin_order.py --reference $(ECO1_VIEWS)/$(TOP).lef --candidate $(COMPACT_VIEWS)/$(TOP).lef \
	  --report $(COMPACT)/check_pins.txt

# the same check on a copy of the compact LEF in which two neighbouring west pins trade places, which it
# must fail
compact-check-pins-bad: $(ECO1_VIEWS)/$(TOP).lef
	@mkdir -p $(COMPACT)/check_pins_bad
	awk -v first='det_t1_sample[7]' -v second='det_t1_sample[3]' \
	  '$$1 == "PIN" { pin = $$2 } { line[NR] = $$0; owner[NR] = ($$1 == "RECT") ? pin : "" } \
	   owner[NR] == first || owner[NR] == second { rect[pin] = $$0 } \
	   END { for (i = 1; i <= NR; i++) print (owner[i] == first ? rect[second] : owner[i] == second ? rect[first] : line[i]) }' \
	  $(COMPACT_VIEWS)/$(TOP).lef > $(COMPACT)/check_pins_bad/swapped.lef
	! cmp -s $(COMPACT_VIEWS)/$(TOP).lef $(COMPACT)/check_pins_bad/swapped.lef
	if python3 scripts/check_pin_order.py --reference $(ECO1_VIEWS)/$(TOP).lef \
	    --candidate $(COMPACT)/check_pins_bad/swapped.lef; then \
	  echo "compact-check-pins-bad: passed on a swapped copy"; exit 1; fi

# pin spans, pitches and distances to the first cell, for the compact and for release 1.2
compact-pin-report:
	python3 scripts/pin_report.py --def $(COMPACT_RESULTS)/6_final.def --tsv $(COMPACT)/pin_report.tsv \
	  > $(COMPACT)/pin_report.txt; status=$$?; cat $(COMPACT)/pin_report.txt; exit $$status
	python3 scripts/pin_report.py --def $(ECO1_RESULTS)/6_final.def --tsv $(ECO1)/pin_report.tsv > $(ECO1)/pin_report.txt

# the spare islands of the compact layout, and the same listing failing on a chain record without the
# spare flops and on one spare flop moved to another leaf
.PHONY: compact-spare-list compact-spare-list-bad
compact-spare-list:
	python3 scripts/spare_list.py --def $(COMPACT_RESULTS)/6_final.def --chains $(COMPACT_RESULTS)/scan_chains.tsv

compact-spare-list-bad:
	@mkdir -p $(COMPACT)/spare_list_bad
	grep -v 'spare_' $(COMPACT_RESULTS)/scan_chains.tsv > $(COMPACT)/spare_list_bad/unchained.tsv
	awk '/^- chclk_tree/ || done { print; next } /\( spare_0_SDFHx1_0 CLK \)/ { sub(/\( spare_0_SDFHx1_0 CLK \)/, ""); done = 1 } { print }' \
	  $(COMPACT_RESULTS)/6_final.def > $(COMPACT)/spare_list_bad/unclocked.def
	! cmp -s $(COMPACT_RESULTS)/6_final.def $(COMPACT)/spare_list_bad/unclocked.def
	passed=""; \
	python3 scripts/spare_list.py --def $(COMPACT_RESULTS)/6_final.def --chains $(COMPACT)/spare_list_bad/unchained.tsv \
	  && passed="$$passed unchained"; \
	python3 scripts/spare_list.py --def $(COMPACT)/spare_list_bad/unclocked.def --chains $(COMPACT_RESULTS)/scan_chains.tsv \
	  && passed="$$passed unclocked"; \
	if [ -n "$$passed" ]; then echo "compact-spare-list-bad: passed on a bad copy:$$passed"; exit 1; fi

# the project's own checks on the compact layout, each step run whatever the others give
COMPACT_CHECKS := check-floorplan layout-checks equivalence-final check-handoff-sdc check-timing-views
.PHONY: compact-checks
compact-checks:
	failed=""; \
	for target in $(COMPACT_CHECKS); do $(COMPACT_MAKE) $$target || failed="$$failed compact-$$target"; done; \
	XCHECK_SOURCE=$(ECO1_SRC) $(COMPACT_MAKE) xcheck || failed="$$failed compact-xcheck"; \
	$(MAKE) compact-check-pins || failed="$$failed compact-check-pins"; \
	$(MAKE) compact-check-pins-bad || failed="$$failed compact-check-pins-bad"; \
	$(MAKE) compact-spare-list || failed="$$failed compact-spare-list"; \
	$(MAKE) compact-spare-list-bad || failed="$$failed compact-spare-list-bad"; \
	python3 scripts/vt_mix.py $(COMPACT_RESULTS)/6_final.def || failed="$$failed compact-vt_mix"; \
	python3 scripts/scan_shift_check.py $(COMPACT_RESULTS)/6_final.v $(COMPACT_RESULTS)/scan_chains.tsv \
	  --work $(COMPACT)/scan_shift || failed="$$failed compact-scan_shift"; \
	OPENROAD_EXE=$(LAYOUT_EXE) CLOCK_REPORT_DEF=$(COMPACT_RESULTS)/6_final.def CLOCK_REPORT_SDC=$(FUNC_SDC) \
	CLOCK_REPORT_SPEF_SS=$(COMPACT_VIEWS)/$(TOP)_ss.spef CLOCK_REPORT_SPEF_FF=$(COMPACT_VIEWS)/$(TOP)_ff.spef \
	  $(LAYOUT_EXE) -no_init -exit scripts/clock_report.tcl || failed="$$failed compact-clock_report"; \
	if [ -n "$$failed" ]; then echo "compact-checks: failed:$$failed"; exit 1; fi

# 1.6 GHz grade: ECO 1's patched copy with the grade's own patches of fast/, laid out again at 625.0 ps
# in the standard outline by the same scripts, with the settings of flow/fast.mk, in a build of its own
FAST := build/fast
FAST_SRC := $(FAST)/src
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
.PHONY: fast-source
fast-source: $(FAST_SRC)/design.json $(FAST)/constraints/func.sdc

$(FAST)/stamps/source.hash: FORCE
	$(call content_stamp,$(ECO1_INPUTS) $(FAST_PATCHES),fast)

$(FAST_SRC)/design.json: $(FAST)/stamps/source.hash $(ECO1_SRC)/design.json
	rm -rf $(FAST_SRC)
	cp -r $(ECO1_SRC) $(FAST_SRC)
	rm -rf $(FAST_SRC)/tests/cases
	for patch in $(FAST_PATCHES); do patch -d $(FAST_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(FAST_SRC)/model/gen_cases.py --quiet --chclk-period-ns $$(python3 -c 'import json, sys; \
	  print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "chclk"))' $@)

# the functional constraints at the grade's period
# Only chclk's period changes: the clock, the crossings' bound of one period and the 40% share of the
# chclk ports. The port budgets keep their absolute values.
FAST_FUNC_SDC := $(FAST)/constraints/func.sdc
$(FAST_FUNC_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	test $$(grep -c '689\.6' $<) = 4
	sed 's/689\.6/625.0/g' $< > $@.tmp
	mv $@.tmp $@

FAST_BUILD := $(FAST)/flow
FAST_THREADS ?= 8
FAST_LEAKAGE_MARGIN ?= 1.0
FAST_RTL := $(addprefix $(FAST_SRC)/,$(RTL_FILES))
FAST_FILES := flow/fast.mk flow/pin_plan.tcl flow/site_map.tcl flow/pin_order.tsv
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) FLOW_CONFIG=flow/fast.mk THREADS=$(FAST_THREADS) \
  RTL_FILES="$(FAST_RTL)" FUNC_SDC=$(FAST_FUNC_SDC) FLOW_EXTRA_FILES="$(FAST_FILES)" PLACE_EXTRA_FILES="$(COMPACT_PLACE_FILES)" \
  CTS_EXTRA_FILES=flow/spare_clock.tcl LEAKAGE_MARGIN=$(FAST_LEAKAGE_MARGIN)
FAST_RESULTS := $(CURDIR)/$(FAST_BUILD)/orfs/results/asap7/$(TOP)/base
FAST_VIEWS := $(FAST_BUILD)/views
.PHONY: fast
fast: fast-source $(FAST_FUNC_SDC)
	$(FAST_MAKE) views

# any stage or check of the base flow on the grade's build, such as fast-place or fast-pictures
fast-%: fast-source $(FAST_FUNC_SDC)
	$(FAST_MAKE) $*

# the grade's case generator at release 1.2's period reproduces ECO 1's cases byte for byte
.PHONY: fast-check-cases fast-check-cases-bad
fast-check-cases: fast-source
	rm -rf $(FAST)/check_cases
	python3 $(FAST_SRC)/model/gen_cases.py --quiet --chclk-period-ns 0.6896 --root $(FAST)/check_cases
	diff -r $(FAST)/check_cases $(ECO1_SRC)/tests/cases && echo "fast-check-cases: the cases at 689.6 ps equal ECO 1's"

# the same comparison given the grade's period must find differences, and only diff's status 1 counts,
# so that a diff error or a partial case set does not pass
fast-check-cases-bad: fast-source
	rm -rf $(FAST)/check_cases_bad
	python3 $(FAST_SRC)/model/gen_cases.py --quiet --chclk-period-ns 0.625 --root $(FAST)/check_cases_bad
	diff -rq $(FAST)/check_cases_bad $(ECO1_SRC)/tests/cases > $(FAST)/check_cases_bad.txt; test $$? = 1
	test $$(ls $(FAST)/check_cases_bad | wc -l) = $$(ls $(ECO1_SRC)/tests/cases | wc -l)
	echo "fast-check-cases-bad: the cases at 625.0 ps differ from ECO 1's in $$(wc -l < $(FAST)/check_cases_bad.txt) files"

# the grade's abstract against release 1.2's: the same outline, and every pin with its direction, use,
# layer and rectangles in the same place; both views are built by make fast and make eco1-views
.PHONY: fast-check-lef fast-check-lef-bad
fast-check-lef:
	python3 scripts/check_pin_places.py --reference $(ECO1_VIEWS)/$(TOP).lef --candidate $(FAST_VIEWS)/$(TOP).lef \
	  --report $(FAST)/check_lef.txt

# the same check on a copy of the grade's LEF with wpn_data[0] one M5 track (0.048 um) east, which it must
# fail, naming that pin
fast-check-lef-bad:
	@mkdir -p $(FAST)/check_lef_bad
	awk -v pin='wpn_data[0]' -v step=0.048 \
	  '$$1 == "PIN" { owner = $$2 } $$1 == "END" && $$2 == owner { owner = "" } \
	   owner == pin && $$1 == "RECT" { $$2 = sprintf("%.4f", $$2 + step); $$4 = sprintf("%.4f", $$4 + step); moved++ } \
	   { print } END { exit moved != 1 }' \
	  $(FAST_VIEWS)/$(TOP).lef > $(FAST)/check_lef_bad/moved.lef
	! cmp -s $(FAST_VIEWS)/$(TOP).lef $(FAST)/check_lef_bad/moved.lef
	python3 scripts/check_pin_places.py --reference $(ECO1_VIEWS)/$(TOP).lef --candidate $(FAST)/check_lef_bad/moved.lef \
	  --report $(FAST)/check_lef_bad/check_lef.txt --limit 5000 > /dev/null; status=$$?; \
	  tail -n 1 $(FAST)/check_lef_bad/check_lef.txt; \
	  if [ $$status = 0 ]; then echo "fast-check-lef-bad: passed on a copy with a pin moved"; exit 1; fi; \
	  [ $$status = 1 ] && grep '^pin wpn_data\[0\]: ' $(FAST)/check_lef_bad/check_lef.txt \
	  || { echo "fast-check-lef-bad: the check did not report the moved pin wpn_data[0]"; exit 1; }

# the spare islands of the grade's layout, and the listing failing on its two bad copies
.PHONY: fast-spare-list fast-spare-list-bad
fast-spare-list:
	python3 scripts/spare_list.py --def $(FAST_RESULTS)/6_final.def --chains $(FAST_RESULTS)/scan_chains.tsv

fast-spare-list-bad:
	@mkdir -p $(FAST)/spare_list_bad
	grep -v 'spare_' $(FAST_RESULTS)/scan_chains.tsv > $(FAST)/spare_list_bad/unchained.tsv
	awk '/^- chclk_tree/ || done { print; next } /\( spare_0_SDFHx1_0 CLK \)/ { sub(/\( spare_0_SDFHx1_0 CLK \)/, ""); done = 1 } { print }' \
	  $(FAST_RESULTS)/6_final.def > $(FAST)/spare_list_bad/unclocked.def
	! cmp -s $(FAST_RESULTS)/6_final.def $(FAST)/spare_list_bad/unclocked.def
	passed=""; \
	python3 scripts/spare_list.py --def $(FAST_RESULTS)/6_final.def --chains $(FAST)/spare_list_bad/unchained.tsv \
	  && passed="$$passed unchained"; \
	python3 scripts/spare_list.py --def $(FAST)/spare_list_bad/unclocked.def --chains $(FAST_RESULTS)/scan_chains.tsv \
	  && passed="$$passed unclocked"; \
	if [ -n "$$passed" ]; then echo "fast-spare-list-bad: passed on a bad copy:$$passed"; exit 1; fi

# the project's own checks on the grade's layout, each step run whatever the others give
FAST_CHECKS := check-floorplan layout-checks equivalence-final check-handoff-sdc check-timing-views
.PHONY: fast-checks
fast-checks:
	failed=""; \
	for target in $(FAST_CHECKS); do $(FAST_MAKE) $$target || failed="$$failed fast-$$target"; done; \
	XCHECK_SOURCE=$(FAST_SRC) $(FAST_MAKE) xcheck || failed="$$failed fast-xcheck"; \
	for target in fast-check-lef fast-check-lef-bad fast-check-cases fast-check-cases-bad fast-spare-list \
	    fast-spare-list-bad; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	python3 scripts/vt_mix.py $(FAST_RESULTS)/6_final.def || failed="$$failed fast-vt_mix"; \
	python3 scripts/scan_shift_check.py $(FAST_RESULTS)/6_final.v $(FAST_RESULTS)/scan_chains.tsv \
	  --work $(FAST)/scan_shift || failed="$$failed fast-scan_shift"; \
	OPENROAD_EXE=$(LAYOUT_EXE) CLOCK_REPORT_DEF=$(FAST_RESULTS)/6_final.def CLOCK_REPORT_SDC=$(FAST_FUNC_SDC) \
	CLOCK_REPORT_SPEF_SS=$(FAST_VIEWS)/$(TOP)_ss.spef CLOCK_REPORT_SPEF_FF=$(FAST_VIEWS)/$(TOP)_ff.spef \
	  $(LAYOUT_EXE) -no_init -exit scripts/clock_report.tcl || failed="$$failed fast-clock_report"; \
	if [ -n "$$failed" ]; then echo "fast-checks: failed:$$failed"; exit 1; fi

# ECO 2: ECO 1's patched copy, and the grade's, with the patches of eco/eco2 applied, each in a copy under
# build/ whose design description names its own files; the cases are generated again from the patched model
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
FAST_ECO2 := build/fast_eco2
FAST_ECO2_SRC := $(FAST_ECO2)/src
.PHONY: eco2-source fast-eco2-source
eco2-source: $(ECO2_SRC)/design.json
fast-eco2-source: $(FAST_ECO2_SRC)/design.json

$(ECO2)/stamps/source.hash: FORCE
	$(call content_stamp,$(ECO1_INPUTS) $(ECO2_PATCHES),eco2)

$(FAST_ECO2)/stamps/source.hash: FORCE
	$(call content_stamp,$(ECO1_INPUTS) $(FAST_PATCHES) $(ECO2_PATCHES),fast_eco2)

# copy of a patched source tree, the patches of eco/eco2 applied and the paths of the design description
# and of the bench's case folder moved to the copy: $(1) the tree, $(2) the copy
define eco2_copy
	rm -rf $(2)
	cp -r $(1) $(2)
	rm -rf $(2)/tests/cases
	for patch in $(ECO2_PATCHES); do patch -d $(2) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	test $$(grep -c '$(1)/' $(2)/design.json) -gt 0
	test $$(grep -c '"$(1)/tests/cases/"' $(2)/tb/epp_tb.sv) = 1
	sed -i 's#$(1)/#$(2)/#g' $(2)/design.json $(2)/tb/epp_tb.sv
endef

$(ECO2_SRC)/design.json: $(ECO2)/stamps/source.hash $(ECO1_SRC)/design.json
	$(call eco2_copy,$(ECO1_SRC),$(ECO2_SRC))
	python3 $(ECO2_SRC)/model/gen_cases.py --quiet

$(FAST_ECO2_SRC)/design.json: $(FAST_ECO2)/stamps/source.hash $(FAST_SRC)/design.json
	$(call eco2_copy,$(FAST_SRC),$(FAST_ECO2_SRC))
	python3 $(FAST_ECO2_SRC)/model/gen_cases.py --quiet --chclk-period-ns $$(python3 -c 'import json, sys; \
	  print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "chclk"))' $@)

# ECO 2's bench on ECO 2's copy with the released configuration ring (ECO 1's), where the new case, and
# it alone, must fail
ECO2_RELEASED := $(ECO2)/released
.PHONY: eco2-case-on-released
eco2-case-on-released: $(ECO2_SRC)/design.json
	rm -rf $(ECO2_RELEASED)
	mkdir -p $(ECO2_RELEASED)
	cp -r $(ECO2_SRC) $(ECO2_RELEASED)/src
	cp $(ECO1_SRC)/rtl/epp_config_ring.sv $(ECO2_RELEASED)/src/rtl/
	! cmp -s $(ECO2_SRC)/rtl/epp_config_ring.sv $(ECO2_RELEASED)/src/rtl/epp_config_ring.sv
	sed -i 's#$(ECO2_SRC)/#$(ECO2_RELEASED)/src/#g' $(ECO2_RELEASED)/src/design.json $(ECO2_RELEASED)/src/tb/epp_tb.sv
	signoff run signoff/epp_eco2.toml --only design,bench -D build=$(ECO2_RELEASED) --out $(ECO2_RELEASED)/signoff \
	  > $(ECO2_RELEASED)/signoff.log 2>&1; status=$$?; tail -n 6 $(ECO2_RELEASED)/signoff.log; \
	log='$(ECO2_RELEASED)/signoff/bench/run.case=ring_reset,ring_reset_between_edges.log'; \
	[ $$status = 1 ] && [ $$(grep -c '^ *fail run/' $(ECO2_RELEASED)/signoff.log) = 1 ] \
	  && grep -q '^case ring_reset_between_edges: [1-9][0-9]* errors$$' "$$log" \
	  && grep -q '^case ring_reset: 0 errors$$' "$$log" \
	  && echo "eco2-case-on-released: ring_reset_between_edges fails alone on the released configuration ring" \
	  || { echo "eco2-case-on-released: the new case did not fail alone on the released configuration ring"; exit 1; }

# ECO 2's request crossing proved on its configuration ring, with a synchronizer model in which each bit
# may resolve one chclk edge late
ECO2_FORMAL := $(FORMAL)/eco2_request
ECO2_FORMAL_FILES := formal/request_crossing.sby formal/request_crossing_checks.sv formal/epp_sync_skew.sv
ECO2_FORMAL_RTL := epp_pkg.sv epp_config_ring.sv epp_reset_sync.sv
.PHONY: eco2-formal-request eco2-formal-request-bad
eco2-formal-request: $(ECO2_SRC)/design.json
	rm -rf $(ECO2_FORMAL)/good
	mkdir -p $(ECO2_FORMAL)/good/rtl $(ECO2_FORMAL)/good/formal
	cp $(ECO2_FORMAL_FILES) $(ECO2_FORMAL)/good/formal/
	cp $(addprefix $(ECO2_SRC)/rtl/,$(ECO2_FORMAL_RTL)) $(ECO2_FORMAL)/good/rtl/
	for task in prove cover; do \
	  (cd $(ECO2_FORMAL)/good/formal && sby -f request_crossing.sby $$task) > $(ECO2_FORMAL)/good/$$task.log 2>&1 \
	    || { tail -8 $(ECO2_FORMAL)/good/$$task.log; exit 1; }; \
	  grep 'DONE' $(ECO2_FORMAL)/good/$$task.log; \
	done

# the same proof on a one-flop history and on the released ring, each of which it must fail with a trace
eco2-formal-request-bad: $(ECO2_SRC)/design.json
	rm -rf $(ECO2_FORMAL)/one_flop $(ECO2_FORMAL)/released
	for copy in one_flop released; do \
	  mkdir -p $(ECO2_FORMAL)/$$copy/rtl $(ECO2_FORMAL)/$$copy/formal; \
	  cp $(ECO2_FORMAL_FILES) $(ECO2_FORMAL)/$$copy/formal/; \
	  cp $(addprefix $(ECO2_SRC)/rtl/,$(ECO2_FORMAL_RTL)) $(ECO2_FORMAL)/$$copy/rtl/; \
	done
	sed -i 's/ring_live && (&live_history) && /ring_live \&\& live_history[0] \&\& /' $(ECO2_FORMAL)/one_flop/rtl/epp_config_ring.sv
	grep -q 'ring_live && live_history\[0\] && ' $(ECO2_FORMAL)/one_flop/rtl/epp_config_ring.sv
	cp $(ECO1_SRC)/rtl/epp_config_ring.sv $(ECO2_FORMAL)/released/rtl/
	! cmp -s $(ECO2_SRC)/rtl/epp_config_ring.sv $(ECO2_FORMAL)/released/rtl/epp_config_ring.sv
	failed=""; \
	for copy in one_flop released; do \
	  (cd $(ECO2_FORMAL)/$$copy/formal && sby -f request_crossing.sby prove) > $(ECO2_FORMAL)/$$copy/prove.log 2>&1; \
	  status=$$?; \
	  grep -E 'failed assertion|DONE' $(ECO2_FORMAL)/$$copy/prove.log; \
	  if [ $$status -ne 2 ] || ! grep -q 'failed assertion .*copy_follows_request' $(ECO2_FORMAL)/$$copy/prove.log; then failed="$$failed $$copy"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-formal-request-bad: passed or undecided on a bad copy:$$failed"; exit 1; fi

# ECO 2's RTL synthesized as ECO 1's is; the layouts take only the names of its new flops, and the
# equivalence proofs take it as their hints
ECO2_SYNTH := $(ECO2)/synth
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_SOURCES))
.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)/$(TOP).v

$(ECO2)/stamps/synth.hash: $(ECO2_SRC)/design.json FORCE
	$(call content_stamp,$(ECO2_RTL) constraints/func.sdc tools/synth.tcl,$(TOP) $(DONT_USE) $(SLOW_CELL_LIBS) $(MACRO_LIBS))

$(ECO2_SYNTH)/$(TOP).v: $(ECO2)/stamps/synth.hash | $(STAGING_LEF)
	@mkdir -p $(ECO2_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL_FILES="$(ECO2_RTL)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORT_DIR=$(ECO2_SYNTH)/reports SYNTH_STAGES=$(ECO2_SYNTH)/stages \
	$(SYNTHESIZE) > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO2_SYNTH)/synth.log; exit 1; }
	mv $@.tmp $@

# ECO 2 on one released layout, in build/eco2/NAME: the rules below take the layout's own build through
# the make that built it (BUILD, constraints and threads), the released final database as the start,
# and spare cells (derivatives) or new cells (release 1.2)
ECO2_NAME ?= standard
ECO2_START ?= $(LAYOUT_RESULTS)
ECO2_START_VIEWS ?= $(VIEWS)
ECO2_MODE ?= spares
ECO2_SOURCE ?= $(ECO2_SRC)
ECO2_DIR = $(ECO2)/$(ECO2_NAME)
ECO2_STAMPS = $(ECO2_DIR)/stamps
ECO2_LAYOUT = $(ECO2_DIR)/layout
ECO2_WORK = $(CURDIR)/$(ECO2_DIR)/orfs
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/$(TOP)/base
ECO2_VIEWS = $(ECO2_DIR)/views
ECO2_SOURCE_RTL = $(addprefix $(ECO2_SOURCE)/,$(RTL_SOURCES))
ECO2_LAYOUT_VARS = $(subst WORK_HOME=$(LAYOUT_WORK),WORK_HOME=$(ECO2_WORK),$(LAYOUT_VARS))
ECO2_VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(ECO2_VIEWS)/$(TOP)_$(mode).sdc)
ECO2_VIEW_TIMING = $(foreach corner,$(VIEW_CORNERS),$(ECO2_VIEWS)/$(TOP)_$(corner).lib $(ECO2_VIEWS)/$(TOP)_$(corner).spef)
ECO2_MODEL_SDC = $(ECO2_DIR)/view_constraints/$(TOP)_func.sdc
.PHONY: eco2-layout eco2-views
eco2-layout: $(ECO2_RESULTS)/6_final.gds
eco2-views: $(ECO2_VIEWS)/$(TOP).gds $(ECO2_VIEWS)/$(TOP).lef $(ECO2_VIEWS)/$(TOP).v $(ECO2_VIEW_SDCS) $(ECO2_VIEW_TIMING) \
  $(ECO2_VIEWS)/$(TOP)_vt.txt $(ECO2_VIEWS)/$(TOP)_scan_chains.tsv

$(ECO2_STAMPS)/layout.hash: FORCE
	$(call content_stamp,$(ECO2_START)/6_final.def $(ECO2_START)/6_final.v $(ECO2_START)/scan_chains.tsv \
	  $(ECO2_SYNTH)/$(TOP).v eco/eco2/layout.tcl flow/routed_scenes.tcl flow/extract.tcl $(FUNC_SDC) $(SHIFT_SDC),$(THREADS) $(ECO2_MODE))

$(ECO2_STAMPS)/final.hash: $(ECO2_STAMPS)/layout.hash FORCE
	$(call content_stamp,$< $(FINAL_FILES),$(THREADS))

$(ECO2_STAMPS)/views.hash: $(ECO2_STAMPS)/final.hash FORCE
	$(call content_stamp,$< flow/views.tcl flow/extract.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) scripts/vt_mix.py,$(TOP))

$(ECO2_LAYOUT)/patched.odb: $(ECO2_STAMPS)/layout.hash $(SEQ_TIMING_LIBS)
	@mkdir -p $(@D)
	$(ROUTED_VARS) ROUTED_DB=$(ECO2_START)/6_final.odb ECO2_MODE=$(ECO2_MODE) ECO2_SYNTH=$(ECO2_SYNTH)/$(TOP).v \
	ECO2_REPORT=$(ECO2_LAYOUT)/patched.rpt ECO2_CHAINS_IN=$(ECO2_START)/scan_chains.tsv \
	ECO2_CHAINS_OUT=$(ECO2_LAYOUT)/scan_chains.tsv ECO2_DRC_REPORT=$(ECO2_LAYOUT)/patched_drc.rpt \
	ECO2_SPEF=$(ECO2_LAYOUT)/patched.spef ECO2_OUTPUT=$@.tmp ECO2_DEF=$(ECO2_LAYOUT)/patched.def \
	  $(LAYOUT_EXE) -no_init -exit eco/eco2/layout.tcl > $(ECO2_LAYOUT)/patched.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/patched.log; cat $(ECO2_LAYOUT)/patched.rpt; exit 1; }
	mv $@.tmp $@
	cat $(ECO2_LAYOUT)/patched.rpt

# the open flow's finish and GDS merge, in a work folder of the ECO's own
$(ECO2_RESULTS)/6_final.gds: $(ECO2_STAMPS)/final.hash $(ECO2_LAYOUT)/patched.odb
	rm -rf $(ECO2_WORK)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_LAYOUT)/patched.odb $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(ECO2_LAYOUT)/scan_chains.tsv $(ECO2_RESULTS)/scan_chains.tsv
	$(LAYOUT_MAKE) $(ECO2_LAYOUT_VARS) do-6_report do-6_final.sdc
	$(LAYOUT_MAKE) $(ECO2_LAYOUT_VARS) do-gds
	test -s $@

# hand-off views, written as the released layout's are
$(ECO2_VIEWS)/$(TOP).gds: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS)/$(TOP).v: $(ECO2_STAMPS)/views.hash $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO2_RESULTS)/6_final.v $@

$(ECO2_VIEWS)/$(TOP)_scan_chains.tsv: $(ECO2_STAMPS)/views.hash $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO2_RESULTS)/scan_chains.tsv $@

$(ECO2_VIEWS)/$(TOP)_%.sdc: $(ECO2_STAMPS)/views.hash $(ECO2_RESULTS)/6_final.gds $(ECO2_VIEWS)/$(TOP)_ss.spef
	@mkdir -p $(@D)
	STAGING_LEF=$(abspath $(STAGING_LEF)) HANDOFF_DEF=$(ECO2_RESULTS)/6_final.def HANDOFF_SPEF=$(ECO2_VIEWS)/$(TOP)_ss.spef \
	HANDOFF_MODE_SDC=$(MODE_SDC_$*) HANDOFF_SDC=$@.tmp HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_SDC_EXE) -no_init -exit flow/handoff_sdc.tcl > $(ECO2_VIEWS)/$(TOP)_$*_sdc.log 2>&1 \
	  || { tail -20 $(ECO2_VIEWS)/$(TOP)_$*_sdc.log; exit 1; }
	grep -q '^set_driving_cell' $@.tmp
	mv $@.tmp $@

$(ECO2_MODEL_SDC): $(ECO2_VIEWS)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO2_VIEWS)/$(TOP)_ss.spef: $(ECO2_STAMPS)/views.hash $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(call EXTRACT,$(ECO2_RESULTS)/6_final.def,$@)

$(ECO2_VIEWS)/$(TOP)_ff.spef: $(ECO2_VIEWS)/$(TOP)_ss.spef
	cp $< $@

$(ECO2_VIEWS)/$(TOP)_%.lib: $(ECO2_MODEL_SDC) $(ECO2_VIEWS)/$(TOP)_%.spef $(ECO2_STAMPS)/views.hash $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_VIEWS)/reports
	VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_SDC=$< VIEW_LIB=$(ECO2_VIEWS)/$(TOP)_$*.lib VIEW_SPEF=$(ECO2_VIEWS)/$(TOP)_$*.spef \
	VIEW_LEF=$(ECO2_VIEWS)/$(TOP).lef VIEW_REPORTS=$(ECO2_VIEWS)/reports VIEW_DB=$(ECO2_RESULTS)/6_final.odb \
	STAGING_LEF=$(abspath $(STAGING_LEF)) \
	  $(LAYOUT_EXE) -no_init -exit flow/views.tcl > $(ECO2_VIEWS)/$(TOP)_$*.log 2>&1 || { tail -20 $(ECO2_VIEWS)/$(TOP)_$*.log; exit 1; }

$(ECO2_VIEWS)/$(TOP).lef: $(ECO2_VIEWS)/$(TOP)_ss.lib
	test -s $@

$(ECO2_VIEWS)/$(TOP)_vt.txt: $(ECO2_VIEWS)/$(TOP).v
	python3 scripts/vt_mix.py $< > $@

# the project's own checks on an ECO 2 layout, each run whatever the others give: the abstract equals
# the released one, since ECO 2 keeps pins and outline
.PHONY: eco2-layout-checks
eco2-layout-checks: eco2-views
	failed=""; \
	cmp $(ECO2_START_VIEWS)/$(TOP).lef $(ECO2_VIEWS)/$(TOP).lef && echo "eco2-check-lef: the LEF equals the released one" \
	  || failed="$$failed check-lef"; \
	$(MAKE) eco2-equivalence || failed="$$failed equivalence"; \
	$(MAKE) eco2-xcheck || failed="$$failed xcheck"; \
	$(MAKE) eco2-check-handoff-sdc || failed="$$failed check-handoff-sdc"; \
	$(MAKE) eco2-check-timing-views || failed="$$failed check-timing-views"; \
	python3 scripts/vt_mix.py $(ECO2_RESULTS)/6_final.def || failed="$$failed vt_mix"; \
	python3 scripts/scan_shift_check.py $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/scan_chains.tsv \
	  --work $(ECO2_DIR)/scan_shift || failed="$$failed scan_shift"; \
	OPENROAD_EXE=$(LAYOUT_EXE) CLOCK_REPORT_DEF=$(ECO2_RESULTS)/6_final.def CLOCK_REPORT_SDC=$(FUNC_SDC) \
	CLOCK_REPORT_SPEF_SS=$(ECO2_VIEWS)/$(TOP)_ss.spef CLOCK_REPORT_SPEF_FF=$(ECO2_VIEWS)/$(TOP)_ff.spef \
	  $(LAYOUT_EXE) -no_init -exit scripts/clock_report.tcl || failed="$$failed clock_report"; \
	if [ -n "$$failed" ]; then echo "eco2-layout-checks ($(ECO2_NAME)): failed:$$failed"; exit 1; fi

# the final netlist for the equivalence proof: spare flip-flops that the ECO took are named after the RTL
# registers they hold, since the proof pairs registers by name, and everything else is as laid out
ECO2_PROOF_NETLIST = $(ECO2_DIR)/proof/$(TOP).v
$(ECO2_PROOF_NETLIST): $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	awk '/^history_[01]: spare / { print $$3, "u_config_ring.live_history[" substr($$1, 9, 1) "]$$_DFF_P_" }' \
	  $(ECO2_LAYOUT)/patched.rpt > $(@D)/registers.tsv
	test $$(wc -l < $(@D)/registers.tsv) = $(if $(filter spares,$(ECO2_MODE)),2,0)
	if [ -s $(@D)/registers.tsv ]; then \
	  python3 scripts/rename_registers.py --netlist $(ECO2_RESULTS)/6_final.v --map $(@D)/registers.tsv --output $@.tmp; \
	else cp $(ECO2_RESULTS)/6_final.v $@.tmp; fi
	mv $@.tmp $@

# the proof's recipe stands with the tool commands, which are read before this netlist's name is set
eco2-equivalence: $(ECO2_PROOF_NETLIST)

.PHONY: eco2-check-handoff-sdc eco2-check-timing-views
eco2-check-handoff-sdc: $(ECO2_VIEW_SDCS)
	@mkdir -p $(ECO2_DIR)/check_handoff_sdc
	failed=""; \
	for mode in $(VIEW_MODES); do \
	  original=$(FUNC_SDC); [ $$mode = shift ] && original=$(SHIFT_SDC); \
	  STAGING_LEF=$(abspath $(STAGING_LEF)) CHECK_DEF=$(ECO2_RESULTS)/6_final.def CHECK_SPEF=$(ECO2_VIEWS)/$(TOP)_ss.spef \
	  CHECK_TIMER=$(HANDOFF_SDC_EXE) CHECK_SDC=$(ECO2_VIEWS)/$(TOP)_$$mode.sdc CHECK_ORIGINAL_SDC=$$original \
	  CHECK_WORK=$(ECO2_DIR)/check_handoff_sdc/$$mode $(HANDOFF_SDC_EXE) -no_init -exit scripts/check_handoff_sdc.tcl \
	    > $(ECO2_DIR)/check_handoff_sdc/$$mode.txt 2>&1 || failed="$$failed $$mode"; \
	  grep '^CHECK_HANDOFF_SDC' $(ECO2_DIR)/check_handoff_sdc/$$mode.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-check-handoff-sdc: failed:$$failed"; exit 1; fi

eco2-check-timing-views: $(ECO2_VIEWS)/$(TOP)_ss.lib $(ECO2_VIEWS)/$(TOP)_ff.lib $(ECO2_VIEWS)/$(TOP).v
	@mkdir -p $(ECO2_DIR)/timing_view_check
	python3 scripts/check_timing_views.py --ss $(ECO2_VIEWS)/$(TOP)_ss.lib --ff $(ECO2_VIEWS)/$(TOP)_ff.lib \
	  --netlist $(ECO2_VIEWS)/$(TOP).v --top $(TOP) --timer $(TIMER_EXE) --work $(ECO2_DIR)/timing_view_check \
	  > $(ECO2_DIR)/timing_view_check/report.txt 2>&1; status=$$?; cat $(ECO2_DIR)/timing_view_check/report.txt; exit $$status

# routed layout pictures
.PHONY: eco2-pictures
eco2-pictures: $(ECO2_RESULTS)/6_final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO2_RESULTS)/6_final.def PICTURE=$(ECO2_DIR)/layout.png \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(ECO2_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO2_RESULTS)/6_final.def PICTURE=$(ECO2_DIR)/layout_large.png PICTURE_RESOLUTION=0.19 \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl >> $(ECO2_DIR)/picture.log 2>&1

# the three released layouts with ECO 2: release 1.2's with new cells, the compact derivative's and the
# grade's from their spare islands, each through the make of its own build
ECO2_STANDARD_MAKE = $(MAKE) --no-print-directory ECO2_NAME=standard ECO2_START=$(ECO1_RESULTS) \
  ECO2_START_VIEWS=$(ECO1_VIEWS) ECO2_MODE=cells ECO2_SOURCE=$(ECO2_SRC)
ECO2_COMPACT_MAKE = $(COMPACT_MAKE) ECO2_NAME=compact ECO2_MODE=spares ECO2_SOURCE=$(ECO2_SRC)
ECO2_FAST_MAKE = $(FAST_MAKE) ECO2_NAME=fast ECO2_MODE=spares ECO2_SOURCE=$(FAST_ECO2_SRC)
.PHONY: eco2 compact-eco2 fast-eco2
eco2: eco1-views eco2-source eco2-synth
	$(ECO2_STANDARD_MAKE) eco2-views

compact-eco2: compact eco2-source eco2-synth
	$(ECO2_COMPACT_MAKE) eco2-views

fast-eco2: fast fast-eco2-source eco2-synth
	$(ECO2_FAST_MAKE) eco2-views

# any ECO 2 target on one layout, such as eco2-standard-eco2-layout-checks or eco2-fast-eco2-pictures
eco2-standard-%: eco2
	$(ECO2_STANDARD_MAKE) $*

eco2-compact-%: compact-eco2
	$(ECO2_COMPACT_MAKE) $*

eco2-fast-%: fast-eco2
	$(ECO2_FAST_MAKE) $*

# routed layout against its constraints, macros, supplies, wiring, router markers and slack
layout-checks: $(STAMPS)/route.done
	CHECK_RESULTS=$(LAYOUT_RESULTS) CHECK_STAGE=5_route CHECK_SDC=$(FUNC_SDC) \
	CHECK_DRC_REPORT=$(LAYOUT_WORK)/reports/asap7/$(TOP)/base/5_route_drc.rpt \
	  $(LAYOUT_EXE) -no_init -exit flow/layout_checks.tcl > $(BUILD)/layout_checks.log 2>&1; \
	  status=$$?; grep '^LAYOUT_CHECK' $(BUILD)/layout_checks.log; exit $$status

# from a clean checkout to the hand-off views of the released layouts, then sign-off and the project's
# own checks on each
# Every step runs, so that one failure does not hide the others, and the target fails if any did. The
# compact layout and then the grade's build beside release 1.1, ECO 1 and ECO 2 on release 1.2, then
# ECO 2 on both derivatives side by side. Sign-off runs one layout at a time, beside the project's own
# checks of each layout and of the sources, whose logs are build/checks_*.log.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) clean
	$(MAKE) eco1-source
	$(MAKE) fast-source $(FAST_FUNC_SDC)
	{ $(MAKE) views eco1-views && $(MAKE) eco2-source fast-eco2-source eco2-synth \
	  && $(ECO2_STANDARD_MAKE) eco2-views; } \
	  > build/standard.log 2>&1 & standard=$$!; \
	$(COMPACT_MAKE) views > build/compact.log 2>&1; compact=$$?; \
	$(FAST_MAKE) views > build/fast.log 2>&1; fast=$$?; \
	wait $$standard; status=$$?; tail -n 5 build/standard.log build/compact.log build/fast.log; \
	[ $$status = 0 ] && [ $$compact = 0 ] && [ $$fast = 0 ]
	$(ECO2_COMPACT_MAKE) eco2-views > build/compact_eco2.log 2>&1 & compact=$$!; \
	$(ECO2_FAST_MAKE) eco2-views > build/fast_eco2.log 2>&1; fast=$$?; \
	wait $$compact; status=$$?; tail -n 5 build/compact_eco2.log build/fast_eco2.log; \
	[ $$status = 0 ] && [ $$fast = 0 ]
	{ $(ECO2_STANDARD_MAKE) eco2-layout-checks > build/checks_standard.log 2>&1 || echo eco2-standard-checks; \
	  $(ECO2_COMPACT_MAKE) eco2-layout-checks > build/checks_compact.log 2>&1 || echo eco2-compact-checks; \
	  python3 scripts/spare_list.py --def $(ECO2)/compact/orfs/results/asap7/$(TOP)/base/6_final.def \
	    --chains $(ECO2)/compact/orfs/results/asap7/$(TOP)/base/scan_chains.tsv >> build/checks_compact.log 2>&1 \
	    || echo eco2-compact-spare-list; \
	  $(ECO2_FAST_MAKE) eco2-layout-checks > build/checks_fast.log 2>&1 || echo eco2-fast-checks; \
	  python3 scripts/spare_list.py --def $(ECO2)/fast/orfs/results/asap7/$(TOP)/base/6_final.def \
	    --chains $(ECO2)/fast/orfs/results/asap7/$(TOP)/base/scan_chains.tsv >> build/checks_fast.log 2>&1 \
	    || echo eco2-fast-spare-list; \
	  for target in formal-array-index eco2-case-on-released eco2-formal-request eco2-formal-request-bad; do \
	    $(MAKE) $$target >> build/checks_source.log 2>&1 || echo $$target; \
	  done; } > build/checks.failed & checks=$$!; \
	failed=""; \
	signoff run signoff/$(TOP)_eco2.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-eco2"; \
	signoff run signoff/$(TOP)_compact_eco2.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-compact-eco2"; \
	signoff run signoff/$(TOP)_fast_eco2.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-fast-eco2"; \
	wait $$checks; \
	for part in standard compact fast source; do tail -n 3 build/checks_$$part.log; done; \
	failed=$$(echo $$failed $$(cat build/checks.failed)); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# the same for the four layouts before ECO 2 (release 1.1, release 1.2, releases 1.3 and 1.4 as released)
.PHONY: signoff-before-eco2
signoff-before-eco2:
	$(MAKE) clean
	$(MAKE) eco1-source
	$(MAKE) fast-source $(FAST_FUNC_SDC)
	$(MAKE) views eco1-views > build/standard.log 2>&1 & standard=$$!; \
	$(COMPACT_MAKE) views > build/compact.log 2>&1; compact=$$?; \
	$(FAST_MAKE) views > build/fast.log 2>&1; fast=$$?; \
	wait $$standard; status=$$?; tail -n 5 build/standard.log build/compact.log build/fast.log; \
	[ $$status = 0 ] && [ $$compact = 0 ] && [ $$fast = 0 ]
	failed=""; \
	for target in check-floorplan layout-checks equivalence equivalence-final xcheck check-handoff-sdc check-timing-views \
	    formal-array-index; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	python3 scripts/vt_mix.py $(LAYOUT_RESULTS)/6_final.def || failed="$$failed vt_mix"; \
	python3 scripts/scan_shift_check.py $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/scan_chains.tsv \
	  --work $(BUILD)/scan_shift || failed="$$failed scan_shift"; \
	OPENROAD_EXE=$(LAYOUT_EXE) CLOCK_REPORT_DEF=$(LAYOUT_RESULTS)/6_final.def CLOCK_REPORT_SDC=$(FUNC_SDC) \
	CLOCK_REPORT_SPEF_SS=$(VIEWS)/$(TOP)_ss.spef CLOCK_REPORT_SPEF_FF=$(VIEWS)/$(TOP)_ff.spef \
	  $(LAYOUT_EXE) -no_init -exit scripts/clock_report.tcl || failed="$$failed clock_report"; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for target in eco1-scenes eco1-check-lef eco1-equivalence eco1-xcheck eco1-check-handoff-sdc eco1-check-timing-views; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	python3 scripts/vt_mix.py $(ECO1_RESULTS)/6_final.def || failed="$$failed eco1-vt_mix"; \
	python3 scripts/scan_shift_check.py $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/scan_chains.tsv \
	  --work $(ECO1)/scan_shift || failed="$$failed eco1-scan_shift"; \
	OPENROAD_EXE=$(LAYOUT_EXE) CLOCK_REPORT_DEF=$(ECO1_RESULTS)/6_final.def CLOCK_REPORT_SDC=$(FUNC_SDC) \
	CLOCK_REPORT_SPEF_SS=$(ECO1_VIEWS)/$(TOP)_ss.spef CLOCK_REPORT_SPEF_FF=$(ECO1_VIEWS)/$(TOP)_ff.spef \
	  $(LAYOUT_EXE) -no_init -exit scripts/clock_report.tcl || failed="$$failed eco1-clock_report"; \
	signoff run signoff/$(TOP)_eco1.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-eco1"; \
	$(MAKE) compact-checks || failed="$$failed compact-checks"; \
	signoff run signoff/$(TOP)_compact.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-compact"; \
	$(MAKE) fast-checks || failed="$$failed fast-checks"; \
	signoff run signoff/$(TOP)_fast.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-fast"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(LAYOUT_RESULTS)/3_place.def --config $(FLOW_CONFIG) \
	  --size $(FLOORPLAN_DIR)/size.txt --report $(BUILD)/check_floorplan.txt

picture: $(BUILD)/place.png

# routed layout pictures for the records: a small one at 0.5 um a pixel and one about 1,200 pixels wide
pictures: $(STAMPS)/final.done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def PICTURE=$(BUILD)/layout.png \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def PICTURE=$(BUILD)/layout_large.png PICTURE_RESOLUTION=0.19 \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl >> $(BUILD)/picture.log 2>&1

$(BUILD)/place.png: $(STAMPS)/place.done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def PICTURE=$@ \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# supply mesh picture from the final DEF, the whole die and the south-east staging corner
mesh-picture: $(STAMPS)/final.done flow/mesh_picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/mesh_picture.py --def $(LAYOUT_RESULTS)/6_final.def \
	  --output $(BUILD)/mesh.png --width 1200 > $(BUILD)/mesh_picture.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/mesh_picture.py --def $(LAYOUT_RESULTS)/6_final.def \
	  --output $(BUILD)/mesh_corner.png --width 900 --window 196,0,230.7,42 >> $(BUILD)/mesh_picture.log 2>&1

# static drop estimate of the grid on the clock tree database, at the bump feed points
ir-estimate: $(STAMPS)/cts.done
	@mkdir -p $(BUILD)/ir_estimate
	PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) IR_DB=$(LAYOUT_RESULTS)/4_cts.odb IR_SDC=$(LAYOUT_RESULTS)/4_cts.sdc \
	IR_WORK=$(CURDIR)/$(BUILD)/ir_estimate $(LAYOUT_EXE) -threads $(THREADS) -exit flow/ir_estimate.tcl \
	  > $(BUILD)/ir_estimate/log 2>&1 || { tail -20 $(BUILD)/ir_estimate/log; exit 1; }
	python3 flow/ir_worst.py $(BUILD)/ir_estimate

# feed points for the sign-off IR drop check, at bump sites over the placed grid
POWER_SOURCES ?= signoff/epp.power.toml
power-sources: $(STAMPS)/place.done
	python3 flow/bump_sources.py --def $(LAYOUT_RESULTS)/3_place.def --output $(POWER_SOURCES)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) $(ECO1) $(FORMAL) $(COMPACT) $(FAST) $(ECO2) $(FAST_ECO2)

FORCE:
