include = ["signoff/ranchi_mta.limits.toml", "signoff/power_sources.toml", "signoff/coverage.toml"]
name = "ranchi_mta-eco1"
design = "build/eco/src/design.json"

# Release 1.3 is release 1.2's routed block with the functional ECO of
# eco/. The patched RTL and bench are the copy of make eco-source, and the
# netlist is the patched RTL synthesized with the unchanged script.
[files]
synth = "build/eco/synth/ranchi_mta.v"
def = "build/flow/results/asap7/ranchi_mta/eco1/6_final.def"
gds = "build/flow/results/asap7/ranchi_mta/eco1/6_final.gds"

# The ECO starts from release 1.2's routed database, whose DEF make eco
# copies after checking it against release 1.2's checksum. It adds no
# register, and the cells that it removes are listed by name below, as make
# eco printed them (run 18).
[frozen]
start = "build/eco/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]
except = [
  "_50408_", "_50432_", "_50434_", "_50437_", "_50410_", "_50413_",
  "_50415_", "_50418_", "_50420_", "_50422_", "_50426_", "_50428_",
  "_50430_", "_51649_", "_51656_", "_51248_", "_51651_", "_51657_",
  "_51748_", "_51752_", "_50431_", "_50433_", "_50436_", "_50409_",
  "_36233_", "_50412_", "_50414_", "_50417_", "_50419_", "_50421_",
  "_50425_", "_50427_", "_50429_", "_51648_", "_51647_", "_51220_",
  "_51654_", "_51655_", "_51653_", "_51650_", "_51745_", "_51747_",
  "_51744_", "_51750_", "_51751_", "_51749_", "_36243_", "_36245_",
  "_36232_", "_50411_", "_50416_", "_50407_", "_50423_", "_50424_",
  "_51209_", "_51219_", "_51652_", "_51746_", "_50405_", "remap7137",
  "_51218_", "_51216_", "_36280_", "rebuffer4980", "remap7127", "_51217_",
  "_51215_", "_36268_", "_36269_", "_36279_", "remap7126", "_51214_",
  "_36267_", "_36278_", "remap7115", "_51213_", "_36256_", "rebuffer1841",
  "_36265_", "_36277_", "remap7114", "remap7107", "_51210_", "_51211_",
  "_51212_", "_36253_", "_36255_", "_36264_", "_36276_", "_36260_",
  "remap7106", "_36262_", "_36248_", "_36251_", "_36252_", "remap7071",
  "_36254_", "_36271_", "_36273_", "_36275_", "_36258_", "_36227_",
  "_36250_", "remap7011", "_36225_", "_36270_", "_36272_", "_36274_",
  "_36257_", "_36249_", "_36226_", "remap6930", "_36241_", "remap6866",
  "_36239_", "remap6844", "_36228_", "remap6826", "_36229_", "remap6814",
  "_36230_", "remap6805", "_36231_", "remap6802"
]
reason = "the gates of the old next-state logic of the aligner's stream, probation, doubt, renew and age registers, which nothing reads after the ECO; make eco lists them in eco_removed.txt of its results"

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

# GOALS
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

# The line reset of the run resets cuts each open frame once: one frame a
# client, five clients.
[[goal]]
figure = "bench_reset_cut_frames"
max = 5

# GENERATED FILES
# make generated writes the fresh copies of the files that the ECO leaves as
# they are, and make eco-generated the pin table of the ECO's layout.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/generated/power_sources.toml"

[[rebuilt]]
committed = "tests/cases/*.hex"
built = "build/generated/cases/*.hex"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/eco/generated/pin_order.rst"

# OWN CHECKS AGAINST PLANTED FAULTS
# The same slips as in the main configuration, planted in the ECO's files,
# and a start database that is not release 1.2's. The ECO targets build
# none of their inputs, so the copied files are judged as they are.
[[fault]]
name = "eco_start_not_release"
build = "python3 tests/faults/move_pin.py build/flow/results/asap7/ranchi_mta/base/6_final.def clk_line"
command = "make -o finish eco-start"
says = "ECO START FAIL"
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.def"]

[[fault]]
name = "scan_order_swapped"
build = "python3 tests/faults/swap_scan_order.py build/flow/results/asap7/ranchi_mta/eco1/scan_chain_order.txt --chain 0 --position 10"
command = "make eco-scan-shift"
says = "chain 0 position 10 "
needs = ["build/flow/results/asap7/ranchi_mta/eco1/6_final.v", "build/flow/results/asap7/ranchi_mta/eco1/scan_chain_order.txt"]
release = true

[[fault]]
name = "core_reset_sync_without_clear"
build = "python3 tests/faults/netlist_fault.py drop-clear build/flow/results/asap7/ranchi_mta/eco1/6_final.v u_core_reset_sync"
command = "make eco-x-check"
says = "m_axis_tvalid is x"
needs = ["build/flow/results/asap7/ranchi_mta/eco1/6_final.v", "build/eco/synth/registers.tsv", "build/eco/src/design.json"]
release = true

[[fault]]
name = "capture_window_held"
build = "python3 tests/faults/netlist_fault.py hold-window build/flow/results/asap7/ranchi_mta/eco1/6_final.v u_clock_controller_a"
command = "make eco-capture-sim"
says = "core pulse 3:"
needs = ["build/flow/results/asap7/ranchi_mta/eco1/6_final.v", "build/flow/results/asap7/ranchi_mta/eco1/scan_chain_order.txt"]
release = true

[[fault]]
name = "delay_cell_on_clock_leaf"
build = "python3 tests/faults/netlist_fault.py slow-leaf build/flow/results/asap7/ranchi_mta/eco1/6_final.v u_passthrough_bus.out_valid"
command = "make eco-clock-report"
says = "MISS   SPEF"
needs = ["build/flow/results/asap7/ranchi_mta/eco1/6_final.v", "build/flow/results/asap7/ranchi_mta/eco1/6_final.spef", "build/flow/results/asap7/ranchi_mta/eco1/6_final.def"]
release = true

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/raise_slvt_share.py build/flow/results/asap7/ranchi_mta/eco1/6_final.def --share 36"
command = "make eco-targets TARGETS_FLAGS='--hold-limit 1000000'"
says = "MISS: SLVT share 36.00%"
needs = ["build/flow/results/asap7/ranchi_mta/eco1/6_final.def"]
release = true

[[fault]]
name = "bus_bits_swapped"
build = "python3 tests/faults/move_pin.py build/flow/results/asap7/ranchi_mta/eco1/6_final.def tm_out_data[7] --swap tm_out_data[8]"
command = "make eco-pin-order"
says = "bit order differs"
needs = ["build/flow/results/asap7/ranchi_mta/eco1/6_final.def"]
release = true
