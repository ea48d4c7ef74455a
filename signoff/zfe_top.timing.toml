# Timing modes, crossings and scan of the top

[[mode]]
name = "func"
sdc = ["constraints/zfe_top.sdc"]
vars = { ZFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zfe_top.sdc"]
vars = { ZFE_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/zfe_top.sdc"]
vars = { ZFE_MODE = "capture" }

# The ring and the scan enable registers are also clocked in func, where test_mode holds the ring
# cleared, so they keep the test figures there.

[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "shift_ph*"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Clock and reset ports

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# Scan ports in func carry no data and are timed with the pixel budgets

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Functional ports in test, against the phase of the slice or register behind them

[[timing.port]]
name = "pix_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fuse_*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "arc_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "arc_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sp_*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the ports, each sampled by its own two-flop synchronizer and used synchronously behind it"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds both resets steady in test; the synchronizer flops are ordinary scan cells of the phase-0 chains, so a first stage also feeds the next cell of its chain and takes the group enable on SE"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cross.request", "u_config_cross.acknowledge", "u_status_cross.request", "u_status_cross.acknowledge", "u_regs.reg_load_toggle", "u_apb_reset.u_sync.q"]
reason = "toggles of the configuration refresh (apb_clk to clk) and the status snapshot (clk to apb_clk) handshakes, the load command toggle (apb_clk to clk), and the synchronized APB reset that also clears the core side of both handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cross.held_*", "u_regs.reg_load_z", "u_regs.reg_load_v", "u_status_cross.held_*"]
reason = "bundles held still while their toggle passes, taken only in the cycle in which the synchronized toggle differs from the last one taken; a reset of the sending side clocks no held bundle, so a bundle is still while a reset lands; LOAD_Z and LOAD_V are held by the register file while a load is pending"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by placement after synthesis; scan_en and test_mode are low in functional operation"
