include = ["signoff/ranchi_mta.limits.toml", "signoff/power_sources.toml", "signoff/coverage.toml"]
name = "ranchi_mta-spare-trial"
design = "design.json"

# A trial of a metal-only change on a scratch copy of the routed layout,
# outside the release: make spare-trial joins two spare inverters into one
# net by reconnection and routing alone. Its frozen check starts from the
# untouched routed DEF, which make spare-trial copies beside its results.
# The trial writes no GDS.
[files]
synth = "build/synth/ranchi_mta.v"
def = "build/spare_trial/6_final.def"
gds = "build/spare_trial/6_final.gds"

[frozen]
start = "build/spare_trial/start.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The requirements state every target at SS, the static drop included, so
# power and the drop are judged there (0.63 V) rather than at the typical corner.
[power]
corner = "SS"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# The capture control of each controller runs on the ungated functional clock,
# which keeps running in shift so that the controller can sample scan_en.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_line"
modes = ["shift"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

# In shift every port is timed against scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports in func and capture, each chain against its own domain's clock.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# GOALS OF RELEASE 1.1
# The block's own power at SS under the workload, without the SRAMs, whose
# figure rests on their abstract view and the specification's 4 mW each.
[[goal]]
figure = "block_power_mw"
value = "power_mw - macro_power_mw"
max = 20.4

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_path[*].u_rx_fifo.overflow_toggle", "g_path[*].u_rx_fifo.read_gray", "g_path[*].u_rx_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray", "u_config_registers.calendar_commit", "u_config_registers.client_enable", "u_config_registers.inject_arm", "u_config_registers.protection_command", "u_status_bridge.acknowledge", "u_status_bridge.request"]
reason = "Gray pointers of the three FIFOs, the overflow toggle, the ring's enables, commit, arm and commands, and the counter handshake, each into a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.memory", "g_path[*].u_rx_fifo.memory"]
to = ["u_line_transmitter.block", "g_path[*].u_path_demapper.*"]
reason = "FIFO words, read only at addresses behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_status_bridge.holding_status", "u_status_bridge.holding_count"]
to = ["u_status_bridge.copy_status", "u_status_bridge.copy_count"]
reason = "counter snapshot taken on the synchronized request and held until the next request, copied on the ring side only when the synchronized acknowledge answers the request"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.calendar", "u_config_registers.group_id", "u_config_registers.inject_path", "u_config_registers.inject_double", "u_config_registers.inject_bits"]
to = ["u_config_sync.*"]
reason = "quasi-static ring fields, taken into the core shadows only on the synchronized commit, enable or arm"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "line_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.release_stage", "u_core_reset_line_sync.release_stage", "u_line_reset_sync.release_stage", "u_line_reset_core_sync.release_stage", "u_ring_reset_sync.release_stage"]
modes = ["func"]
reason = "each reset input clears its reset_sync chains at once and is released through their two stages"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "line_rst_n", "ring_rst_n"]
modes = ["func", "capture"]
reason = "the assertion reaches the synchronous resets through the clear of the reset_sync stages and is held for many cycles, so every register settles at its reset value before the timed release; in capture the reset bypass passes the tester's reset, which is held through the capture window"

[[crossing]]
scheme = "static"
from = ["test_capture_core", "test_capture_line"]
reason = "the capture selects are set during shift and held through the capture window, and each controller acts on them only after its scan_en synchronizer has seen scan_en fall"
