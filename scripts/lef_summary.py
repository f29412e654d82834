#!/usr/bin/env python3
"""Canonical summary of the block's LEF abstract, and its comparison with a committed summary."""

import argparse
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation

MACRO = "scrubbird"
SHOWN_DIFFERENCES = 20


class LefError(Exception):
    pass


def layer_key(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def micron(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError(f"{where}: {text} is not a number") from None
    return format(value.normalize(), "f") if value else "0"


def statements(path):
    """(line number, words) of each statement, one a line, without the closing semicolon"""
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words == [";"]:
                raise LefError(f"{path}:{number}: an empty statement")
            if words[-1] == ";":
                yield number, words[:-1]
            elif words[-1].endswith(";"):
                yield number, words[:-1] + [words[-1][:-1]]
            elif words[0] in ("MACRO", "PIN", "END") and len(words) <= 2 or words in (["PORT"], ["OBS"], ["UNITS"]):
                yield number, words
            else:
                raise LefError(f"{path}:{number}: statement without its end: {' '.join(words)[:60]}")


def read_lef(path):
    summary = {"class": None, "foreign": None, "origin": None, "size": None, "symmetry": None,
               "pins": {}, "obstructions": set()}
    context = ["library"]
    pin = None
    name = None
    layer = None
    macros = []

    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        state = context[-1]

        if state == "library":
            if keyword == "MACRO":
                macros.append(words[1])
                context.append("macro" if words[1] == MACRO else "other macro")
            elif keyword == "UNITS":
                context.append("units")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            elif words == ["END", "LIBRARY"]:
                context.append("ended")
            else:
                raise LefError(f"{where}: unknown statement {keyword} in the library")

        elif state == "units":
            if keyword == "DATABASE":
                if words[1:] != ["MICRONS", "1000"]:
                    raise LefError(f"{where}: database units {' '.join(words[1:])}, where 1000 per micron are read")
            elif words == ["END", "UNITS"]:
                context.pop()
            else:
                raise LefError(f"{where}: unknown statement {keyword} in the units")

        elif state == "other macro":
            if words == ["END", macros[-1]]:
                context.pop()

        elif state == "macro":
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY") and len(words) > 1:
                summary[keyword.lower()] = " ".join(words[1:])
            elif keyword == "ORIGIN" and len(words) == 3:
                summary["origin"] = " ".join(micron(value, where) for value in words[1:])
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                summary["size"] = f"{micron(words[1], where)} {micron(words[3], where)}"
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in summary["pins"]:
                    raise LefError(f"{where}: pin {words[1]} is given twice")
                name = words[1]
                pin = {"direction": None, "use": None, "ports": 0, "shapes": []}
                summary["pins"][name] = pin
                context.append("pin")
            elif keyword == "OBS" and len(words) == 1:
                context.append("obstructions")
            elif words == ["END", MACRO]:
                context.pop()
            else:
                raise LefError(f"{where}: unknown statement {' '.join(words)[:40]} in MACRO {MACRO}")

        elif state == "pin":
            if keyword in ("DIRECTION", "USE") and len(words) == 2:
                pin[keyword.lower()] = words[1]
            elif keyword == "PORT" and len(words) == 1:
                pin["ports"] += 1
                layer = None
                context.append("port")
            elif words == ["END", name]:
                context.pop()
            else:
                raise LefError(f"{where}: unknown statement {' '.join(words)[:40]} in pin {name}")

        elif state == "port":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                if layer is None:
                    raise LefError(f"{where}: a rectangle of pin {name} before any layer")
                pin["shapes"].append((layer,) + tuple(micron(value, where) for value in words[1:]))
            elif words == ["END"]:
                context.pop()
            else:
                raise LefError(f"{where}: unknown statement {' '.join(words)[:40]} in a port of pin {name}")

        elif state == "obstructions":
            if keyword == "LAYER" and len(words) >= 2:
                summary["obstructions"].add(" ".join(words[1:]))
            elif keyword in ("RECT", "POLYGON"):
                pass
            elif words == ["END"]:
                context.pop()
            else:
                raise LefError(f"{where}: unknown statement {' '.join(words)[:40]} in the obstructions")

        else:
            raise LefError(f"{where}: statement {keyword} after END LIBRARY")

    if context[-1] != "ended" or len(context) != 2:
        raise LefError(f"{path}: the file ends inside {context[-1]}, or without END LIBRARY")
    if MACRO not in macros:
        found = ", ".join(macros) if macros else "none"
        raise LefError(f"{path}: no MACRO {MACRO} (macros: {found})")
    if macros.count(MACRO) > 1:
        raise LefError(f"{path}: MACRO {MACRO} is given {macros.count(MACRO)} times")
    check_summary(summary, path)
    return summary


def check_summary(summary, source):
    for fact in ("class", "size"):
        if summary[fact] is None:
            raise LefError(f"{source}: MACRO {MACRO} has no {fact.upper()}")
    if not summary["pins"]:
        raise LefError(f"{source}: MACRO {MACRO} has no pins")
    for name, pin in summary["pins"].items():
        if pin["direction"] is None or pin["use"] is None:
            raise LefError(f"{source}: pin {name} lacks a DIRECTION or USE")
        if not pin["shapes"]:
            raise LefError(f"{source}: pin {name} has no shape")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in summary["pins"].values()):
        raise LefError(f"{source}: no supply pin")
    if not summary["obstructions"]:
        raise LefError(f"{source}: no obstruction layer")


def shape_key(shape):
    return (layer_key(shape[0]),) + tuple(Decimal(value) for value in shape[1:])


def pin_order(summary):
    supply = sorted(name for name, pin in summary["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    signal = sorted(name for name in summary["pins"] if name not in supply)
    return supply, signal


def render(summary, label, digest):
    lines = [f"# Generated by scripts/lef_summary.py from {label}; regenerate it with make lef-reference",
             f"# sha256 of that LEF {digest}",
             f"macro {MACRO}"]
    for fact in ("class", "foreign", "origin", "size", "symmetry"):
        lines.append(f"{fact} {summary[fact] if summary[fact] is not None else 'none'}")
    lines.append("# obstruction layers")
    lines += [f"obstruction {layer}" for layer in sorted(summary["obstructions"], key=layer_key)]
    supply, signal = pin_order(summary)
    for title, names in (("supply pins", supply), ("signal pins", signal)):
        lines.append(f"# {title}")
        for name in names:
            pin = summary["pins"][name]
            lines.append(f"pin {name} {pin['direction']} {pin['use']} ports {pin['ports']}")
            lines += [f"  {' '.join(shape)}" for shape in sorted(pin["shapes"], key=shape_key)]
    return "\n".join(lines) + "\n"


def read_summary(path):
    summary = {"class": None, "foreign": None, "origin": None, "size": None, "symmetry": None,
               "pins": {}, "obstructions": set()}
    macro = None
    pin = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if line.startswith("  "):
                if pin is None or len(words) != 5:
                    raise LefError(f"{path}:{number}: unreadable shape line")
                pin["shapes"].append(tuple(words))
            elif words[0] == "macro" and len(words) == 2:
                macro = words[1]
            elif words[0] in ("class", "foreign", "origin", "size", "symmetry") and len(words) > 1:
                value = " ".join(words[1:])
                summary[words[0]] = None if value == "none" else value
            elif words[0] == "obstruction" and len(words) > 1:
                summary["obstructions"].add(" ".join(words[1:]))
            elif words[0] == "pin" and len(words) == 6 and words[4] == "ports":
                pin = {"direction": words[2], "use": words[3], "ports": int(words[5]), "shapes": []}
                summary["pins"][words[1]] = pin
            else:
                raise LefError(f"{path}:{number}: unreadable line: {line.strip()[:60]}")
    if macro != MACRO:
        raise LefError(f"{path}: not a summary of MACRO {MACRO}")
    check_summary(summary, path)
    return summary


def differences(reference, new):
    found = []
    for fact in ("class", "foreign", "origin", "size", "symmetry"):
        if reference[fact] != new[fact]:
            found.append(f"{fact} is {new[fact] or 'none'}, not {reference[fact] or 'none'}")
    for layer in sorted(reference["obstructions"] - new["obstructions"], key=layer_key):
        found.append(f"obstruction layer {layer} is missing")
    for layer in sorted(new["obstructions"] - reference["obstructions"], key=layer_key):
        found.append(f"obstruction layer {layer} is new")

    supply, signal = pin_order(reference)
    for name in supply + signal:
        if name not in new["pins"]:
            found.append(f"pin {name} is missing")
            continue
        old_pin = reference["pins"][name]
        new_pin = new["pins"][name]
        for fact in ("direction", "use", "ports"):
            if old_pin[fact] != new_pin[fact]:
                found.append(f"pin {name}: {fact} is {new_pin[fact]}, not {old_pin[fact]}")
        old_shapes = sorted(old_pin["shapes"], key=shape_key)
        new_shapes = sorted(new_pin["shapes"], key=shape_key)
        if old_shapes != new_shapes:
            remaining = list(new_shapes)
            for shape in old_shapes:
                if shape in remaining:
                    remaining.remove(shape)
                else:
                    found.append(f"pin {name}: shape {' '.join(shape)} is missing")
            unmatched = list(old_shapes)
            for shape in new_shapes:
                if shape in unmatched:
                    unmatched.remove(shape)
                else:
                    found.append(f"pin {name}: shape {' '.join(shape)} is new")
    for name in sorted(set(new["pins"]) - set(reference["pins"])):
        found.append(f"pin {name} is new")
    return found


def digest_of(path):
    with open(path, "rb") as lef:
        return hashlib.sha256(lef.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("summary", help="write the summary of a LEF")
    write.add_argument("lef")
    write.add_argument("--label", required=True, help="what the LEF is, for the summary's first line")
    write.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help="compare a LEF with a summary")
    compare.add_argument("reference")
    compare.add_argument("lef")
    arguments = parser.parse_args()

    try:
        if arguments.command == "summary":
            summary = read_lef(arguments.lef)
            text = render(summary, arguments.label, digest_of(arguments.lef))
            with open(arguments.out, "w") as out:
                out.write(text)
            print(f"lef summary: {arguments.out}, {len(summary['pins'])} pins, "
                  f"{len(summary['obstructions'])} obstruction layers")
            return 0

        reference = read_summary(arguments.reference)
        new = read_lef(arguments.lef)
    except (OSError, LefError, UnicodeDecodeError) as error:
        print(f"FAIL: {error}")
        print("lef check: could not run: FAIL")
        return 1

    found = differences(reference, new)
    shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
    print(f"lef check: {arguments.lef} against {arguments.reference}: {len(new['pins'])} pins with {shapes} shapes, "
          f"{len(new['obstructions'])} obstruction layers compared")
    for difference in found[:SHOWN_DIFFERENCES]:
        print(f"FAIL: {difference}")
    if len(found) > SHOWN_DIFFERENCES:
        print(f"FAIL: and {len(found) - SHOWN_DIFFERENCES} more")
    if found:
        print(f"lef check: {len(found)} difference{'' if len(found) == 1 else 's'}: FAIL")
        return 1
    print("lef check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
