# Supply pin check, on small abstracts

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

ABSTRACT = """\
# Small abstract
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pbuf
  CLASS BLOCK ;
  SIZE 20.5 BY 30.25 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.16 1.08 3.76 29.16 ;
        RECT  12.96 1.08 14.56 29.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7.56 1.08 9.16 29.16 ;
      LAYER M8 ;
        RECT  1.08 0.5 19.44 1.08 ;
    END
  END VSS
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.256 0.084 2.28 ;
    END
  END data[0]
  OBS
    LAYER M9 ;
     RECT  0 0 20.5 30.25 ;
  END
END pbuf
END LIBRARY
"""


def supply_pins(tmp_path, text, reference_text=ABSTRACT):
    reference = tmp_path / "reference.lef"
    checked = tmp_path / "checked.lef"
    reference.write_text(reference_text)
    checked.write_text(text)
    command = [sys.executable, str(ROOT / "scripts" / "supply_pins.py"), "--reference", str(reference),
               "--lef", str(checked)]
    print("Running", " ".join(command))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_equal_abstracts_pass(tmp_path):
    result = supply_pins(tmp_path, ABSTRACT)
    assert result.returncode == 0
    assert "reference VDD (POWER): 2 shapes (M9 2)" in result.stdout
    assert "reference VSS (GROUND): 2 shapes (M8 1, M9 1)" in result.stdout
    assert "supply-pins: 4 shapes equal" in result.stdout


def test_corners_in_other_order_and_trailing_zeros_pass(tmp_path):
    text = ABSTRACT.replace("RECT  2.16 1.08 3.76 29.16 ;", "RECT  3.760 29.16 2.1600 1.08 ;")
    result = supply_pins(tmp_path, text)
    assert result.returncode == 0
    assert "supply-pins: 4 shapes equal" in result.stdout


def test_moved_strap_fails(tmp_path):
    text = ABSTRACT.replace("RECT  12.96 1.08 14.56 29.16 ;", "RECT  13.5 1.08 15.1 29.16 ;")
    result = supply_pins(tmp_path, text)
    assert result.returncode == 1
    assert "VDD M9 RECT 12.96 1.08 14.56 29.16 missing" in result.stdout
    assert "VDD M9 RECT 13.5 1.08 15.1 29.16 not in the reference" in result.stdout
    assert "FAILED, 2 differences" in result.stdout


def test_one_unit_shift_fails(tmp_path):
    text = ABSTRACT.replace("RECT  7.56 1.08 9.16 29.16 ;", "RECT  7.56 1.08 9.16 29.161 ;")
    result = supply_pins(tmp_path, text)
    assert result.returncode == 1
    assert "VSS M9 RECT 7.56 1.08 9.16 29.161 not in the reference" in result.stdout


def test_other_layer_fails(tmp_path):
    text = ABSTRACT.replace("      LAYER M8 ;\n", "      LAYER M7 ;\n")
    result = supply_pins(tmp_path, text)
    assert result.returncode == 1
    assert "VSS M8 RECT 1.08 0.5 19.44 1.08 missing" in result.stdout
    assert "VSS M7 RECT 1.08 0.5 19.44 1.08 not in the reference" in result.stdout


def test_shape_on_other_net_fails(tmp_path):
    text = ABSTRACT.replace("RECT  7.56 1.08 9.16 29.16 ;\n", "").replace(
        "RECT  12.96 1.08 14.56 29.16 ;\n", "RECT  12.96 1.08 14.56 29.16 ;\n        RECT  7.56 1.08 9.16 29.16 ;\n")
    result = supply_pins(tmp_path, text)
    assert result.returncode == 1
    assert "VSS M9 RECT 7.56 1.08 9.16 29.16 missing" in result.stdout
    assert "VDD M9 RECT 7.56 1.08 9.16 29.16 not in the reference" in result.stdout


def test_missing_net_fails(tmp_path):
    start = ABSTRACT.index("  PIN VSS")
    end = ABSTRACT.index("  PIN data[0]")
    result = supply_pins(tmp_path, ABSTRACT[:start] + ABSTRACT[end:])
    assert result.returncode == 1
    assert "net VSS (GROUND) missing" in result.stdout
    assert "VSS M9 RECT 7.56 1.08 9.16 29.16 missing" in result.stdout


def test_supply_turned_signal_fails(tmp_path):
    result = supply_pins(tmp_path, ABSTRACT.replace("USE GROUND ;", "USE SIGNAL ;"))
    assert result.returncode == 1
    assert "net VSS (GROUND) missing" in result.stdout


def test_size_and_name_fail(tmp_path):
    text = ABSTRACT.replace("SIZE 20.5 BY 30.25 ;", "SIZE 20.5 BY 30.5 ;").replace("pbuf", "pbuf_fast")
    result = supply_pins(tmp_path, text)
    assert result.returncode == 1
    assert "macro pbuf_fast, pbuf in the reference" in result.stdout
    assert "size 20.5 x 30.5 um, 20.5 x 30.25 um in the reference" in result.stdout


def test_unparsable_rect_fails(tmp_path):
    result = supply_pins(tmp_path, ABSTRACT.replace("RECT  2.16 1.08 3.76 29.16 ;", "RECT  2.16 1.08 3.76 ;"))
    assert result.returncode == 1
    assert "checked.lef:15: cannot parse RECT line in PIN VDD" in result.stdout
    assert "FAILED, the check could not run" in result.stdout


def test_polygon_in_supply_port_fails(tmp_path):
    text = ABSTRACT.replace("RECT  2.16 1.08 3.76 29.16 ;", "POLYGON  2.16 1.08 3.76 1.08 3.76 29.16 ;")
    result = supply_pins(tmp_path, text)
    assert result.returncode == 1
    assert "cannot parse line in PORT of PIN VDD" in result.stdout


def test_off_grid_coordinate_fails(tmp_path):
    result = supply_pins(tmp_path, ABSTRACT.replace("RECT  2.16 1.08 3.76 29.16 ;", "RECT  2.1605 1.08 3.76 29.16 ;"))
    assert result.returncode == 1
    assert "2.1605 is not on the grid of 1000 units a micron" in result.stdout


def test_missing_file_fails(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "supply_pins.py"), "--reference", str(tmp_path / "none.lef"),
               "--lef", str(tmp_path / "none.lef")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "No such file or directory" in result.stdout


def test_abstract_without_supply_pins_fails(tmp_path):
    text = ABSTRACT.replace("USE POWER ;", "USE SIGNAL ;").replace("USE GROUND ;", "USE SIGNAL ;")
    result = supply_pins(tmp_path, text)
    assert result.returncode == 1
    assert "no PIN with USE POWER or USE GROUND" in result.stdout


def test_other_units_compare_in_microns(tmp_path):
    result = supply_pins(tmp_path, ABSTRACT.replace("DATABASE MICRONS 1000 ;", "DATABASE MICRONS 4000 ;"))
    assert result.returncode == 0
    assert "comparing at 4000 units a micron" in result.stdout
    assert "supply-pins: 4 shapes equal" in result.stdout
