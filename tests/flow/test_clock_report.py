import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "clock_report.py"
HEADER = "kind\tpin\tmaster\tregion\tclock\tcorner\tearly\tlate\tport"

# One sink or gate a line: kind, pin, region, clock, corner, late arrival.
MET = [
    ("root_gate", "u_root_gate.u_icg/CLK", "mux", "CORE_CLK", "slow", 2.0),
    ("root_gate", "u_root_gate.u_icg/CLK", "mux", "CORE_CLK", "fast", 1.0),
    ("gate", "u_correction_gate.u_icg/CLK", "u_root_gate.u_icg", "CORE_CLK", "slow", 50.0),
    ("gate", "u_correction_gate.u_icg/CLK", "u_root_gate.u_icg", "CORE_CLK", "fast", 30.0),
    ("register", "root_a/CLK", "u_root_gate.u_icg", "CORE_CLK", "slow", 250.0),
    ("register", "root_b/CLK", "u_root_gate.u_icg", "CORE_CLK", "slow", 244.0),
    ("register", "root_a/CLK", "u_root_gate.u_icg", "CORE_CLK", "fast", 150.0),
    ("sram", "buffer/rclk", "u_root_gate.u_icg", "CORE_CLK", "slow", 230.0),
    ("register", "correction_a/CLK", "u_correction_gate.u_icg", "CORE_CLK", "slow", 240.0),
    ("register", "correction_a/CLK", "u_correction_gate.u_icg", "CORE_CLK", "fast", 145.0),
    ("register", "cfg_a/CLK", "cfg_mux", "CFG_CLK", "slow", 100.0),
    ("register", "cfg_b/CLK", "cfg_mux", "CFG_CLK", "slow", 102.0),
    ("register", "cfg_a/CLK", "cfg_mux", "CFG_CLK", "fast", 60.0),
] + [
    ("register", f"lane{lane}_{name}/CLK", f"lane_mux{lane}", f"RX_LANE_CLK{lane}", corner, late)
    for lane in range(4)
    for corner, times in (("slow", (120.0, 122.0)), ("fast", (70.0, 72.0)))
    for name, late in zip("ab", times)
]


def run(rows, tmp_path):
    table = tmp_path / "arrivals.tsv"
    lines = [HEADER] + [f"{kind}\t{pin}\tcell\t{region}\t{clock}\t{corner}\t{late - 10:.1f}\t{late:.1f}\t0"
                        for kind, pin, region, clock, corner, late in rows]
    table.write_text("\n".join(lines) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(table)], capture_output=True, text=True)


def test_all_targets_met(tmp_path):
    result = run(MET, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "every clock target met" in result.stdout


def test_late_leaf_misses_the_insertion_cap(tmp_path):
    late_leaf = MET + [("register", "root_late/CLK", "u_root_gate.u_icg", "CORE_CLK", "slow", 300.0)]
    result = run(late_leaf, tmp_path)
    assert result.returncode == 1
    assert "CORE_CLK insertion from the top's pin, SS" in result.stdout
    assert "MISSED" in result.stdout


def test_wide_lane_misses_the_skew_limit(tmp_path):
    wide_lane = MET + [("register", "lane2_c/CLK", "lane_mux2", "RX_LANE_CLK2", "slow", 210.0)]
    result = run(wide_lane, tmp_path)
    assert result.returncode == 1
    assert "RX_LANE_CLK2 skew, SS" in result.stdout
