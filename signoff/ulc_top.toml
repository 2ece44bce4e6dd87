include = "signoff/ulc_top.limits.toml"
design = "designs/ulc_top.json"

[files]
synth = "build/flow/ulc_top/synth/netlist.v"
def = "build/flow/ulc_top/final.def"
gds = "build/flow/ulc_top/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "ulc_pol"
lef = "build/flow/ulc_pol/abstract/ulc_pol.lef"
lib = { slow = "build/flow/ulc_pol/abstract/ulc_pol_slow.lib", typical = "build/flow/ulc_pol/abstract/ulc_pol_typical.lib", fast = "build/flow/ulc_pol/abstract/ulc_pol_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/ulc_top.sdc"]
vars = { ulc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/ulc_top.sdc"]
vars = { ulc_mode = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low and functional mode holds scan_en low"
