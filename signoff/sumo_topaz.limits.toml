# Sumo-Topaz: the specification's limits for the chip, which is signed off flat as one level.
kind = "block"
kit = "ihp-sg13g2"

# Planned size 31,000 cells, doubled here because synthesis settings alone move the count by half.
cells = 62000

[limits]
# 2% static drop at 1.25 times the peak workload is 1.6% at the peak workload.
ir_drop_pct = 1.6

# Signal wires stay on Metal1 to Metal5. The routing check counts ports as
# well as wires, and the chip's ports are the bond pads on TopMetal2, so no
# signal top layer is set here; the project's own layout check holds the
# routed signal wires to Metal5.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks. Every entry names its modes, so that shift mode is held to the scan clock alone.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 11.11
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "out_clk"
modes = ["func", "mbist"]
period_ns = 11.11
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "mbist"]
period_ns = 15.15
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

# Input port from the read-channel chip, against the rx_clk pin.
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [1.0, 7.0]
against = "pin"

[[timing.port]]
name = "rx_valid"
modes = ["func"]
input_ns = [1.0, 7.0]
against = "pin"

[[timing.port]]
name = "rx_sync"
modes = ["func"]
input_ns = [1.0, 7.0]
against = "pin"

# Output port to the drive controller, against the forwarded out_clk, into 8 pF.
[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "out_sof"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "out_err"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "out_clk"
modes = ["func"]
load_ff = 8000

# SPI, 20 ns each way against spi_sck.
[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_csn"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]
against = "pin"

# Throughput at 12x: one cluster of 65,664 user bytes per 76,880 input bytes at 66 MHz.
[[goal]]
figure = "bench_user_mbps"
min = 56.0

# Latency from the last input byte of a cluster to its first output word, in core cycles.
[[goal]]
figure = "bench_max_latency_cycles"
max = 48000

# The latency is the same for every cluster, whatever its errors.
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at 52% core utilization of the frozen netlist: a 4,250 x 2,877 um core
# inside a 360 um pad and seal ring band, 4,970 x 3,597 um of die.
[[goal]]
figure = "die_area_um2"
max = 17880000
