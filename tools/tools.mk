# synthesis: gatesyn runs tools/synth.tcl on the variables that the Makefile exports
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: the stock flow with laypnr as its OpenROAD
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_EXE)

# the layout tool draws no picture, so pictures are made by OpenROAD from the DEF
PICTURE_EXE = openroad

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version; openroad -version
