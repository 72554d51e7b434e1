# Housefly-VCE top level of release 1.3: the routed top of release 1.2 with
# the FULL_SCALE register added by the function ECO
# Release 1.3.2 lays the top out again, so this stands outside the build and runs at commit c0594d7.

include = "signoff/housefly_vce.limits.toml"
design = "eco/design.json"

# The die holds the four partitions' layouts, so the decks read about five
# times the partition's area.
patience = 3

# The AXI clock is made from the core clock and rises on every second core
# clock edge, so paths between the two are timed, not synchronized.
related_clocks = [["clk", "axi_clk"]]

# The partition's views and the report of its own whole run. A run against
# other views or another run of the partition names them with -D.
[vars]
partition_lef = "build/vce_partition/vce_partition.lef"
partition_slow = "build/vce_partition/vce_partition_slow.lib"
partition_typical = "build/vce_partition/vce_partition_typ.lib"
partition_fast = "build/vce_partition/vce_partition_fast.lib"
partition_report = "build/signoff/vce_partition/report.json"

# The netlist of the changed RTL, against which the edited layout is proved
[files]
synth = "build/housefly_vce_eco/1_synth.v"
def = "build/housefly_vce_eco/final.def"
gds = "build/housefly_vce_eco/final.gds"

# The routed and signed-off top of release 1.2, rebuilt from the frozen RTL
# and flow. The ECO adds cells and wires and moves or removes none.
[frozen]
start = "build/housefly_vce/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.3 adds a register to the routed top of release 1.2, whose placement and pins chip integration already holds"

# The ECO's own targets: nothing of release 1.2 moves or goes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/housefly_vce/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/housefly_vce/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/housefly_vce/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco/source/tb/sram_models.sv"]

[[timing.macro_pin]]
name = ["u_update.u_stage_data.u_macro/A_DOUT*", "u_update.u_stage_addr.u_macro/A_DOUT*"]
reason = "the Liberty's max_capacitance of 6.4e-14 is given in farads in a picofarad library; the SDC holds the 0.064 pF at which its tables end"

# The partition's own memory, which its RTL model instantiates
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["build/eco/source/tb/sram_models.sv"]

[[macro]]
name = "vce_partition"
lef = "$partition_lef"
gds = "build/vce_partition/final.gds"
lib = { slow = "$partition_slow", typical = "$partition_typical", fast = "$partition_fast" }
report = "$partition_report"

# Register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "addresses are word aligned, so their two low bits are ignored; no register holds write data in bits 30 to 12 (TONE_COUNT and UPD_RELEASE.INDEX end at bit 11, UPD_RELEASE.ARMED is bit 31)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's four chains are put in after the floorplan; the RTL ties scan_out[35:32] low"

# Resets
# Mission mode and BIST take each reset port through its own two-flop
# synchronizer. In test mode the synchronizers are bypassed, and the tester
# drives every reset pin of a domain straight from the port between shifts.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester holds the clocks while it changes a reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func", "bist"]
reason = "asynchronous reset ports, each sampled as data by the first stage of its domain's synchronizer"
