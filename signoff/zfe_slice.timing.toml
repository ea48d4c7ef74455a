# Timing modes, port budgets and scan of the slice

[[mode]]
name = "func"
sdc = ["constraints/zfe_slice.sdc"]
vars = { ZFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zfe_slice.sdc"]
vars = { ZFE_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/zfe_slice.sdc"]
vars = { ZFE_MODE = "capture" }

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# Functional budgets, from the top's windows at 0.909 ns

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fuse_*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "con_*"
modes = ["func"]
output_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "arc_in_*"
modes = ["func"]
input_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "arc_out_*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Test budgets at 5 ns; ports that cross to an adjacent phase at the top carry the 3.75 ns step

[[timing.port]]
name = "pix_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.090]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fuse_*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.090]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "con_*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst"
modes = ["shift", "capture"]
input_ns = [0.0, 4.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "arc_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.205]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "arc_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.205]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.090]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.090]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 2.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by placement after synthesis; scan_en is low in functional operation"
