#!/usr/bin/env python3
# Approved cell list

import argparse
import gzip
import os
import re
import sys

VT_TAGS = ["L", "R", "SL"]
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MULTIBIT_FLOPS = ["DFFHQNH2V2X", "DFFHQNV2X"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DRIVE = re.compile(r"x(p?\d+(?:p\d+)?)[A-Za-z]*_ASAP7_75t_(L|R|SL)$")
COMPLEX_INVERTING = re.compile(r"^(AOI|OAI)\d")
MAX_COMPLEX_INPUTS = 6
NO_SCAN_TWIN = re.compile(r"^DFFHQx4_")
HEADER = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")


def fail(message):
    print(f"make_cell_list: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def lef_macros(path):
    with open(path) as lef:
        names = re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE)
    if not names:
        fail(f"no MACRO in {path}")
    return names


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    """Return {cell: {"inputs": n, "sequential": bool}} from one Liberty file."""
    cells = {}
    stack = []
    depth = 0
    for line in read_text(path).splitlines():
        header = HEADER.match(line)
        if header:
            group, argument = header.group(1), header.group(2).strip().strip('"')
            stack.append([group, argument, depth, None])
            if group == "cell":
                cell = cells.setdefault(argument, {"inputs": 0, "sequential": False})
            elif group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell["sequential"] = True
        elif stack:
            direction = DIRECTION.match(line)
            if direction:
                stack[-1][3] = direction.group(1)
            elif "clock_gating_integrated_cell" in line:
                cell["sequential"] = True
        depth += line.count("{") - line.count("}")
        while stack and depth <= stack[-1][2]:
            group, argument, _, direction = stack.pop()
            if group == "pin" and stack and stack[-1][0] in ("cell", "bus"):
                if direction is None and stack[-1][0] == "bus":
                    direction = stack[-1][3]
                if direction == "input":
                    cell["inputs"] += 1
    if stack or depth != 0:
        fail(f"unbalanced groups in {path}")
    if not cells:
        fail(f"no cell in {path}")
    return cells


def drive_strength(name):
    match = DRIVE.search(name)
    if not match:
        return None
    text = match.group(1)
    return float(("0" + text if text.startswith("p") else text).replace("p", "."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/celllist")
    options = parser.parse_args()

    lef_dir = os.path.join(options.platform, "lef")
    lib_dir = os.path.join(options.platform, "lib", "NLDM")

    # Collect masters from the cell LEFs
    lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in VT_TAGS]
    lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_{name}.lef") for name in MULTIBIT_FLOPS]
    masters = []
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        names = lef_macros(path)
        print(f"make_cell_list: {len(names):4d} masters in {os.path.basename(path)}")
        masters += names
    if len(set(masters)) != len(masters):
        fail("a master is defined in more than one LEF")

    # Read pins and cell kinds from the slow-corner Liberty
    liberty = {}
    for tag in VT_TAGS:
        vt = VT_NAMES[tag]
        names = [f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz" for group, date in
                 (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122"))]
        names.append(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        names += [f"asap7sc7p5t_{name}_{vt}_SS_nldm_FAKE.lib" for name in MULTIBIT_FLOPS]
        for name in names:
            path = os.path.join(lib_dir, name)
            if not os.path.isfile(path):
                fail(f"missing Liberty {path}")
            cells = liberty_cells(path)
            print(f"make_cell_list: {len(cells):4d} cells in {name}")
            liberty.update(cells)

    # Sort every master into kept or removed
    approved = []
    removed = {}
    physical = 0
    for name in sorted(masters):
        if name not in liberty:
            if not PHYSICAL.match(name):
                fail(f"{name} has no Liberty view and is not a physical-only cell")
            physical += 1
            approved.append(name)
            continue
        cell = liberty[name]
        drive = drive_strength(name)
        if drive is None:
            fail(f"cannot read the drive strength of {name}")
        reasons = []
        if drive < 1.0:
            reasons.append("drive below x1")
        if COMPLEX_INVERTING.match(name) and cell["inputs"] > MAX_COMPLEX_INPUTS:
            reasons.append(f"AOI/OAI with more than {MAX_COMPLEX_INPUTS} inputs")
        if cell["sequential"] and name.endswith("_SL"):
            reasons.append("SLVT flop, latch or clock gate")
        if reasons:
            removed[name] = reasons
        else:
            approved.append(name)

    # Report the counts by reason
    print(f"make_cell_list: {len(masters)} masters read, {physical} physical-only kept without Liberty")
    for reason in ("drive below x1", f"AOI/OAI with more than {MAX_COMPLEX_INPUTS} inputs",
                   "SLVT flop, latch or clock gate"):
        count = sum(reason in reasons for reasons in removed.values())
        print(f"make_cell_list: {count:4d} masters with {reason}")
    print(f"make_cell_list: {len(approved)} approved, {len(removed)} removed")

    # Bar flops without a scan twin from synthesis
    no_scan_twin = [name for name in approved if NO_SCAN_TWIN.match(name)]
    if not no_scan_twin:
        fail("no approved DFFHQx4 master found")
    dont_use = sorted(removed) + no_scan_twin
    print(f"make_cell_list: {len(dont_use)} dont-use masters ({len(no_scan_twin)} DFFHQx4 without a scan twin)")

    # Write the lists
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "approved.txt"), "w") as handle:
        handle.write("\n".join(approved) + "\n")
    with open(os.path.join(options.out, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(dont_use) + "\n")
    with open(os.path.join(options.out, "removed.tsv"), "w") as handle:
        for name in sorted(removed):
            handle.write(f"{name}\t{'; '.join(removed[name])}\n")
    print(f"make_cell_list: wrote {options.out}/approved.txt, dont_use.txt and removed.tsv")


if __name__ == "__main__":
    main()
