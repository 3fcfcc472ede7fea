# ----------------------------------------------------------------------
# simulation.py  Simulator runs common to the own checks
# ----------------------------------------------------------------------

import json
import os
import re
import shlex
import shutil
import subprocess
import sys

FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+(\S+)\s*$", re.M)


def fail(script, message):
    sys.exit(f"{script}: {message}")


def design():
    """The design file, or the one that DESIGN_FILE names, such as the ECO's."""
    with open(os.environ.get("DESIGN_FILE", "design.json")) as text:
        return json.load(text)


def bench_plusargs(test):
    """Plusargs of the bench run named after the test, as sign-off runs it."""
    config = design()
    for entry in config["bench"]["plusargs"]:
        if f"+test={test}" in entry.split():
            return entry.split() + [f"+period_ns={config['clocks'][0]['period_ns']}"]
    raise KeyError(f"the design file has no bench run +test={test}")


def simulator():
    command = os.environ.get("SIMULATOR", "")
    if not command:
        raise RuntimeError("SIMULATOR is not set")
    return shlex.split(command)


def cell_models(output, *sources):
    subprocess.run(["scripts/cell_models", output, *sources], check=True)


def snapshot(source, folder):
    """Copies a build file, which the flow may rewrite while a check runs."""
    if not os.path.isfile(source):
        raise FileNotFoundError(source)
    target = os.path.join(folder, os.path.basename(source))
    if not os.path.exists(target) or not os.path.samefile(source, target):
        shutil.copyfile(source, target)
    return target


def run(log, sources, tops, plusargs=(), timeout=1800):
    """Runs the simulator and returns its exit code and output."""
    command = simulator() + list(dict.fromkeys(sources))
    for top in tops:
        command += ["--top", top]
    command += list(plusargs)
    with open(log, "w") as out:
        out.write("# " + shlex.join(command) + "\n")
        out.flush()
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
            code = -1
    with open(log) as text:
        return code, text.read()


def figures(text):
    return {name: value for name, value in FIGURE.findall(text)}


def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text


def bench_netlist(source, folder):
    """Copy of a layout netlist for the testbench, with scan_out tied low.

    The testbench holds scan_out low, as the RTL ties it, while the stitched
    netlist drives it from the last flop of each chain. The copy moves the
    chain ends onto an internal bus and ties the port off.
    """
    if not os.path.isfile(source):
        raise FileNotFoundError(source)
    with open(source) as text:
        body = text.read()
    declaration = re.search(r"^\s*output\s+(\[\d+:\d+\])\s+scan_out\s*;", body, re.M)
    if not declaration:
        raise ValueError(f"no scan_out bus in {source}")
    body, count = re.subn(r"\bscan_out\[", "scan_chain_out[", body)
    if count == 0:
        raise ValueError(f"nothing drives scan_out in {source}")
    width = declaration.group(1)
    body = (body[:declaration.end()] + f"\n wire {width} scan_chain_out;" + body[declaration.end():])
    body = re.sub(r"^endmodule", " assign scan_out = '0;\nendmodule", body, count=1, flags=re.M)
    target = os.path.join(folder, "amo_bench.v")
    with open(target, "w") as out:
        out.write(body)
    return target
