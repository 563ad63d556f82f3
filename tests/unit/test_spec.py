# ------------------------------------------------------------------
# test_spec.py  DFT spec reader
# ------------------------------------------------------------------

import re

import pytest

from synthetic import module, write_spec


def load_text(tmp_path, text):
    write_spec(tmp_path, chains=0)
    path = tmp_path / "spec.toml"
    path.write_text(text)
    return module("spec").load(str(path))


def assert_malformed(tmp_path, text, name):
    errors = module("errors")
    with pytest.raises(errors.InputError) as caught:
        load_text(tmp_path, text)
    assert caught.value.code == "SS-109"
    assert name in str(caught.value), "the message must name the offending key"


def good_text(tmp_path):
    return write_spec(tmp_path, chains=2).read_text()


def test_good_spec_loads(tmp_path):
    spec = module("spec").load(str(write_spec(tmp_path, chains=2)))
    assert spec is not None


def test_bad_spec_unknown_top_key(tmp_path):
    text = good_text(tmp_path).replace('design = "unit"', 'design = "unit"\nchain_count = 2')
    assert_malformed(tmp_path, text, "chain_count")


def test_bad_spec_unknown_key_in_table(tmp_path):
    text = good_text(tmp_path).replace("period_ns      = 10.0", "period_ns      = 10.0\nduty_cycle     = 0.5")
    assert_malformed(tmp_path, text, "duty_cycle")


def test_bad_spec_unknown_key_in_chain(tmp_path):
    text = good_text(tmp_path).replace('name     = "chain1"', 'name     = "chain1"\nscan_clock = "scan_clk"')
    assert_malformed(tmp_path, text, "scan_clock")


def test_bad_spec_missing_design(tmp_path):
    text = good_text(tmp_path).replace('design = "unit"\n', "")
    assert_malformed(tmp_path, text, "design")


def test_bad_spec_missing_scan_enable(tmp_path):
    text = good_text(tmp_path).replace('scan_enable = "scan_en"\n', "")
    assert_malformed(tmp_path, text, "scan_enable")


def test_bad_spec_missing_chain_scan_out(tmp_path):
    text = good_text(tmp_path).replace('scan_out = "scan_out[1]"\n', "")
    assert_malformed(tmp_path, text, "scan_out")


def test_bad_spec_wrong_type(tmp_path):
    text = good_text(tmp_path).replace("period_ns      = 10.0", 'period_ns      = "10 ns"')
    assert_malformed(tmp_path, text, "period_ns")


def test_bad_spec_not_toml(tmp_path):
    errors = module("errors")
    with pytest.raises(errors.InputError) as caught:
        load_text(tmp_path, good_text(tmp_path) + "\n[shift\n")
    assert caught.value.code == "SS-109"


def test_stock_table_is_ignored(tmp_path):
    # The flow reads [stock]; the tool must accept whatever keys it holds.
    text = good_text(tmp_path) + '\n[stock]\nclock_mixing = "no_mix"\nchain_count = 2\n'
    assert load_text(tmp_path, text) is not None


def test_error_line_format():
    errors = module("errors")
    error = errors.InputError("SS-109", "unknown key colour")
    assert error.code == "SS-109"
    assert re.search(r"unknown key colour", str(error))

