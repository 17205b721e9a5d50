#!/usr/bin/env python3
"""Write the start cells that a revision B ECO moved or turned into the [frozen] table of a sign-off file.

Usage: eco/frozen_except.py SIGNOFF_TOML MOVED_TXT LABEL

MOVED_TXT is the list that eco/eco.tcl writes (one cell a line), or eco/moved_cells.tcl from an ECO's two layouts. The 'except' and 'reason' entries of the [frozen]
table are replaced, or added after its 'keep' entry; the rest of the file is left as it is. LABEL names the run,
for the comment above the list. Exits non-zero if the file has no [frozen] table with a 'keep' entry, or the list
names no cell.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    toml_path, moved_path, label = sys.argv[1:]
    with open(moved_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit(f"{moved_path} names no cell")
    with open(toml_path) as handle:
        lines = handle.read().split("\n")
    try:
        start = lines.index("[frozen]")
    except ValueError:
        sys.exit(f"{toml_path} has no [frozen] table")
    end = start + 1
    while end < len(lines) and not re.match(r"^\s*\[", lines[end]):
        end += 1
    table = lines[start + 1:end]
    # Drop an earlier list, its comment and its reason
    kept = []
    skipping = False
    for line in table:
        if skipping:
            if line.rstrip().endswith("]"):
                skipping = False
            continue
        if line.startswith("# The start cells that the ECO"):
            continue
        if re.match(r"^except\s*=", line):
            skipping = not line.rstrip().endswith("]")
            continue
        if re.match(r"^reason\s*=", line):
            continue
        kept.append(line)
    keep_at = [i for i, line in enumerate(kept) if re.match(r"^keep\s*=", line)]
    if not keep_at:
        sys.exit(f"the [frozen] table of {toml_path} has no keep entry")
    block = [f"# The start cells that the ECO run on {label} moved or turned ({len(names)}), written by "
             f"eco/frozen_except.py"]
    block.append("except = [")
    row = []
    for name in names:
        row.append('"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"')
        if len(", ".join(row)) > 100:
            block.append("  " + ", ".join(row) + ",")
            row = []
    if row:
        block.append("  " + ", ".join(row) + ",")
    block.append("]")
    block.append(f'reason = "legalizing revision B\'s new and resized cells moved or turned these {len(names)} start '
                 f'cells, which the ECO stage records; every other unchanged start cell stayed locked"')
    at = keep_at[0] + 1
    kept[at:at] = block
    lines[start + 1:end] = kept
    with open(toml_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{toml_path}: {len(names)} moved start cells listed under [frozen]")


if __name__ == "__main__":
    main()
