#!/usr/bin/env python3
"""Four-state reset check of wcp: no control output and no register read is X or Z around each reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/wcp_reset_x_tb.sv"
MACROS = ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"]
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
OUTPUTS = ["m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr", "apb_irq", "scan_out", "apb_prdata"]

# each self-test drops one reset, which the check must flag on the output named
SELF_TESTS = [
    ("rtl/wcp_stitch_axis_slice.sv", re.compile(r"^\s*m_axis_tvalid <= 1'b0;\n", re.M), "m_axis_tvalid",
     "m_axis_tvalid"),
    ("rtl/wcp_stitch_selector.sv", re.compile(r"^\s*pass_count <= '0;\n", re.M), "pass_count", "apb_prdata"),
]


class CheckError(Exception):
    pass


def run(command, log_path, timeout, cwd):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log_path})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    return result.returncode, time.monotonic() - started


def tail(path, lines=12):
    with open(path) as handle:
        return "".join(handle.readlines()[-lines:])


def rtl_files(rtl_root):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(rtl_root, name) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError("missing RTL file " + ", ".join(missing))
    return design["top"], files


def macro_models():
    files = [os.path.join(ROOT, "models", name + ".sv") for name in MACROS]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError("missing macro model " + ", ".join(missing))
    return files


def kit_clock_gate(out):
    """Copies the kit's ICG model and its latch primitive under the LVT name that the RTL instantiates."""
    source = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell",
                          "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.isfile(source):
        raise CheckError(f"missing kit model {source} (FLOW_HOME)")
    with open(source) as handle:
        text = handle.read()
    cell = re.search(r"^module ICGx1_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    latch = re.search(r"^primitive altos_latch\b.*?^endprimitive", text, re.S | re.M)
    if not cell or not latch:
        raise CheckError(f"no ICGx1 model or altos_latch primitive in {source}")
    path = os.path.join(out, CLOCK_GATE + ".v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + cell.group(0).replace("_ASAP7_75t_R", "_ASAP7_75t_L") + "\n\n"
                     + latch.group(0) + "\n")
    return path


def prepare_design(rtl_root, out, timeout):
    """Returns the files that Icarus simulates for the design and the name of their form."""
    top, files = rtl_files(rtl_root)
    cell_models = macro_models() + [kit_clock_gate(out)]
    bench = os.path.join(ROOT, BENCH)
    if not os.path.isfile(bench):
        raise CheckError(f"missing bench {BENCH}")

    # plain RTL first
    probe = os.path.join(out, "iverilog_rtl.log")
    code, _ = run(["iverilog", "-g2012", "-o", os.path.join(out, "rtl_probe.vvp"), "-s", "wcp_reset_x_tb",
                   bench] + files + cell_models, probe, timeout, out)
    if code == 0:
        return files + cell_models, "RTL as written"
    with open(probe) as handle:
        first_error = next((line.strip() for line in handle if "error" in line), "no error line")
    print(f"reset_x: Icarus does not read the RTL ({first_error})")

    # the macros and the clock gate cell stay instances, so that Icarus takes their own models
    stub = os.path.join(out, "clock_gate_stub.sv")
    with open(stub, "w") as handle:
        handle.write(f"module {CLOCK_GATE} (output GCLK, input ENA, input SE, input CLK);\nendmodule\n")
    converted = os.path.join(out, "wcp_rtl.v")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS + [CLOCK_GATE])
    script = (f"read_slang --top {top} {blackboxes} {stub} {' '.join(macro_models())} {' '.join(files)}; "
              f"proc; write_verilog -noattr {converted}")
    log = os.path.join(out, "yosys.log")
    code, _ = run(["yosys", "-q", "-l", log, "-p", script], os.path.join(out, "yosys_stdout.log"), timeout, out)
    if code != 0 or not os.path.isfile(converted):
        raise CheckError(f"yosys could not convert the RTL:\n{tail(os.path.join(out, 'yosys_stdout.log'))}")
    return [converted] + cell_models, "yosys read_slang conversion of the RTL (proc, write_verilog)"


def simulate(rtl_root, out, window, timeout):
    os.makedirs(out, exist_ok=True)
    started = time.monotonic()
    design, form = prepare_design(rtl_root, out, timeout)
    print(f"reset_x: simulating the {form}")

    image = os.path.join(out, "reset_x.vvp")
    log = os.path.join(out, "iverilog.log")
    code, _ = run(["iverilog", "-g2012", "-o", image, "-s", "wcp_reset_x_tb", os.path.join(ROOT, BENCH)]
                  + design, log, timeout, out)
    if code != 0:
        raise CheckError(f"iverilog failed:\n{tail(log)}")

    log = os.path.join(out, "simulation.log")
    code, _ = run(["vvp", "-n", image, f"+window={window}"], log, timeout, out)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if code != 0:
        raise CheckError(f"vvp exited with {code}:\n{tail(log)}")

    rows = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 8 and fields[0] == "reset_x:" and fields[1] in OUTPUTS:
            rows[fields[1]] = [int(value) for value in fields[3:]]
    verdicts = [line for line in lines if line.startswith("RESET X ")]
    missing = [name for name in OUTPUTS if name not in rows]
    if missing or len(verdicts) != 1 or verdicts[0] not in ("RESET X PASS", "RESET X FAIL"):
        raise CheckError(f"unreadable simulation log (outputs without a row: {', '.join(missing) or 'none'}, "
                         f"verdict {verdicts or 'missing'}):\n{tail(log)}")
    for line in lines:
        if line.startswith("reset_x:"):
            print(line)
    print(verdicts[0])
    for name in OUTPUTS:
        if rows[name][0] + rows[name][1] == 0:
            raise CheckError(f"{name} was never sampled")
    print(f"reset_x: {time.monotonic() - started:.1f} s")
    return verdicts[0] == "RESET X PASS", rows


def self_test(out, window, timeout):
    """Removes one reset at a time in a copy of the RTL, which the check must catch each time."""
    caught = 0
    for number, (name, line, register, output) in enumerate(SELF_TESTS, 1):
        copy = os.path.join(out, f"self_test_{number}")
        if os.path.isdir(copy):
            shutil.rmtree(copy)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
        shutil.copy(os.path.join(ROOT, "design.json"), copy)
        path = os.path.join(copy, name)
        with open(path) as handle:
            text = handle.read()
        text, count = line.subn("", text)
        if count != 1:
            raise CheckError(f"self-test: expected one reset of {register} in {name}, found {count}")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"reset_x: self-test on a copy of the RTL without the reset of {register} ({name})")
        passed, rows = simulate(copy, os.path.join(copy, "run"), window, timeout)
        low, known, free, unknown, high = rows[output]
        if passed or unknown + high == 0:
            print(f"reset_x: self-test FAIL, the check did not flag {output} without the reset of {register}")
        else:
            print(f"reset_x: self-test PASS, the check flagged {output} in {unknown + high} samples")
            caught += 1
    return caught == len(SELF_TESTS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sim", "reset_x"))
    parser.add_argument("--window", type=int, default=200, help="apb_clk cycles sampled after each reset")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each tool")
    parser.add_argument("--self-test", action="store_true", help="run on a copy of the RTL with one reset removed")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        if args.self_test:
            passed = self_test(out, args.window, args.timeout)
        else:
            passed, _ = simulate(ROOT, out, args.window, args.timeout)
    except CheckError as error:
        print(f"reset_x: ERROR {error}")
        passed = False
    print(f"reset_x: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
