include = ["signoff/epp_fast_eco2.limits.toml", "signoff/epp.power.toml"]
name = "epp_fast_eco2"
design = "$build/src/design.json"

# ECO 2 on the 1.6 GHz grade's final layout; make fast-eco2 builds it from the grade's copy of the
# sources with ECO 2's patches, and -D build=... -D eco2=... -D layout=... -D fast=... point at another
# checkout's
[vars]
build = "build/fast_eco2"
eco2 = "build/eco2"
layout = "build/eco2/fast"
fast = "build/fast"

[files]
synth = "$eco2/synth/epp.v"
def = "$layout/orfs/results/asap7/epp/base/6_final.def"
gds = "$layout/orfs/results/asap7/epp/base/6_final.gds"

# scan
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
model = ["$build/src/tb/models/fakeram_256x64.sv"]

# The staging macro's abstract has its M4 obstruction widened to the outline (flow/staging_view.py).
[[macro]]
name = "fakeregfile_128x64"
lef = "$fast/flow/macros/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["$build/src/tb/models/fakeregfile_128x64.sv"]

# modes
# The functional constraints are the standard ones with chclk's period at 625.0 ps (make fast-source).
[[mode]]
name = "func"
sdc = ["$fast/constraints/func.sdc"]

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
scheme = "other"
from = ["u_ring_reset.reset_n"]
to = ["scan_out"]
reason = "in the grade's layout a ring_clk chain ends on the ring reset synchronizer's output flop, which reaches that chain's scan output; the output carries data only in the shift mode, where both clocks run together at the shift rate"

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
reason = "the update request toggle and the synchronized ring reset, each a level from a ring_clk flop, into two-flop synchronizers on chclk. The chclk side reads the toggle only through the copy decision, which takes a toggle change only once the synchronized reset has been high in three chclk cycles running. The two bits change at one ring_clk edge only where a ring reset pulse holds no rising ring_clk edge, where the toggle clears at the edge that releases the reset; each may pass its synchronizer a cycle later than the other, so the cleared toggle arrives within one chclk cycle of the release and is followed without a copy. A request changes the toggle no earlier than the third ring_clk edge after the release, so no request is lost"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.shadow"]
to = ["u_config_ring.cfg_bank_a", "u_config_ring.cfg_bank_b", "u_config_ring.cfg_delay0", "u_config_ring.cfg_delay1"]
reason = "the shadow chain holds still while the copy enables, which follow from the synchronized request toggle, load the banks and delays"

# the released layout is the start, and ECO 2 changes metal only
# The patch takes two spare flops and four spare gates of the island nearest the copy decision. The
# spare flops already stand on a chclk leaf and in a scan chain, so the tree and the chains stay.
[frozen]
start = "$fast/flow/orfs/results/asap7/epp/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "ECO 2 reconnects spare cells of the released layout in metal only; ports, pins, outline, every cell and its place, fill, the base layers and the clock tree stay as released"
