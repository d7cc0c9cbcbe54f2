#!/usr/bin/env python3
# ==================================================================
# check_handoff.py : hand-off views read back against the block
# ==================================================================
#
# Run: check_handoff.py --views build/handoff --libs-ss ... --libs-tt ... --libs-ff ...
#        --tech-lef TECH.lef --reservation m7_reservation.tcl [--only manifest,lef,sdc,liberty]

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

# Liberty arcs against the block's own timing, in ps
TOLERANCE_PS = 3.0

CORNERS = {"ss": "slow", "tt": "slow", "ff": "fast"}
LARGE_VIEWS = ("agg_top.gds", "agg_top.v", "agg_top_physical.v", "agg_top_slow.spef", "agg_top_fast.spef")
MODES = ("func", "shift")
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_load",
    "set_driving_cell", "set_input_transition", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_units",
}

failures = []


def fail(message):
    print(f"HANDOFF CHECK FAIL: {message}")
    failures.append(message)


def run_tool(command, script, work, name, timeout=1800):
    """Runs an OpenSTA or OpenROAD script and returns its output lines."""
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as file:
        file.write("if {[catch {\n" + script + "\n} error]} {\n"
                   "  puts \"SCRIPT ERROR: $error\"\n  exit 1\n}\nputs \"SCRIPT DONE\"\n")
    log = os.path.join(work, f"{name}.log")
    try:
        result = subprocess.run(command + [path], cwd=work, capture_output=True, text=True,
                                timeout=timeout, env=clean_environment())
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{name}: {error}")
        return None
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or "SCRIPT DONE" not in lines:
        errors = [line for line in lines if "ERROR" in line.upper()][:3]
        fail(f"{name}: the tool stopped (exit {result.returncode}), see {log}: {' | '.join(errors)}")
        return None
    return lines


def clean_environment():
    # Nothing of the project's flow settings may reach a session.
    return {key: value for key, value in os.environ.items()
            if not key.startswith(("AGG_", "DESIGN_", "PLATFORM", "FLOW_", "WORK_HOME"))}


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def sdc_commands(path):
    """Commands of an SDC file with continuation lines joined, comments left out."""
    commands = []
    pending = ""
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(pending + line)
            pending = ""
    if pending:
        commands.append(pending)
    return commands


# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------


def check_manifest(views):
    path = os.path.join(views, "MANIFEST.sha256")
    if not os.path.isfile(path):
        fail(f"manifest: no {path}")
        return
    listed = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not match:
                fail(f"manifest: line {number} is not 'SHA256  FILE'")
                continue
            digest, name = match.groups()
            listed.add(name)
            target = os.path.join(views, name)
            if not os.path.isfile(target):
                fail(f"manifest: {name} is missing")
                continue
            hasher = hashlib.sha256()
            with open(target, "rb") as view:
                for block in iter(lambda: view.read(1 << 20), b""):
                    hasher.update(block)
            if hasher.hexdigest() != digest:
                fail(f"manifest: {name} does not match its checksum")
    for name in LARGE_VIEWS:
        if name not in listed:
            fail(f"manifest: {name} is not listed")
    print(f"manifest: {len(listed)} views checked against their checksums")


# ------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------


def netlist_ports(path):
    """Port names of the netlist's module, buses expanded to bits."""
    ports = set()
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                name = match.group(5)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports.add(name)
            elif re.match(r"\s*(\S+)\s+(\S+)\s*\(", line) and ports:
                break
    return ports


def reservation(path):
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set ::m7_reservation\((\w+)\)\s+(\S+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    for key in ("layer", "offset", "pitch", "period", "phase"):
        if key not in values:
            raise ValueError(f"{path} sets no m7_reservation({key})")
    return values


def check_lef(views, tech_lef, reservation_file, work):
    script = f"""
read_lef {{{tech_lef}}}
read_lef {{{views}/agg_top.lef}}
set master [[ord::get_db] findMaster agg_top]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "SIZE $dbu [$master getWidth] [$master getHeight]"
foreach name {{M7 M9}} {{
  set layer [[ord::get_db_tech] findLayer $name]
  puts "LAYER $name [$layer getWidth] [$layer getSpacing]"
}}
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "PIN [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
"""
    lines = run_tool(["openroad", "-no_splash", "-exit"], script, work, "lef")
    if lines is None:
        return
    size, layers, pins, obstructions = None, {}, {}, {}
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = tuple(int(word) for word in words[1:])
        elif words[:1] == ["LAYER"]:
            layers[words[1]] = (int(words[2]), int(words[3]))
        elif words[:1] == ["PIN"]:
            pins.setdefault(words[1], []).append((words[2], words[3], *map(int, words[4:8])))
        elif words[:1] == ["OBS"]:
            obstructions.setdefault(words[1], []).append(tuple(map(int, words[2:6])))
    if size is None:
        fail("lef: no macro agg_top")
        return
    dbu, width, height = size

    # Pins against the netlist's ports
    ports = netlist_ports(os.path.join(views, "agg_top.v"))
    signal_pins = {name for name, shapes in pins.items() if shapes[0][0] == "SIGNAL"}
    if ports != signal_pins:
        fail(f"lef: signal pins and netlist ports differ: {sorted(ports ^ signal_pins)[:5]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(name, [])
        if not shapes:
            fail(f"lef: no supply pin {name}")
        elif any(shape[0] != use or shape[1] != "M9" for shape in shapes):
            fail(f"lef: {name} has shapes that are not {use} on M9")

    # Reserved M7 tracks open, the rest of M7 obstructed
    values = reservation(reservation_file)
    pitch = round(float(values["pitch"]) * dbu)
    first = round((float(values["offset"]) + int(values["phase"]) * float(values["pitch"])) * dbu)
    step = int(values["period"]) * pitch
    wire, spacing = layers[values["layer"]]
    reach = wire // 2 + spacing
    centres = list(range(first, width, step))
    m7 = sorted(obstructions.get(values["layer"], []))
    blocked = [centre for centre in centres
               if any(box[0] < centre + reach and box[2] > centre - reach for box in m7)]
    if blocked:
        fail(f"lef: {len(blocked)} reserved M7 tracks are obstructed, first at x = {blocked[0] / dbu:.3f} um")
    covered = 0
    for box in m7:
        if box[1] > 0 or box[3] < height:
            fail(f"lef: an M7 obstruction does not span the die height: {box}")
        covered += box[2] - box[0]
    open_width = sum(min(centre + reach, width) - max(centre - reach, 0) for centre in centres)
    if covered != width - open_width:
        fail(f"lef: M7 obstructions cover {covered / dbu:.3f} um of {(width - open_width) / dbu:.3f} um "
             "outside the reserved tracks")

    # M9 obstructed except the supply pins
    straps = [shape[2:] for name in ("VDD", "VSS") for shape in pins.get(name, [])]
    m9 = obstructions.get("M9", [])
    touching = [box for box in m9 for strap in straps
                if box[0] < strap[2] and box[2] > strap[0] and box[1] < strap[3] and box[3] > strap[1]]
    if touching:
        fail(f"lef: {len(touching)} M9 obstructions overlap a supply pin")
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in m9 + straps)
    if area != width * height:
        fail(f"lef: M9 obstructions and supply pins cover {area / width / height:.4f} of the die")
    print(f"lef: {len(signal_pins)} signal pins, {len(straps)} M9 supply straps, "
          f"{len(centres)} reserved M7 tracks open ({2 * reach / dbu:.3f} um each), {len(m7)} M7 obstructions")


# ------------------------------------------------------------------
# Standalone SDC
# ------------------------------------------------------------------


def read_libraries(libraries):
    return "\n".join(f"read_liberty {{{library}}}" for library in libraries)


def check_sdc(views, libraries, project_sdc, work):
    netlist = os.path.join(views, "agg_top.v")
    for mode in MODES:
        sdc = os.path.join(views, f"agg_{mode}.sdc")
        if not os.path.isfile(sdc):
            fail(f"sdc: no {sdc}")
            continue
        others = sorted({command.split()[0] for command in sdc_commands(sdc)} - SDC_COMMANDS)
        if others:
            fail(f"sdc: agg_{mode}.sdc holds commands other than constraints: {others}")
            continue

        # Read from an empty folder with the hand-off netlist and the kit's Liberty only
        empty = tempfile.mkdtemp(prefix=f"sdc_{mode}_", dir=work)
        setup = f"""
{read_libraries(libraries)}
read_verilog {{{netlist}}}
link_design agg_top
puts "SDC START"
read_sdc {{{sdc}}}
puts "SDC READ"
check_setup -verbose
puts "CHECK END"
"""
        lines = run_tool(["sta", "-no_splash", "-exit"], setup, empty, f"sdc_{mode}")
        if lines is None:
            continue
        read = lines[lines.index("SDC START") + 1:lines.index("SDC READ")]
        if any(re.search(r"warning|error", line, re.IGNORECASE) for line in read):
            fail(f"sdc: agg_{mode}.sdc reads with messages: {read[:3]}")
        standalone = lines[lines.index("SDC READ") + 1:lines.index("CHECK END")]

        # The project's mode SDC on the same netlist, for the same setup checks
        reference = f"""
{read_libraries(libraries)}
read_verilog {{{netlist}}}
link_design agg_top
set ::clock_tree_built 1
read_sdc {{{project_sdc[mode]}}}
puts "SDC READ"
check_setup -verbose
puts "CHECK END"
"""
        lines = run_tool(["sta", "-no_splash", "-exit"], reference, work, f"sdc_{mode}_project")
        if lines is None:
            continue
        project = lines[lines.index("SDC READ") + 1:lines.index("CHECK END")]
        if standalone != project:
            fail(f"sdc: check_setup gives {len(standalone)} lines on agg_{mode}.sdc and {len(project)} "
                 f"on the project's SDC: {sorted(set(standalone) ^ set(project))[:3]}")
        print(f"sdc: agg_{mode}.sdc reads alone, check_setup {len(standalone)} lines as for the project's SDC")


# ------------------------------------------------------------------
# Liberty models
# ------------------------------------------------------------------


def port_constraints(sdc, model):
    """The mode SDC for port timing: no drivers, port delays from the clock
    edge, and for the model no derates or internal pins."""
    commands, ports = [], {}
    for command in sdc_commands(sdc):
        words = command.split()
        if words[0] in ("set_driving_cell", "current_design"):
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            match = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", command)
            if not match:
                raise ValueError(f"unparsed port delay: {command}")
            ports[match.group(1)] = "input" if words[0] == "set_input_delay" else "output"
            command = re.sub(r"-reference_pin \[get_pins \{[^}]+\}\]\s*", "", command)
        if model and (words[0] == "set_timing_derate" or "get_pins" in command):
            continue
        commands.append(command)
    return "\n".join(commands) + "\n", ports


def wrapper(netlist, path):
    """A module with the block's ports that holds the Liberty model."""
    declarations, names = [], []
    with open(netlist) as file:
        for line in file:
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
            if match:
                declarations.append(f" {match.group(1)} {match.group(2) or ''}{match.group(3)};")
                names.append(match.group(3))
            elif declarations and re.match(r"\s*wire\b|\s*\S+\s+\S+\s*\(", line):
                break
    if not names:
        raise ValueError(f"no ports in {netlist}")
    connections = ",\n".join(f"  .{name}({name})" for name in names)
    with open(path, "w") as file:
        file.write(f"module agg_top_model ({', '.join(names)});\n" + "\n".join(declarations) + "\n"
                   f" agg_top model (\n{connections}\n );\nendmodule\n")


FIGURES = """
set_propagated_clock [all_clocks]
foreach name {ports} {
  set port [get_ports $name]
  foreach side {max_rise max_fall min_rise min_fall} {
    set slack [get_property $port slack_$side]
    puts "FIGURE $name $side $slack"
  }
}
"""


def check_liberty(views, libraries, work):
    netlist = os.path.join(views, "agg_top.v")
    func = os.path.join(views, "agg_func.sdc")
    classes = {("input", "max"): "input setup", ("input", "min"): "input hold",
               ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}
    for corner, spef_corner in CORNERS.items():
        model = os.path.join(views, f"agg_top_{corner}.lib")
        spef = os.path.join(views, f"agg_top_{spef_corner}.spef")
        if not os.path.isfile(model):
            fail(f"liberty: no {model}")
            continue
        figures = {}
        for view in ("block", "model"):
            constraints, ports = port_constraints(func, view == "model")
            sdc = os.path.join(work, f"ports_{corner}_{view}.sdc")
            with open(sdc, "w") as file:
                file.write(constraints)
            if view == "block":
                setup = f"""
{read_libraries(libraries[corner])}
read_verilog {{{netlist}}}
link_design agg_top
read_spef {{{spef}}}
"""
            else:
                wrapper(netlist, os.path.join(work, "agg_top_model.v"))
                early = model.replace(".lib", "_early.lib")
                setup = f"""
read_liberty -max {{{model}}}
read_liberty -min {{{early}}}
read_verilog {{{os.path.join(work, 'agg_top_model.v')}}}
link_design agg_top_model
"""
            script = setup + f"read_sdc {{{sdc}}}\n" + FIGURES.replace("{ports}", tcl_list(sorted(ports)))
            lines = run_tool(["sta", "-no_splash", "-exit", "-threads", "4"], script, work,
                             f"liberty_{corner}_{view}")
            if lines is None:
                break
            for line in lines:
                words = line.split()
                if words[:1] == ["FIGURE"]:
                    figures[(view, words[1], words[2])] = words[3]
        else:
            worst, misses = {}, {}
            for name, direction in sorted(ports.items()):
                for side in ("max_rise", "max_fall", "min_rise", "min_fall"):
                    block = figures.get(("block", name, side))
                    model_figure = figures.get(("model", name, side))
                    try:
                        difference = float(model_figure) - float(block)
                    except (TypeError, ValueError):
                        fail(f"liberty {corner}: {name} {side} slack unread (block {block}, model {model_figure})")
                        continue
                    if abs(difference) > 1e20:
                        continue
                    label = classes[(direction, side[:3])]
                    if abs(difference) > TOLERANCE_PS and name not in misses.get(label, []):
                        misses.setdefault(label, []).append(name)
                    if label not in worst or abs(difference) > abs(worst[label][0]):
                        worst[label] = (difference, f"{name} {side[4:]}", float(block))
            for label in classes.values():
                if label not in worst:
                    fail(f"liberty {corner}: no {label} arc compared")
                    continue
                difference, name, block = worst[label]
                verdict = "ok" if label not in misses else f"MISS on {len(misses[label])} ports"
                print(f"liberty {corner}: {label:24s} worst difference {difference:+7.2f} ps at {name} "
                      f"(block slack {block:.1f} ps) {verdict}")
                if label in misses:
                    fail(f"liberty {corner}: {label} differs by more than {TOLERANCE_PS} ps at "
                         f"{', '.join(misses[label])}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--libs-ss", nargs="+", required=True)
    parser.add_argument("--libs-tt", nargs="+", required=True)
    parser.add_argument("--libs-ff", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reservation", required=True)
    parser.add_argument("--func-sdc", required=True, help="the project's functional SDC")
    parser.add_argument("--shift-sdc", required=True, help="the project's shift SDC")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", default="manifest,lef,sdc,liberty")
    arguments = parser.parse_args()

    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    libraries = {"ss": arguments.libs_ss, "tt": arguments.libs_tt, "ff": arguments.libs_ff}
    parts = arguments.only.split(",")
    unknown = set(parts) - {"manifest", "lef", "sdc", "liberty"}
    if unknown:
        fail(f"unknown parts {sorted(unknown)}")
    try:
        if "manifest" in parts:
            check_manifest(views)
        if "lef" in parts:
            check_lef(views, os.path.abspath(arguments.tech_lef), os.path.abspath(arguments.reservation), work)
        if "sdc" in parts:
            project = {"func": os.path.abspath(arguments.func_sdc), "shift": os.path.abspath(arguments.shift_sdc)}
            check_sdc(views, libraries["ss"], project, work)
        if "liberty" in parts:
            check_liberty(views, libraries, work)
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot run: {error}")

    if failures:
        print(f"HANDOFF CHECK FAIL: {len(failures)} faults")
        sys.exit(1)
    print("HANDOFF CHECK PASS")


if __name__ == "__main__":
    main()
