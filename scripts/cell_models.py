# ==================================================================
# cell_models.py : run-time ASAP7 cell models for gate simulation
# ==================================================================

import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+)(.*?)^\s*end\1\b", re.S | re.M)
CELL_NAME = re.compile(r"_ASAP7_75t_R\b")
REGISTER_OUTPUT = re.compile(r"\bbuf\s*\(\s*(QN?)\s*,")
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    kit_files = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not kit_files:
        fail(f"no ASAP7 cell models in {folder}")
    return folder, kit_files


def own_modules(model_files):
    names = set()
    for path in model_files:
        names.update(MODULE_NAME.findall(Path(path).read_text()))
    return names


def write_cell_models(target, q_delay_ns, skip=()):
    """Write every kit cell in the R, L and SL flavours to one file.

    The kit has RVT models only, so the L and SL modules are renamed copies.
    Register outputs get a delay of q_delay_ns, because a zero-delay Q races
    the clock of a register behind a clock gate or a clock buffer.
    """
    folder, kit_files = kit_folder()
    primitives = {}
    modules = []
    for path in kit_files + [folder / "empty.v"]:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules.append((name, match.group(0)))
    if not modules or "altos_dff" not in primitives:
        fail(f"kit models in {folder} could not be read")

    lines = ["`timescale 1ns/1ps", "", *primitives.values(), ""]
    written = 0
    for name, text in modules:
        if q_delay_ns and re.match(r"(DFF|SDF|DHL|DLL)", name):
            text = REGISTER_OUTPUT.sub(rf"buf #({q_delay_ns}) (\1,", text)
        for flavour in FLAVOURS:
            flavoured = CELL_NAME.sub(f"_ASAP7_75t_{flavour}", text)
            if CELL_NAME.sub(f"_ASAP7_75t_{flavour}", name) in skip:
                continue
            lines.append(flavoured)
            written += 1
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("\n".join(lines) + "\n")
    return written


def used_cells(netlist_text):
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\\?\S", netlist_text, re.M))
