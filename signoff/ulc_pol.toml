include = "signoff/ulc_pol.limits.toml"
design = "designs/ulc_pol.json"
# the mutant proofs of a 25,000-cell partition: the slowest that decided took 28 s against 12 s (run record "Mutants")
patience = 4

[files]
synth = "build/flow/ulc_pol/synth/netlist.v"
def = "build/flow/ulc_pol/final.def"
gds = "build/flow/ulc_pol/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/ulc_pol.sdc"]
vars = { ulc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/ulc_pol.sdc"]
vars = { ulc_mode = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low and functional mode holds scan_en low"

# front end, north edge: the top's 40% and 45% plus the top's port buffer and wire (doc/constraints.rst)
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
