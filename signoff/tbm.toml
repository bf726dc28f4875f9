# Lionrock-TBM sign-off configuration

include = ["signoff/tbm.limits.toml", "signoff/power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/tbm_synth.v"
def = "build/flow/results/tbm_final.def"
gds = "build/flow/results/tbm_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pool and staging SRAMs, simulated by the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
