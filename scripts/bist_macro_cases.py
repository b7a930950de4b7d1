#!/usr/bin/env python3
import sys

WAYS = 8
MACROS = 9

# Macro m of way w owns fail bit n = 9w + m. Its stuck bit sits in row 97n + 13 and bit 53n + 7,
# both wrapped to the macro's size, and is stuck at n mod 2, so every case has a row of its own
# and both levels occur on both macro sizes.
lines = []
for way in range(WAYS):
    for macro in range(MACROS):
        bit = MACROS * way + macro
        if macro == 0:
            instance = f"way[{way}].u_part,u_fingerprint"
            width = 64
        else:
            stage, slot = divmod(macro - 1, 2)
            instance = f"way[{way}].u_part,g_stage[{stage}].u_segment.g_bank[{slot}]"
            width = 128
        lines.append(f"macro_{bit:02d} {bit} +seed={1000 + bit} +ram_stuck={instance} "
                     f"+ram_stuck_row={(97 * bit + 13) % 256} +ram_stuck_bit={(53 * bit + 7) % width} "
                     f"+ram_stuck_value={bit % 2}")
lines.append("no_fault -1 +seed=999")

out = open(sys.argv[1], "w") if len(sys.argv) > 1 else sys.stdout
out.write("\n".join(lines) + "\n")
