include = "signoff/ulc_top.limits.toml"
design = "designs/ulc_top_revc.json"

[vars]
pol_views = "build/flow_revd/ulc_pol/views"

# the patched RTL's synthesis, as for rev C, and the layout of the spare-cell stage on rev C's
[files]
synth = "build/synth_revc/ulc_top/netlist.v"
def = "build/flow_revd/ulc_top/final.def"
gds = "build/flow_revd/ulc_top/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the rev D partition's views
[[macro]]
name = "ulc_pol"
lef = "$pol_views/ulc_pol.lef"
gds = "build/flow_revd/ulc_pol/final.gds"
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

# the stage adds spare clusters, whose flops are new registers and clock-tree sinks with their clocks tied low;
# decaps and fillers are physical cells
[frozen]
start = "build/flow_revc/ulc_top/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["spare_*"]
reason = "rev D: the spare cells of the lattice's clusters, all named spare_ with their cluster, inputs and flop clocks on the cluster's tie-low cell and outputs open, for metal-only fixes after tapeout"

# rev B's period, as there
[[goal]]
figure = "period_ns"
max = 0.96969

# no rev C cell removed, resized or moved
[[goal]]
figure = "rev_c_cells_changed"
value = "cells_removed + cells_resized + cells_moved"
max = 0

# 38 clusters of twelve spares and a tie cell
[[goal]]
figure = "cells_added"
min = 494

# the workload's power at TT with the four partitions, as rev C's goal
[[goal]]
figure = "power_mw"
max = 60.0
