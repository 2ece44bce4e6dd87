include = "signoff/ulc_top.limits.toml"
design = "designs/ulc_top_revc.json"

[vars]
pol_views = "build/flow_revc/ulc_pol/views"

# the patched RTL's synthesis, and the layout of the clock-gate ECO on rev B's
[files]
synth = "build/synth_revc/ulc_top/netlist.v"
def = "build/flow_revc/ulc_top/final.def"
gds = "build/flow_revc/ulc_top/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the rev C partition's views
[[macro]]
name = "ulc_pol"
lef = "$pol_views/ulc_pol.lef"
gds = "build/flow_revc/ulc_pol/final.gds"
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

# the ECO changes only the six SRAM clock branches: each buffer gives way to a clock gate and its tie cell, and
# group 1's two enables get a buffer for their gates, which the logic check allows
[frozen]
start = "build/flow_revb/ulc_top/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["sram_clkbuf5844", "sram_clkbuf5845", "sram_clkbuf5846", "sram_clkbuf5847", "sram_clkbuf5848",
    "sram_clkbuf5849", "u_group0.u_comb.u_weight_ram.u_clk_gate.u_icg", "u_group0.u_corr.u_ac_ram.u_clk_gate.u_icg",
    "u_group0.u_corr.u_b_ram.u_clk_gate.u_icg", "u_group1.u_comb.u_weight_ram.u_clk_gate.u_icg",
    "u_group1.u_corr.u_ac_ram.u_clk_gate.u_icg", "u_group1.u_corr.u_b_ram.u_clk_gate.u_icg",
    "u_group0.u_comb.u_weight_ram.u_ram", "u_group0.u_corr.u_ac_ram.u_ram", "u_group0.u_corr.u_b_ram.u_ram",
    "u_group1.u_comb.u_weight_ram.u_ram", "u_group1.u_corr.u_ac_ram.u_ram", "u_group1.u_corr.u_b_ram.u_ram"]
reason = "rev C: each SRAM's clock buffer (sram_clkbuf5844 to 5849) is replaced by the clock gate of its wrapper, so the SRAM's clock net has the gate as its driver and the chip enable as its condition"

# rev B's period, as there
[[goal]]
figure = "period_ns"
max = 0.96969

# added, removed, resized and moved cells over rev B's 39,834 routed standard cells of the top's own
[[goal]]
figure = "touched_cells_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / 39834"
max = 0.01

# the workload's power at TT with the four partitions, against rev B's 94.8 mW
[[goal]]
figure = "power_mw"
max = 60.0
