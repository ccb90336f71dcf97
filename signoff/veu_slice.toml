include = "signoff/veu_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/veu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/veu_slice.sdc"]
