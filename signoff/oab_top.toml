include  = ["signoff/oab_top.limits.toml", "flow/oab_top/bump_sources.toml"]
design   = "design.json"
patience = 4

[files]
# Final database and GDS, from the timing ECO on the routed level
synth = "build/oab_top/synth.v"
odb   = "build/oab_top/final.odb"
gds   = "build/oab_top/final.gds"

# Power and drop at the fence storm
# The workload run's fence storm gives the activity, and each bump feeds
# the M9 straps of its net under its pad.
[power]
workload = "test=workload"
from_ns  = "storm_start_ns"
to_ns    = "storm_end_ns"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/oab_top_func.sdc"]

[[mode]]
name = "func_iso"
sdc  = ["constraints/oab_top_func_iso.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oab_top_shift.sdc"]

# Scan ports outside shift
# With scan_en and scan_mode held at 0 the chip keeps the scan inputs steady
# and leaves the scan outputs unread, so these ports take only 100 ps of the
# cycle outside the block, for the chip's own driver and receiver. Each path
# to or from them must still fit one cycle inside it, which the retiming
# flops of the slice chains give.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "func_iso"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and power control
# These pins carry no port budget. The resets and the power-good are
# asynchronous and bounded by set_max_delay, and the clocks are sources.
[[timing.port]]
name    = "clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "pclk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "*rst_n"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "pwr_*"
modes   = ["func", "func_iso"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port in scan shift
# Both clocks run at 10 ns in shift, so every port gets the scan ports' budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Hardened slice
[[macro]]
name = "oab_slice"
lef  = "build/oab_slice/views/oab_slice.lef"
gds  = "build/oab_slice/final.gds"
lib  = { slow = "build/oab_slice/views/oab_slice_slow.lib", typical = "build/oab_slice/views/oab_slice_typ.lib", fast = "build/oab_slice/views/oab_slice_fast.lib" }

# Memories of both levels
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from   = ["pwr_agg_ok"]
reason = "the board regulator's power-good is asynchronous to clk"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_apb.request", "u_regs.u_file.acknowledge", "u_regs.u_file.primed[0]"]
reason = "APB request into the clk side's two-flop synchronizer, acknowledge and the clk side's ready flag into the pclk side's; the ready flag is primed[0], which rises one cycle after reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_apb.request_address", "u_regs.u_apb.request_write", "u_regs.u_apb.request_data"]
to     = ["u_regs.u_file.held_address", "u_regs.u_file.held_write", "u_regs.u_file.held_data"]
reason = "address, direction and write data are held by the pclk side from before the request rises until the acknowledge returns, and the clk side loads them on its synchronized request (specification, clocks)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_file.response_data", "u_regs.u_file.response_error"]
to     = ["u_regs.u_apb.read_data", "u_regs.u_apb.apb_pslverr"]
reason = "read data and error are registered on the clk edge that raises the acknowledge and hold until the next request, and the pclk side loads them on its synchronized acknowledge; rst_n sets the error bit alone and leaves the data, so a load that meets the reset takes held data with either error value, each a valid response"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_clk.first_stage", "u_reset_clk.second_stage"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["prst_n"]
to     = ["u_reset_pclk.first_stage", "u_reset_pclk.second_stage"]
reason = "prst_n is asserted asynchronously and released through the pclk reset synchronizer"

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement, and lock-up latches join chain segments on different clock branches before the clock tree"

# Unread byte address bits
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the word: the registers are 32-bit words at word offsets, and the interface specification's register map ignores bits 1 and 0 of apb_paddr"

# Lock-up latches of the scan chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches joining clock gate groups of the top's chains, each driving one scan input of a chain"

# Runs beyond the twelve of the bench
# The memory models read the stuck cells of the bist_fault run from its
# plusargs, and the run expects BIST_RESULT to name exactly those macros.
[[extra_bench]]
top       = "oab_tb"
files     = ["model/oab_model.sv", "tb/oab_tb*.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=bist_ready_window",
             "+test=aggregate_during_transition",
             "+test=empty_fence_held",
             "+test=bist_early_clear",
             "+test=bist_fault +stuck_ram0=oab_tb.dut.u_egress.u_fifo.u_data2.u_macro +stuck_ram1=oab_tb.dut.u_egress.u_fifo.u_header.u_macro +stuck_ram2=oab_tb.dut.u_slice2.u_sweep.g_bank[1].g_quarter.u_regfile.u_macro +stuck_ram3=oab_tb.dut.u_egress.u_sequence.g_macro[2].u_macro.u_macro +stuck_row=9 +stuck_bit=37 +stuck_value=0 +bist_result=0944"]
