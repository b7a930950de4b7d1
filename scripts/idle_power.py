import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 15.0
SPARE = re.compile(r"spare_[a-z]+_\d+_([a-z0-9]+)_\d+")


def fail(message):
    print(f"idle_power: {message}")
    sys.exit(1)


def figures(run):
    path = Path(run) / "activity" / "run.log"
    if not path.is_file():
        fail(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"FIGURE (\w+) (-?[\d.]+)", line.strip())
        if match:
            found[match[1]] = float(match[2])
    return found


# The run's power check must have passed, and its activity must span the window that the
# testbench printed. A run that ignored the window is caught here.
def standard_cell_power(run, window):
    path = Path(run) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail(f"{path}: the power check is {check.get('status', 'absent')}")
    values = {name: figure["value"] for name, figure in check.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        if not isinstance(values.get(name), (int, float)):
            fail(f"{path} has no {name}")

    spans = [re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns.*", note)
             for note in check.get("notes", [])]
    spans = [span for span in spans if span]
    if len(spans) != 1:
        fail(f"{path} does not say which part of the run was counted")
    bench = figures(run)
    for bound, counted in zip(("start", "end"), map(float, spans[0].groups())):
        expected = bench.get(f"{window}_{bound}_ns")
        if expected is None:
            fail(f"the testbench in {run} printed no {window}_{bound}_ns")
        if abs(counted - expected) > 1.0:
            fail(f"{run} counted from {spans[0][1]} to {spans[0][2]} ns, not the {window} window")

    return values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]


# Spare cells by the run's power of each instance, in uW: all of it, their leakage, and the flops'
# internal power, which is mostly their clock pins.
def spare_power(run):
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    count, total, leakage, flops = 0, 0.0, 0.0, 0.0
    for number, line in enumerate(path.read_text().splitlines()[1:], 2):
        row = line.split("\t")
        spare = SPARE.fullmatch(row[0])
        if not spare:
            continue
        try:
            internal, _, leak, watts = map(float, row[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        count += 1
        total += watts * 1e6
        leakage += leak * 1e6
        if spare[1] == "dff":
            flops += internal * 1e6
    return count, total, leakage, flops


def partitions(run, name):
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = [line.split("\t") for line in path.read_text().splitlines()[1:]]
    return sum(1 for row in rows if len(row) > 1 and row[1] == name)


top_load, top_idle, way_load, way_idle = sys.argv[1:5]
count = partitions(top_load, "keymatch_way")
if count == 0:
    fail(f"{top_load} lists no keymatch_way instance")

# The partition's own runs take the activity of one way of the testbench, which stands for every
# way.
power = {}
for level, load, idle, copies in (("top", top_load, top_idle, 1), ("partition", way_load, way_idle, count)):
    power[level] = (standard_cell_power(load, "load"), standard_cell_power(idle, "idle"), copies)
    print(f"{level:10s} load {power[level][0]:8.3f} mW  idle {power[level][1]:8.3f} mW  x {copies}")

# The clock nets to the spare flops are counted with the clock tree that drives them, so only the
# spares' own pins are told apart.
for level, load_run, idle_run in (("top", top_load, top_idle), ("partition", way_load, way_idle)):
    count, load_uw, _, _ = spare_power(load_run)
    idle_count, idle_uw, leakage, flops = spare_power(idle_run)
    if idle_count != count:
        fail(f"{load_run} has {count} spare cells, {idle_run} {idle_count}")
    print(f"{level:10s} spares {count} cells: load {load_uw:.2f} uW, idle {idle_uw:.2f} uW "
          f"({leakage:.2f} leakage, {flops:.2f} in the flops), in the figures above")

load = sum(value[0] * value[2] for value in power.values())
idle = sum(value[1] * value[2] for value in power.values())
share = 100.0 * idle / load
passed = share <= LIMIT_PCT
print(f"{'pass' if passed else 'FAIL'} standard cells at SS: load {load:.3f} mW, idle {idle:.3f} mW, "
      f"{share:.1f} % against {LIMIT_PCT:.0f} %")
sys.exit(0 if passed else 1)
