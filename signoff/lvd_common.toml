# scan_en and scan_mode are free in the flow; each mode holds them
[[mode]]
name = "func"
sdc = ["constraints/lvd_func.sdc", "constraints/lvd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lvd_shift.sdc", "constraints/lvd.sdc"]

# the kit's memories; the 512x64's Liberty comes from the PDK, whose A_DOUT max_capacitance is 0.064 pF
# where the platform's copy gives 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan pins, a fifth of their clock's period in every mode
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]

# while shifting, the functional ports keep their functional budgets against the 40 ns clocks
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_shift"
modes = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_capture"
modes = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_update"
modes = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 22.0]

# resets: each domain's synchronizer in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its domain's two-stage reset synchronizer"

# toggles and reset states between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle", "u_ring.snapshot_acknowledge", "u_ring.u_ring_reset.stage2"]
reason = "ring_clk toggles and the ring's reset state into clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_request", "u_core_reset.stage2"]
reason = "the clk snapshot request toggle and the core's reset state into ring_clk, each through a two-stage synchronizer"

# data held stable while its toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold", "u_ring.snapshot_hold"]
reason = "the configuration is loaded into clk on the synchronized update toggle, and the counter snapshot into ring_clk on the synchronized request toggle, while the other side holds them"

# release 1.1: at least 15% below release 1.0's 70.45 mW on the workload, on both outlines
[[goal]]
figure = "power_mw"
max = 59.9
