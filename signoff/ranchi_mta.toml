include = ["signoff/ranchi_mta.limits.toml", "signoff/power_sources.toml", "signoff/coverage.toml", "signoff/reset_clears.toml"]
design = "design.json"

[files]
synth = "build/synth/ranchi_mta.v"
def = "build/flow/results/asap7/ranchi_mta/base/6_final.def"
gds = "build/flow/results/asap7/ranchi_mta/base/6_final.gds"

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

# In capture the reset bypass passes the tester's reset straight to every
# register, and the tester holds it through the capture window.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "line_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in capture the reset bypass passes the tester's reset, which is set during shift and held through the capture window"

[[crossing]]
scheme = "static"
from = ["test_capture_core", "test_capture_line"]
reason = "the capture selects are set during shift and held through the capture window, and each controller acts on them only after its scan_en synchronizer has seen scan_en fall"

# GENERATED FILES
# make generated writes the fresh copies before the sign-off run.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/generated/power_sources.toml"

[[rebuilt]]
committed = "tests/cases/*.hex"
built = "build/generated/cases/*.hex"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/generated/pin_order.rst"

# The protection cases beyond the locked bench: paths beyond a buffer apart,
# a far end that restarts at another sequence, forced switches while both
# paths relock (design review E-1, E-2, E-4), the differential delay at
# 5.2 us, far-end restarts in mid-frame, at sequence 7, at the sequence of
# the old stream's last frame or the next one, and at the sequence before it
# right behind a POH, forced switches between paths that are not aligned,
# and a later path that R follows.
[[extra_bench]]
top = "protection_tb"
files = ["tb/bench_pkg.sv", "tb/line_loop.sv", "tests/protection/protection_tb.sv"]
plusargs = ["+test=beyond", "+test=inside", "+test=far_sequence", "+test=forced_relock", "+test=forced_relock_late", "+test=delay_limit", "+test=delay_limit_swapped", "+test=core_restart_0", "+test=core_restart_1", "+test=core_restart_2", "+test=core_restart_3", "+test=far_restart_0", "+test=far_restart_1", "+test=far_restart_2", "+test=far_restart_3", "+test=far_restart_4", "+test=restart_seven_0", "+test=restart_seven_1", "+test=restart_seven_2", "+test=same_restart_0", "+test=same_restart_1", "+test=same_restart_2", "+test=same_restart_3", "+test=same_restart_4", "+test=same_restart_5", "+test=same_restart_6", "+test=same_restart_7", "+test=behind_restart_0", "+test=behind_restart_1", "+test=behind_restart_2", "+test=behind_restart_3", "+test=behind_restart_4", "+test=behind_restart_5", "+test=behind_restart_6", "+test=behind_restart_7", "+test=forced_wait", "+test=forced_wait_express", "+test=later_followed"]
timescale = "1ns/1ps"

# The block's boundaries: the sync header on the line, short and long line
# resets, the order of the core and line releases at start-up, and TREADY at
# a core reset's first edge. The run
# reset_crossing probes instances inside the block, which mutants and
# netlists do not keep, so it runs in make boundary-bench alone.
[[extra_bench]]
top = "boundary_tb"
files = ["tb/bench_pkg.sv", "tb/line_loop.sv", "tests/boundary/boundary_tb.sv"]
plusargs = ["+test=header", "+test=line_reset_short", "+test=tready_reset_edge", "+test=startup_order", "+test=line_reset_long"]
defines = ["NO_PROBES"]
timescale = "1ns/1ps"

# OWN CHECKS AGAINST PLANTED FAULTS
# Each fault damages a built file in the copy, as a slip in the layout scripts
# or the RTL would. The layout targets are named old (make -o), so that make
# judges the copied files and does not lay the block out again.
[[fault]]
name = "pin_on_wrong_edge"
build = "python3 tests/faults/move_pin.py build/flow/results/asap7/ranchi_mta/base/3_place.odb.def clk_line"
command = "make -o place check-floorplan"
says = "pin clk_line on the S edge, planned N"
needs = ["build/flow/results/asap7/ranchi_mta/base/3_place.odb.def", "build/flow/results/asap7/ranchi_mta/base/2_floorplan.odb.def"]

[[fault]]
name = "scan_order_swapped"
build = "python3 tests/faults/swap_scan_order.py build/flow/results/asap7/ranchi_mta/base/scan_chain_order.txt --chain 0 --position 10"
command = "make scan-shift"
says = "chain 0 position 10 "
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.v", "build/flow/results/asap7/ranchi_mta/base/scan_chain_order.txt"]
release = true

[[fault]]
name = "core_reset_sync_without_clear"
build = "python3 tests/faults/netlist_fault.py drop-clear build/flow/results/asap7/ranchi_mta/base/6_final.v u_core_reset_sync"
command = "make x-check"
says = "m_axis_tvalid is x"
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.v"]
release = true

[[fault]]
name = "capture_window_held"
build = "python3 tests/faults/netlist_fault.py hold-window build/flow/results/asap7/ranchi_mta/base/6_final.v u_clock_controller_a"
command = "make capture-sim"
says = "core pulse 3:"
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.v", "build/flow/results/asap7/ranchi_mta/base/scan_chain_order.txt"]
release = true

[[fault]]
name = "ring_window_gate_open"
build = "python3 tests/faults/netlist_fault.py open-gate build/flow/results/asap7/ranchi_mta/base/6_final.v u_clock_controller_b"
command = "make capture-sim"
says = "edges at its gate output in window 3, expected 0"
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.v", "build/flow/results/asap7/ranchi_mta/base/scan_chain_order.txt"]
release = true

[[fault]]
name = "ring_scan_enable_high"
build = "python3 tests/faults/netlist_fault.py scan-enable-high build/flow/results/asap7/ranchi_mta/base/6_final.v u_status_bridge.copy_count[138]"
command = "make capture-sim"
says = "SE 1 and D"
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.v", "build/flow/results/asap7/ranchi_mta/base/scan_chain_order.txt"]
release = true

[[fault]]
name = "delay_cell_on_clock_leaf"
build = "python3 tests/faults/netlist_fault.py slow-leaf build/flow/results/asap7/ranchi_mta/base/6_final.v u_passthrough_bus.out_valid"
command = "make -o finish clock-report"
says = "MISS   SPEF"
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.v", "build/flow/results/asap7/ranchi_mta/base/6_final.spef"]
release = true

[[fault]]
name = "inverted_clock_leaf"
build = "python3 tests/faults/netlist_fault.py invert-leaf build/flow/results/asap7/ranchi_mta/base/6_final.v u_passthrough_bus.out_valid"
command = "make -o finish clock-report"
says = "rising-edge clock pins on the falling edge of clk_core / u_passthrough_bus.out_valid"
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.v", "build/flow/results/asap7/ranchi_mta/base/6_final.spef"]
release = true

# The hold cell count misses its own limit on this layout, so the check of
# the SLVT fault lifts that limit, and the SLVT share alone decides.
[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/raise_slvt_share.py build/flow/results/asap7/ranchi_mta/base/6_final.def --share 36"
command = "make -o finish targets TARGETS_FLAGS='--hold-limit 1000000'"
says = "MISS: SLVT share 36.00%"
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.def"]
release = true

[[fault]]
name = "bus_bits_swapped"
build = "python3 tests/faults/move_pin.py build/flow/results/asap7/ranchi_mta/base/6_final.def tm_out_data[7] --swap tm_out_data[8]"
command = "make -o finish pin-order"
says = "bit order differs"
needs = ["build/flow/results/asap7/ranchi_mta/base/6_final.def"]
release = true
