#!/usr/bin/env python3
"""Read-back of the hand-off views: the model's wrapper, and the tables against sign-off and flat timing."""

import argparse
import json
import pathlib
import re
import sys


class ReadbackError(Exception):
    pass


def wrapper(netlist, model_top, output):
    text = pathlib.Path(netlist).read_text()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)(?=^\s*(?:wire|\w+\s+\S+\s*\())", text, re.S | re.M)
    if not header:
        raise ReadbackError(f"{netlist}: no module header")
    cell = header.group(1)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(3), re.M)
    ports = [name.strip() for name in header.group(2).split(",")]
    if not declarations or len(declarations) != len(ports):
        raise ReadbackError(f"{netlist}: {len(ports)} ports but {len(declarations)} declarations")
    lines = [f"// Written by scripts/readback.py from {netlist}: the Liberty model of {cell} in a top of its own",
             f"module {model_top} ({', '.join(ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {cell} u_block (" + ",\n    ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("endmodule")
    pathlib.Path(output).write_text("\n".join(lines) + "\n")
    print(f"wrapper {output}: {len(ports)} ports of {cell}")


def read_result(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ReadbackError(f"{path}: unreadable line: {line}")
        values[words[0]] = float(words[1])
    if not values:
        raise ReadbackError(f"{path}: empty")
    return values


def timing(report, folder, tolerance):
    figures = json.loads(pathlib.Path(report).read_text())["figures"]
    sessions = (("func", "ss", "func_ss", True), ("func", "ff", "func_ff", True),
                ("shift", "ss", "shift_ss", True), ("shift", "ff", "shift_ff", True),
                ("shift, kit's Liberty", "ss", "shift_ss_kit", False),
                ("shift, kit's Liberty", "ff", "shift_ff_kit", False))
    rows = []
    clock_rows = []
    faults = []
    for label, corner, name, held in sessions:
        mode = label.split(",")[0]
        result = read_result(pathlib.Path(folder) / f"{name}.txt")
        # Each held session must clock the port budgets' reference pins and every register. A
        # session with the kit's Liberty as shipped is not held: in shift, the registers behind the
        # clock gates see no rising edge there, and so does a reference pin among them.
        stopped = int(result["stopped_registers"])
        unclocked = int(result["unclocked_references"])
        if unclocked and held:
            status = "MISSING"
            faults.append(f"{label} {corner.upper()}: {unclocked} of {int(result['reference_pins'])} reference pins "
                          "see no rising edge of their clock")
        elif unclocked:
            status = "references and registers stopped, not held"
        elif stopped and held:
            status = "MISMATCH"
            faults.append(f"{label} {corner.upper()}: {stopped} registers see no rising clock edge")
        else:
            status = "ok" if not stopped else "registers stopped, not held"
        clock_rows.append((label, corner.upper(), str(stopped), str(unclocked), status))
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner.upper()}_ns"
            if key not in figures:
                raise ReadbackError(f"{report}: no figure {key}")
            signoff = figures[key] * 1000
            slack = result[f"{check}_slack_ps"]
            tns = result[f"{check}_tns_ps"]
            # Sign-off gives no TNS figure. Its worst slack is not negative, so its TNS is 0.
            if signoff < 0:
                raise ReadbackError(f"{key} is negative, and sign-off's TNS is not known")
            difference = slack - signoff
            agrees = abs(difference) <= tolerance and tns == 0
            if not held:
                status = "ok" if agrees else "differs, not held"
            elif agrees:
                status = "ok"
            else:
                status = "MISMATCH"
                faults.append(f"{check} {label} {corner.upper()}: {slack:.2f} ps and TNS {tns:.2f} ps "
                              f"against sign-off's {signoff:.2f} ps and 0")
            rows.append((label, corner.upper(), check, f"{slack:.2f}", f"{tns:.2f}", f"{signoff:.2f}",
                         f"{difference:+.2f}", status))
    print(f"read-back against {report}, tolerance {tolerance:g} ps")
    print_table(("mode", "corner", "check", "slack ps", "TNS ps", "sign-off ps", "difference", ""), rows)
    print("clock arrivals")
    print_table(("mode", "corner", "registers without a rising clock edge", "reference pins without one", ""),
                clock_rows)
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"read-back timing: {'FAIL' if faults else 'PASS'}")
    return not faults


def ports(folder, tolerance):
    rows = []
    optimistic = 0
    pessimistic = 0
    for corner in ("ss", "ff"):
        tables = {}
        for side in ("model", "flat"):
            path = pathlib.Path(folder) / f"ports_{side}_{corner}.txt"
            entries = {}
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if len(fields) != 3:
                    raise ReadbackError(f"{path}: unreadable line: {line}")
                entries[(fields[0], fields[1])] = fields[2]
            if not entries:
                raise ReadbackError(f"{path}: empty")
            tables[side] = entries
        if tables["model"].keys() != tables["flat"].keys():
            raise ReadbackError(f"the model's and the flat table's groups differ at {corner}")
        for key, model in tables["model"].items():
            flat = tables["flat"][key]
            if model == "none" and flat == "none":
                difference, status = "", "no path"
            elif "none" in (model, flat):
                difference, status = "", "MISSING"
                optimistic += 1
            else:
                gap = float(model) - float(flat)
                difference = f"{gap:+.2f}"
                # A model that gives a later output, an earlier earliest output or a longer setup
                # or hold time than the flat layout errs on the safe side.
                safe_gap = -gap if key[1].endswith("earliest") else gap
                if abs(gap) <= tolerance:
                    status = "ok"
                elif safe_gap > 0:
                    status = "pessimistic"
                    pessimistic += 1
                else:
                    status = "OPTIMISTIC"
                    optimistic += 1
            rows.append((corner.upper(), key[0], key[1], model, flat, difference, status))
    print(f"Liberty models against flat timing, tolerance {tolerance:g} ps")
    print_table(("corner", "group", "arc", "model ps", "flat ps", "difference", ""), rows)
    print(f"model rows: {len(rows)}, {pessimistic} pessimistic and {optimistic} optimistic or missing "
          f"beyond {tolerance:g} ps")
    print(f"model against flat: {'FAIL' if optimistic else 'PASS'}")
    return not optimistic


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrap = commands.add_parser("wrapper", help="a top that holds the hand-off netlist's cell as one instance")
    wrap.add_argument("netlist")
    wrap.add_argument("top")
    wrap.add_argument("output")
    against = commands.add_parser("timing", help="read-back slacks against sign-off's")
    against.add_argument("report")
    against.add_argument("folder")
    against.add_argument("--tolerance", type=float, required=True)
    model = commands.add_parser("ports", help="Liberty models against flat timing of the same ports")
    model.add_argument("folder")
    model.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            wrapper(arguments.netlist, arguments.top, arguments.output)
            return 0
        if arguments.command == "timing":
            return 0 if timing(arguments.report, arguments.folder, arguments.tolerance) else 1
        return 0 if ports(arguments.folder, arguments.tolerance) else 1
    except (OSError, ReadbackError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
