# release 1.4: the partition built again from the gated RTL through the whole flow, with the
# power-recovery stage and its fill; the abstract that the chip holds (ports, pins, pin order and
# outline) is release 1.0's, which releases 1.1 to 1.3 kept
include = "signoff/antenna_quad.limits.toml"
design = "designs/antenna_quad_power.json"

[files]
synth = "build/power/synth/antenna_quad/antenna_quad.v"
def = "build/power/layout/antenna_quad_fill/final.def"
gds = "build/power/layout/antenna_quad_fill/final.gds"

[decks]
density = true
extra_rules = true

# release 1.0's floorplan, the earliest stage of its chain with these pins and this outline
[frozen]
start = "build/layout/antenna_quad/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition is implemented again from the gated RTL; the chip keeps its abstract"

# a quarter of what the plan allows the four partitions, from the power split of release 1.4
[[goal]]
figure = "power_mw"
max = 7.0

[[mode]]
name = "func"
sdc = ["build/eco/power_src/constraints/antenna_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/power_src/constraints/antenna_quad.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the flow platform's Liberty of this SRAM limits A_DOUT to 6.4e-14 pF, a fault that the kit's own copy does not have
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sample port on the north edge, fed from the die's pins through the top margin
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 3.7]

# top registers across the strip, on the south edge
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "aid_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# tester ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
