"""Which of the M7 supply straps over the SRAM banks lie in windows that sign-off's DRC ran on

Usage: drc_straps.py DEF WINDOWS_MAP

DEF is the final layout. WINDOWS_MAP is the output of drc_windows.py (make drc-windows), whose
union map gives one line of the die's windows from north to south, '#' for a window that some
run checked and '.' for one that none did. Each vertical M7 stripe of VDD or VSS whose span lies
within an SRAM's outline is a strap over that bank. The script prints, for each strap, the
windows it passes through and how many of them were checked, and fails where the DEF holds no
bank, no strap over a bank, or the map is missing or not of the die's 26 by 17 windows.
"""

import re
import sys

COLUMNS = 26
LINES = 17
MACRO = "fakeram7_64x256"
MACRO_SIZE = (33.25, 46.8)


def read_def(path):
    units, die, banks, straps = None, None, {}, []
    net, section = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+" + MACRO + r"\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    banks[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "specialnets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match and net in ("VDD", "VSS"):
                    x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps.append((net, int(x1), int(y1), int(x2), int(y2)))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die, banks, straps


def read_map(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\d+) ([#.]+)\s*$", line)
            if match:
                rows[int(match.group(1))] = match.group(2)
    if sorted(rows) != list(range(LINES)) or any(len(row) != COLUMNS for row in rows.values()):
        raise ValueError(f"{path}: no union map of {COLUMNS} by {LINES} windows")
    return rows


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        units, die, banks, straps = read_def(sys.argv[1])
        rows = read_map(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"drc straps: not read ({error}): FAIL")
        return 1
    if not banks:
        print(f"drc straps: no {MACRO} in {sys.argv[1]}: FAIL")
        return 1
    width, height = die[0] / COLUMNS, die[1] / LINES
    size = (MACRO_SIZE[0] * units, MACRO_SIZE[1] * units)
    total_windows = total_checked = 0
    status = 0
    for bank, (x0, y0) in sorted(banks.items()):
        over = [strap for strap in straps if strap[1] == strap[3] and x0 <= strap[1] <= x0 + size[0]
                and min(strap[2], strap[4]) >= y0 - 3 * units and max(strap[2], strap[4]) <= y0 + size[1] + 3 * units]
        if not over:
            print(f"{bank}: no M7 strap over the bank: FAIL")
            status = 1
            continue
        covered_straps = 0
        for net, x, y1, _, y2 in sorted(over, key=lambda strap: strap[1]):
            column = int(x // width)
            lines = range(int(min(y1, y2) // height), int((max(y1, y2) - 1) // height) + 1)
            checked = [line for line in lines if rows[line][column] == "#"]
            total_windows += len(lines)
            total_checked += len(checked)
            covered_straps += bool(checked)
            print(f"{bank} {net} x {x / units:7.2f} um: column {column}, lines {lines.start} to {lines.stop - 1},"
                  f" {len(checked)} of {len(lines)} windows checked")
        print(f"{bank}: {covered_straps} of {len(over)} straps in at least one checked window")
    print(f"drc straps: {total_checked} of {total_windows} strap windows checked")
    return status


if __name__ == "__main__":
    sys.exit(main())
