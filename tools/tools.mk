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

# The router's own extraction gave 10.7% more wire capacitance than sign-off's on the same layout, and
# its timer budgets an output against its reference register 25 ps tighter at SS (logs.rst), so the
# stages after routing extract, and judge each mode and corner, in OpenROAD, as sign-off does.
TIMER_EXE = openroad
# laypnr's write_sdc pins set_driving_cell to the first corner's library, and its port references
# differ from OpenROAD's, so the hand-off constraints are written and checked by OpenROAD from the DEF
HANDOFF_SDC_EXE = openroad

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version; openroad -version

# equivalence of the routed netlist with the RTL, against the reference that gatesyn writes and with its
# synthesis stages as hints
EQUIVALENCE_WORK = $(BUILD)/equivalence
.PHONY: eqcheck equivalence
equivalence: eqcheck
eqcheck: $(STAMPS)/route.done
	tools/eqcheck.sh $(LAYOUT_RESULTS)/5_2_route.v $(SYNTH_DIR)/stages $(EQUIVALENCE_WORK) $(RTL_FILES)

# the same proof for the final netlist, after the ECO and leakage recovery stages
.PHONY: equivalence-final
equivalence-final: $(STAMPS)/final.done
	tools/eqcheck.sh $(LAYOUT_RESULTS)/6_final.v $(SYNTH_DIR)/stages $(BUILD)/equivalence_final $(RTL_FILES)

# four-state reset run on the RTL and on the final netlist
.PHONY: xcheck
xcheck: $(STAMPS)/final.done
	XCHECK_WORK=$(BUILD)/xcheck_rtl tools/xcheck.sh
	XCHECK_WORK=$(BUILD)/xcheck_netlist tools/xcheck.sh $(LAYOUT_RESULTS)/6_final.v

# ECO 1: equivalence of its final netlist with the patched RTL, with the patched RTL's synthesis stages
# as hints (with release 1.1's, eqcheck had no answer after 11 minutes), and the four-state run on the
# patched copy
.PHONY: eco1-equivalence eco1-xcheck
eco1-equivalence:
	tools/eqcheck.sh $(ECO1_RESULTS)/6_final.v $(ECO1_SYNTH)/stages $(ECO1)/equivalence $(ECO1_RTL)

eco1-xcheck:
	XCHECK_WORK=$(ECO1)/xcheck_rtl XCHECK_SOURCE=$(ECO1_SRC) tools/xcheck.sh
	XCHECK_WORK=$(ECO1)/xcheck_netlist XCHECK_SOURCE=$(ECO1_SRC) tools/xcheck.sh $(ECO1_RESULTS)/6_final.v

# ECO 2: equivalence of an ECO 2 layout's final netlist with its patched RTL, with the stages of ECO 2's
# synthesis as hints, and the four-state run on the patched copy
.PHONY: eco2-equivalence eco2-xcheck
eco2-equivalence:
	tools/eqcheck.sh $(ECO2_PROOF_NETLIST) $(ECO2_SYNTH)/stages $(ECO2_DIR)/equivalence $(ECO2_SOURCE_RTL)

eco2-xcheck:
	XCHECK_WORK=$(ECO2_DIR)/xcheck_rtl XCHECK_SOURCE=$(ECO2_SOURCE) tools/xcheck.sh
	XCHECK_WORK=$(ECO2_DIR)/xcheck_netlist XCHECK_SOURCE=$(ECO2_SOURCE) tools/xcheck.sh $(ECO2_RESULTS)/6_final.v
