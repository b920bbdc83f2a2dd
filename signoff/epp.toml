include = ["signoff/epp.limits.toml", "signoff/epp.power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/epp.v"
def = "build/flow/orfs/results/asap7/epp/base/6_final.def"
gds = "build/flow/orfs/results/asap7/epp/base/6_final.gds"

# scan
# Flops become their scan twins after the floorplan and are stitched into chains after the first global
# placement, so the synthesized netlist has the scan ports tied off and the layout has the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# SRAMs: the kit's views, the project's own models
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# The staging macro's abstract has its M4 obstruction widened to the outline (flow/staging_view.py).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/flow/macros/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
