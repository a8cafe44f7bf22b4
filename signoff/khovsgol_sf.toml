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

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the flow stitches the chains after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fsb0_n", "rst_fsb1_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset passes a two-flop synchronizer in its own domain"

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
