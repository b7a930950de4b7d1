"""Clock insertion of a level's timing views, for the integration notes.

Reads the shortest and longest clock tree path tables (timing types min_clock_tree_path and
max_clock_tree_path) of each Liberty view given and prints, for each, the range of their values
over the views' whole table of input slews, rising and falling tables together, in ps. A view
without both tables, or a table without a value, fails.

    python3 scripts/view_clock_paths.py LEVEL_SS.lib LEVEL_TT.lib LEVEL_FF.lib
"""
import re
import sys


def timing_groups(text, kind):
    """The text of every timing() group whose timing_type is kind."""
    groups = []
    for found in re.finditer(r'timing_type\s*:\s*"?%s"?\s*;' % kind, text):
        start = text.rfind("timing()", 0, found.start())
        if start < 0:
            sys.exit(f"view_clock_paths: a {kind} entry stands outside a timing group")
        depth = 0
        at = text.index("{", start)
        while True:
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
                if depth == 0:
                    break
            at += 1
        groups.append(text[start:at])
    return groups


def table_values(group):
    values = []
    for table in re.findall(r"values\s*\(([^)]*)\)", group):
        values += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", table)]
    return values


def main(paths):
    if not paths:
        sys.exit(__doc__.strip())
    for path in paths:
        with open(path) as view:
            text = view.read()
        ranges = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [value for group in timing_groups(text, kind) for value in table_values(group)]
            if not values:
                sys.exit(f"view_clock_paths: {path} has no {kind} values")
            ranges.append(f"{kind[:3]} {min(values):.0f} to {max(values):.0f}")
        print(f"{path}: {', '.join(ranges)} ps")


if __name__ == "__main__":
    main(sys.argv[1:])
