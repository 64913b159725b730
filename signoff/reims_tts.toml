# Reims-TTS sign-off configuration: the specification's limits plus what follows the implementation
include = "signoff/reims_tts.limits.toml"
design = "design.json"

[files]
synth = "build/synth/reims_tts.v"
odb = "build/route/reims_tts.odb"
gds = "build/gds/reims_tts.gds"

# pad cells' timing views at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pads that the locked limits do not budget in the test modes. In capture
# mode the RMII pads are timed against core_clk at half its period, and in
# shift mode the inputs other than scan-in get the scan budget.
[[timing.port]]
name = ["rmii*_rxd*", "rmii*_crs_dv", "rmii*_rx_er"]
input_ns = [4.35, 4.35]
modes = ["capture"]

[[timing.port]]
name = ["rmii*_txd*", "rmii*_tx_en"]
output_ns = [0.0, 0.0]
load_ff = 10000
modes = ["capture"]

[[timing.port]]
name = ["rmii*_rxd[1]", "rmii*_crs_dv", "rmii*_rx_er"]
input_ns = [16.0, 16.0]
modes = ["shift"]

# The tester compares only the scan-out pads in shift. These outputs
# follow flops of the late shift groups, which clock up to 21 ns after
# scan_clk, so they get the functional RMII output budget of 8 ns.
[[timing.port]]
name = ["rmii*_txd[1]", "rmii*_tx_en", "alarm"]
output_ns = [0.0, 8.0]
load_ff = 10000
modes = ["shift"]
