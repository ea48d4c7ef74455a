include = ["signoff/zfe_slice.limits.toml", "signoff/zfe_slice.timing.toml"]
design = "designs/zfe_slice.json"

[files]
synth = "build/zfe_slice/synth.v"
odb = "build/zfe_slice/final.odb"
gds = "build/zfe_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]
