#!/usr/bin/env python3
"""Counts the cells in each segment channel of a partition DEF: logic, hold buffers, hold buffers
in the pin-access columns beside the two macro pin edges, and spare cells."""
import argparse
import re
import sys

PLACED = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
HOLD = re.compile(r"hold\d+$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro-width", type=float, default=16.72, help="segment bank width, um")
    parser.add_argument("--channel", type=float, default=12.0, help="widest gap counted as a channel, um")
    parser.add_argument("--column", type=float, default=3.0, help="pin-access column width, um")
    arguments = parser.parse_args()

    cells, banks = [], []
    with open(arguments.def_file) as lines:
        inside = False
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = PLACED.match(line)
                if not match:
                    sys.exit(f"channel_cells: line not understood: {line.strip()}")
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if master == "fakeram_256x128":
                    banks.append((x / 1000.0, y / 1000.0))
                elif not master.startswith(NOT_LOGIC):
                    cells.append((name, x / 1000.0, y / 1000.0))
    if not banks or not cells:
        sys.exit("channel_cells: no segment bank or no cell in the DEF")

    # Channels lie between the facing edges of banks in one row.
    edges = sorted(banks)
    channels = []
    for (left, bottom), (right, _) in zip(edges, edges[1:]):
        gap = right - (left + arguments.macro_width)
        if 1.0 < gap <= arguments.channel:
            channels.append((left + arguments.macro_width, right, bottom))
    if not channels:
        sys.exit("channel_cells: no channel between the banks")

    print("channel  x from   x to     cells  hold  hold_in_columns  spare")
    for index, (low, high, bottom) in enumerate(channels):
        inside = [cell for cell in cells if low - 0.01 <= cell[1] < high and cell[2] >= bottom]
        hold = [cell for cell in inside if HOLD.match(cell[0])]
        columns = [cell for cell in hold if cell[1] < low + arguments.column or cell[1] > high - arguments.column - 0.5]
        spare = [cell for cell in inside if cell[0].startswith("spare_")]
        print(f"{index:7d}  {low:7.2f}  {high:7.2f}  {len(inside):5d}  {len(hold):4d}  {len(columns):15d}  {len(spare):5d}")


if __name__ == "__main__":
    main()
