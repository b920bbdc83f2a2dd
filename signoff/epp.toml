include = ["signoff/epp.limits.toml", "signoff/epp.power.toml"]
design = "design.json"

# the make build folder, which -D build=... points elsewhere
[vars]
build = "build/flow"

[files]
synth = "$build/synth/epp.v"
def = "$build/orfs/results/asap7/epp/base/6_final.def"
gds = "$build/orfs/results/asap7/epp/base/6_final.gds"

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
lef = "$build/macros/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["u_config_ring.*"]
to = ["scan_out"]
reason = "a ring_clk chain's last flop reaches its scan output, which carries data only in the shift mode, where both clocks run together at the shift rate"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each reaches only its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.busy", "u_config_ring.cfg_pending", "u_config_ring.framing", "u_config_ring.rejected"]
reason = "status bits into two-flop synchronizers on ring_clk, each read alone into the status byte. Busy holds for 65 chclk cycles from a tag, and rejected and the framing flags stay set until an accepted update, so each is a level that the ring side samples. Pending can be high for a single chclk cycle, when the tag follows the copy at once, and the ring side may then miss it; that is harmless, since no logic acts on it and busy follows from the same tag"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request_toggle", "u_ring_reset.reset_n"]
reason = "the update request toggle and the synchronized ring reset, each a level from a ring_clk flop, into two-flop synchronizers on chclk. The copy decision takes a toggle change while the synchronized reset is high. A ring reset that holds a rising ring_clk edge clears the toggle while the synchronized reset is still low, so the chclk side follows the cleared toggle without a copy. A ring reset pulse with no rising ring_clk edge inside it clears the toggle at the edge that releases the reset, and the two bits can then reach chclk together, so this layout copies the cleared shadow after an odd number of requests; ECO 2 mends that (epp_eco2, epp_compact_eco2, epp_fast_eco2)"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.shadow"]
to = ["u_config_ring.cfg_bank_a", "u_config_ring.cfg_bank_b", "u_config_ring.cfg_delay0", "u_config_ring.cfg_delay1"]
reason = "the shadow chain holds still while the copy enables, which follow from the synchronized request toggle, load the banks and delays"
