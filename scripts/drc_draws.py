#!/usr/bin/env python3
import json
import math
import re
import statistics
import struct
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

PROCESSES = 4
WINDOW_UM = 10.0
MARGIN_UM = 0.6
TAP_SPAN_UM = 1.0
DRAW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")

# GDS records
ENDLIB, UNITS, BOUNDARY, PATH, SREF, AREF, TEXT, XY, BOX = 0x04, 0x03, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x10, 0x2D
STRUCTURE = 0x05


class Unreadable(Exception):
    pass


def fail(message):
    print(f"drc_draws: {message}")
    sys.exit(1)


def real8(data):
    sign = -1 if data[0] & 0x80 else 1
    return sign * int.from_bytes(data[1:8], "big") / 2 ** 56 * 16.0 ** ((data[0] & 0x7F) - 64)


# WINDOW FILES
# A window file holds one flat cell. Its shapes are read as bounding boxes in database units.
def read_shapes(path):
    data = path.read_bytes()
    shapes, structures, metres, at, record = [], 0, None, 0, None
    while at + 4 <= len(data) and record != ENDLIB:
        length, record = struct.unpack_from(">HB", data, at)
        if length < 4 or at + length > len(data):
            record = None
            break
        if record == UNITS:
            metres = real8(data[at + 12:at + 20])
        elif record == STRUCTURE:
            structures += 1
        elif record in (PATH, SREF, AREF, TEXT, BOX):
            raise Unreadable(f"{path} holds elements other than polygons; its window cannot be read")
        elif record == XY:
            values = struct.unpack_from(f">{(length - 4) // 4}i", data, at + 4)
            xs, ys = values[0::2], values[1::2]
            shapes.append((min(xs), min(ys), max(xs), max(ys)))
        at += length
    if record != ENDLIB or metres is None or structures != 1 or not shapes:
        raise Unreadable(f"{path} is not a window file of one cell with shapes; its window cannot be read")
    return shapes, metres * 1e6


def misses(shapes, zone):
    left, bottom, right, top = zone
    return [shape for shape in shapes
            if shape[2] < left or shape[0] > right or shape[3] < bottom or shape[1] > top]


# Every window file holds the die's boundary shape, so its extent gives the grid. The cut keeps every shape
# that touches the window grown by the margin, and adds the tap cell nearest to it, which may lie
# outside. The window is the square of the grid whose grown box misses no shape but that tap.
def window_of(path):
    shapes, um = read_shapes(path)
    die = (min(shape[0] for shape in shapes), min(shape[1] for shape in shapes),
           max(shape[2] for shape in shapes), max(shape[3] for shape in shapes))
    columns = math.ceil(round((die[2] - die[0]) * um, 6) / WINDOW_UM)
    lines = math.ceil(round((die[3] - die[1]) * um, 6) / WINDOW_UM)
    width, height = (die[2] - die[0]) / columns, (die[3] - die[1]) / lines
    margin = MARGIN_UM / um

    centre_x = statistics.median((shape[0] + shape[2]) / 2 for shape in shapes)
    centre_y = statistics.median((shape[1] + shape[3]) / 2 for shape in shapes)
    column = min(columns - 1, int((centre_x - die[0]) // width))
    line = min(lines - 1, int((centre_y - die[1]) // height))

    found = []
    for i in range(max(0, column - 1), min(columns, column + 2)):
        for j in range(max(0, line - 1), min(lines, line + 2)):
            zone = (round(die[0] + i * width - margin), round(die[1] + j * height - margin),
                    round(die[0] + (i + 1) * width + margin), round(die[1] + (j + 1) * height + margin))
            outside = misses(shapes, zone)
            if outside:
                span = max(max(shape[2] for shape in outside) - min(shape[0] for shape in outside),
                           max(shape[3] for shape in outside) - min(shape[1] for shape in outside))
                if span * um > TAP_SPAN_UM:
                    continue
            found.append((i, j))
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} squares of the grid fit its shapes; its window cannot be read")

    i, j = found[0]
    box = tuple(round(value * um, 3) for value in (die[0] + i * width, die[1] + j * height,
                                                   die[0] + (i + 1) * width, die[1] + (j + 1) * height))
    return (i, j), box, (columns, lines, tuple(round(value * um, 3) for value in die))


# RUNS
# The report does not record the seed of its draw, so it may follow the folder after a colon.
def read_run(argument):
    folder, seed = argument, None
    if re.search(r":-?\d+$", argument):
        folder, seed = argument.rsplit(":", 1)
    folder = Path(folder)
    if not folder.is_dir():
        fail(f"{folder} is not a folder")
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} cannot be read: {error}")
    check = report.get("checks", {}).get("drc")
    if not check:
        fail(f"{report_path} has no drc check")
    status = check.get("status")

    figures = {name: figure.get("value") for name, figure in check.get("figures", {}).items()}
    if not all(isinstance(figures.get(name), int) for name in ("drc_violations", "drc_stock_markers")):
        fail(f"{report_path}: the drc check ({status}) has no marker counts")
    rules = sorted(item["name"].removeprefix("rule/") for item in check.get("items", [])
                   if item["name"].startswith("rule/"))

    violations = folder / "drc" / "violations.txt"
    if not violations.is_file():
        fail(f"{violations} is missing")
    markers = []
    for line in violations.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            fail(f"{violations} has a line that cannot be read: {line}")
        markers.append((words[0], tuple(float(word) for word in words[1:])))
    own = [marker for marker in markers if marker[0] in rules]
    if len(own) != figures["drc_violations"] or len(markers) - len(own) != figures["drc_stock_markers"]:
        fail(f"{violations} does not hold the markers that {report_path} counts")

    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem.removeprefix("window")))
    if not files or [path.stem for path in files] != [f"window{at}" for at in range(len(files))]:
        fail(f"{folder / 'drc'} has no numbered window files from window0.gds on")
    drawn = [DRAW_NOTE.search(note) for note in check.get("notes", [])]
    drawn = [match for match in drawn if match]
    checked, total = (int(drawn[0][1]), int(drawn[0][2])) if drawn else (len(files), len(files))
    if checked != len(files):
        fail(f"{folder}: the drc check ran on {checked} windows, but there are {len(files)} window files")

    return {"folder": folder, "seed": seed, "top": report.get("top"), "status": status,
            "seconds": check.get("seconds"), "files": files, "total": total, "rules": rules,
            "figures": figures, "markers": own}


def add_windows(run, read):
    run["windows"], run["die"] = {}, None
    for path, (square, box, die) in zip(run["files"], read):
        if run["die"] not in (None, die):
            fail(f"{path} has another die outline than the run's other windows")
        if square in run["windows"]:
            fail(f"{path} has the same window as another of the run")
        run["windows"][square], run["die"] = box, die
    if run["die"][0] * run["die"][1] != run["total"]:
        fail(f"{run['folder']}: the grid read from its windows has {run['die'][0] * run['die'][1]} squares, "
             f"the report {run['total']}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        fail("usage: drc_draws.py FOLDER[:SEED] ...")
    runs = [read_run(argument) for argument in sys.argv[1:]]
    if len({run["top"] for run in runs}) != 1:
        fail("the runs are not of one design")
    with ProcessPoolExecutor(PROCESSES) as pool:
        try:
            read = list(pool.map(window_of, [path for run in runs for path in run["files"]], chunksize=4))
        except Unreadable as error:
            fail(str(error))
    for run in runs:
        add_windows(run, read[:len(run["files"])])
        read = read[len(run["files"]):]
    if len({run["die"] for run in runs}) != 1:
        fail("the runs are not of one die")

    # PER RUN
    print(f"{'run':40s} {'seed':>5s} {'drc':6s} {'seconds':>8s} {'windows':>12s} {'rule items':>11s} "
          f"{'markers':>8s} {'stock markers':>14s}")
    for run in runs:
        print(f"{str(run['folder']):40s} {run['seed'] or '?':>5s} {run['status']:6s} {run['seconds'] or 0:>8.0f} "
              f"{len(run['windows']):>5d} of {run['total']:<5d} {len(run['rules']):>11d} "
              f"{run['figures']['drc_violations']:>8d} {run['figures']['drc_stock_markers']:>14d}")

    # ALL RUNS
    union = {square for run in runs for square in run["windows"]}
    columns, lines, die = runs[0]["die"]
    total = runs[0]["total"]
    print(f"\n{runs[0]['top']}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um in {columns} x {lines} windows")
    print(f"distinct windows checked: {len(union)} of {total} ({100.0 * len(union) / total:.0f}%)")

    found = {}
    for run in runs:
        for marker in run["markers"]:
            found.setdefault(marker, []).append(str(run["folder"]))
    print(f"markers in rules that stock blocks do not break: {len(found) or 'none'}")
    for (rule, box), folders in sorted(found.items()):
        print(f"  {rule:16s} {' '.join(f'{value:.4f}' for value in box)}  in {', '.join(folders)}")

    failed = [run for run in runs if run["status"] != "pass"]
    if failed:
        fail("the drc check did not pass in " + ", ".join(f"{run['folder']} ({run['status']})" for run in failed))
