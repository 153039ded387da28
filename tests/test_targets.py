"""Target scripts on good and bad inputs"""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

PROJECT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"


# Power reports as the sign-off command writes them
def write_report(folder, run, power_mw=None, macro_mw=None):
    folder.mkdir(parents=True, exist_ok=True)
    figures = {}
    status = "error"
    if power_mw is not None:
        figures = {"power_mw": power_mw, "macro_power_mw": macro_mw, "workload_ns": 4000.0}
        status = "pass"
    items = [{"name": "total", "status": status, "text": f"{power_mw} mW on the run {run}, mode func, corner SS"}]
    report = {"verdict": "PARTIAL", "figures": figures,
              "checks": {"power": {"status": status, "items": items, "figures": figures, "notes": []}}}
    (folder / "report.json").write_text(json.dumps(report))


# Pin activity of the half-load run, as the sign-off power check writes it
FRONT_QN = "u_gate_ctrl.front_en$_SDFF_PN1_.QN"


def write_activity(folder, pins):
    path = folder / "half" / "activity" / "activity.tcl"
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = ['set "::so::activity(u_gate_ctrl.front_en$_SDFF_PN1_.CLK)" {2e+09 0.5}',
             'set "::so::activity(u_gate_ctrl.front_en$_SDFF_PN1_.D)" {419595 0.965383}']
    lines = [line.replace("$", "\\$") for line in lines]
    for pin, value in pins.items():
        quoted = re.sub(r'([\\"$\[\]{}])', r"\\\1", f"::so::activity({pin})")
        lines.append(f'set "{quoted}" {{{value}}}')
    lines.append("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {}")
    path.write_text("\n".join(lines) + "\n")


def power_targets(out, *options):
    command = [sys.executable, str(PROJECT / "scripts" / "power_targets.py"), "--reports-only", "--out", str(out), *options]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture
def reports(tmp_path):
    write_report(tmp_path / "workload", "test=workload", 100.0, 40.0)
    write_report(tmp_path / "idle", "test=idle", 46.0, 40.0)
    write_report(tmp_path / "half", "test=half", 70.0, 40.0)
    write_activity(tmp_path, {FRONT_QN: "524494 0.0345641"})
    return tmp_path


def test_power_passes_within_the_limits(reports):
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode == 0
    assert "ok    idle_power_pct 10.00" in result.stdout
    assert "ok    half_load_power_pct 50.00" in result.stdout


def test_power_fails_over_the_idle_limit(reports):
    write_report(reports / "idle", "test=idle", 50.0, 40.0)
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode != 0
    assert "FAIL  idle_power_pct 16.67" in result.stdout


def test_power_fails_without_a_report(reports):
    shutil.rmtree(reports / "half")
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode != 0
    assert "half: no report" in result.stdout


def test_power_fails_without_a_power_figure(reports):
    write_report(reports / "workload", "test=workload")
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode != 0
    assert "workload: the power check gave no figure" in result.stdout


def test_power_fails_on_the_report_of_another_run(reports):
    write_report(reports / "idle", "test=workload", 46.0, 40.0)
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode != 0
    assert "is not a power report of the run test=idle" in result.stdout


def test_power_reads_the_front_gate_from_qn(reports):
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode == 0
    assert "figure front_gate_open_half_pct 96.54: u_gate_ctrl.front_en$_SDFF_PN1_ QN at 1 for 3.46%" in result.stdout


def test_power_reads_the_front_gate_from_q(reports):
    write_activity(reports, {"u_gate_ctrl.front_en_reg.Q": "100000 0.5125"})
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode == 0
    assert "figure front_gate_open_half_pct 51.25: u_gate_ctrl.front_en_reg Q" in result.stdout


def test_power_fails_without_an_activity_file(reports):
    shutil.rmtree(reports / "half" / "activity")
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode != 0
    assert "half: no activity file" in result.stdout


def test_power_fails_without_the_front_gate_enable(reports):
    write_activity(reports, {"u_gate_ctrl.port_en$_SDFF_PN1_.QN": "0 1", "u_gate_ctrl.front_enable_q.QN": "0 1"})
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode != 0
    assert "half: 0 front-end gate enable registers" in result.stdout


def test_power_fails_on_two_front_gate_enables(reports):
    write_activity(reports, {FRONT_QN: "524494 0.0345641", "u_gate_ctrl.front_en$_SDFF_PN1__1.QN": "0 1"})
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode != 0
    assert "half: 2 front-end gate enable registers" in result.stdout


@pytest.mark.parametrize("value", ["524494", "524494 high", "524494 1.5"])
def test_power_fails_on_an_unreadable_front_gate_activity(reports, value):
    write_activity(reports, {FRONT_QN: value})
    result = power_targets(reports)
    print(result.stdout)
    assert result.returncode != 0
    assert "half: activity of u_gate_ctrl.front_en$_SDFF_PN1_.QN unreadable" in result.stdout


def test_power_compares_with_the_whole_workload(reports):
    write_report(reports / "workload_all", "test=workload", 80.0, 40.0)
    report = json.loads((reports / "workload_all" / "report.json").read_text())
    report["figures"]["workload_ns"] = 22109.0
    (reports / "workload_all" / "report.json").write_text(json.dumps(report))
    result = power_targets(reports, "--whole-workload")
    print(result.stdout)
    assert result.returncode == 0
    lines = {line[:20].strip(): line[20:].split() for line in result.stdout.splitlines()}
    assert lines["full-load window"] == ["60.000", "10.00", "50.00"]
    assert lines["whole workload"] == ["40.000", "15.00", "75.00"]


def test_power_fails_without_the_whole_workload_report(reports):
    result = power_targets(reports, "--whole-workload")
    print(result.stdout)
    assert result.returncode != 0
    assert "workload_all: no report" in result.stdout


def test_power_fails_on_a_whole_workload_report_of_the_full_load_window(reports):
    write_report(reports / "workload_all", "test=workload", 80.0, 40.0)
    result = power_targets(reports, "--whole-workload")
    print(result.stdout)
    assert result.returncode != 0
    assert "workload_all: its window of 4000 ns is the full-load window's" in result.stdout


# Clock targets on a design of three or fifteen cells
needs_openroad = pytest.mark.skipif(shutil.which("openroad") is None or not PLATFORM.is_dir(),
                                    reason="needs openroad and the ASAP7 platform")


def clock_targets(tmp_path, free):
    database = tmp_path / "tiny.odb"
    build = ["openroad", "-python", "-exit", str(PROJECT / "tests" / "targets_design.py"), str(PLATFORM), str(database)]
    subprocess.run(build + (["--free"] if free else []), check=True, capture_output=True)
    libs = PLATFORM / "lib" / "NLDM"
    (tmp_path / "vars.tcl").write_text(
        f'set env(WC_NLDM_LIB_FILES) "{libs}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz {libs}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"\n'
        f'set env(BC_NLDM_LIB_FILES) "{libs}/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz {libs}/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"\n'
        'set env(ADDITIONAL_LIBS) ""\n'
        f'set env(SET_RC_TCL) "{PLATFORM}/setRC.tcl"\n')
    (tmp_path / "tiny.sdc").write_text("create_clock -name core_clk -period 1000 [get_ports core_clk]\n")
    command = ["openroad", "-python", "-exit", "-threads", "1", str(PROJECT / "scripts" / "clock_targets.py"),
               "--odb", str(database), "--sdc", str(tmp_path / "tiny.sdc"), "--orfs-vars", str(tmp_path / "vars.tcl"),
               "--estimate", "--work", str(tmp_path), "--threads", "1"]
    return subprocess.run(command, capture_output=True, text=True)


@needs_openroad
def test_clock_fails_without_a_database(tmp_path):
    command = ["openroad", "-python", "-exit", str(PROJECT / "scripts" / "clock_targets.py"), "--odb", str(tmp_path / "none.odb"),
               "--estimate", "--work", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode != 0
    assert "cannot run: no file" in result.stdout


@needs_openroad
def test_clock_passes_on_a_gated_design(tmp_path):
    result = clock_targets(tmp_path, free=False)
    print(result.stdout)
    assert result.returncode == 0
    assert "ok    gated_flop_pct 100.00" in result.stdout
    assert "ok    clock_skew_slow_ps" in result.stdout


@needs_openroad
def test_clock_fails_on_a_free_running_late_flip_flop(tmp_path):
    result = clock_targets(tmp_path, free=True)
    print(result.stdout)
    assert result.returncode != 0
    assert "FAIL  gated_flop_pct 50.00" in result.stdout
    assert "FAIL  clock_skew_slow_ps" in result.stdout
    assert "latest sink u_right.q/CLK" in result.stdout


# Per-instance power tables as the sign-off power check writes them
def write_instances(folder, run, rows, header="instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"):
    table = folder / run / "power" / "instances.tsv"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text(header + "\n" + "".join(f"{name}\t{cell}\t0\t0\t0\t{watts}\n" for name, cell, watts in rows))


def power_groups(folder, *runs):
    command = [sys.executable, str(PROJECT / "scripts" / "power_groups.py"), "--power", str(folder), *runs]
    return subprocess.run(command, capture_output=True, text=True)


def test_power_groups_sums_by_group(tmp_path):
    write_instances(tmp_path, "workload", [
        ("clock_pad_0_1", "BUFx4_ASAP7_75t_SL", 2e-3),
        ("clkload3", "INVx2_ASAP7_75t_R", 1e-3),
        ("u_issue0.gate\\[1\\]", "ICGx1_ASAP7_75t_L", 5e-4),
        ("u_issue1.word\\[3\\]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 2.5e-4),
        ("u_issue1.word\\[4\\]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 2.5e-4),
        ("u_btc.u_even.g_256x128.u_mem", "fakeram_256x128", 4e-3),
    ])
    result = power_groups(tmp_path, "workload")
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    lines = {line[:44].strip(): line[44:].split() for line in result.stdout.splitlines()}
    assert lines["clock: delay pads"] == ["2.000"]
    assert lines["clock: dummy loads"] == ["1.000"]
    assert lines["clock: gates"] == ["0.500"]
    assert lines["u_issue1"] == ["0.500"]
    assert lines["standard cells"] == ["4.000"]


def test_power_groups_fails_without_a_table(tmp_path):
    result = power_groups(tmp_path, "workload")
    assert result.returncode != 0
    assert "no table" in result.stderr


def test_power_groups_fails_on_a_table_without_its_columns(tmp_path):
    write_instances(tmp_path, "workload", [("a", "INVx1_ASAP7_75t_R", 1e-3)], header="instance\tcell\tpower")
    result = power_groups(tmp_path, "workload")
    assert result.returncode != 0
    assert "lacks the columns" in result.stderr
