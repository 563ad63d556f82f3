# ------------------------------------------------------------------
# test_report_text.py  text report of hops and functional floors
# ------------------------------------------------------------------

from synthetic import module


def report_with(**rows):
    report = module("report").new_report("recheck", "tiny")
    report.update(rows)
    return module("report").text(report)


def test_text_prints_functional_floors():
    text = report_with(functional_floors=[{"corner": "fast", "floor_ns": 0.0082},
                                          {"corner": "slow", "floor_ns": 0.0321}])
    assert "Scan inputs held at the other endpoints' worst functional hold (ns):" in text
    assert "  fast: 0.008" in text
    assert "  slow: 0.032" in text


def test_text_prints_scan_out_hops():
    text = report_with(scan_out_hops=[{"chain": "chain0", "port": "scan_out[0]", "corner": "fast",
                                       "setup_ns": 3.912, "hold_ns": -0.004, "fixed": True}])
    line = next(line for line in text.splitlines() if line.startswith("chain0"))
    assert line.split() == ["chain0", "scan_out[0]", "fast", "3.912", "-0.004", "yes"]


def test_text_leaves_out_empty_sections():
    text = report_with()
    assert "functional hold" not in text
    assert "Scan-out hop" not in text
