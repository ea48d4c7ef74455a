include = ["signoff/zfe_slice.limits.toml", "signoff/zfe_slice.timing.toml"]
design = "designs/zfe_slice.json"

[files]
synth = "build/zfe_slice/synth.v"
odb = "build/zfe_slice/final.odb"
gds = "build/zfe_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# The archive stage's data enable shows only at the slice's own arc_out_data, which the top's
# bench cannot see, so a slice bench checks the stage at its ports
[[extra_bench]]
top = "zfe_slice_tb"
files = ["tb/zfe_slice_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
