include = "signoff/khovsgol_sf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the committed hand-off views (make views) against the ones that make
# handoff has just built from the final database
[[rebuilt]]
committed = "views/khovsgol_sf.lef"
built = "build/flow/handoff/khovsgol_sf.lef"

[[rebuilt]]
committed = "views/khovsgol_sf_*.lib"
built = "build/flow/handoff/khovsgol_sf_*.lib"

[[rebuilt]]
committed = "views/khovsgol_sf_datasheet.txt"
built = "build/flow/handoff/khovsgol_sf_datasheet.txt"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the flow stitches the chains after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after detailed placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fsb0_n", "rst_fsb1_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset passes a two-flop synchronizer in its own domain, and rst_cfg_n one in core_clk as well"

# port budgets of the specification for the ports that the locked limits leave out
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "err_uncorrectable"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "slice_id*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_fsb*_n"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_cfg_n"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "strap that changes only while the core is in reset"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the scan chains cross clock domains"

# slice bits of a completion, byte offset and unused data bits of a register write
[[allow]]
what = "unread_input"
names = ["mem_cpl_addr[9]", "mem_cpl_addr[10]", "mem_cpl_addr[11]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the slice select bits of a completion are this slice's own, register addresses are word aligned, and no register has data bits above 7"

# read-data bits that are 0 in every register, the ID included
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "these bits are 0 in every register of the map, the ID value 0x5346 included"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req_level", "core_ack_level", "cfg_port_up"]
reason = "request and acknowledge levels of the register handshake and the port's out-of-reset level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["cfg_we", "cfg_addr", "cfg_wdata", "core_rdata"]
reason = "cfg_we, cfg_addr and cfg_wdata are held by the port while its request level is high; core_rdata is loaded only by an access, at the edge that raises the acknowledge level; a core reset leaves it as it is and keeps the acknowledge while the request is held, so no access is made again and core_rdata is held until the port has answered and dropped its request"

# the release margins
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# The corrected-error counter's clock gate held open changes only power, so
# the bench cannot see it. The project's clock-gate check simulates the
# workload and idle with a monitor inside the block and fails on any gated
# edge at which the registers behind the gate take no new value and no
# reset, clear or commanded load acts.
[[fault]]
name = "corrected_gate_enable"
patch = "checks/faults/corrected_gate_enable.patch"
command = "make check-clock-gates CLOCK_GATES_FRESH=1"
says = "FAIL u_regfile.u_corrected_gate"
