import argparse
import re
import sys
import tomllib
from pathlib import Path

# Sign-off feeds each strap at two points, this far above and below the centre of the pad.
OFFSETS_UM = (-4.0, 4.0)
NETS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL  feed points: {message}")
    sys.exit(1)


def read_toml(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} cannot be read: {error}")


def nanometres(value):
    return round(float(value) * 1000)


def point_set(path, sources, net):
    if net not in sources:
        fail(f"{path} has no power.sources.{net}")
    points = []
    for point in sources[net]:
        if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                and all(isinstance(value, (int, float)) for value in point[1:])):
            fail(f"{path}: {net} point {point} is not [layer, x, y]")
        points.append((point[0], nanometres(point[1]), nanometres(point[2])))
    if len(set(points)) != len(points):
        fail(f"{path}: {net} lists {len(points) - len(set(points))} points twice")
    return points


# GRID STAGE OUTPUT
# The feed points under every pad, and the pads, both written by the top's grid stage.
def generated_points(path):
    lines = [line for line in path.read_text().splitlines() if line.strip()] if path.is_file() else []
    for number, line in enumerate(lines, 1):
        if line != "[power]" and not re.fullmatch(r"sources\.\w+ = \[.*\]", line):
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
    sources = read_toml(path).get("power", {}).get("sources", {})
    return {net: point_set(path, sources, net) for net in NETS}


def read_bumps(path):
    if not path.is_file():
        fail(f"{path} is missing")
    bumps = {net: [] for net in NETS}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            net, x, y, pad = fields[0], *map(float, fields[1:])
        except (ValueError, TypeError, IndexError):
            fail(f"{path}:{number}: cannot read '{line}'")
        if len(fields) != 4 or net not in bumps:
            fail(f"{path}:{number}: cannot read '{line}'")
        bumps[net].append((nanometres(x), nanometres(y), nanometres(pad)))
    for net in NETS:
        if not bumps[net]:
            fail(f"{path} lists no {net} bump")
    return bumps


# EXPECTED LIST
# Each generated point belongs to exactly one pad of its net. Every strap under a pad then gets
# the two points of OFFSETS_UM, in the order of the grid stage's file.
def expected_points(points, bumps, net, sources_path):
    straps = {}
    for layer, x, y in points:
        owners = [bump for bump in bumps if abs(x - bump[0]) <= bump[2] / 2 and abs(y - bump[1]) <= bump[2] / 2]
        if len(owners) != 1:
            fail(f"{sources_path}: {net} point ({x / 1000}, {y / 1000}) lies under {len(owners)} pads")
        straps.setdefault((owners[0], layer, x), None)
    fed = {key[0] for key in straps}
    for bump in bumps:
        if bump not in fed:
            fail(f"the {net} pad at ({bump[0] / 1000}, {bump[1] / 1000}) lies on no strap of its net")
    return [(layer, x, bump[1] + nanometres(offset)) for bump, layer, x in straps for offset in OFFSETS_UM]


def print_list(net, points):
    text = [f'["{layer}", {x / 1000}, {y / 1000}]' for layer, x, y in points]
    print(f"sources.{net} = [")
    for start in range(0, len(text), 4):
        print("  " + ", ".join(text[start:start + 4]) + ",")
    print("]")


parser = argparse.ArgumentParser()
parser.add_argument("config", type=Path)
parser.add_argument("sources", type=Path)
parser.add_argument("bumps", type=Path)
parser.add_argument("--print", action="store_true", dest="print_lists")
arguments = parser.parse_args()

generated = generated_points(arguments.sources)
bumps = read_bumps(arguments.bumps)
expected = {net: expected_points(generated[net], bumps[net], net, arguments.sources) for net in NETS}

if arguments.print_lists:
    for net in NETS:
        print_list(net, expected[net])
    sys.exit(0)

committed_sources = read_toml(arguments.config).get("power", {}).get("sources", {})
failures = []
for net in NETS:
    committed = set(point_set(arguments.config, committed_sources, net))
    wanted = set(expected[net])
    missing = sorted(wanted - committed)
    extra = sorted(committed - wanted)
    if missing or extra:
        failures.append(f"{net} {len(missing)} missing, {len(extra)} extra")
        for kind, points in (("missing", missing), ("extra", extra)):
            for layer, x, y in points[:3]:
                print(f"  {kind} {net} [\"{layer}\", {x / 1000}, {y / 1000}]")
    else:
        print(f"pass  {net} {len(committed)} feed points on {len(bumps[net])} pads")
if failures:
    fail(f"{arguments.config} differs from {arguments.sources}: {'; '.join(failures)}")
