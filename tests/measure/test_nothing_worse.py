# ------------------------------------------------------------------
# test_nothing_worse.py  functional figures against base and rerun
# ------------------------------------------------------------------

import copy
import json
import pathlib

import pytest

# Run figures of the packet buffer's first base, as flow/run_figures.py wrote them.
BASE = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "measure" / "base.figures.json"
FUNC_VIEWS = ["func/FF", "func/SS", "func/TT"]
SLACKS = ["setup_wns_ns", "setup_tns_ns", "setup_violations", "hold_wns_ns", "hold_tns_ns", "hold_violations"]
COUNTS = ["router_violations", "drc_violations"]


def stock():
    return copy.deepcopy(json.loads(BASE.read_text()))


def place(data, name):
    """The dictionary holding a figure and its key, for 'func/SS setup_wns_ns' or 'drc_violations'."""
    if " " in name:
        view, figure = name.split(" ")
        return data["timing"][view], figure
    return data["figures"], name


def value_of(data, name):
    holder, key = place(data, name)
    return holder[key]


def set_value(data, name, value):
    holder, key = place(data, name)
    holder[key] = value


def remove(data, name):
    holder, key = place(data, name)
    del holder[key]


def judge(measure, tmp_path, base, rerun, candidate, *options):
    """Run the script on three figure files; the result and the verdict of each figure."""
    paths = []
    for label, data in (("base", base), ("rerun", rerun), ("candidate", candidate)):
        path = tmp_path / f"{label}.figures.json"
        path.write_text(json.dumps(data, indent=2) + "\n")
        paths.append(path)
    verdicts_path = tmp_path / "verdicts.json"
    result = measure("nothing_worse.py", *paths, "--json", verdicts_path, *options)
    verdicts = {}
    if verdicts_path.exists():
        written = json.loads(verdicts_path.read_text())
        verdicts = {row["figure"]: row["verdict"] for row in written["figures"]}
    return result, verdicts


def failing(verdicts):
    return {figure: verdict for figure, verdict in verdicts.items() if verdict != "pass"}


# ------------------------------------------------------------------
# Equal figures
# ------------------------------------------------------------------

def test_candidate_equal_to_base_passes(measure, tmp_path):
    result, verdicts = judge(measure, tmp_path, stock(), stock(), stock())
    assert result.code == 0, result
    assert "nothing_worse: PASS" in result.output
    expected = {f"{view} {figure}" for view in FUNC_VIEWS for figure in SLACKS} | set(COUNTS) | {"cell_area_um2"}
    assert set(verdicts) == expected
    assert not failing(verdicts)


def test_real_base_holds_every_judged_figure():
    data = stock()
    for view in FUNC_VIEWS:
        for figure in SLACKS:
            assert isinstance(data["timing"][view][figure], (int, float)), (view, figure)
    for figure in COUNTS + ["cell_area_um2"]:
        assert isinstance(data["figures"][figure], (int, float)), figure


# ------------------------------------------------------------------
# Noise band and direction of worse
# ------------------------------------------------------------------

# Each figure is given a base value, a band and the smallest step beyond it, with the
# sign of a worsening: slacks and TNS get worse downwards, counts upwards.
BANDED = [
    ("func/SS setup_wns_ns",     0.016348, 0.004, 0.001, -1),
    ("func/TT hold_wns_ns",      0.016028, 0.003, 0.001, -1),
    ("func/SS setup_tns_ns",     -0.5,     0.02,  0.001, -1),
    ("func/FF hold_tns_ns",      -0.25,    0.01,  0.001, -1),
    ("func/SS setup_violations", 10,       3,     1,     +1),
    ("func/TT hold_violations",  4,        2,     1,     +1),
    ("router_violations",        5,        2,     1,     +1),
    ("drc_violations",           7,        3,     1,     +1),
]
IDS = [row[0] for row in BANDED]


def shifted(value, amount):
    return round(value + amount, 6) if isinstance(value, float) else value + amount


def banded_files(name, start, band, rerun_side, sign):
    base = stock()
    set_value(base, name, start)
    rerun = copy.deepcopy(base)
    set_value(rerun, name, shifted(start, sign * band * rerun_side))
    return base, rerun


@pytest.mark.parametrize("rerun_side", [1, -1], ids=["rerun_worse", "rerun_better"])
@pytest.mark.parametrize("name, start, band, step, sign", BANDED, ids=IDS)
def test_worse_within_band_passes(measure, tmp_path, name, start, band, step, sign, rerun_side):
    base, rerun = banded_files(name, start, band, rerun_side, sign)
    candidate = copy.deepcopy(base)
    set_value(candidate, name, shifted(start, sign * band))
    result, verdicts = judge(measure, tmp_path, base, rerun, candidate)
    assert result.code == 0, result
    assert not failing(verdicts)


@pytest.mark.parametrize("rerun_side", [1, -1], ids=["rerun_worse", "rerun_better"])
@pytest.mark.parametrize("name, start, band, step, sign", BANDED, ids=IDS)
def test_worse_beyond_band_fails(measure, tmp_path, name, start, band, step, sign, rerun_side):
    base, rerun = banded_files(name, start, band, rerun_side, sign)
    candidate = copy.deepcopy(base)
    set_value(candidate, name, shifted(start, sign * (band + step)))
    result, verdicts = judge(measure, tmp_path, base, rerun, candidate)
    assert result.code == 1, result
    assert failing(verdicts) == {name: "worse"}
    assert "nothing_worse: FAIL" in result.output


@pytest.mark.parametrize("name, start, band, step, sign", BANDED, ids=IDS)
def test_better_by_far_passes(measure, tmp_path, name, start, band, step, sign):
    base, rerun = banded_files(name, start, band, 1, sign)
    candidate = copy.deepcopy(base)
    improved = start - 4 if isinstance(start, int) else shifted(start, -sign * 10 * band)
    set_value(candidate, name, improved)
    result, verdicts = judge(measure, tmp_path, base, rerun, candidate)
    assert result.code == 0, result
    assert not failing(verdicts)


@pytest.mark.parametrize("name, start, band, step, sign", BANDED, ids=IDS)
def test_zero_band_fails_smallest_step(measure, tmp_path, name, start, band, step, sign):
    base = stock()
    set_value(base, name, start)
    candidate = copy.deepcopy(base)
    set_value(candidate, name, shifted(start, sign * step))
    result, verdicts = judge(measure, tmp_path, base, copy.deepcopy(base), candidate)
    assert result.code == 1, result
    assert failing(verdicts) == {name: "worse"}


def test_band_of_one_figure_covers_no_other(measure, tmp_path):
    base = stock()
    rerun = stock()
    set_value(rerun, "func/SS setup_wns_ns", shifted(value_of(base, "func/SS setup_wns_ns"), -0.01))
    candidate = stock()
    set_value(candidate, "func/TT setup_wns_ns", shifted(value_of(base, "func/TT setup_wns_ns"), -0.005))
    result, verdicts = judge(measure, tmp_path, base, rerun, candidate)
    assert result.code == 1, result
    assert failing(verdicts) == {"func/TT setup_wns_ns": "worse"}


def test_every_worse_figure_is_listed(measure, tmp_path):
    candidate = stock()
    set_value(candidate, "func/FF hold_violations", 3)
    set_value(candidate, "drc_violations", 1)
    set_value(candidate, "func/SS setup_wns_ns", -0.2)
    result, verdicts = judge(measure, tmp_path, stock(), stock(), candidate)
    assert result.code == 1, result
    assert failing(verdicts) == {"func/FF hold_violations": "worse", "drc_violations": "worse",
                                 "func/SS setup_wns_ns": "worse"}


# ------------------------------------------------------------------
# Shift views
# ------------------------------------------------------------------

def test_shift_views_are_not_judged(measure, tmp_path):
    candidate = stock()
    for view in ("shift/FF", "shift/SS", "shift/TT"):
        candidate["timing"][view].update(setup_wns_ns=-1.0, setup_tns_ns=-900.0, setup_violations=5000,
                                         hold_wns_ns=-1.0, hold_tns_ns=-900.0, hold_violations=5000)
    result, verdicts = judge(measure, tmp_path, stock(), stock(), candidate)
    assert result.code == 0, result
    assert not [figure for figure in verdicts if figure.startswith("shift/")]


def test_shift_views_missing_from_candidate_pass(measure, tmp_path):
    candidate = stock()
    for view in ("shift/FF", "shift/SS", "shift/TT"):
        del candidate["timing"][view]
    result, verdicts = judge(measure, tmp_path, stock(), stock(), candidate)
    assert result.code == 0, result
    assert not failing(verdicts)


# ------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------

def area_case(measure, tmp_path, base_area, candidate_area, *options):
    base = stock()
    base["figures"]["cell_area_um2"] = base_area
    candidate = stock()
    candidate["figures"]["cell_area_um2"] = candidate_area
    return judge(measure, tmp_path, base, copy.deepcopy(base), candidate, *options)


@pytest.mark.parametrize("base_area, candidate_area, code", [
    (1000.0,     1020.0,     0),
    (1000.0,     1020.001,   1),
    (1000.0,     1021.0,     1),
    (1000.0,     900.0,      0),
    (7020.09504, 7160.4969,  0),
    (7020.09504, 7160.498,   1),
    (7020.09504, 7020.09504, 0),
])
def test_area_default_limit(measure, tmp_path, base_area, candidate_area, code):
    result, verdicts = area_case(measure, tmp_path, base_area, candidate_area)
    assert result.code == code, result
    assert verdicts["cell_area_um2"] == ("pass" if code == 0 else "worse")


def test_area_exactly_limit_of_real_base_passes(measure, tmp_path):
    result, verdicts = area_case(measure, tmp_path, 7020.09504, 7160.4969408)
    assert result.code == 0, result
    assert verdicts["cell_area_um2"] == "pass"


def test_area_exactly_limit_in_decimal_passes(measure, tmp_path):
    result, verdicts = area_case(measure, tmp_path, 606.37263, 618.5000826)
    assert result.code == 0, result
    assert verdicts["cell_area_um2"] == "pass"


@pytest.mark.parametrize("limit, candidate_area, code", [
    ("1.05", 1050.0, 0),
    ("1.05", 1049.0, 0),
    ("1.05", 1051.0, 1),
    ("1.0",  1000.0, 0),
    ("1.0",  1000.5, 1),
    ("1.01", 1015.0, 1),
])
def test_area_limit_option(measure, tmp_path, limit, candidate_area, code):
    result, verdicts = area_case(measure, tmp_path, 1000.0, candidate_area, "--area-limit", limit)
    assert result.code == code, result
    assert verdicts["cell_area_um2"] == ("pass" if code == 0 else "worse")


def test_area_has_no_noise_band(measure, tmp_path):
    base = stock()
    base["figures"]["cell_area_um2"] = 1000.0
    rerun = copy.deepcopy(base)
    rerun["figures"]["cell_area_um2"] = 1100.0
    candidate = copy.deepcopy(base)
    candidate["figures"]["cell_area_um2"] = 1050.0
    result, verdicts = judge(measure, tmp_path, base, rerun, candidate)
    assert result.code == 1, result
    assert failing(verdicts) == {"cell_area_um2": "worse"}


# ------------------------------------------------------------------
# Missing figures
# ------------------------------------------------------------------

MISSING = ["func/SS setup_wns_ns", "func/FF hold_tns_ns", "func/TT hold_violations", "router_violations",
           "drc_violations"]


@pytest.mark.parametrize("which", ["candidate", "rerun", "base"])
@pytest.mark.parametrize("name", MISSING)
def test_missing_figure_fails(measure, tmp_path, which, name):
    files = {"base": stock(), "rerun": stock(), "candidate": stock()}
    remove(files[which], name)
    result, verdicts = judge(measure, tmp_path, files["base"], files["rerun"], files["candidate"])
    assert result.code == 1, result
    assert failing(verdicts) == {name: "missing"}


@pytest.mark.parametrize("which", ["candidate", "rerun", "base"])
@pytest.mark.parametrize("name", MISSING)
def test_null_figure_fails(measure, tmp_path, which, name):
    files = {"base": stock(), "rerun": stock(), "candidate": stock()}
    set_value(files[which], name, None)
    result, verdicts = judge(measure, tmp_path, files["base"], files["rerun"], files["candidate"])
    assert result.code == 1, result
    assert failing(verdicts) == {name: "missing"}


@pytest.mark.parametrize("which", ["candidate", "base"])
def test_missing_area_fails(measure, tmp_path, which):
    files = {"base": stock(), "rerun": stock(), "candidate": stock()}
    del files[which]["figures"]["cell_area_um2"]
    result, verdicts = judge(measure, tmp_path, files["base"], files["rerun"], files["candidate"])
    assert result.code == 1, result
    assert failing(verdicts) == {"cell_area_um2": "missing"}


def test_area_missing_from_rerun_fails(measure, tmp_path):
    rerun = stock()
    del rerun["figures"]["cell_area_um2"]
    result, verdicts = judge(measure, tmp_path, stock(), rerun, stock())
    assert result.code == 1, result
    assert verdicts["cell_area_um2"] == "missing"


@pytest.mark.parametrize("which", ["candidate", "rerun"])
def test_missing_func_view_fails(measure, tmp_path, which):
    files = {"base": stock(), "rerun": stock(), "candidate": stock()}
    del files[which]["timing"]["func/TT"]
    result, verdicts = judge(measure, tmp_path, files["base"], files["rerun"], files["candidate"])
    assert result.code == 1, result
    assert failing(verdicts) == {f"func/TT {figure}": "missing" for figure in SLACKS}


@pytest.mark.parametrize("which", ["candidate", "rerun", "base"])
@pytest.mark.parametrize("how", ["shift_only", "no_timing"])
def test_no_func_views_fails(measure, tmp_path, which, how):
    files = {"base": stock(), "rerun": stock(), "candidate": stock()}
    if how == "shift_only":
        for view in FUNC_VIEWS:
            del files[which]["timing"][view]
    else:
        del files[which]["timing"]
    result, verdicts = judge(measure, tmp_path, files["base"], files["rerun"], files["candidate"])
    assert result.code == 1, result
    assert failing(verdicts)
    assert "nothing_worse: FAIL" in result.output


def test_no_func_views_anywhere_fails(measure, tmp_path):
    files = [stock(), stock(), stock()]
    for data in files:
        for view in FUNC_VIEWS:
            del data["timing"][view]
    result, verdicts = judge(measure, tmp_path, *files)
    assert result.code == 1, result
    assert verdicts["func timing"] == "missing"


@pytest.mark.parametrize("which", ["candidate", "base"])
def test_malformed_shape_is_never_a_pass(measure, tmp_path, which):
    files = {"base": stock(), "rerun": stock(), "candidate": stock()}
    files[which]["timing"] = None
    result, _ = judge(measure, tmp_path, files["base"], files["rerun"], files["candidate"])
    assert result.code in (1, 2), result


def test_text_value_is_never_a_pass(measure, tmp_path):
    candidate = stock()
    set_value(candidate, "func/SS setup_wns_ns", "0.016348")
    result, _ = judge(measure, tmp_path, stock(), stock(), candidate)
    assert result.code in (1, 2), result


# ------------------------------------------------------------------
# Unreadable input
# ------------------------------------------------------------------

def run_with(measure, tmp_path, position, bad_path):
    paths = []
    for label in ("base", "rerun", "candidate"):
        path = tmp_path / f"{label}.figures.json"
        path.write_text(json.dumps(stock()))
        paths.append(path)
    paths[position] = bad_path
    return measure("nothing_worse.py", *paths)


@pytest.mark.parametrize("position", [0, 1, 2], ids=["base", "rerun", "candidate"])
@pytest.mark.parametrize("text", ['{"figures": {"cell_area_um2": 1.0,', "", "not json\n", "{} {}"],
                         ids=["truncated", "empty", "text", "two_objects"])
def test_bad_json_exits_2(measure, tmp_path, position, text):
    bad = tmp_path / "bad.json"
    bad.write_text(text)
    result = run_with(measure, tmp_path, position, bad)
    assert result.code == 2, result
    assert "cannot read" in result.errors


@pytest.mark.parametrize("position", [0, 1, 2], ids=["base", "rerun", "candidate"])
def test_absent_file_exits_2(measure, tmp_path, position):
    result = run_with(measure, tmp_path, position, tmp_path / "absent.json")
    assert result.code == 2, result


def test_directory_exits_2(measure, tmp_path):
    folder = tmp_path / "folder"
    folder.mkdir()
    result = run_with(measure, tmp_path, 2, folder)
    assert result.code == 2, result


def test_binary_file_exits_2(measure, tmp_path):
    bad = tmp_path / "binary.json"
    bad.write_bytes(b"\xff\xfe\x00\x81{}")
    result = run_with(measure, tmp_path, 2, bad)
    assert result.code == 2, result


def test_list_at_top_level_exits_2(measure, tmp_path):
    bad = tmp_path / "list.json"
    bad.write_text("[1, 2, 3]\n")
    result = run_with(measure, tmp_path, 2, bad)
    assert result.code == 2, result


def test_bad_json_writes_no_verdicts(measure, tmp_path):
    bad = tmp_path / "bad.json"
    bad.write_text("{")
    verdicts_path = tmp_path / "verdicts.json"
    good = tmp_path / "good.json"
    good.write_text(json.dumps(stock()))
    result = measure("nothing_worse.py", good, good, bad, "--json", verdicts_path)
    assert result.code == 2, result
    assert not verdicts_path.exists()


@pytest.mark.parametrize("count", [0, 2, 4])
def test_wrong_file_count_exits_2(measure, tmp_path, count):
    good = tmp_path / "good.json"
    good.write_text(json.dumps(stock()))
    result = measure("nothing_worse.py", *([good] * count))
    assert result.code == 2, result
    assert "nothing_worse.py BASE.json RERUN.json CANDIDATE.json" in result.errors


@pytest.mark.parametrize("options", [["--area-limit"], ["--area-limit", "wide"], ["--json"]],
                         ids=["limit_without_value", "limit_not_number", "json_without_path"])
def test_bad_option_is_never_a_pass(measure, tmp_path, options):
    good = tmp_path / "good.json"
    good.write_text(json.dumps(stock()))
    result = measure("nothing_worse.py", good, good, good, *options)
    assert result.code != 0, result


# ------------------------------------------------------------------
# Written verdicts
# ------------------------------------------------------------------

def test_json_holds_the_verdicts(measure, tmp_path):
    rerun = stock()
    set_value(rerun, "func/SS setup_wns_ns", 0.012348)
    candidate = stock()
    set_value(candidate, "func/SS setup_wns_ns", 0.010348)
    candidate["figures"]["cell_area_um2"] = 7100.0
    result, _ = judge(measure, tmp_path, stock(), rerun, candidate, "--area-limit", "1.03")
    assert result.code == 1, result
    written = json.loads((tmp_path / "verdicts.json").read_text())
    assert written["area_limit"] == 1.03
    rows = {row["figure"]: row for row in written["figures"]}
    assert len(rows) == len(written["figures"]) == 3 * len(SLACKS) + len(COUNTS) + 1

    slack = rows["func/SS setup_wns_ns"]
    assert slack["verdict"] == "worse"
    assert slack["base"] == 0.016348 and slack["rerun"] == 0.012348 and slack["candidate"] == 0.010348
    assert slack["band"] == pytest.approx(0.004)

    area = rows["cell_area_um2"]
    assert area["verdict"] == "pass"
    assert area["base"] == 7020.09504 and area["candidate"] == 7100.0
    assert area["ratio"] == pytest.approx(7100.0 / 7020.09504, abs=1e-4)

    assert rows["drc_violations"] == {"figure": "drc_violations", "base": 0, "rerun": 0, "candidate": 0,
                                      "band": 0, "verdict": "pass"}


def test_json_of_a_pass(measure, tmp_path):
    result, verdicts = judge(measure, tmp_path, stock(), stock(), stock())
    assert result.code == 0, result
    written = json.loads((tmp_path / "verdicts.json").read_text())
    assert written["area_limit"] == 1.02
    assert set(verdicts.values()) == {"pass"}


def test_json_marks_missing(measure, tmp_path):
    candidate = stock()
    del candidate["figures"]["router_violations"]
    result, _ = judge(measure, tmp_path, stock(), stock(), candidate)
    assert result.code == 1, result
    rows = {row["figure"]: row for row in json.loads((tmp_path / "verdicts.json").read_text())["figures"]}
    assert rows["router_violations"]["verdict"] == "missing"
    assert rows["router_violations"]["candidate"] is None
    assert rows["router_violations"]["base"] == 0


def test_printed_lines_match_the_verdicts(measure, tmp_path):
    candidate = stock()
    set_value(candidate, "func/FF hold_violations", 2)
    result, verdicts = judge(measure, tmp_path, stock(), stock(), candidate)
    assert result.code == 1, result
    printed = {}
    for line in result.output.splitlines():
        parts = line.split()
        if parts and parts[0] in ("pass", "worse", "missing"):
            figure = " ".join(parts[1:3]) if parts[1].startswith("func/") else parts[1]
            printed[figure] = parts[0]
    assert printed == verdicts
    assert f"nothing_worse: FAIL ({len(verdicts) - 1} of {len(verdicts)} figures)" in result.output
