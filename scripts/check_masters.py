#!/usr/bin/env python3
# Banned-master check

import argparse
import os
import re
import subprocess
import sys
import tempfile

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
            "parameter", "localparam", "defparam", "specify", "endspecify", "genvar", "integer"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.DOTALL)
MODULE = re.compile(rf"^module\s+({IDENTIFIER})")

ODB_DUMP = """
read_db {path}
foreach inst [[ord::get_db_block] getInsts] {{
    puts "INSTANCE [$inst getName] [[$inst getMaster] getName]"
}}
puts "INSTANCES_DONE"
"""


class CheckError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def split_statements(text):
    """Split on semicolons outside escaped identifiers, and keep module headers apart."""
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    tail = "".join(current).strip()
    if tail:
        statements.append(tail)
    return statements


def verilog_instances(path):
    """Return (module, instance, master) for every instance in a structural netlist."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    instances = []
    modules = set()
    module = None
    for statement in split_statements(text):
        # Module ends carry no semicolon, so peel them off the front
        while True:
            match = re.match(r"^endmodule\b", statement)
            if not match:
                break
            module = None
            statement = statement[match.end():].strip()
        if not statement:
            continue
        header = MODULE.match(statement)
        if header:
            module = header.group(1)
            modules.add(module)
            continue
        if module is None:
            raise CheckError(f"{path}: statement outside a module: {statement[:60]!r}")
        word = statement.split(None, 1)[0]
        if word in KEYWORDS or word.startswith("("):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: cannot parse {statement[:80]!r}")
        instances.append((module, match.group(2), match.group(1)))
    if not modules:
        raise CheckError(f"{path}: no module found")
    # Submodules of a hierarchical netlist are not leaf masters
    return [(module, name, master) for module, name, master in instances if master not in modules]


def odb_instances(path, openroad):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_DUMP.format(path=os.path.abspath(path)))
    try:
        result = subprocess.run([openroad, "-no_init", "-exit", "-threads", "1", script.name],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot run {openroad}: {error}")
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "INSTANCES_DONE" not in lines:
        raise CheckError(f"openroad could not read {path}: {result.stderr.strip()[-400:]}")
    instances = []
    for line in lines:
        if line.startswith("INSTANCE "):
            _, name, master = line.split(" ", 2)
            instances.append(("", name, master))
    return instances


def read_instances(path, openroad="openroad"):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    if path.endswith(".odb"):
        instances = odb_instances(path, openroad)
    elif path.endswith((".v", ".vg", ".sv")):
        instances = verilog_instances(path)
    else:
        raise CheckError(f"{path}: expected a Verilog netlist or an .odb")
    if not instances:
        raise CheckError(f"{path}: no instance found")
    return instances


def read_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not names:
        raise CheckError(f"{path} is empty")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="+", help="Verilog netlists or .odb databases")
    parser.add_argument("--approved", default="build/celllist/approved.txt")
    parser.add_argument("--macro", action="append", default=[], help="an approved macro master")
    parser.add_argument("--openroad", default="openroad")
    options = parser.parse_args()

    failed = False
    try:
        approved = read_list(options.approved) | set(options.macro)
        print(f"check_masters: {len(approved)} approved masters from {options.approved}")
        for path in options.design:
            instances = read_instances(path, options.openroad)
            banned = [(name, master) for _, name, master in instances if master not in approved]
            print(f"check_masters: {path}: {len(instances)} instances, {len(banned)} on banned masters")
            for name, master in banned[:20]:
                print(f"check_masters:   {name} uses {master}")
            if banned:
                counts = {}
                for _, master in banned:
                    counts[master] = counts.get(master, 0) + 1
                for master in sorted(counts):
                    print(f"check_masters:   {counts[master]:6d} x {master}")
                failed = True
    except CheckError as error:
        print(f"check_masters: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    print("check_masters: FAIL" if failed else "check_masters: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
