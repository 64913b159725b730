# Reims-TTS release 2.2 layout, revision field zero: the specification's limits plus what follows the implementation
include = "signoff/reims_tts.limits.toml"
design = "design.json"

[files]
synth = "build/synth/reims_tts.v"
odb = "build/route/reims_tts.odb"
gds = "build/gds/reims_tts.gds"

# sustained-run power with the register clock gates
[[goal]]
figure = "power_mw"
max = 50

# Testbench of the loads and clears that a clock gate's enable must not
# lose, at the pads: a gate must open for every load and clear of its
# registers, not only for their count
[[extra_bench]]
top = "clock_gating_tb"
files = ["tb/reims_tts_tb_pkg.sv", "tb/clock_gating_tb.sv"]
plusargs = ["+test=window_open", "+test=counter_clear", "+test=time_load", "+test=busy_load", "+test=cut_port0"]

# Closes that meet a frame waiting in a transmit FIFO, cut multicast frames,
# RX_ER before the data, slot-table macro inputs at a core reset, empty-mask
# entries behind a fitted frame, table writes to entries read ahead, to some
# copies alone, to an entry passed over between queued ones and just after a
# start or a time load, and a reply that waits for a received frame
[[extra_bench]]
top = "edge_cases_tb"
files = ["tb/reims_tts_tb_pkg.sv", "tb/edge_cases_tb.sv"]
plusargs = ["+test=reload_waiting_frame", "+test=stop_waiting_frame", "+test=cut_multicast_sending",
            "+test=cut_multicast_waiting", "+test=rx_er_preamble", "+test=table_write_reset",
            "+test=empty_mask_run", "+test=write_read_ahead", "+test=write_ring_slots",
            "+test=write_adds_destination", "+test=empty_copy_repair", "+test=write_same_value",
            "+test=reply_behind_frame", "+test=write_after_start", "+test=write_one_copy",
            "+test=write_inserts_entry", "+test=write_ring_inserts",
            "+test=write_full_ring_insert", "+test=write_full_ring_eight", "+test=write_pace_marks"]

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

# The other outputs are held low while scan_en is high, so shift has no
# path to them. They carry the scan-out budget.
[[timing.port]]
name = ["rmii*_txd[1]", "rmii*_tx_en", "alarm"]
output_ns = [0.0, 16.0]
load_ff = 10000
modes = ["shift"]

# Output pads drive the board. The pad cell's Liberty limits (2.1 to 6.5 pF
# and 1.2 ns of slew) lie below the board's 10 pF, while its delay tables
# reach 15 pF, so the outside pin is held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_rmii*_txd_*/pad", "u_pad_rmii*_tx_en/pad", "u_pad_alarm/pad"]
reason = "the board's 10 pF load lies beyond the output pad's Liberty limits and inside its delay tables"

# The scan-in entry registers and the scan-out registers are all in shift
# group 0, at the start of the stagger line, so that the scan pads' 16 ns
# budgets count from scan_clk at its pad. In shift mode they are therefore
# clocked about 10 ns before the mean of the four groups.
[[timing.offset]]
name = ["scan_entry_c*", "u_core.g_port[*].u_scan_out.scan_last*"]
reason = "scan I/O registers are clocked by shift group 0, apart from the later groups, for pin timing of the scan pads"

# Scan is stitched after placement. With scan_en and test_mode low the
# scan flops take D, the clock muxes pass the functional clocks and every
# pad carries its functional signal.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["rmii*_rxd[0]"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, from each rxd[0] scan-in pad"

# Each chain of shift groups 1 to 3 is handed on from group to group through
# a lock-up latch, open while the clock of the earlier group is low
[[allow]]
what = "latch"
names = ["scan_lockup_c*"]
reason = "lock-up latches between shift groups, added with the scan chains after placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_rx_fifo.u_fifo.rd_gray", "u_core.g_port[*].u_port.u_rx_fifo.u_fifo.wr_gray",
        "u_core.g_port[*].u_port.u_tx_fifo.u_fifo.rd_gray", "u_core.g_port[*].u_port.u_tx_fifo.u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-stage synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_guardian.tx_window"]
reason = "the guardian's window state is Gray coded, so each step changes one bit, and every closed state is held for 4 core cycles, longer than a ref_clk period, so the transmitter's two-stage synchronizer samples every close"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mover.tx_hold", "u_core.u_mover.drop_tag", "u_core.u_mover.drop_guard"]
reason = "the start hold is a level, and a drop request's tag and guard change only with its toggle and are used one ref_clk cycle after the toggle has crossed, each through a two-stage synchronizer of the transmitter"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.drop_toggle"]
reason = "a drop request is a toggle, synchronized into the transmitter and compared with the count of abort words that it has taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_tx_mac.tx_abort_toggle", "u_core.g_port[*].u_port.u_tx_mac.tx_cut_toggle"]
reason = "the transmitter's abort and cut events are toggles, synchronized into the core domain and compared with their last value"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_port.u_rx_fifo.u_fifo.g_entry[*].word", "u_core.g_port[*].u_port.u_tx_fifo.u_fifo.g_entry[*].word"]
reason = "a FIFO entry is written before the Gray write pointer passes it and is read only once the synchronized pointer shows it full"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "each reset pad reaches its own domain's reset synchronizer and the other domain's level synchronizer, and nothing else"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ref_rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset bypass takes each reset pad straight to the clear pins, so that the tester controls reset, and the tester holds it steady while it pulses the clock"
