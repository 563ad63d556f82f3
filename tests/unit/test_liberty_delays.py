# ------------------------------------------------------------------
# test_liberty_delays.py  delay-cell figures read from Liberty
# ------------------------------------------------------------------

import pytest

from synthetic import module

CELL = """
  cell ({name}) {{
    pin (Y) {{
      direction : output;
      timing () {{
        related_pin : "A";
        cell_rise (delay_template) {{
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ("{delay}, {slower}", "{slower}, {slower}");
        }}
        cell_fall (delay_template) {{
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ("{delay}, {slower}", "{slower}, {slower}");
        }}
      }}
    }}
  }}
"""


def library(path, cells):
    text = 'library (test) {\n  time_unit : "1ps";\n  capacitive_load_unit (1, ff);\n'
    text += "".join(CELL.format(name=name, delay=delay, slower=delay * 2) for name, delay in cells)
    path.write_text(text + "}\n")
    return str(path)


def test_first_definition_and_only_masters_asked(tmp_path):
    first = library(tmp_path / "first.lib", [("HB1", 20.0), ("OTHER", 5.0)])
    second = library(tmp_path / "second.lib", [("HB1", 90.0), ("HB2", 40.0)])
    delays = module("fixes").liberty_delays([first, second], ["HB1", "HB2"], {"input": "A", "output": "Y"})
    assert sorted(delays) == ["HB1", "HB2"]
    assert delays["HB1"] == pytest.approx(0.020)
    assert delays["HB2"] == pytest.approx(0.040)


def test_missing_master_is_an_input_error(tmp_path):
    first = library(tmp_path / "first.lib", [("HB1", 20.0)])
    with pytest.raises(module("errors").InputError) as raised:
        module("fixes").liberty_delays([first], ["HB1", "HB9"], {"input": "A", "output": "Y"})
    assert raised.value.code == "SS-102" and "HB9" in str(raised.value)
