# ==================================================================
# netlist.py : flat Verilog netlist reader and tool runner
# ==================================================================

import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def run(command, log, timeout, cwd=None):
    """Run a tool with its output in log. A crash or a time-out fails."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(map(str, command[:2]))} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{' '.join(map(str, command[:2]))} exited with {result.returncode}, see {log}")


def write_verilog(odb, target, log, timeout=900):
    """Write the netlist of a database without power pins."""
    target = Path(target)
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\n")
    run(["nice", "-n", "10", "openroad", "-no_splash", "-exit", str(script)], log, timeout)
    if not target.is_file() or target.stat().st_size == 0:
        fail(f"openroad wrote no netlist from {odb}")


def read_netlist(path):
    """Return the ports, the instances and the assigns of a flat netlist."""
    text = Path(path).read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path} is not a flat netlist of one module")
    ports = {}
    for direction, width, name in PORT.findall(text):
        bits = 1
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            bits = abs(high - low) + 1
        ports[name] = (direction, bits)
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        instances[plain(name)] = (cell, pins)
    assigns = [(plain(left), plain(right)) for left, right in ASSIGN.findall(text)]
    if not instances:
        fail(f"no instance read from {path}")
    return ports, instances, assigns
