include = "signoff/ulc_top.limits.toml"
design = "designs/ulc_top_reve.json"

[vars]
pol_views = "build/flow_reve/ulc_pol/views"

# the rev E patched RTL's synthesis, and the layout of the metal-only stage on rev D's
[files]
synth = "build/synth_reve/ulc_top/netlist.v"
def = "build/flow_reve/ulc_top/final.def"
gds = "build/flow_reve/ulc_top/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the rev E partition's views
[[macro]]
name = "ulc_pol"
lef = "$pol_views/ulc_pol.lef"
gds = "build/flow_reve/ulc_pol/final.gds"
lib = { slow = "$pol_views/ulc_pol_slow.lib", typical = "$pol_views/ulc_pol_typical.lib", fast = "$pol_views/ulc_pol_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/ulc_top.sdc"]
vars = { ulc_mode = "func", ulc_clk_period = "969.69" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/ulc_top.sdc"]
vars = { ulc_mode = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low and functional mode holds scan_en low"

# clock-domain crossings of the ring node and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack", "u_ring.cfg_req", "u_ring.cfg_valid", "u_ring.stat_ack", "u_ring.stat_req"]
reason = "four-phase handshake levels of the settings and status transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_pol*.rst_n", "u_pol*.ring_rst_n"]
reason = "each partition synchronizes both reset pins inside with its own two-flop synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset pin enters its own two-flop synchronizer, which resets the logic synchronously on assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_cfg[*].held"]
to = ["u_ring.g_cfg[*].copy"]
reason = "settings word held in the ring domain while the request is high; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.stat_hold"]
to = ["u_ring.stat_ring"]
reason = "status word held in the core domain while the request is high; the ring loads it on the synchronized request"

# the stage rewires seven of rev D's spares and moves one rev D pin; V3, M4 and every layer above stay as rev D has
# them, so that the change costs the five masks M1 to M3 and V1 to V2
[frozen]
start = "build/flow_revd/ulc_top/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "rev E: a metal-only change on rev D's spares; logic is not kept, because REV at address 0x03 changes the function by design, and the netlist is proved equal to the rev E patched RTL instead"

# rev B's period, as there
[[goal]]
figure = "period_ns"
max = 0.96969

# only connections change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# the workload's power at TT with the four partitions, as rev C's and rev D's goal
[[goal]]
figure = "power_mw"
max = 60.0
