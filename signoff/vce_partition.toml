# Housefly-VCE partition, as laid out by flow/vce_partition

include = "signoff/vce_partition.limits.toml"
design = "designs/vce_partition.json"

[files]
synth = "build/vce_partition/1_synth.v"
def = "build/vce_partition/9_route.def"
gds = "build/vce_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vce_partition/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vce_partition/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vce_partition/shift.sdc"]

# Port budgets, one set for all four placements
[[timing.port]]
name = ["tone_in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.19]                 # 55% to the broadcast across the strip

[[timing.port]]
name = ["tone_out_*"]
modes = ["func", "bist"]
output_ns = [-0.05, 5.19]              # 55% to the gather; old value held 0.05 ns past the mean

[[timing.port]]
name = ["coef_wr_valid", "coef_wr_addr*", "coef_wr_data*", "mbist_start", "rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 4.72]

[[timing.port]]
name = ["coef_wr_ready", "mbist_done", "mbist_fail*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.72]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# The bench tests the partition where it stands in the top, whose update
# queue holds the staging memories.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[timing.macro_pin]]
name = ["u_delta0.u_macro/A_DOUT*", "u_delta1.u_macro/A_DOUT*", "u_delta2.u_macro/A_DOUT*", "u_base.u_macro/A_DOUT*"]
reason = "the Liberty's max_capacitance of 6.4e-14 is given in farads in a picofarad library; the SDC holds the 0.064 pF at which its tables end"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode only bypasses the top's reset synchronizers; the partition keeps the port so that its pins match the top's wiring"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties scan_out low"
