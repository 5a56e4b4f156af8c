# release 1.6: release 1.5's routed top with the table-order mend, which the change stages make on
# it, and the changed top's fill, around release 1.4's partition; the frozen table against release
# 1.5's routed top is written from the change's own record
include = ["signoff/riverbed_cpc.limits.toml", "signoff/riverbed_cpc_order.frozen.toml"]
design = "designs/riverbed_cpc_order.json"
# the die is 6.6 mm2, four times the partition, and its decks and extraction take as much longer
patience = 3

[files]
synth = "build/power/synth/riverbed_cpc_order/riverbed_cpc.v"
def = "build/power/layout/riverbed_cpc_fill/final.def"
gds = "build/power/layout/riverbed_cpc_fill/final.gds"

# the kit's extra rules too, which the command leaves out by default above 10,000 cells
[decks]
density = true
extra_rules = true

# 20 % below release 1.3's 60.69 mW for the block, each partition counted at its own run
[[goal]]
figure = "power_mw"
max = 48.5

[[mode]]
name = "func"
sdc = ["build/eco/order_src/constraints/riverbed_cpc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/order_src/constraints/riverbed_cpc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the flow platform's Liberty of this SRAM limits A_DOUT to 6.4e-14 pF, a fault that the kit's own copy does not have
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "antenna_quad"
lef = "build/power/layout/antenna_quad/antenna_quad.lef"
gds = "build/power/layout/antenna_quad_fill/final.gds"
report = "build/signoff/antenna_quad_power/report.json"
lib = { slow = "build/power/layout/antenna_quad/antenna_quad_slow.lib", typical = "build/power/layout/antenna_quad/antenna_quad_typ.lib", fast = "build/power/layout/antenna_quad/antenna_quad_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# an AHB-Lite slave treats SEQ like NONSEQ, so the low bit of the transfer type is not needed
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "AHB-Lite transfers are told apart by ahb_trans[1] alone; SEQ and NONSEQ are handled alike"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at its pin and enters a two-stage synchronizer without a clear"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
reason = "the host reset state reaches the core clock through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_crossing.request*", "u_ahb_crossing.acknowledge*", "u_reset_pipe.core_busy*"]
reason = "four-phase request and acknowledge, and the core reset state, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_symbol_sequencer.window*", "u_ahb_slave.host_hold*"]
reason = "the window state for the slave, and the slave's hold on the next start, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_crossing.core_write*", "u_ahb_crossing.core_address*", "u_ahb_crossing.core_data*", "u_config_engine.read_data*"]
reason = "request and read data payloads hold still while the synchronized request or acknowledge enables their capture"

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# released synchronously by the fabric, so timed like the other AHB inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# tester ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
