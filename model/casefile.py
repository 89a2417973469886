# Case files

from pathlib import Path

from .cluster import CLUSTER_BYTES, LDC_CODEWORDS
from .decoder import COUNTER_NAMES, OUTPUT_WORDS

INPUT_LINE_BYTES = 8
OUTPUT_LINE_WORDS = 4
SUFFIXES = (".in.hex", ".out.hex", ".err.hex", ".stat.hex")


def input_lines(stream):
    """8 bytes a line, the first byte in bits 7:0."""
    return [f"{int.from_bytes(stream[k:k + INPUT_LINE_BYTES], 'little'):016x}"
            for k in range(0, CLUSTER_BYTES, INPUT_LINE_BYTES)]


def output_lines(words):
    """4 words a line, the first word in bits 63:48."""
    lines = []
    for k in range(0, OUTPUT_WORDS, OUTPUT_LINE_WORDS):
        value = 0
        for word in words[k:k + OUTPUT_LINE_WORDS]:
            value = (value << 16) | word
        lines.append(f"{value:016x}")
    return lines


def error_lines(codeword_errors):
    return [f"{int(flag):x}" for flag in codeword_errors]


def counter_lines(counters):
    return [f"{counters[name]:04x}" for name in COUNTER_NAMES]


def write_case(directory, name, stream, result):
    directory = Path(directory)
    contents = {
        ".in.hex": input_lines(stream),
        ".out.hex": output_lines(result.words),
        ".err.hex": error_lines(result.codeword_errors),
        ".stat.hex": counter_lines(result.counters),
    }
    for suffix in SUFFIXES:
        path = directory / f"{name}{suffix}"
        path.write_text("\n".join(contents[suffix]) + "\n")


def read_lines(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_input(path):
    stream = bytearray()
    for value in read_lines(path):
        stream.extend(value.to_bytes(INPUT_LINE_BYTES, "little"))
    return stream


def read_output(path):
    words = []
    for value in read_lines(path):
        for k in reversed(range(OUTPUT_LINE_WORDS)):
            words.append((value >> (16 * k)) & 0xFFFF)
    return words


def read_errors(path):
    flags = [bool(value) for value in read_lines(path)]
    assert len(flags) == LDC_CODEWORDS
    return flags


def read_counters(path):
    return dict(zip(COUNTER_NAMES, read_lines(path)))
