#!/usr/bin/env python3
"""Pins of the hand-off views: the LEF's facts, and the agreement of pin order file, LEF and DEF."""

import argparse
import collections
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


class ViewError(Exception):
    pass


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ViewError(f"{path}:{number}: a second macro, {words[1]}")
                macro = words[1]
            elif keyword == "SIZE" and section is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
                section = None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstructions.append(layer)
            elif keyword == "RECT" and section == "pin":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin["shapes"].append((layer, x1, y1, x2, y2))
    if macro is None or size is None:
        raise ViewError(f"{path}: no macro with a size")
    if not pins:
        raise ViewError(f"{path}: no pins")
    for pin in pins.values():
        if not pin["shapes"]:
            raise ViewError(f"{path}: pin {pin['name']} has no shape")
    return macro, size, pins, obstructions


def read_def(path):
    units = None
    die = None
    pins = {}
    in_pins = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = re.match(r"-\s+(\S+)", text)
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                use = re.search(r"\+ USE (\S+)", text)
                if not name:
                    raise ViewError(f"{path}: unreadable pin statement: {text[:80]}")
                if name.group(1) in pins:
                    continue
                if not layer or not placed:
                    raise ViewError(f"{path}: pin {name.group(1)} has no layer or place")
                if placed.group(3) != "N":
                    raise ViewError(f"{path}: pin {name.group(1)} is turned ({placed.group(3)}), which is not read")
                x = (int(placed.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / units
                y = (int(placed.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2) / units
                pins[name.group(1)] = {"layer": layer.group(1), "x": x, "y": y,
                                       "use": use.group(1) if use else "SIGNAL"}
    if units is None or die is None:
        raise ViewError(f"{path}: no units or die area")
    if not pins:
        raise ViewError(f"{path}: no PINS section")
    return tuple(value / units for value in die), pins


def read_pin_order(path):
    pins = {}
    order = collections.defaultdict(list)
    with open(path) as pin_file:
        for number, line in enumerate(pin_file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5 or words[0] not in ("north", "south", "west", "east"):
                raise ViewError(f"{path}:{number}: unreadable line: {line.strip()}")
            edge, layer, x, y, name = words
            if name in pins:
                raise ViewError(f"{path}:{number}: {name} is listed twice")
            pins[name] = {"edge": edge, "layer": layer, "x": float(x), "y": float(y)}
            order[edge].append(name)
    if not pins:
        raise ViewError(f"{path}: no pins")
    return pins, order


def nearest_edge(x, y, xmin, ymin, xmax, ymax):
    distances = {"north": ymax - y, "south": y - ymin, "west": x - xmin, "east": xmax - x}
    return min(distances, key=distances.get)


def along(edge, x, y):
    return x if edge in ("north", "south") else y


def lef_facts(path):
    macro, size, pins, obstructions = read_lef(path)
    signal_layers = collections.Counter()
    supplies = []
    for pin in pins.values():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if pin["use"] in SUPPLY_USES:
            supplies.append(f"{pin['name']} ({pin['use'].lower()}, {len(pin['shapes'])} shapes on {' '.join(layers)})")
        else:
            signal_layers.update(layers)
    directions = collections.Counter(pin["direction"] for pin in pins.values() if pin["use"] not in SUPPLY_USES)
    print(f"macro {macro}, {size[0]:g} x {size[1]:g} um")
    print(f"pins {len(pins)}: {len(pins) - len(supplies)} signal "
          f"({', '.join(f'{count} {direction.lower()}' for direction, count in sorted(directions.items()))}) "
          f"and {len(supplies)} supply")
    print("signal pin layers " + ", ".join(f"{layer} {count}" for layer, count in sorted(signal_layers.items())))
    print("supply pins " + "; ".join(supplies))
    print("obstruction layers " + " ".join(obstructions))
    if not supplies:
        raise ViewError(f"{path}: no supply pins")
    if not obstructions:
        raise ViewError(f"{path}: no obstructions")


def check_pins(pin_path, lef_path, def_path):
    order_pins, order = read_pin_order(pin_path)
    _, size, lef_pins, _ = read_lef(lef_path)
    die, def_pins = read_def(def_path)
    faults = []

    names = set(order_pins) | set(lef_pins) | set(def_pins)
    for name in sorted(names):
        missing = [view for view, pins in (("pin order file", order_pins), ("LEF", lef_pins), ("DEF", def_pins))
                   if name not in pins]
        if missing:
            faults.append(f"{name} is missing from the {' and the '.join(missing)}")

    edges = {}
    for name in sorted(set(order_pins) & set(lef_pins) & set(def_pins)):
        listed = order_pins[name]
        layer, x1, y1, x2, y2 = lef_pins[name]["shapes"][0]
        lef_x = (x1 + x2) / 2
        lef_y = (y1 + y2) / 2
        placed = def_pins[name]
        supply = lef_pins[name]["use"] in SUPPLY_USES
        layers = {"pin order file": listed["layer"], "LEF": layer, "DEF": placed["layer"]}
        if len(set(layers.values())) != 1:
            faults.append(f"{name} is on " + ", ".join(f"{value} in the {view}" for view, value in layers.items()))
        if supply:
            continue
        lef_edge = nearest_edge(lef_x, lef_y, 0, 0, size[0], size[1])
        def_edge = nearest_edge(placed["x"], placed["y"], *die)
        views = {"pin order file": listed["edge"], "LEF": lef_edge, "DEF": def_edge}
        if len(set(views.values())) != 1:
            faults.append(f"{name} is on the " + ", ".join(f"{value} edge in the {view}" for view, value in views.items()))
        for view, x, y in (("LEF", lef_x, lef_y), ("DEF", placed["x"], placed["y"])):
            if abs(x - listed["x"]) > 0.001 or abs(y - listed["y"]) > 0.001:
                faults.append(f"{name} stands at ({x:.3f}, {y:.3f}) in the {view}, "
                              f"not at ({listed['x']:.3f}, {listed['y']:.3f})")
        edges[name] = {"pin order file": listed["edge"], "LEF": (lef_edge, lef_x, lef_y),
                       "DEF": (def_edge, placed["x"], placed["y"])}

    for edge in ("north", "south", "west", "east"):
        listed = [name for name in order[edge] if name in edges]
        for view in ("LEF", "DEF"):
            placed = sorted((name for name in edges if edges[name][view][0] == edge),
                            key=lambda name: (along(edge, *edges[name][view][1:]), name))
            if placed != listed:
                first = next((index for index, (a, b) in enumerate(zip(placed, listed)) if a != b),
                             min(len(placed), len(listed)))
                faults.append(f"the {edge} edge's order differs from the {view} at place {first + 1}: "
                              f"{listed[first] if first < len(listed) else 'end'} listed, "
                              f"{placed[first] if first < len(placed) else 'end'} in the {view}")

    signal = sum(1 for name in edges)
    print(f"pins: {len(order_pins)} listed, {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF; "
          f"{signal} signal pins compared by edge, layer, place and order")
    for edge in ("north", "south", "west", "east"):
        layers = collections.Counter(order_pins[name]["layer"] for name in order[edge] if name in edges)
        print(f"{edge}: {sum(layers.values())} pins, " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"pin views: {len(faults)} faults: FAIL")
        return False
    if signal == 0:
        print("pin views: nothing compared: FAIL")
        return False
    print("pin views: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    facts = commands.add_parser("lef", help="pin count, pin layers, supply pins and obstruction layers of a LEF")
    facts.add_argument("lef")
    check = commands.add_parser("check", help="pin order file, LEF and DEF agree on every pin")
    check.add_argument("pins")
    check.add_argument("lef")
    check.add_argument("def_file")
    arguments = parser.parse_args()
    try:
        if arguments.command == "lef":
            lef_facts(arguments.lef)
            return 0
        return 0 if check_pins(arguments.pins, arguments.lef, arguments.def_file) else 1
    except (OSError, ViewError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
