#!/usr/bin/env python3
"""Run the unit tests of the memories and the data stream.

The simulator is taken from SIM_RUN, a command that compiles and runs a
testbench given a file list, a top module and plusargs. The project's tool
settings provide it.
"""

import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

MEMORY = [
    SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM / "RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    HERE / "sg13g2_slgcp_1.sv",
    RTL / "clock_gate.sv",
    RTL / "sram_2048x64.sv",
    RTL / "sram_256x64.sv",
    RTL / "cluster_buffer.sv",
]

BENCHES = {
    "tb_deint_writer": [RTL / "deint_writer.sv"],
    "tb_stream_fifo": [RTL / "sync_2ff.sv", HERE / "sg13g2_mux2_1.sv", RTL / "reset_sync.sv", RTL / "rx_port.sv", RTL / "async_fifo.sv"],
    "tb_cluster_buffer": MEMORY,
    "tb_out_port": MEMORY + [RTL / "out_port.sv"],
}

# Name, bench, options, and whether the run must fail
CASES = [
    ("writer map and rules", "tb_deint_writer", [], False),
    ("writer with a wrong map entry", "tb_deint_writer", ["+fault=map"], True),
    ("FIFO at 66 MHz", "tb_stream_fifo", ["+rx_period=15150", "+seed=1"], False),
    ("FIFO at 60 MHz", "tb_stream_fifo", ["+rx_period=16666", "+seed=2"], False),
    ("FIFO at 45 MHz", "tb_stream_fifo", ["+rx_period=22222", "+seed=3"], False),
    ("FIFO at 32 MHz", "tb_stream_fifo", ["+rx_period=31313", "+seed=4"], False),
    ("FIFO with the rx side reset alone", "tb_stream_fifo", ["+fault=rx_side_only"], True),
    ("buffer modes, latency and BIST port", "tb_cluster_buffer", [], False),
    ("buffer checked at latency 2", "tb_cluster_buffer", ["+fault=latency"], True),
    ("buffer accessed next to a BIST switch", "tb_cluster_buffer", ["+fault=bist_switch"], True),
    ("output port", "tb_out_port", [], False),
    ("output port with OUT_LEAD 11", "tb_out_port", ["-GOUT_LEAD=11"], False),
    ("output port checked with swapped bytes", "tb_out_port", ["+fault=byte_order"], True),
]


def run_case(index, name, bench, options, must_fail, simulator, build):
    work = build / f"case{index:02d}"
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n" + "".join(f"{path}\n" for path in BENCHES[bench] + [HERE / f"{bench}.sv"]))
    if bench == "tb_deint_writer":
        subprocess.run([sys.executable, str(HERE / "writer_map.py"), str(work / "writer_map.hex")],
                       check=True, stdout=subprocess.DEVNULL)
    command = simulator + ["-f", str(file_list), "--top", bench] + options
    started = time.time()
    with open(work / "run.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    text = (work / "run.log").read_text()
    passed_line = f"PASS {bench}" in text
    if must_fail:
        ok = result.returncode != 0
    else:
        ok = result.returncode == 0 and passed_line
    verdict = "pass" if ok else "FAIL"
    expectation = " (fault must be caught)" if must_fail else ""
    print(f"[{index + 1}/{len(CASES)}] {name}{expectation}: {verdict} in {time.time() - started:.1f} s", flush=True)
    if not ok:
        print(f"  see {work / 'run.log'}", flush=True)
    return ok


def main():
    if not os.environ.get("SIM_RUN"):
        print("SIM_RUN is not set, so no simulator can run the tests", flush=True)
        print("0 passed, 1 failed")
        return 1
    simulator = shlex.split(os.environ["SIM_RUN"])
    build = Path(os.environ.get("STREAM_BUILD", ROOT / "build" / "stream"))
    passed = 0
    failed = 0
    for index, (name, bench, options, must_fail) in enumerate(CASES):
        if run_case(index, name, bench, options, must_fail, simulator, build):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
