include = "signoff/ulc_pol.limits.toml"
design = "designs/ulc_pol_reve.json"
# the mutant proofs of a 25,000-cell partition: the slowest that decided took 28 s against 12 s (run record "Mutants")
patience = 4

# the rev E patched RTL's synthesis, and the layout of the metal-only stage on rev D's
[files]
synth = "build/synth_reve/ulc_pol/netlist.v"
def = "build/flow_reve/ulc_pol/final.def"
gds = "build/flow_reve/ulc_pol/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/ulc_pol.sdc"]
vars = { ulc_mode = "func", ulc_clk_period = "969.69" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/ulc_pol.sdc"]
vars = { ulc_mode = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low and functional mode holds scan_en low"

# front end, north edge: the top's 40% and 45% plus the top's port buffer and wire (constraints document)
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_pct = [0.0, 42.4]
output_pct = [0.0, 47.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# beam bus, south edge, registered at both ends
[[timing.port]]
name = ["bm_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# control ring, east and west edges
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# scan, reset and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# clock-domain crossings of the ring node and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack", "u_ring.cfg_req", "u_ring.cfg_valid", "u_ring.stat_ack", "u_ring.stat_req"]
reason = "four-phase handshake levels of the settings and status transfers, each into a two-flop synchronizer"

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

# the stage rewires five of rev D's spares and moves one rev D pin; V3, M4 and every layer above stay as rev D has
# them, so that the change costs the five masks M1 to M3 and V1 to V2
[frozen]
start = "build/flow_revd/ulc_pol/final.def"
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

# the workload's power at TT, as rev C's and rev D's goal
[[goal]]
figure = "power_mw"
max = 11.0
