# Cluster format

from .rs import BIS, LDC, encode

ROWS = 496
ROW_BYTES = 155
CLUSTER_BYTES = ROWS * ROW_BYTES
RUN_BYTES = 38
RUNS_PER_ROW = 4
ROW_LDC_BYTES = RUNS_PER_ROW * RUN_BYTES
BIS_COLUMNS = (38, 77, 116)
BIS_PER_ROW = len(BIS_COLUMNS)
BIS_BYTES = ROWS * BIS_PER_ROW

LDC_CODEWORDS = 304
BIS_CODEWORDS = 24
ROW_PAIRS = ROWS // 2
BIS_GROUP_ROWS = 8

USER_BYTES = LDC_CODEWORDS * LDC.k


def ldc_place(row, x):
    """Codeword and symbol index of LDC byte x (0 to 151) of a row."""
    pair = row // 2
    j = ROW_LDC_BYTES * (row % 2) + x
    return (j + 3 * pair) % LDC_CODEWORDS, pair


def bis_place(row, column):
    """BIS codeword and symbol index of BIS byte column (0 to 2) of a row."""
    group = row // BIS_GROUP_ROWS
    j = BIS_PER_ROW * (row % BIS_GROUP_ROWS) + column
    return (j + 5 * group) % BIS_CODEWORDS, group


def row_column(offset):
    """Row and row column m of a stream offset."""
    return divmod(offset, ROW_BYTES)


def stream_offset(row, m):
    return row * ROW_BYTES + m


def ldc_x(m):
    return m - m // 39


def bis_index(row, column):
    """Stream-order index f of a BIS byte."""
    return BIS_PER_ROW * row + column


def _address_maps():
    ldc = [[None] * LDC.n for _ in range(LDC_CODEWORDS)]
    bis = [[None] * BIS.n for _ in range(BIS_CODEWORDS)]
    bis_stream = [None] * BIS_BYTES
    bis_of_index = [None] * BIS_BYTES
    for row in range(ROWS):
        for m in range(ROW_BYTES):
            offset = stream_offset(row, m)
            if m in BIS_COLUMNS:
                column = BIS_COLUMNS.index(m)
                b, s = bis_place(row, column)
                f = bis_index(row, column)
                bis[b][s] = offset
                bis_stream[f] = offset
                bis_of_index[f] = (b, s)
            else:
                c, i = ldc_place(row, ldc_x(m))
                ldc[c][i] = offset
    return ldc, bis, bis_stream, bis_of_index


# Stream offset of every codeword symbol, and of every BIS byte by f
LDC_OFFSET, BIS_OFFSET, BIS_STREAM_OFFSET, BIS_OF_INDEX = _address_maps()

# Stream-order index f of every BIS symbol
BIS_INDEX = [[None] * BIS.n for _ in range(BIS_CODEWORDS)]
for _f, (_b, _s) in enumerate(BIS_OF_INDEX):
    BIS_INDEX[_b][_s] = _f
del _f, _b, _s


def run_offsets(row, run):
    """Stream offsets of the 38 LDC bytes of run q of a row."""
    start = stream_offset(row, run * (RUN_BYTES + 1))
    return range(start, start + RUN_BYTES)


def run_symbols(row, run):
    """(codeword, symbol index) of each LDC byte of run q of a row."""
    return [ldc_place(row, x) for x in range(run * RUN_BYTES, (run + 1) * RUN_BYTES)]


def run_of_symbol(codeword, index):
    """Row and run q that hold symbol index of an LDC codeword."""
    j = (codeword - 3 * index) % LDC_CODEWORDS
    row = 2 * index + j // ROW_LDC_BYTES
    return row, (j % ROW_LDC_BYTES) // RUN_BYTES


def run_neighbours(row, run):
    """Stream-order indices f of the BIS bytes before and after a run."""
    return BIS_PER_ROW * row + run - 1, BIS_PER_ROW * row + run


def build(user_data, bis_data):
    """Encode user data (65,664 bytes) and BIS data (24 x 30 bytes) into a cluster stream."""
    if len(user_data) != USER_BYTES:
        raise ValueError(f"user data must be {USER_BYTES} bytes")
    if len(bis_data) != BIS_CODEWORDS or any(len(d) != BIS.k for d in bis_data):
        raise ValueError(f"BIS data must be {BIS_CODEWORDS} blocks of {BIS.k} bytes")
    stream = bytearray(CLUSTER_BYTES)

    # Place the LDC codewords
    for c in range(LDC_CODEWORDS):
        data = user_data[c * LDC.k:(c + 1) * LDC.k]
        for i, symbol in enumerate(encode(data, LDC)):
            stream[LDC_OFFSET[c][i]] = symbol

    # Place the BIS codewords
    for b in range(BIS_CODEWORDS):
        for s, symbol in enumerate(encode(bis_data[b], BIS)):
            stream[BIS_OFFSET[b][s]] = symbol
    return stream


def ldc_codewords(stream):
    return [[stream[offset] for offset in offsets] for offsets in LDC_OFFSET]


def bis_codewords(stream):
    return [[stream[offset] for offset in offsets] for offsets in BIS_OFFSET]


def user_order(codewords):
    """User bytes of 304 LDC codewords in output order."""
    data = bytearray()
    for codeword in codewords:
        data.extend(codeword[:LDC.k])
    return bytes(data)
