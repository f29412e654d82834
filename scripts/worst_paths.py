#!/usr/bin/env python3
"""Worst setup and hold endpoints of a sign-off run, from its timing tables."""
import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    (r"u_macro/", "SRAM pin"),
    (r"^u_reduction\.sum_flit", "reduction sum"),
    (r"^u_broadcast\.u_skid_\w+\.out_flit", "skid output register"),
    (r"^u_broadcast\.edge_flit|^u_child_\w\.u_ingress\.flit_r1|^u_local\.flit|^u_fronthaul\.first_data",
     "input port register"),
]


def group(endpoint, startpoint):
    for pattern, name in GROUPS:
        if re.search(pattern, endpoint):
            return name
    if "/" not in startpoint and "." not in startpoint:
        return "from port"
    return "internal"


def lane(name):
    match = re.search(r"flit(?:_r1)?\[(\d+)\]", name)
    if not match:
        return "-"
    bit = int(match.group(1))
    return "header" if bit >= 256 else str(bit // 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off output folder")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    for check, side, corner in (("hold", "min", "FF"), ("setup", "max", "SS")):
        for mode in ("func", "shift"):
            table = args.run / "timing" / mode / corner / "sta.tsv"
            if not table.is_file():
                sys.exit(f"missing: {table}")
            rows = []
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack" or fields[1] != side or fields[2] != check:
                    continue
                if len(fields) != 7:
                    sys.exit(f"unparsed line in {table}: {line}")
                rows.append((float(fields[4]), fields[5], fields[6]))
            if not rows:
                sys.exit(f"no {check} slack in {table}")
            rows.sort()
            print(f"{check} {mode} {corner}: {len(rows)} endpoints")
            for slack, endpoint, startpoint in rows[: args.count]:
                print(f"  {slack * 1000:7.1f} ps  {group(endpoint, startpoint):22s} lane {lane(endpoint):6s} "
                      f"{startpoint} -> {endpoint}")


if __name__ == "__main__":
    main()
