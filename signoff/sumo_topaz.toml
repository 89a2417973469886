# Sumo-Topaz sign-off configuration
include = "signoff/sumo_topaz.limits.toml"
design = "design.json"
# The chip's 77,000 cells, 12 macros and 65 pads on a 17.9 mm2 die take the
# decks over an hour: every time-out is doubled.
patience = 2

# The layout folder can point at a copy of the flow's results (-D layout=...)
[vars]
layout = "build/flow/results"

[files]
synth = "build/synth/sumo_topaz.v"
def = "$layout/final.def"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# The kit's extra rules are left out, as at a release of over 10,000 cells;
# the main rules and the density rules run.
[decks]
extra_rules = false

# Macros
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# Power window
[power]
workload = "test=workload,cases=maxerase_0,maxerase_1,maxerase_2,phase_ps=2626"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Corners, with the pads' views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Ports the specification's limits leave open. The 4 mA outputs drive a board
# load of at most 0.66 pF, the pad's own limit; irq and mbist_fail are
# registered on core_clk and get the output port's budget.
[[timing.port]]
name = "rx_*"
modes = ["mbist"]
input_ns = [1.0, 7.0]

[[timing.port]]
name = "out_clk"
modes = ["mbist"]
load_ff = 8000

[[timing.port]]
name = "out_data*"
modes = ["mbist"]
output_ns = [0.0, 5.0]
load_ff = 8000

[[timing.port]]
name = "out_valid"
modes = ["mbist"]
output_ns = [0.0, 5.0]
load_ff = 8000

[[timing.port]]
name = "out_sof"
modes = ["mbist"]
output_ns = [0.0, 5.0]
load_ff = 8000

[[timing.port]]
name = "out_err"
modes = ["mbist"]
output_ns = [0.0, 5.0]
load_ff = 8000

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]
load_ff = 660

[[timing.port]]
name = "mbist_fail"
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]
load_ff = 660

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
load_ff = 660

# Scan shift at 25 MHz: 10 ns each way on every port
[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 8000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 660

# Board drivers
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
driver = "sg13g2_buf_4"

# Faults that only faulty macros or the register file test can show
[[fault]]
name = "mbist_log_step"
patch = "tests/faults/mbist_log_step.patch"
command = "make mbist-test"
says = "step 13 bits"

[[fault]]
name = "mbist_failmap_bit5"
patch = "tests/faults/mbist_failmap_bit5.patch"
command = "make mbist-test"
says = "failmap a85, expected failmap aa5"

[[fault]]
name = "mbist_log_head"
patch = "tests/faults/mbist_log_head.patch"
command = "make mbist-test"
says = "ERROR: entry 502 is macro 7 address 997"

[[fault]]
name = "mbist_stage3_read"
patch = "tests/faults/mbist_stage3_read.patch"
command = "make mbist-test"
says = "predicted failures never reached the log"

[[fault]]
name = "regfile_log_pop"
patch = "tests/faults/regfile_log_pop.patch"
command = "make unit-control"
says = "log popped 16 times by accesses other than a LOG_POP write"

[[fault]]
name = "kes_busy_reset"
patch = "tests/faults/kes_busy_reset.patch"
command = "make bench-sim BENCH_RUNS=1"
says = "assertion failed at rtl/decode_ctrl.sv:527"

# Pad pins held to the pads' tables
[[timing.macro_pin]]
name = ["pad_out_clk/pad", "pad_out_data*/pad", "pad_out_valid/pad", "pad_out_sof/pad", "pad_out_err/pad"]
reason = "the 8 pF board load of the output port lies above the 16 mA pad's Liberty limit, though within its tables"

[[timing.macro_pin]]
name = ["pad_spi_miso/pad", "pad_irq/pad", "pad_mbist_fail/pad", "pad_scan_out*/pad"]
reason = "into 0.66 pF the 4 mA pad's slew is 1.23 ns at the slow corner, just above its 1.2 ns Liberty limit, and within its tables"

# Registers clocked apart for pin timing
[[timing.offset]]
name = ["u_core.u_regfile.irq*", "u_core.u_mbist.fail*", "u_core.u_spi.spi_miso*"]
reason = "each drives a 4 mA pad, which takes 2.6 ns into its board load at the slow corner; the register stands beside its pad on a clock branch of its own, 1.2 to 2.3 ns ahead of the core tree, to meet the output budget"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that passes from one clock domain to another takes a lockup latch (sg13g2_dllrq_1) at the crossing, so that shift hold holds"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray"]
reason = "the input FIFO's write pointer is Gray-coded, so one bit changes a write; u_write_sync brings it into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.read_toggle", "u_core.u_spi.write_toggle"]
reason = "each SPI request is a toggle, which the register file's u_toggle_sync brings into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.storage"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.address", "u_core.u_spi.write_data"]
reason = "the SPI side holds them from their toggle to the next frame, and the register file takes them on the synchronized toggle's edge"

[[crossing]]
scheme = "other"
from = ["u_core.u_regfile.spi_read_data"]
to = ["u_core.u_spi.spi_miso"]
reason = "loaded on the synchronized read toggle and held to the end of the frame; the SPI side shifts it out from bit 16, at least seven SPI periods after the toggle, and the bench's register reads check every bit"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI logic has no synchronizer because spi_sck runs only inside a frame, so the release of rst_n meets no spi_sck edge; the bench's pin reset run cuts a frame with rst_n and then takes the next frame whole"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through u_core_reset and u_rx_reset; test_mode, which bypasses them, is held low"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["mbist"]
reason = "the netlist's reset structure is the same as in func, where it is checked; in mbist mode the register file holds the input path and decoder in their soft resets, so their pipeline flops see constant data and their reset pins alone and read as reset chains"

[[crossing]]
scheme = "reset"
from = ["u_core.rx_clear"]
reason = "the rx soft reset, registered on core_clk, clears u_rx_reset asynchronously and is released through it"
