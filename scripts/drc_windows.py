"""Which of the die's windows sign-off's DRC ran on, in one or more sign-off runs

Usage: drc_windows.py RUN_FOLDER [RUN_FOLDER ...]

Sign-off's drc check cuts the die into equal windows and runs the deck on a draw of them, one GDS
file a window (drc/window*.gds), and its report notes how many ('the deck ran on 89 of the die's
442 windows'). Each window's file holds the shapes of the window and of a margin round it, and the
pins along the die's edge. This script takes each file to be the window that holds the centres
of most of its shapes smaller than two windows, and fails where that window is not clear (it holds
less than half of them, or the next best more than half as many), where a folder holds
another number of files than its report's note, or where a window's file cannot be read.

It prints each run's windows and the union of all runs as a map: one character a window, north
at the top, '#' for a window that some run checked and '.' for one that none did. It needs the
klayout Python module.
"""

import collections
import json
import pathlib
import re
import sys

import klayout.db as db

COLUMNS = 26
LINES = 17
# Share of the file's small shapes that its window must hold; the rest lie in the margin and
# on the pins along the die's edge.
SHARE = 0.5


class WindowError(Exception):
    pass


def window_of(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top is None:
        raise WindowError(f"{path}: no top cell")
    # The die's boundary shape is in every window's file, so the file's box is the die's.
    die = top.dbbox()
    width = die.width() / COLUMNS
    height = die.height() / LINES
    # Shapes smaller than two windows (cells, vias and short wires) vote with their centres; the
    # die's boundary, the supply straps and the long rails do not.
    limit = int(2 * max(width, height) / layout.dbu)
    votes = collections.Counter()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        for polygon in region.with_bbox_width(0, limit).with_bbox_height(0, limit).each():
            centre = polygon.bbox().center()
            votes[(int((centre.x * layout.dbu - die.left) // width),
                   int((centre.y * layout.dbu - die.bottom) // height))] += 1
    total = sum(votes.values())
    if total == 0:
        raise WindowError(f"{path}: no shape smaller than two windows")
    ranked = votes.most_common(2) + [((None, None), 0)]
    (window, best), (_, second) = ranked[0], ranked[1]
    if best < SHARE * total or second > best / 2:
        raise WindowError(f"{path}: no clear window: {window} holds {best} of {total} small shapes, "
                          f"the next best {second}")
    return window, best / total


def run_windows(folder):
    folder = pathlib.Path(folder)
    report = folder / "report.json"
    if not report.is_file():
        raise WindowError(f"{folder}: no report.json")
    checks = json.loads(report.read_text())["checks"]
    drc = checks.get("drc") if isinstance(checks, dict) else None
    if not drc:
        raise WindowError(f"{report}: no drc check")
    notes = [note for note in drc.get("notes", []) if "windows" in note]
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise WindowError(f"{report}: no note of the windows that the deck ran on")
    ran, total = int(counts[0].group(1)), int(counts[0].group(2))
    if total != COLUMNS * LINES:
        raise WindowError(f"{report}: the die has {total} windows, not {COLUMNS} by {LINES}")
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
    if len(files) != ran:
        raise WindowError(f"{folder}: {len(files)} window files, but the report says the deck ran on {ran}")
    windows = {}
    least = 1.0
    for path in files:
        window, share = window_of(path)
        if window in windows:
            raise WindowError(f"{path} and {windows[window]} are both window {window}")
        windows[window] = path.name
        least = min(least, share)
    return drc.get("status"), windows, least


def main(folders):
    union = set()
    for folder in folders:
        status, windows, least = run_windows(folder)
        union |= set(windows)
        names = " ".join(f"({c},{l})" for c, l in sorted(windows))
        print(f"{folder}: drc {status}, {len(windows)} windows (each holds at least {least:.0%} of its file's small "
              f"shapes): {names}")
    print(f"union: {len(union)} of {COLUMNS * LINES} windows checked")
    for line in range(LINES - 1, -1, -1):
        print(f"{line:3d} " + "".join("#" if (column, line) in union else "." for column in range(COLUMNS)))
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1:]))
    except WindowError as error:
        print(f"drc windows: FAIL: {error}")
        sys.exit(1)
