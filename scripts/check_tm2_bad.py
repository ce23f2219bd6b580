import os
import subprocess
import sys

import klayout.db as db

folder = sys.argv[1] if len(sys.argv) > 1 else "build/gdsfinish"
os.makedirs(folder, exist_ok=True)
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_tm2.py")


def pair_of_lines(name, space, run, width=6.0, other=None, layer=(134, 0)):
    """Two parallel lines side by side in a GDS of their own."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_pair")
    shapes = cell.shapes(layout.layer(*layer))
    shapes.insert(db.DBox(0.0, 0.0, run, width))
    shapes.insert(db.DBox(0.0, width + space, run, width + space + (other or width)))
    path = os.path.join(folder, f"tm2_{name}.gds")
    layout.write(path)
    return path


# cases and the verdict that each must get
cases = [
    ("bad", pair_of_lines("bad", 4.0, 60.0), "fail"),
    ("spaced", pair_of_lines("spaced", 5.5, 60.0), "pass"),
    ("short_run", pair_of_lines("short_run", 4.0, 40.0), "pass"),
    ("beside_signal", pair_of_lines("beside_signal", 3.0, 60.0, other=2.0), "fail"),
    ("no_layer", pair_of_lines("no_layer", 4.0, 60.0, layer=(126, 0)), "fail"),
    ("no_file", os.path.join(folder, "tm2_missing.gds"), "fail"),
]

wrong = 0
for name, path, wanted in cases:
    result = subprocess.run([sys.executable, check, path], capture_output=True, text=True)
    verdict = "pass" if result.returncode == 0 else "fail"
    print(result.stdout.rstrip())
    print(f"{'ok' if verdict == wanted else 'WRONG'}: {name} {verdict}ed, as it must {wanted}")
    wrong += verdict != wanted
print(f"{len(cases) - wrong} passed, {wrong} failed")
sys.exit(1 if wrong else 0)
