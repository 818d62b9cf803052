"""flow/cover_abstract.py on a small hand-written abstract."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "cover_abstract.py"

LEF = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.0 0 2.024 0.084 ;
    END
  END a
  PIN {second}
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  {second_rect} ;
    END
  END {second}
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 9.0 20 9.3 ;
    END
  END VDD
  OBS
      LAYER LVTN ;
        RECT  1 1 19 9 ;
      LAYER M1 ;
        RECT  1 2 3 4 ;
      LAYER M3 ;
        RECT  2.0 0.1 2.1 3.0 ;
        RECT  5 5 6 6 ;
      LAYER M6 ;
        RECT  0 3 20 3.3 ;
  END
END block
END LIBRARY
"""

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def run(tmp_path, second_rect):
    source = tmp_path / "in.lef"
    target = tmp_path / "out.lef"
    source.write_text(LEF.replace("{second}", "b").replace("{second_rect}", second_rect))
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), "--strip", "1.0",
                             "--band-layer", "M6", "--routing-layers", *LAYERS],
                            capture_output=True, text=True)
    return result, target


def obstructions(text):
    section = text[text.index("  OBS"):text.index("END block")]
    shapes = {}
    layer = None
    for line in section.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return shapes


def test_covers_below_band_layer_outside_pin_strip(tmp_path):
    result, target = run(tmp_path, "12.0 0 12.024 0.084")
    assert result.returncode == 0, result.stderr
    text = target.read_text()
    shapes = obstructions(text)
    cover = (0.0, 1.0, 20.0, 10.0)
    for layer in ["M1", "M2", "M3", "M4", "M5"]:
        assert shapes[layer][0] == cover
    # the M3 wire that reaches into the strip stays as drawn, the one inside the partition is covered
    assert (2.0, 0.1, 2.1, 3.0) in shapes["M3"]
    assert (5.0, 5.0, 6.0, 6.0) not in shapes["M3"]
    assert shapes["M1"] == [cover]
    # the band layer keeps its shapes, and no implant layer is written
    assert shapes["M6"] == [(0.0, 3.0, 20.0, 3.3)]
    assert "LVTN" not in shapes and "M7" not in shapes
    # pins and size unchanged
    assert "SIZE 20 BY 10" in text and "PIN VDD" in text and "RECT  12.0 0 12.024 0.084" in text


def test_pins_on_two_edges_fail(tmp_path):
    result, _ = run(tmp_path, "19.916 5.0 20 5.024")
    assert result.returncode != 0
    assert "expected one edge" in result.stderr + result.stdout


def test_pin_wire_on_the_pin_track_joins_the_pin(tmp_path):
    # the pin's own wire, drawn as an obstruction over the pin on its track, becomes part of the pin; a shape
    # on the same layer that is wider than the pin stays an obstruction
    source = tmp_path / "in.lef"
    target = tmp_path / "out.lef"
    text = LEF.replace("{second}", "b").replace("{second_rect}", "12.0 0 12.024 0.084")
    text = text.replace("      LAYER M6 ;\n        RECT  0 3 20 3.3 ;",
                        "      LAYER M5 ;\n        RECT  2.0 0.016 2.024 0.131 ;\n        RECT  11.99 0.016 12.1 0.131 ;\n"
                        "      LAYER M6 ;\n        RECT  0 3 20 3.3 ;\n        RECT  2.0 0.016 2.024 0.131 ;")
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), "--strip", "1.0",
                             "--band-layer", "M6", "--routing-layers", *LAYERS],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    written = target.read_text()
    assert "RECT  2.000 0.000 2.024 0.131 ;" in written
    assert "RECT  12.0 0 12.024 0.084" in written
    shapes = obstructions(written)
    assert (2.0, 0.016, 2.024, 0.131) not in shapes["M5"]
    assert (11.99, 0.016, 12.1, 0.131) in shapes["M5"]
    # the same shape on another layer than the pin's stays an obstruction
    assert (2.0, 0.016, 2.024, 0.131) in shapes["M6"]
    assert "1 joined to pin shapes" in result.stdout


def test_pin_wire_joins_the_pin_only_inside_the_strip(tmp_path):
    # a pin wire that runs on into the partition joins the pin up to the strip's inner side (1.0 um); the pin
    # must not reach into the area that the cover and the top's blockages close
    source = tmp_path / "in.lef"
    target = tmp_path / "out.lef"
    text = LEF.replace("{second}", "b").replace("{second_rect}", "12.0 0 12.024 0.084")
    text = text.replace("      LAYER M6 ;\n        RECT  0 3 20 3.3 ;",
                        "      LAYER M5 ;\n        RECT  2.0 0.016 2.024 6.4 ;\n"
                        "      LAYER M6 ;\n        RECT  0 3 20 3.3 ;")
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), "--strip", "1.0",
                             "--band-layer", "M6", "--routing-layers", *LAYERS],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    written = target.read_text()
    assert "RECT  2.000 0.000 2.024 1.000 ;" in written
    assert "2.024 6.4" not in written.split("  OBS")[0]
    shapes = obstructions(written)
    assert shapes["M5"] == [(0.0, 1.0, 20.0, 10.0)]
    assert "1 joined to pin shapes" in result.stdout
