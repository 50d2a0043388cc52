# Chaconne-RTA antenna partition
include = "signoff/rta_antenna.limits.toml"
design = "designs/rta_antenna.json"
patience = 3

[files]
synth = "build/rta_antenna/1_synth.v"
def = "build/rta_antenna/6_final.def"
gds = "build/rta_antenna/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rta_antenna/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rta_antenna/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rta_antenna/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"
