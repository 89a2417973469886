# Decode schedule and latency

LANES = 2
SLOT = 128
KES_CYCLES = 1 + 32 + 32

BIS_START = 16
BIS_SLOTS = 24 + 3
MAP_START = 3482
MAP_WORDS = 31
MAP_WORD_CYCLES = 25
LDC_START = 4266
LDC_SLOTS = 304 + 3
DECODE_END = 43562

# Output start after the reference edge, fixed for every cluster
N = 45000
OUTPUT_WORDS = 32832

# Worst-case core edges from the rx_clk edge that takes the last byte to the reference edge
CROSSING = 6
LATENCY_CYCLES = N + CROSSING
LATENCY_LIMIT = 48000
