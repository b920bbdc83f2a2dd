# synthesis: gatesyn runs tools/synth.tcl on the variables that the Makefile exports
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: the stock flow with laypnr as its OpenROAD
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_EXE)

# the tree builder spends skew on timing unless -max_skew bounds it; 30 ps is the port register budget,
# and the flow appends CTS_TOOL_ARGS to its own CTS_ARGS
LAYOUT_SETTINGS = CTS_TOOL_ARGS="-max_skew 30" \
  LAYOUT_ESTIMATES_TCL=$(CURDIR)/tools/layout_estimates.tcl

# the layout tool draws no picture, so pictures are made by OpenROAD from the DEF
PICTURE_EXE = openroad

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version; openroad -version

# equivalence of the routed netlist with the RTL, against the reference that gatesyn writes and with its
# synthesis stages as hints
EQUIVALENCE_WORK = $(BUILD)/equivalence
.PHONY: eqcheck equivalence
equivalence: eqcheck
eqcheck: $(STAMPS)/route.done
	tools/eqcheck.sh $(LAYOUT_RESULTS)/5_2_route.v $(SYNTH_DIR)/stages $(EQUIVALENCE_WORK) $(RTL_FILES)

# four-state reset run on the RTL and on the final netlist
.PHONY: xcheck
xcheck: $(STAMPS)/final.done
	XCHECK_WORK=$(BUILD)/xcheck_rtl tools/xcheck.sh
	XCHECK_WORK=$(BUILD)/xcheck_netlist tools/xcheck.sh $(LAYOUT_RESULTS)/6_final.v
