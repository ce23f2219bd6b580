import os
import subprocess
import sys

folder = sys.argv[1] if len(sys.argv) > 1 else "build/padload"
os.makedirs(folder, exist_ok=True)
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pad_load.py")


def write(name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as file:
        file.write(text)
    return path


# cases and the verdict that each must get
heavy = write("heavy.sdc", "set_load 12.0 [all_outputs]\n")
light = write("light.sdc", "set_load 8.0 [all_outputs]\n")
unloaded = write("unloaded.sdc", "set_input_transition 0.38 [all_inputs]\n")
padless = write("padless.sv", "module top (input wire a, output wire y);\n  assign y = a;\nendmodule\n")
cases = [
    ("heavy", [heavy], "fail"),
    ("light", [light], "pass"),
    ("unloaded", [unloaded], "fail"),
    ("no_file", [os.path.join(folder, "missing.sdc")], "fail"),
    ("padless", ["--rtl", padless, light], "fail"),
]

wrong = 0
for name, arguments, wanted in cases:
    result = subprocess.run([sys.executable, check, *arguments], capture_output=True, text=True)
    verdict = "pass" if result.returncode == 0 else "fail"
    print((result.stdout + result.stderr).rstrip())
    print(f"{'ok' if verdict == wanted else 'WRONG'}: {name} {verdict}ed, as it must {wanted}")
    wrong += verdict != wanted

print(f"pad_load on bad inputs: {len(cases) - wrong} of {len(cases)} as they must")
sys.exit(1 if wrong else 0)
