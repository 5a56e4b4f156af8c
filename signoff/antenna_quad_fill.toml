# release 1.3: release 1.0's partition with its fill, drawn into the GDS and added to a copy of the
# routed database as fill shapes, so that every cell, wire and net stays that of release 1.0
include = "signoff/antenna_quad.limits.toml"
design = "designs/antenna_quad.json"

[files]
synth = "build/synth/antenna_quad/antenna_quad.v"
def = "build/layout/antenna_quad_fill/final.def"
gds = "build/layout/antenna_quad_fill/final.gds"

[decks]
density = true
extra_rules = true

[frozen]
start = "build/layout/antenna_quad/final.def"
keep = ["ports", "netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the fill stage adds fill shapes alone, which the database holds on the pseudo-net fill; no cell, wire or net of release 1.0's partition changes"
except = ["fill"]

[[mode]]
name = "func"
sdc = ["constraints/antenna_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/antenna_quad.shift.sdc"]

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
