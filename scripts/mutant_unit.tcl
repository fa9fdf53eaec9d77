yosys -import

set aligner $::env(UNIT_ALIGNER)
set name    $::env(UNIT_NAME)
set output  $::env(UNIT_JSON)

# READ THE UNIT
# The delay buffers and SEC-DED decoders are black boxes. The cell and SRAM
# models are read only because the parser resolves every module name inside
# the boxes too.
read_slang --top protection_core \
  --blackboxed-module delay_buffer --blackboxed-module secded_decoder \
  tb/cells/ICGx2_ASAP7_75t_SL.v tb/models/fakeram7_2048x39.v \
  rtl/clock_gate.sv rtl/sram_2048x39.sv rtl/delay_buffer.sv rtl/secded_decoder.sv \
  $aligner rtl/path_selector.sv rtl/protection_core.sv
hierarchy -top protection_core
yosys proc
opt_clean
setattr -set unit_port 1 protection_core/x:*

# BOXES TO PORTS
# Each box is turned inside out: its outputs become inputs of the unit and its
# inputs become outputs. Both versions are then driven by the same box
# outputs, and the box inputs are compared like any other output.
expose -evert protection_core/t:delay_buffer protection_core/t:secded_decoder
select -assert-none protection_core/t:delay_buffer protection_core/t:secded_decoder
hierarchy -top protection_core -purge_lib

# no memory, latch or asynchronous reset
select -assert-none protection_core/t:\$adff protection_core/t:\$aldff protection_core/t:\$dffsr \
  protection_core/t:\$dlatch protection_core/t:\$sr protection_core/t:\$mem*

# REGISTERS TO PORTS
expose -dff protection_core
opt_clean
yosys rename protection_core $name
write_json $output
