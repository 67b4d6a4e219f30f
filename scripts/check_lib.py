"""Read the block's Liberty views back in OpenSTA and hold their pins to the final DEF."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_pins  # noqa: E402

failures = []


def fail(message):
    failures.append(message)
    print(f"check_lib: FAIL {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", default="flitrx")
parser.add_argument("libs", nargs="+")
arguments = parser.parse_args()

layout = def_pins.read(arguments.def_file)
expected = {name: pin.direction.lower() for name, pin in layout.pins.items()}

for path in arguments.libs:
    label = os.path.basename(path)
    text = open(path).read()
    cell = re.search(r'\n\s*cell\s*\(\s*"?' + re.escape(arguments.top) + r'"?\s*\)', text)
    if not cell:
        fail(f"{label} has no cell {arguments.top}")
        continue
    pins = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text[cell.end():]))
    for name in sorted(set(expected) - set(pins)):
        fail(f"{label} lacks pin {name}")
    for name in sorted(set(pins) - set(expected)):
        fail(f"{label} has pin {name}, which the DEF does not")
    for name in sorted(set(pins) & set(expected)):
        if layout.pins[name].use in ("POWER", "GROUND") and pins[name] == "input":
            print(f"check_lib: note {label} gives the supply pin {name} the direction input and no pg_pin, "
                  "as write_timing_model writes every supply")
        elif pins[name] != expected[name]:
            fail(f"{label} gives {name} the direction {pins[name]}, the DEF {expected[name]}")
    arcs = len(re.findall(r"timing\(\)", text))

    # OpenSTA must read it without a word
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(f"puts check_lib_begin\nread_liberty {os.path.abspath(path)}\nputs check_lib_end\n"
                     f"puts \"check_lib_cells [llength [get_lib_cells */{arguments.top}]]\"\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name], capture_output=True, text=True,
                                timeout=600)
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "check_lib_end" not in output:
        fail(f"OpenSTA did not read {label} (exit {result.returncode}): {output.strip().splitlines()[-2:]}")
        continue
    words = output.split("check_lib_begin", 1)[1].split("check_lib_end", 1)[0].strip().splitlines()
    for line in words[:5]:
        fail(f"OpenSTA reading {label}: {line.strip()}")
    if len(words) > 5:
        fail(f"OpenSTA printed {len(words) - 5} more lines reading {label}")
    if "check_lib_cells 1" not in output:
        fail(f"OpenSTA finds no cell {arguments.top} in {label}")
    print(f"check_lib: {label} has {len(pins)} pins and {arcs} timing groups")

if failures:
    print(f"check_lib: FAIL {len(failures)} problems")
    sys.exit(1)
print("check_lib: PASS")
