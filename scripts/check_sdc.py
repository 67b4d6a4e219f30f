"""Hold a hand-off SDC to plain SDC commands and read it back in OpenSTA on the final netlist."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty", "set_disable_timing",
    "set_driving_cell", "set_false_path", "set_input_delay", "set_input_transition", "set_load", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path",
    "set_output_delay", "set_propagated_clock", "set_timing_derate", "set_units",
}
QUERIES = {"get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports",
           "all_clocks", "all_inputs", "all_outputs", "all_registers", "list"}

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"check_sdc: FAIL {message}")
    elif len(failures) == 21:
        print("check_sdc: FAIL (further problems are counted, not printed)")


def unbraced(statement):
    """The statement with every braced word emptied, since names in braces are neither substituted nor run."""
    while True:
        shorter = re.sub(r"\{[^{}]*\}", "{}", statement)
        if shorter == statement:
            return statement
        statement = shorter


def statements(text):
    """Logical lines, continuations joined, comments dropped, with the number of each one's first line."""
    joined = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not joined:
            start = number
            if line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        joined += line
        if joined.strip():
            yield start, joined.strip()
        joined = ""


def check_text(path):
    text = open(path).read()
    count = 0
    for number, statement in statements(text):
        count += 1
        where = f"{os.path.basename(path)}:{number}"
        command = statement.split()[0]
        if command not in COMMANDS:
            fail(f"{where} runs '{command}', which is no SDC command (a file that is sourced, or a script)")
        bare = unbraced(statement)
        if "$" in bare:
            fail(f"{where} keeps a variable reference: {statement[:100]}")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                fail(f"{where} evaluates [{query} ...], which is no object query")
    if not count:
        fail(f"{path} holds no command")
    return count


def read_back(path, netlist, top, libraries):
    """OpenSTA on the netlist. Everything that read_sdc prints between the marks counts as a warning."""
    script = "\n".join(
        [f"read_liberty {library}" for library in libraries]
        + [f"read_verilog {netlist}", f"link_design {top}", "puts check_sdc_begin", f"read_sdc {path}",
           "puts check_sdc_end", "puts \"check_sdc_clocks [llength [all_clocks]]\"",
           "puts \"check_sdc_constrained [llength [all_inputs]] [llength [all_outputs]]\""]) + "\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "4", handle.name],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "check_sdc_end" not in output:
        tail = output.strip().splitlines()[-3:]
        fail(f"OpenSTA did not finish reading {os.path.basename(path)} (exit {result.returncode}): {tail}")
        return
    inside = output.split("check_sdc_begin", 1)[1].split("check_sdc_end", 1)[0]
    for line in inside.strip().splitlines():
        fail(f"OpenSTA reading {os.path.basename(path)}: {line.strip()}")
    clocks = re.search(r"check_sdc_clocks (\d+)", output)
    print(f"check_sdc: {os.path.basename(path)} read back on {os.path.basename(netlist)} with "
          f"{clocks.group(1) if clocks else '?'} clocks")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
arguments = parser.parse_args()

for sdc in arguments.sdc:
    before = len(failures)
    statements_read = check_text(sdc)
    print(f"check_sdc: {os.path.basename(sdc)} has {statements_read} commands")
    if len(failures) == before:
        read_back(os.path.abspath(sdc), os.path.abspath(arguments.netlist), arguments.top,
                  [os.path.abspath(library) for library in arguments.libs])
    else:
        print(f"check_sdc: {os.path.basename(sdc)} is not read back, since it is no plain SDC")

if failures:
    print(f"check_sdc: FAIL {len(failures)} problems")
    sys.exit(1)
print("check_sdc: PASS")
