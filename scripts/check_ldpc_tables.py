#!/usr/bin/env python3
"""LDPC table check."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_ldpc_rom  # noqa: E402

ROOT = gen_ldpc_rom.ROOT
STANDARDS = ("EN 302 755", "EN 303 105")


def package_codes():
    """Read groups and rows of every code from the code package."""
    text = (ROOT / "rtl" / "bicm_code_pkg.sv").read_text()
    codes = {}
    profile = None
    for line in text.splitlines():
        if "profile == 1'b0" in line:
            profile = 0
        elif "profile == 1'b1" in line:
            profile = 1
        match = re.search(r"4'd(\d+): info = '\{1'b1, 6'd(\d+), 6'd(\d+)\}", line)
        if match and profile is not None:
            codes[(profile, int(match.group(1)))] = (int(match.group(2)), int(match.group(3)))
    return codes


def check_table(table, codes):
    errors = []
    name = table.path.name
    if not table.comments or not any(standard in table.comments[0] for standard in STANDARDS) \
            or "Table" not in table.comments[0]:
        errors.append("first comment line must cite the standard, section and table")
    if table.kldpc % gen_ldpc_rom.GROUP_BITS:
        errors.append(f"Kldpc {table.kldpc} is not a multiple of 360")
    groups = table.kldpc // gen_ldpc_rom.GROUP_BITS
    rows = table.rows
    if len(table.groups) != groups:
        errors.append(f"{len(table.groups)} table rows, Kldpc/360 = {groups}")
    expected = codes.get((table.profile, table.rate))
    if expected is None:
        errors.append(f"profile {table.profile} rate index {table.rate} is missing from bicm_code_pkg")
    elif expected != (groups, rows):
        errors.append(f"bicm_code_pkg gives {expected[0]} groups and {expected[1]} rows, "
                      f"the table {groups} and {rows}")
    parity_bits = gen_ldpc_rom.FRAME_BITS - table.kldpc
    for number, group in enumerate(table.groups):
        for address in group:
            if not 0 <= address < parity_bits:
                errors.append(f"table row {number}: address {address} is not below N-K = {parity_bits}")
        if len(set(group)) != len(group):
            errors.append(f"table row {number}: repeated address")

    # count entries on each parity row after regrouping
    counts = [0] * rows
    for row, _shift, _bypass, _last in table.entries():
        if row < rows:
            counts[row] += 1
    declared = None
    for comment in table.comments:
        match = re.match(r"# entries per parity row: ([\d ]+)$", comment)
        if match:
            declared = [int(word) for word in match.group(1).split()]
    if declared is None:
        errors.append("missing 'entries per parity row' comment")
    elif len(declared) == 1:
        check_degree = declared[0] + 2
        uneven = [row for row in range(rows) if counts[row] != declared[0]]
        if uneven:
            errors.append(f"parity rows {uneven} receive {[counts[row] for row in uneven]} entries, "
                          f"Dc-2 = {declared[0]}")
        if sum(counts) != declared[0] * rows:
            errors.append(f"{sum(counts)} entries in all, (Dc-2) x q = {declared[0] * rows}")
        print(f"  {name}: {groups} groups, q = {rows}, Dc = {check_degree}, {sum(counts)} entries")
    else:
        if declared != counts:
            wrong = [row for row in range(rows) if row >= len(declared) or counts[row] != declared[row]]
            errors.append(f"parity rows {wrong} receive {[counts[row] for row in wrong]} entries, "
                          f"declared {[declared[row] if row < len(declared) else None for row in wrong]}")
        print(f"  {name}: {groups} groups, q = {rows}, Dc from {min(counts) + 2} to {max(counts) + 2}, "
              f"{sum(counts)} entries")
    return [f"{name}: {error}" for error in errors]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="?", type=pathlib.Path, default=ROOT / "tables" / "ldpc")
    arguments = parser.parse_args()
    paths = sorted(arguments.tables.glob("*.txt"))
    if not paths:
        sys.exit(f"check_ldpc_tables: FAIL, no tables in {arguments.tables}")
    print(f"check_ldpc_tables: {len(paths)} tables in {arguments.tables}")
    codes = package_codes()
    errors = []
    tables = []
    for path in paths:
        table = gen_ldpc_rom.Table(path)
        tables.append(table)
        errors += check_table(table, codes)

    # compare the committed ROM with a fresh one
    if arguments.tables.resolve() == (ROOT / "tables" / "ldpc").resolve():
        rom = ROOT / "rtl" / "bicm_ldpc_rom.sv"
        fresh = gen_ldpc_rom.render(gen_ldpc_rom.load_tables(arguments.tables))
        if not rom.exists() or rom.read_text() != fresh:
            errors.append(f"{rom.name} differs from the generator's output, run scripts/gen_ldpc_rom.py")
        else:
            print(f"  {rom.name} matches the tables")
    for error in errors:
        print(f"  ERROR {error}")
    if errors:
        sys.exit(f"check_ldpc_tables: FAIL, {len(errors)} errors")
    print("check_ldpc_tables: PASS")


if __name__ == "__main__":
    main()
