import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

PINS = ("clk", "ce_in", "we_in", "addr_in", "wd_in")
KINDS = {"fakeram_256x64": "fingerprint bank", "fakeram_256x128": "segment banks"}
UNITS = {
    "u_hash": "hasher",
    "u_broadcast": "broadcast",
    "u_combine": "combiner",
    "u_command": "command decode",
    "u_registers": "register file",
    "u_ingress": "ingress",
    "u_delay_line": "delay line",
    "u_bist_collect": "BIST collector",
    "u_reset_sync": "reset synchronizer",
    "u_reset_tree": "reset tree",
    "ready_return": "ready return",
}
TOLERANCE = 0.001
failures = []


def fail(message):
    print(f"power_breakdown: {message}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def check(passed, text):
    print(f"{'pass' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    print(f"\n{title}\n\n{rule}\n{line(header)}\n{rule}")
    for row in rows:
        print(line(row))
    print(rule)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}"


# LIBERTY
def groups(text, kind, start=0, end=None):
    """(name, body start, body end) of each outermost group KIND(name) { ... } in text[start:end]."""
    end = len(text) if end is None else end
    found = []
    at = start
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{{")
    while (match := pattern.search(text, at, end)):
        depth, close = 1, match.end()
        while depth:
            close = min(position for position in (text.find("{", close), text.find("}", close)) if position != -1)
            depth += 1 if text[close] == "{" else -1
            close += 1
        found.append((match[1], match.end(), close - 1))
        at = close
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def energies(path):
    """{pin or bus: [(when, {edge: (index, values)})]} of its internal_power groups."""
    text = need(path).read_text()
    found = {}
    for kind in ("pin", "bus"):
        for name, start, end in groups(text, kind):
            for _, power_start, power_end in groups(text, "internal_power", start, end):
                body = text[power_start:power_end]
                when = re.search(r'when\s*:\s*"([^"]*)"', body)
                tables = {}
                for edge in ("rise_power", "fall_power"):
                    for _, table_start, table_end in groups(body, edge):
                        part = body[table_start:table_end]
                        tables[edge] = (numbers(re.search(r"index_1\s*\(([^)]*)\)", part)[1]),
                                        numbers(re.search(r"values\s*\(([^)]*)\)", part)[1]))
                found.setdefault(name, []).append((when[1] if when else None, tables))
    return found


def variant(text, kept):
    """The Liberty text with the internal_power of every pin and bus but KEPT at zero."""
    spans = []
    for kind in ("pin", "bus"):
        for name, start, end in groups(text, kind):
            if name != kept:
                spans += [(power_start, power_end) for _, power_start, power_end in groups(text, "internal_power", start, end)]
    for start, end in sorted(spans, reverse=True):
        body = re.sub(r"(values\s*\()([^)]*)(\))", lambda match: match[1] + re.sub(r"-?[\d.]+(?:[eE][-+]?\d+)?", "0", match[2]) + match[3],
                      text[start:end])
        text = text[:start] + body + text[end:]
    return text


def interpolate(index, values, slew):
    if len(index) == 1:
        return values[0]
    below = max(0, min(len(index) - 2, sum(1 for value in index if value <= slew) - 1))
    x0, x1, y0, y1 = index[below], index[below + 1], values[below], values[below + 1]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def when_duty(expression, duties):
    if expression is None:
        return 1.0
    match = re.fullmatch(r"\s*\(?\s*(!)?\s*\(?\s*(\w+)\s*\)?\s*\)?\s*", expression)
    if not match or match[2] not in duties:
        fail(f"cannot evaluate the Liberty condition {expression!r}")
    return 1.0 - duties[match[2]] if match[1] else duties[match[2]]


# RUN FOLDERS
def instances(path):
    rows = {}
    for line in need(path).read_text().splitlines()[1:]:
        name, cell, *watts = line.split("\t")
        rows[name] = (cell, *map(float, watts))
    return rows


def report(run):
    return json.loads(need(Path(run) / "report.json").read_text())


def power_figures(run):
    power = report(run)["checks"]["power"]
    if power.get("status") != "pass":
        fail(f"{run}: the power check is {power.get('status')}")
    return {name: figure["value"] for name, figure in power["figures"].items()}, power.get("notes", [])


def signoff_groups(run):
    """The power step's classes: later GROUP lines override earlier ones, as in sign-off."""
    found = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", need(Path(run) / "power" / "clocks.log").read_text(), re.M):
        found[name] = group
    return found


def window(notes):
    for note in notes:
        match = re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns.*", note)
        if match:
            return float(match[1]), float(match[2])
    fail("the power check does not say which part of the run was counted")


def config(path):
    path = need(path)
    data = tomllib.loads(path.read_text())
    merged = {}
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        merged |= config(name)
    for section, values in data.items():
        if isinstance(values, dict):
            merged[section] = merged.get(section, {}) | values
    return merged


def clock_period(run):
    for item in report(run)["checks"]["power"]["items"]:
        match = re.search(r"runs \w+ at ([\d.]+) ns", item.get("text", ""))
        if match:
            return float(match[1])
    fail(f"{run}: the power check names no clock period")


# PARTITION
def partition(run, work, config_path):
    figures, notes = power_figures(run)
    rows = instances(Path(work) / "instances.tsv")
    signed = instances(Path(run) / "power" / "instances.tsv")
    worst = max(abs(rows[name][4] - signed[name][4]) for name in signed) if rows.keys() == signed.keys() else None
    check(worst is not None and worst < 1e-12,
          f"instance power recomputed for {len(rows)} instances, as in {run}/power/instances.tsv"
          + (f" (largest difference {worst:.2e} W)" if worst is not None else " (instances differ)"))

    adders = config(config_path).get("power", {}).get("macro_mw", {})
    found_groups = signoff_groups(run)
    macros = {name: row for name, row in rows.items() if row[0] in KINDS}
    per_pin = {pin: instances(Path(work) / "variants" / pin / "instances.tsv") for pin in PINS}
    # The session's pin property rounds the duty to three places, so density and duty are read
    # from the annotation itself, and checked against what the session used.
    annotated = {}
    for name, density, duty in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$',
                                          need(Path(run) / "activity" / "activity.tcl").read_text(), re.M):
        annotated[name.replace("\\", "")] = (float(density), float(duty))
    pins = {}
    for line in need(Path(work) / "macro_pins.tsv").read_text().splitlines()[1:]:
        name, cell, pin, density, duty, slew = line.split("\t")
        given = annotated.get(f"{name}.{pin}")
        if given is None or abs(given[0] - float(density)) > 1e-5 * given[0] or abs(given[1] - float(duty)) > 6e-4:
            fail(f"{name}/{pin}: the session used {density} {duty}, the annotation says {given}")
        pins.setdefault(name, {})[pin] = (*given, float(slew) if slew not in ("", "INF") else 0.0)

    # Liberty energy at each pin's slew, times its density and the duty of its condition.
    libraries = {}
    for path in sorted((Path(run) / "power").glob("macro*.lib")):
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", path.read_text())[1]
        libraries[cell] = energies(path)
    stated = {}
    for name, cell_pins in pins.items():
        duties = {pin: values[1] for pin, values in cell_pins.items()}
        for pin, (density, _, slew) in cell_pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            for when, tables in libraries[macros[name][0]].get(base, []):
                energy = sum(interpolate(*tables[edge], slew) for edge in tables) / len(tables) * 1e-12
                stated[(name, base)] = stated.get((name, base), 0.0) + energy * density * when_duty(when, duties)

    for name, row in macros.items():
        parts = sum(per_pin[pin][name][1] for pin in PINS)
        check(abs(parts - row[1]) <= TOLERANCE * row[1],
              f"{name}: pin classes {parts * 1e3:.4f} mW of internal power, instance {row[1] * 1e3:.4f} mW")

    # The product must give what the timer counted, wherever the timer counted anything.
    for pin in PINS:
        counted = sum(per_pin[pin][name][1] for name in macros)
        product = sum(stated.get((name, pin), 0.0) for name in macros)
        if counted > 0:
            check(abs(counted - product) <= TOLERANCE * counted,
                  f"{pin}: Liberty energy x density {product * 1e3:.4f} mW, instance power {counted * 1e3:.4f} mW")
        else:
            print(f"note {pin}: instance power counts none of the {product * 1e3:.4f} mW of Liberty energy x density")

    classes = []
    printed = []
    for cell, kind in KINDS.items():
        names = [name for name, row in macros.items() if row[0] == cell]
        if not names:
            fail(f"{run} has no {cell}")
        adder = float(adders.get(cell, 0.0)) * 1e-3
        label = f"{kind} ({len(names)} x {cell})"
        kind_rows = [(f"{pin} internal", sum(per_pin[pin][name][1] for name in names),
                      sum(stated.get((name, pin), 0.0) for name in names)) for pin in PINS]
        kind_rows.append(("rd_out switching", sum(macros[name][2] for name in names), None))
        kind_rows.append(("leakage", sum(macros[name][3] for name in names), None))
        kind_rows.append(("power.macro_mw", adder * len(names), None))
        classes += [(label, part, watts, liberty) for part, watts, liberty in kind_rows]
        printed += [(label if index == 0 else "", part, watts, liberty) for index, (part, watts, liberty) in enumerate(kind_rows)]
        printed.append(("", "subtotal", sum(watts for _, watts, _ in kind_rows), None))
    macro_total = sum(watts for _, _, watts, _ in classes)
    for group, label in (("clock", "clock tree buffers and clock gates"), ("sequential", "registers"),
                         ("combinational", "combinational logic, repair buffers, tie cells")):
        members = [row for name, row in rows.items() if name not in macros and found_groups.get(name, "combinational") == group]
        watts = sum(row[4] for row in members)
        classes.append((label, f"{sum(1 for row in members if any(row[1:4]))} cells", watts, None))
        printed.append(classes[-1])

    total = sum(watts for _, _, watts, _ in classes)
    signed_mw = figures["power_mw"]
    table(f"Partition {report(run)['name']} at the workload, SS corner", ("class", "part", "mW", "share %", "Liberty x density mW"),
          [(label, part, mw(watts), pct(watts, total), "" if liberty is None else mw(liberty)) for label, part, watts, liberty in printed]
          + [("total", "", mw(total), "100.0", "")])
    check(abs(total * 1e3 - signed_mw) <= TOLERANCE * signed_mw,
          f"classes add up to {total * 1e3:.3f} mW, sign-off power_mw {signed_mw:.3f} mW")
    check(abs(macro_total * 1e3 - figures["macro_power_mw"]) <= TOLERANCE * figures["macro_power_mw"],
          f"macro classes add up to {macro_total * 1e3:.3f} mW, sign-off macro_power_mw {figures['macro_power_mw']:.3f} mW")
    return pins, per_pin, macros


# TOP
def unit_of(name, found_groups, cell):
    if found_groups.get(name) == "clock" or re.match(r"clk(buf)?_", name):
        return "clock tree"
    if cell == "keymatch_way":
        return "partitions"
    prefix = re.match(r"(u_\w+|ready_return)", name)
    if prefix:
        return UNITS.get(prefix[1], prefix[1])
    return None


def top(run, way_run, work):
    figures, notes = power_figures(run)
    way_figures, _ = power_figures(way_run)
    rows = instances(Path(work) / "instances.tsv")
    signed = instances(Path(run) / "power" / "instances.tsv")
    worst = max(abs(rows[name][4] - signed[name][4]) for name in signed) if rows.keys() == signed.keys() else None
    check(worst is not None and worst < 1e-12,
          f"instance power recomputed for {len(rows)} instances, as in {run}/power/instances.tsv"
          + (f" (largest difference {worst:.2e} W)" if worst is not None else " (instances differ)"))

    found_groups = signoff_groups(run)
    connections = {}
    for line in need(Path(work) / "connections.tsv").read_text().splitlines()[1:]:
        name, loads, drivers = line.split("\t")
        connections[name] = (loads.split(), drivers.split())
    units = {name: unit_of(name, found_groups, row[0]) for name, row in rows.items()}

    # Cells outside the units take the one unit that their loads reach through other such cells,
    # or failing that the one unit that drives them. Partitions and ports do not count as units.
    def reach(name, side):
        found, seen, waiting = set(), {name}, [name]
        while waiting:
            for other in connections.get(waiting.pop(), ((), ()))[side]:
                if other.startswith("port:") or other in seen:
                    continue
                seen.add(other)
                if units.get(other) is None:
                    waiting.append(other)
                elif units[other] not in ("partitions", "clock tree"):
                    found.add(units[other])
        return found

    how = {}
    for name in rows:
        if units[name] is not None or name not in connections:
            continue
        for side, way in ((0, "load"), (1, "driver")):
            found = reach(name, side)
            if len(found) == 1:
                how[name] = (found.pop(), way)
                break
        else:
            how[name] = ("unattributed", "none")
    units |= {name: unit for name, (unit, _) in how.items()}
    how = {name: way for name, (_, way) in how.items()}

    partitions = [name for name, row in rows.items() if row[0] == "keymatch_way"]
    partition_w = len(partitions) * way_figures["power_mw"] * 1e-3
    own = {name: row for name, row in rows.items() if row[0] != "keymatch_way" and units[name] is not None}
    own_w = sum(row[4] for row in own.values())
    total = own_w + partition_w
    top_mw = figures["power_mw"]

    by_unit = {}
    for name, row in own.items():
        cells, extra, watts = by_unit.get(units[name], (0, 0, 0.0))
        by_unit[units[name]] = (cells + (name not in how), extra + (name in how), watts + row[4])
    ordered = sorted(by_unit.items(), key=lambda item: -item[1][2])
    table(f"Top {report(run)['name']}: own cells by unit, SS corner",
          ("unit", "own cells", "cells attributed", "mW", "share of own %", "share of top %"),
          [(unit, cells, extra, mw(watts), pct(watts, own_w), pct(watts, total)) for unit, (cells, extra, watts) in ordered]
          + [("own cells", sum(value[0] for value in by_unit.values()), sum(value[1] for value in by_unit.values()),
              mw(own_w), "100.0", pct(own_w, total))])

    attribution = {}
    for name, way in how.items():
        count, watts = attribution.get(way, (0, 0.0))
        attribution[way] = (count + 1, watts + rows[name][4])
    table("Cells outside the units, by how their unit was found", ("found by", "cells", "mW"),
          [(way, count, mw(watts)) for way, (count, watts) in sorted(attribution.items())])
    kinds = {}
    for name in how:
        kind = re.sub(r"\d+", "N", name)
        count, watts = kinds.get(kind, (0, 0.0))
        kinds[kind] = (count + 1, watts + rows[name][4])
    table("Cells outside the units, by name", ("name", "cells", "mW"),
          [(kind, count, mw(watts)) for kind, (count, watts) in sorted(kinds.items(), key=lambda item: -item[1][1])])

    classes = {}
    for name, row in own.items():
        group = found_groups.get(name, "combinational")
        classes[group] = classes.get(group, 0.0) + row[4]
    table(f"Top {report(run)['name']}: partitions and own cells, SS corner", ("part", "mW", "share %"),
          [(f"partitions ({len(partitions)} x {way_figures['power_mw']:.3f} mW of {report(way_run)['name']})", mw(partition_w), pct(partition_w, total))]
          + [(f"own {group}", mw(classes.get(group, 0.0)), pct(classes.get(group, 0.0), total)) for group in ("clock", "sequential", "combinational")]
          + [("total", mw(total), "100.0")])
    check(abs(total * 1e3 - top_mw) <= TOLERANCE * top_mw,
          f"partitions and own cells add up to {total * 1e3:.3f} mW, sign-off power_mw {top_mw:.3f} mW")
    check(abs(partition_w * 1e3 - figures["macro_power_mw"]) <= TOLERANCE * figures["macro_power_mw"],
          f"{len(partitions)} partitions at {way_figures['power_mw']:.3f} mW give {partition_w * 1e3:.3f} mW, "
          f"sign-off macro_power_mw {figures['macro_power_mw']:.3f} mW")


# MACRO DUTY
def duty(log, way_run, pins, per_pin, macros):
    start, end = window(power_figures(way_run)[1])
    period = clock_period(way_run)
    cycles = round((end - start) / period)
    counted = {}
    for line in need(log).read_text().splitlines():
        match = re.match(r"DUTY keymatch_tb\.dut\.way\[0\]\.u_part\.(\S+)\.u_macro\.u_duty from ([\d.]+) to ([\d.]+) "
                         r"core (\d+) read (\d+) write (\d+) enable_low (\d+) not_clocked (-?\d+)", line)
        if match:
            counted[match[1] + ".u_macro"] = tuple(map(float, match.groups()[1:3])) + tuple(map(int, match.groups()[3:]))
    check(set(counted) == set(macros), f"the simulation counted {len(counted)} macros of way 0, the partition has {len(macros)}")
    check(all(abs(value[0] - start) < 1e-6 and abs(value[1] - end) < 1e-6 for value in counted.values()),
          f"the simulation counted from {start} to {end} ns, the window of the power step")
    check(all(value[2] == cycles for value in counted.values()), f"{cycles} core clock edges in the window")

    order = sorted(macros, key=lambda name: (macros[name][0] != "fakeram_256x64", name))
    share = lambda count: f"{count} ({100.0 * count / cycles:.2f})"
    energy = {name: per_pin["clk"][name][1] / (pins[name]["clk"][0] / 2) for name in order}
    idle_w = {name: energy[name] * counted[name][5] / ((end - start) * 1e-9) for name in order}
    table(f"Macro duty of way 0 in the simulated workload, core clock edges from {start} to {end} ns (%)",
          ("macro", "read", "write", "enable low", "not clocked", "clk mW, enable low"),
          [(name, *(share(value) for value in counted[name][3:7]), mw(idle_w[name])) for name in order]
          + [("all nine", "", "", "", "", mw(sum(idle_w.values())))])

    rows = []
    for name in order:
        clock_density = pins[name]["clk"][0]
        edges = clock_density * (end - start) * 1e-9 / 2
        enable, write = pins[name]["ce_in"][1], pins[name]["we_in"][1]
        clock_w = per_pin["clk"][name][1]
        rows.append((name, f"{edges:.1f} ({100.0 * edges / cycles:.2f})", f"{100.0 * enable:.2f}", f"{100.0 * write:.2f}",
                     mw(clock_w), f"{energy[name] * 1e12:.3f}", mw(clock_w * (1 - enable))))
    table("Macro duty of way 0 as the annotated activity and Liberty give it",
          ("macro", "clock edges (%)", "ce_in high %", "we_in high %", "clk pin mW", "pJ per edge", "clk mW, ce_in low"),
          rows + [("all nine", "", "", "", mw(sum(per_pin["clk"][name][1] for name in order)), "",
                   mw(sum(per_pin["clk"][name][1] * (1 - pins[name]["ce_in"][1]) for name in order)))])
    return counted


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
make_variant = commands.add_parser("variant")
make_variant.add_argument("run")
make_variant.add_argument("pin", choices=PINS)
make_variant.add_argument("folder")
summary = commands.add_parser("report")
summary.add_argument("--way", required=True)
summary.add_argument("--top", required=True)
summary.add_argument("--work", required=True)
summary.add_argument("--config", required=True)
summary.add_argument("--duty", required=True)
arguments = parser.parse_args()

if arguments.command == "variant":
    libraries = sorted((Path(arguments.run) / "power").glob("macro*.lib"))
    if not libraries:
        fail(f"{arguments.run}/power has no macro Liberty")
    Path(arguments.folder).mkdir(parents=True, exist_ok=True)
    for path in libraries:
        (Path(arguments.folder) / path.name).write_text(variant(path.read_text(), arguments.pin))
    sys.exit(0)

work = Path(arguments.work)
pins, per_pin, macros = partition(arguments.way, work / "way", arguments.config)
top(arguments.top, arguments.way, work / "top")
duty(arguments.duty, arguments.way, pins, per_pin, macros)
print()
if failures:
    print(f"power_breakdown: {len(failures)} checks failed")
    sys.exit(1)
print("power_breakdown: every check passed")
