#!/usr/bin/env python3
# Hand-off set check: every view that the chip top takes is present, not empty, and of its kind

import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
CELL_LIST = ["make_cell_list.py", "approved.txt", "dont_use.txt", "removed.tsv", "cell_list_command.txt"]


def expected():
    """Each file of the set with a pattern that its content must hold."""
    items = {
        "afc_engine.gds": None,
        "afc_engine.lef": re.compile(r"^MACRO afc_engine\b", re.MULTILINE),
        "afc_engine.v": re.compile(r"^module afc_engine\b", re.MULTILINE),
        "afc_engine.spef": re.compile(r"^\*SPEF\b", re.MULTILINE),
        "afc_engine_scan_chains.txt": re.compile(r"^# chain position flop inverting$", re.MULTILINE),
    }
    for mode in MODES:
        for corner in CORNERS:
            items[f"afc_engine_{mode}_{corner}.lib"] = re.compile(r"^\s*cell\s*\(\s*\"?afc_engine\"?\s*\)", re.MULTILINE)
        items[f"afc_engine_{mode}.sdc"] = re.compile(r"^create_clock\b", re.MULTILINE)
    for name in CELL_LIST:
        items[name] = None
    return items


def head(path, size):
    with open(path, "rb") as handle:
        return handle.read(size)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder")
    args = parser.parse_args()
    problems = []
    items = expected()
    for name, pattern in items.items():
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name}: missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{name}: empty")
            continue
        if name.endswith(".gds"):
            # A GDSII stream opens with a HEADER record: length 6, type 0x00, data type 0x02
            if head(path, 4) != b"\x00\x06\x00\x02":
                problems.append(f"{name}: not a GDSII stream")
        elif pattern is not None:
            with open(path, errors="replace") as handle:
                text = handle.read()
            if not pattern.search(text):
                problems.append(f"{name}: lacks {pattern.pattern!r}")
            if name.endswith(".sdc") and re.search(r"^\s*source\b|::env|\$env\(", text, re.MULTILINE):
                problems.append(f"{name}: sources a file or reads the environment")
        print(f"check_handoff: {name} {size} bytes")
    for problem in problems:
        print(f"check_handoff: FAIL: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print(f"check_handoff: PASS, {len(items)} files")


if __name__ == "__main__":
    main()
