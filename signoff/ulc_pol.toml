include = "signoff/ulc_pol.limits.toml"
design = "designs/ulc_pol.json"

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
