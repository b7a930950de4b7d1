#!/usr/bin/env python3
import argparse
import math
import re
import sys
from itertools import repeat
from pathlib import Path

SPARE = re.compile(r"spare_([a-z]+)_(\d\d)_([a-z0-9]+)_(\d+)$")
GATES = ["inv", "buf", "nand2", "nor2", "and2", "or2", "aoi22", "oai22", "xor2", "xnor2"]
KINDS = GATES + ["dff"]
TIES = ["tiehi", "tielo"]
OUTPUT = "Y"  # output pin of every spare gate
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
CONNECTION = re.compile(r"\(\s*(spare_[^\s()]+)\s+([^\s()]+)\s*\)")
ROTATED = ("E", "W", "FE", "FW")


def fail(message):
    print(f"{Path(sys.argv[0]).stem}: {message}")
    sys.exit(2)


# DEF
# Only COMPONENTS and the connections of spare cells in NETS are read, line by line, because the
# top's DEF can reach a gigabyte. A net's connections may run over several lines, so the name of
# the net being read is kept.
def read_def(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    units, section, statement = None, None, []
    components, pins, ended = [], {}, set()
    net = None
    with open(path, errors="replace") as lines:
        for number, line in enumerate(lines, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                continue
            if line.startswith("END "):
                if line.split()[1] != section or statement:
                    fail(f"{path}:{number}: cannot read '{line.strip()}' in {section}")
                ended.add(section)
                section = None
                if "NETS" in ended:
                    break
                continue

            if section == "COMPONENTS":
                statement += line.split()
                if statement and statement[-1] == ";":
                    components.append(component(statement, path, number))
                    statement = []
                continue

            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split(None, 2)[1]
            if "spare_" in line:
                found = CONNECTION.findall(line)
                if len(found) != line.count("( spare_"):
                    fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
                for instance, pin in found:
                    pins.setdefault(instance, {})[pin] = net

    if units is None or ended != {"COMPONENTS", "NETS"}:
        fail(f"{path} has no units, COMPONENTS or NETS, or ends early")
    return units, components, pins


def component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        fail(f"{path}:{number}: cannot read component '{' '.join(words[:6])}'")
    name, master = words[1], words[2]
    for at in range(3, len(words) - 6):
        if words[at] == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER"):
            if words[at + 2] != "(" or words[at + 5] != ")":
                break
            return {"name": name, "master": master, "status": words[at + 1],
                    "x": int(words[at + 3]), "y": int(words[at + 4]), "orient": words[at + 6]}
    if "UNPLACED" in words:
        return {"name": name, "master": master, "status": "UNPLACED"}
    fail(f"{path}:{number}: cannot read the place of {name}")


# SPARES
# A gate is free while its output is on no net, a flop while D is still on its cluster's low tie.
def spare_of(item, pins):
    match = SPARE.match(item["name"])
    if not match or match[3] not in KINDS + TIES:
        fail(f"{item['name']} is not a spare name of the form spare_LEVEL_NN_KIND_N")
    level, cluster, kind = match[1], match[2], match[3]
    connected = pins.get(item["name"], {})
    if kind == "dff":
        free = connected.get("D") == f"spare_{level}_{cluster}_tie_lo"
    else:
        free = kind in GATES and OUTPUT not in connected
    return {**item, "level": level, "cluster": cluster, "kind": kind, "free": free}


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"] and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"] and macros[name]["size"] is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words == ["END", name]:
                name = None
    return macros


def centre(item, macros, units):
    if item["status"] == "UNPLACED":
        fail(f"{item['name']} is not placed")
    width, height = macros[item["master"]]["size"]
    if item["orient"] in ROTATED:
        width, height = height, width
    return (item["x"] / units + width / 2, item["y"] / units + height / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--aim", type=float, required=True, help="um")
    parser.add_argument("--csv")
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lef)
    units, components, pins = read_def(arguments.def_file)
    for item in components:
        if item["master"] not in macros or macros[item["master"]]["size"] is None:
            fail(f"{item['name']}: master {item['master']} is in none of the LEF files")

    # CELLS AND FREE SPARES
    spares = [spare_of(item, pins) for item in components if item["name"].startswith("spare_")]
    if not spares:
        fail(f"{arguments.def_file} holds no spare cell")
    levels = {spare["level"] for spare in spares}
    if len(levels) != 1:
        fail(f"{arguments.def_file} holds spares of {', '.join(sorted(levels))}")
    free = {kind: ([], []) for kind in KINDS}
    for spare in spares:
        if spare["free"]:
            free[spare["kind"]][0].append(centre(spare, macros, units))
            free[spare["kind"]][1].append(spare["cluster"])
    empty = [kind for kind in KINDS if not free[kind][0]]
    if empty:
        fail(f"no free {', '.join(empty)} left in {arguments.def_file}")
    cells = [item for item in components if not item["name"].startswith("spare_")
             and not item["master"].startswith(NOT_LOGIC) and macros[item["master"]]["class"] != "BLOCK"]
    if not cells:
        fail(f"{arguments.def_file} holds no logic cell")

    # NEAREST FREE SPARE
    worst = (-1.0, None, None, None, None)
    clusters = {spare["cluster"]: (0.0, "-", "-") for spare in spares}
    for cell in cells:
        point = centre(cell, macros, units)
        for kind in KINDS:
            places, owners = free[kind]
            distances = list(map(math.dist, repeat(point), places))
            nearest = min(distances)
            owner = owners[distances.index(nearest)]
            if nearest > clusters[owner][0]:
                clusters[owner] = (nearest, kind, cell["name"])
            if nearest > worst[0]:
                worst = (nearest, cell, kind, places[distances.index(nearest)], owner)

    # REPORT
    distance, cell, kind, place, owner = worst
    point = centre(cell, macros, units)
    manhattan = abs(point[0] - place[0]) + abs(point[1] - place[1])
    print(f"spare_distance: {arguments.def_file}, level {levels.pop()}, {len(clusters)} clusters, "
          f"{len(cells)} logic cells")
    print("free spares: " + ", ".join(f"{kind} {len(free[kind][0])}" for kind in KINDS))
    print(f"worst: {cell['name']} is {distance:.2f} um from the {kind} of cluster {owner} "
          f"({manhattan:.2f} um Manhattan)")
    if arguments.csv:
        rows = ["# generated by scripts/spare_distance.py from " + arguments.def_file,
                "cluster,worst_um,kind,cell"]
        rows += [f"{name},{value[0]:.2f},{value[1]},{value[2]}" for name, value in sorted(clusters.items())]
        Path(arguments.csv).write_text("\n".join(rows) + "\n")
    if distance > arguments.aim:
        print(f"SPARE DISTANCE FAIL {distance:.2f} um, above the aim of {arguments.aim:g} um")
        sys.exit(1)
    print(f"SPARE DISTANCE PASS {distance:.2f} um, within the aim of {arguments.aim:g} um")


if __name__ == "__main__":
    main()
