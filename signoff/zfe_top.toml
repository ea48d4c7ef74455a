include = ["signoff/zfe_top.limits.toml", "signoff/zfe_top.timing.toml"]
design = "designs/zfe_top.json"

[files]
synth = "build/zfe_top/synth.v"
odb = "build/zfe_top/final.odb"
gds = "build/zfe_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "zfe_slice"
lef = "build/zfe_slice/zfe_slice.lef"
gds = "build/zfe_slice/final.gds"
lib = { slow = "build/zfe_slice/zfe_slice_SS.lib", typical = "build/zfe_slice/zfe_slice_TT.lib", fast = "build/zfe_slice/zfe_slice_FF.lib" }
