# ==================================================================
# test_own_checks.py : each own check fails on a bad input
# ==================================================================

import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import small_blocks  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
FAULTS = ROOT / "tests" / "faults"
PLATFORM = Path(os.environ.get("FAULT_PLATFORM", ROOT / "build/platform/asap7"))
PLACED_ODB = Path(os.environ.get("FAULT_PLACED_ODB", ROOT / "build/flow/results/asap7/agg/base/3_place.odb"))
OUTLINE = Path(os.environ.get("FAULT_OUTLINE", ROOT / "build/flow/objects/asap7/agg/base/outline.mk"))
OPENROAD = ["nice", "-n", "10", "openroad", "-no_splash", "-exit"]
PYTHON = [sys.executable]


# ------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------

def run(command, **env):
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                            env={**os.environ, **env}, timeout=900)
    return result.returncode, result.stdout + result.stderr


def passes(command, **env):
    code, output = run(command, **env)
    assert code == 0 and "PASS" in output, f"the check fails on a good input (exit {code}):\n{output[-3000:]}"
    return output


def fails(check, command, *says, **env):
    """The check exits non-zero, with a FAIL line holding each of says."""
    code, output = run(command, **env)
    assert code != 0, f"the check passes on a bad input:\n{output[-3000:]}"
    found = []
    for text in says:
        lines = [line.strip() for line in output.splitlines() if "FAIL" in line and text in line]
        assert lines, f"exit {code}, but no FAIL line says '{text}':\n{output[-3000:]}"
        print(f"\n{check}: {lines[0]}", end="")
        found.append(lines[0])
    return found, output


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def build_odb(netlist, work, extra_lef=None):
    """Link a small netlist on the kit's LEF and write its database."""
    work.mkdir(parents=True, exist_ok=True)
    (work / "block.v").write_text(netlist)
    lefs = sorted((PLATFORM / "lef").glob("asap7_tech_*.lef")) + \
        sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_[RS]*_1x_*.lef"))
    assert len(lefs) == 4, f"technology, R, SL and SRAM LEF expected in {PLATFORM / 'lef'}, found {lefs}"
    if extra_lef:
        (work / "extra.lef").write_text(extra_lef)
        lefs.append(work / "extra.lef")
    script = [f"read_lef {lef}" for lef in lefs]
    script += [f"read_verilog {work / 'block.v'}", "link_design agg_top", f"write_db {work / 'block.odb'}"]
    (work / "block.tcl").write_text("\n".join(script) + "\n")
    code, output = run(OPENROAD + [work / "block.tcl"])
    assert code == 0 and (work / "block.odb").is_file(), output[-3000:]
    return work / "block.odb"


def slack_report(path, stage, slow_ps):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("slvt_percent             4.7\n\n"
                    "stage          corner   setup_wns_ps setup_tns_ps  hold_wns_ps\n"
                    f"{stage:<14s} slow     {slow_ps:12.1f}          0.0         14.0\n"
                    f"{stage:<14s} fast     {slow_ps + 150:12.1f}          0.0          5.0\n")


def stage_margins():
    """Figure of each stage in the project's margin table."""
    margins = {}
    for line in (ROOT / "flow/stage_margins.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 3 and not line.startswith(("#", "stage\t")):
            margins[fields[0]] = float(fields[1])
    return margins


def stage_reports(work):
    """Stage reports and the placement metric, each stage 5 ps above its margin."""
    margins = stage_margins()
    reports, logs = work / "reports", work / "logs"
    slack_report(reports / "4_cts_agg.rpt", "cts", margins["clock_tree"] + 5)
    slack_report(reports / "5_1_grt_agg.rpt", "grt", margins["global_route"] + 5)
    slack_report(reports / "6_final_agg.rpt", "final", margins["detailed_route"] + 5)
    logs.mkdir(parents=True, exist_ok=True)
    (logs / "3_5_place_dp.json").write_text(json.dumps({"detailedplace__timing__setup__ws": margins["placement"] + 5}))
    return reports, logs


# ------------------------------------------------------------------
# scan_shift
# ------------------------------------------------------------------

def test_scan_shift(tmp_path):
    report = tmp_path / "scan_chains.txt"
    report.write_text(small_blocks.chains_report())
    good = build_odb(small_blocks.scan_block(), tmp_path / "good")
    check = PYTHON + ["scripts/scan_shift_sim.py", "--chains-report", report]
    passes(check + ["--odb", good, "--work", tmp_path / "good_work"])

    bad = build_odb(small_blocks.scan_block(held_flop=(6, 1)), tmp_path / "bad")
    fails("scan_shift", check + ["--odb", bad, "--work", tmp_path / "bad_work"], "1 of 16 chains did not shift")


def test_scan_shift_missing_input(tmp_path):
    good = build_odb(small_blocks.scan_block(), tmp_path / "good")
    check = PYTHON + ["scripts/scan_shift_sim.py", "--work", tmp_path / "work"]
    (tmp_path / "empty.txt").write_text("")
    fails("scan_shift", check + ["--odb", tmp_path / "none.odb"], "no database")
    fails("scan_shift", check + ["--odb", good, "--chains-report", tmp_path / "none.txt"], "no chains report")
    fails("scan_shift", check + ["--odb", good, "--chains-report", tmp_path / "empty.txt"], "lists chains []")


# ------------------------------------------------------------------
# reset_xsim
# ------------------------------------------------------------------

def test_reset_xsim(tmp_path):
    (tmp_path / "good.v").write_text(small_blocks.reset_block())
    (tmp_path / "bad.v").write_text(small_blocks.reset_block(unreset_valid=True))
    check = PYTHON + ["scripts/reset_xsim.py"]
    passes(check + ["--netlist", tmp_path / "good.v", "--work", tmp_path / "good"])
    fails("reset_xsim", check + ["--netlist", tmp_path / "bad.v", "--work", tmp_path / "bad"],
          "unknown after reset: m_axis_tvalid")


def test_reset_xsim_missing_input(tmp_path):
    netlist = small_blocks.reset_block()
    (tmp_path / "no_tlast.v").write_text(re.sub(r"^\s*output m_axis_tlast;\n", "", netlist, flags=re.M))
    check = PYTHON + ["scripts/reset_xsim.py", "--work", tmp_path / "work"]
    fails("reset_xsim", check + ["--netlist", tmp_path / "none.v"], "no netlist")
    fails("reset_xsim", check + ["--netlist", tmp_path / "no_tlast.v"], "has no output m_axis_tlast")


# ------------------------------------------------------------------
# rc_correlation
# ------------------------------------------------------------------

def routed_block(path, *layers):
    code, output = run(OPENROAD + ["-python", FAULTS / "routed_block.py",
                                   next((PLATFORM / "lef").glob("asap7_tech_*.lef")), path, *layers])
    assert code == 0 and path.is_file(), output[-3000:]
    return path


def layer_tables(folder, figures):
    """A layer table and a set_layer_rc file with figures for M2 to M7."""
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for line in (ROOT / "flow/tech/layer_rc.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in figures:
            fields[2:4] = [f"{value:.6g}" for value in figures[fields[0]]]
        rows.append("\t".join(fields))
    (folder / "layer_rc.tsv").write_text("\n".join(rows) + "\n")
    (folder / "setRC.tcl").write_text("".join(
        f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n"
        for layer, (resistance, capacitance) in figures.items()))
    return ["--layer-rc", folder / "layer_rc.tsv", "--set-rc", folder / "setRC.tcl"]


def test_rc_correlation(tmp_path):
    odb = routed_block(tmp_path / "routed.odb")
    check = PYTHON + ["scripts/rc_correlation.py", "--odb", odb, "--rules", PLATFORM / "rcx_patterns.rules",
                      "--work", tmp_path / "work"]

    # The flow's figures do not fit this block's sparse wires, so the
    # good table takes OpenRCX's own figures from a first run.
    project = {}
    for line in (ROOT / "flow/tech/layer_rc.tsv").read_text().splitlines():
        fields = line.split("\t")
        if re.fullmatch(r"M[2-7]", fields[0]):
            project[fields[0]] = (float(fields[2]), float(fields[3]))
    _, output = run(check + layer_tables(tmp_path / "project", project))
    extracted = {}
    for found in re.finditer(r"^(M[2-7])\s+\d+\s+\S+\s+(\S+)\s+\S+%\s+\S+\s+(\S+)\s+\S+%$", output, re.M):
        extracted[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    assert len(extracted) == 6, f"no OpenRCX figures read from the first run:\n{output[-3000:]}"
    passes(check + layer_tables(tmp_path / "extracted", extracted))

    # M5 capacitance 20% under extraction
    low = dict(extracted, M5=(extracted["M5"][0], 0.8 * extracted["M5"][1]))
    (line,), _ = fails("rc_correlation", check + layer_tables(tmp_path / "low", low), "M5 C off by")
    assert re.fullmatch(r"FAIL: M5 C off by \+2[45]\.\d%", line), line


def test_rc_correlation_missing_input(tmp_path):
    odb = routed_block(tmp_path / "no_m7.odb", "M2", "M3", "M4", "M5", "M6")
    check = PYTHON + ["scripts/rc_correlation.py", "--work", tmp_path / "work"]
    rules = ["--rules", PLATFORM / "rcx_patterns.rules", "--set-rc", PLATFORM / "setRC.tcl"]
    fails("rc_correlation", check + ["--odb", odb, "--rules", tmp_path / "none.rules"], "no file")
    fails("rc_correlation", check + ["--odb", odb] + rules, "M7 has 0 nets")


# ------------------------------------------------------------------
# wns_correlation
# ------------------------------------------------------------------

def signoff_report(path, slack_ns):
    figures = {} if slack_ns is None else {"setup_slack_func_SS_ns": slack_ns, "setup_slack_ns": slack_ns}
    path.write_text(json.dumps({"verdict": "SIGNOFF FAIL", "figures": figures, "checks": {}}))
    return path


def test_wns_correlation(tmp_path):
    reports, logs = stage_reports(tmp_path)
    signoff = signoff_report(tmp_path / "report.json", 0.009177)
    check = PYTHON + ["scripts/wns_correlation.py", "--reports", reports, "--logs", logs, "--signoff", signoff]
    passes(check)
    slack_report(reports / "5_1_grt_agg.rpt", "grt", 60.0)
    fails("wns_correlation", check, "global-route setup slack is +50.8 ps from sign-off's")


def test_wns_correlation_missing_input(tmp_path):
    reports, logs = stage_reports(tmp_path)
    signoff = signoff_report(tmp_path / "report.json", 0.009177)
    check = PYTHON + ["scripts/wns_correlation.py", "--reports", reports, "--logs", logs]
    fails("wns_correlation", check + ["--signoff", tmp_path / "none.json"], "no sign-off report")
    fails("wns_correlation", check + ["--signoff", signoff_report(tmp_path / "bare.json", None)],
          "gives no setup_slack_ns")
    (reports / "5_1_grt_agg.rpt").write_text("stage          corner   setup_wns_ps setup_tns_ps  hold_wns_ps\n")
    fails("wns_correlation", check + ["--signoff", signoff], "has no corner")
    (reports / "5_1_grt_agg.rpt").unlink()
    fails("wns_correlation", check + ["--signoff", signoff], "no stage report")


# ------------------------------------------------------------------
# stage_margins
# ------------------------------------------------------------------

def test_stage_margins(tmp_path):
    reports, logs = stage_reports(tmp_path)
    check = PYTHON + ["scripts/check_stage_margins.py", "--reports", reports, "--logs", logs]
    passes(check)
    slack_report(reports / "6_final_agg.rpt", "final", 5.0)
    fails("stage_margins", check, "below the stage margin: detailed_route 5.0 ps")


def test_stage_margins_missing_input(tmp_path):
    reports, logs = stage_reports(tmp_path)
    check = PYTHON + ["scripts/check_stage_margins.py", "--reports", reports, "--logs", logs]
    fails("stage_margins", check + ["--table", tmp_path / "none.tsv"], "no margin table")
    (logs / "3_5_place_dp.json").write_text("{}")
    (reports / "6_final_agg.rpt").write_text("stage          corner   setup_wns_ps setup_tns_ps  hold_wns_ps\n")
    fails("stage_margins", check, "placement unread, detailed_route unread")

    # a metric left undefined, and a table without its slow corner row
    (logs / "3_5_place_dp.json").write_text(json.dumps({"detailedplace__timing__setup__ws": "N/A"}))
    slack_report(reports / "4_cts_agg.rpt", "cts", stage_margins()["clock_tree"] + 5)
    text = (reports / "4_cts_agg.rpt").read_text()
    (reports / "4_cts_agg.rpt").write_text(re.sub(r"^cts\s+slow .*\n", "", text, flags=re.M))
    _, output = fails("stage_margins", check, "placement unread, clock_tree unread, detailed_route unread")
    assert "not a number" in output and "has no slow corner" in output, output


# ------------------------------------------------------------------
# slvt_share
# ------------------------------------------------------------------

def test_slvt_share(tmp_path):
    check = OPENROAD + [ROOT / "scripts/check_slvt.tcl"]
    passes(check, CHECK_ODB=str(build_odb(small_blocks.vt_block(2), tmp_path / "good")))
    fails("slvt_share", check, "SLVT share 40.0% is over 32%",
          CHECK_ODB=str(build_odb(small_blocks.vt_block(4), tmp_path / "bad")))


def test_slvt_share_missing_input(tmp_path):
    check = OPENROAD + [ROOT / "scripts/check_slvt.tcl"]
    fails("slvt_share", check, "no database", CHECK_ODB=str(tmp_path / "none.odb"))
    fails("slvt_share", check, "holds no logic cell",
          CHECK_ODB=str(build_odb(small_blocks.vt_block(0, 0), tmp_path / "empty")))

    # a buffer of a flavour the kit does not have, which would count as not SLVT
    master = "BUFx2_ASAP7_75t_UL"
    odb = build_odb(small_blocks.vt_block(3, last_master=master), tmp_path / "unknown", small_blocks.buffer_lef(master))
    fails("slvt_share", check, f"no threshold flavour in the names of {master}", CHECK_ODB=str(odb))


# ------------------------------------------------------------------
# hold_buffers
# ------------------------------------------------------------------

def test_hold_buffers(tmp_path):
    sram_lef = (PLATFORM / "lef/fakeram_256x128.lef").read_text()
    check = OPENROAD + ["-python", "scripts/hold_buffers.py", "--fail-at-sram"]
    output = passes(check + ["--odb", build_odb(small_blocks.hold_block(), tmp_path / "good", sram_lef)])
    assert "sram 0, functional 1, port 0, shift 1" in output, output[-3000:]

    # a hold buffer in front of a gate whose cone ends at the SRAM
    bad = build_odb(small_blocks.hold_block(sram_cone=True), tmp_path / "bad", sram_lef)
    _, output = fails("hold_buffers", check + ["--odb", bad], "1 hold buffer at an SRAM input")
    assert "hold_buffers_chain_at_macro 0" in output, output[-3000:]


def test_hold_buffers_missing_input(tmp_path):
    check = OPENROAD + ["-python", "scripts/hold_buffers.py", "--fail-at-sram"]
    fails("hold_buffers", check + ["--odb", tmp_path / "none.odb"], "no database")
    fails("hold_buffers", check + ["--odb", build_odb(small_blocks.vt_block(2), tmp_path / "no_hold")],
          "no cell named hold*")


# ------------------------------------------------------------------
# m7_reservation, on the placed database
# ------------------------------------------------------------------

def test_m7_reservation(tmp_path):
    check = OPENROAD + ["-python", "scripts/check_m7_reservation.py"]
    passes(check + [PLACED_ODB])
    code, output = run(OPENROAD + ["-python", FAULTS / "m7_on_reserved_track.py", PLACED_ODB, tmp_path / "moved.odb"])
    assert code == 0, output[-3000:]
    fails("m7_reservation", check + [tmp_path / "moved.odb"], "M7 shapes on reserved tracks")


def test_m7_reservation_missing_input(tmp_path):
    check = OPENROAD + ["-python", "scripts/check_m7_reservation.py"]
    fails("m7_reservation", check + [tmp_path / "none.odb"], "no database")
    fails("m7_reservation", check + [build_odb(small_blocks.vt_block(2), tmp_path / "no_grid")], "no M7 shape found")


# ------------------------------------------------------------------
# floorplan and scan, on the placed database
# ------------------------------------------------------------------

def floorplan_check(odb, outline=OUTLINE, reservation=PLATFORM / "m7_reservation.tcl"):
    return OPENROAD + ["-python", "scripts/check_floorplan.py", "--odb", odb, "--config", "flow/config.mk",
                       "--outline", outline, "--reservation", reservation]


def test_floorplan(tmp_path):
    passes(floorplan_check(PLACED_ODB))
    code, output = run(OPENROAD + ["-python", FAULTS / "unknown_cell_on_scan_trace.py", PLACED_ODB,
                                   tmp_path / "unknown.odb"])
    assert code == 0, output[-3000:]
    fails("floorplan", floorplan_check(tmp_path / "unknown.odb"),
          "cannot classify HB5xp67_ASAP7_75t_R", "cannot classify DLYx1_ASAP7_75t_R")


def test_floorplan_missing_input(tmp_path):
    (tmp_path / "outline.mk").write_text("# outline of another design\n")
    fails("floorplan", floorplan_check(PLACED_ODB, tmp_path / "none.mk"), "missing")
    fails("floorplan", floorplan_check(PLACED_ODB, tmp_path / "outline.mk"), "outline.mk holds no measured area")
    (tmp_path / "reservation.tcl").write_text("set ::m7_reservation(layer) M7\n")
    fails("floorplan", floorplan_check(PLACED_ODB, reservation=tmp_path / "reservation.tcl"),
          "sets no offset, phase, pitch, period")


# ------------------------------------------------------------------
# Restitch guard
# ------------------------------------------------------------------

def test_restitch_port_name_guard(tmp_path):
    assert PLACED_ODB.is_file(), f"no placed database {PLACED_ODB}"
    found, output = fails("restitch_guard", OPENROAD + [FAULTS / "restitch_port_name.tcl"],
                          "nets still carry a port's name", FAULT_ODB=PLACED_ODB)
    assert "guard passes on the placed database" in output, output[-3000:]


# ------------------------------------------------------------------
# Free space before a CI run (scripts/free_space.sh, called by .ci/run)
# ------------------------------------------------------------------

def test_free_space(tmp_path):
    passes(["scripts/free_space.sh", tmp_path, "0"])
    # 1,000,000,000 MB (1 EB) is more than any disk that this project runs on
    fails("free_space", ["scripts/free_space.sh", tmp_path, "1000000000"], "MB needed")
    fails("free_space", ["scripts/free_space.sh", tmp_path, "3GB"], "not a whole number")


def test_free_space_missing_input(tmp_path):
    fails("free_space", ["scripts/free_space.sh", tmp_path / "missing", "0"], "cannot read")
