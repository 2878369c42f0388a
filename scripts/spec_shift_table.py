#!/usr/bin/env python3
# =============================================================================
# spec_shift_table.py  Shift table of the specification, from its seed
# =============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import gen_shift_table  # noqa: E402
from model.code import BLOCK_COLUMNS, BLOCK_ROWS  # noqa: E402

SPEC = ROOT / "doc" / "specification.rst"
BEGIN = ".. shift table begin"
END = ".. shift table end"
COLUMNS_PER_TABLE = 12


def render(table):
    rule = " ".join(["=" * 7] + ["=" * 3] * COLUMNS_PER_TABLE)
    lines = [BEGIN, ".. Written by scripts/spec_shift_table.py from model/gen_shift_table.py"
             f" (seed {gen_shift_table.SEED}); do not edit", ""]
    for first in range(0, BLOCK_COLUMNS, COLUMNS_PER_TABLE):
        columns = range(first, first + COLUMNS_PER_TABLE)
        lines.append(rule)
        lines.append("s(r, j) " + " ".join(f"{j:>3d}" for j in columns))
        lines.append(rule)
        for row in range(BLOCK_ROWS):
            lines.append(f"r = {row}   " + " ".join(f"{int(table[row][j]):>3d}" for j in columns))
        lines.append(rule)
        lines.append("")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write or check the shift table of the specification")
    parser.add_argument("--check", action="store_true", help="fail unless every copy equals the table from the seed")
    parser.add_argument("--spec", type=Path, default=SPEC)
    args = parser.parse_args()

    table, _ = gen_shift_table.search(gen_shift_table.SEED)
    text = args.spec.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"FAIL: {args.spec} must hold exactly one block from '{BEGIN}' to '{END}'")
    block = render(table)

    if not args.check:
        args.spec.write_text(pattern.sub(lambda match: block, text))
        print(f"wrote the shift table of seed {gen_shift_table.SEED} into {args.spec}")
        return

    # The committed model table and RTL include file against the seed
    faults = []
    with tempfile.TemporaryDirectory() as folder:
        python_copy = Path(folder) / "shift_table.py"
        include_copy = Path(folder) / "bfd_shift_table.vh"
        gen_shift_table.write_python(table, python_copy, gen_shift_table.SEED)
        gen_shift_table.write_include(table, include_copy, gen_shift_table.SEED)
        for copy, committed in ((python_copy, ROOT / "model" / "shift_table.py"),
                                (include_copy, ROOT / "rtl" / "bfd_shift_table.vh")):
            if copy.read_text() != committed.read_text():
                faults.append(f"{committed.relative_to(ROOT)} differs from the table of seed {gen_shift_table.SEED}")
    if pattern.search(text).group(0) != block:
        faults.append(f"{args.spec} differs from the table of seed {gen_shift_table.SEED}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS: specification, model and RTL hold the shift table of seed {gen_shift_table.SEED}")


if __name__ == "__main__":
    main()
