# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# TEST PORTS
# Scan ports are timed on their group's shift clock in shift mode. In the
# functional modes they carry no data, and the budgets only keep them bounded.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# FUNCTIONAL PORTS IN SHIFT
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "eng*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ret_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CLOCKS AND RESETS
[[timing.port]]
name = "*clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

# POWER
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 23, so the top byte of write data is never read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the cfg_clk and rclk trees"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, group clock muxes and lockup latches are added after the floorplan"

# CROSSINGS
# In the test modes the reset synchronizers are bypassed, so the tester's resets act directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses both reset synchronizers and the tester drives the resets with the clocks stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "rclk reset synchronizer, asynchronous assertion"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "cfg_clk reset synchronizer, asynchronous assertion"

# A chain that ends on a cfg_clk flop drives its scan_out in every mode, but the port carries
# data only in shift mode, where the chain has one shift clock. Which register port flop ends a
# chain follows the placement.
[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out"]
reason = "scan_out carries chain data only in shift mode"

[[crossing]]
scheme = "reset"
from = ["u_reg_port.u_cfg_reset.stage[1]", "u_reg_port.u_shadow.running"]
reason = "each domain's reset state reaches the other domain only through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level"]
reason = "level request of the register port, cfg_clk to rclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_shadow.ack_level", "u_reg_port.u_shadow.need_copy"]
reason = "level acknowledge and copy request of the register port, rclk to cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_file.tile_size", "u_reg_port.u_file.eng_enable", "u_reg_port.u_file.g_row[*].row_value", "u_reg_port.req_write"]
reason = "configuration held stable while the level request is high; the rclk side loads it only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_shadow.status_hold"]
reason = "status captured at the copy and held; the cfg_clk side reads it only after the acknowledge has passed its synchronizer"
