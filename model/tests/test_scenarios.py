"""The command line on the scenario files in tests/cases."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def run_model(*arguments):
    return subprocess.run([sys.executable, "-m", "model", *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def frames_of(name):
    result = run_model(str(CASES / name), "--json")
    assert result.returncode == 0, result.stderr
    return json.loads(result.stdout)


def test_overlap_case():
    summary = frames_of("scenario_overlap.json")
    leaving = [(frame["port"], frame["frame_id"], frame["outcome"]) for frame in summary["frames"]]
    assert leaving == [(2, 1, "sent"), (3, 2, "sent")]


def test_late_frame_case():
    summary = frames_of("scenario_late_frame.json")
    leaving = [(frame["port"], frame["frame_id"], frame["entry"]) for frame in summary["frames"]]
    assert leaving == [(4, 2, 1), (4, 1, 0)]


def test_adjacent_windows_case():
    summary = frames_of("scenario_adjacent_windows.json")
    leaving = [(frame["source"], frame["outcome"]) for frame in summary["frames"]]
    assert leaving == [(1, "sent"), (2, "sent")]
    assert summary["frames"][1]["start_cycle"] - summary["frames"][0]["start_cycle"] > 10000
    assert summary["counters"][2]["rx_drops"] == 0


def test_text_report_lists_frames_and_counters():
    result = run_model(str(CASES / "scenario_overlap.json"))
    assert result.returncode == 0, result.stderr
    assert "start cycle" in result.stdout
    assert "rx_frames" in result.stdout


def test_bad_scenario_is_an_error(tmp_path):
    broken = tmp_path / "broken.json"
    broken.write_text(json.dumps({"until": 100, "events": [{"at": 1, "port": 0, "gremlin": {}}]}))
    result = run_model(str(broken))
    assert result.returncode == 1
    assert "unknown kind" in result.stderr
    missing = run_model(str(tmp_path / "absent.json"))
    assert missing.returncode == 1


def test_stranded_configuration_case():
    summary = frames_of("scenario_stranded_config.json")
    assert [(frame["port"], frame["length"], frame["outcome"]) for frame in summary["frames"]] == [
        (2, 1200, "sent")]
    assert summary["counters"][1] == {"rx_frames": 3, "rx_errors": 0, "rx_drops": 1,
                                      "tx_frames": 0, "tx_aborts": 0}


def test_wrap_case():
    summary = frames_of("scenario_wrap.json")
    (frame,) = summary["frames"]
    assert frame["local_time"] == (1 << 32) - 256 + 41
    assert frame["outcome"] == "sent"


def test_test_bit_case():
    summary = frames_of("scenario_test_bit.json")
    assert [(frame["port"], frame["source"], frame["outcome"]) for frame in summary["frames"]] == [
        (2, 1, "fcs abort")]
    assert summary["counters"][2]["tx_aborts"] == 1
    assert summary["counters"][1]["rx_errors"] == 1 and summary["counters"][1]["rx_frames"] == 1
    assert summary["counters"][3]["rx_errors"] == 1 and summary["counters"][3]["rx_frames"] == 0


def test_cut_before_start_case():
    summary = frames_of("scenario_cut_before_start.json")
    assert [(frame["port"], frame["source"], frame["outcome"]) for frame in summary["frames"]] == [
        (2, 3, "sent")]
    assert summary["counters"][1]["rx_drops"] == 1
    assert summary["counters"][2]["tx_aborts"] == 0
    assert summary["alarm"] == 0
