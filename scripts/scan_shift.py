#!/usr/bin/env python3
# Scan shift check

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time

CHAINS = 17
MACRO = "fakeregfile_128x64"
MACRO_MODEL = "model/fakeregfile_128x64.sv"
TESTBENCH = "tests/cases/scan_shift_tb.sv"
PROTOCOL = "tests/cases/scan_protocol.sv"
PROTOCOL_BAD = "tests/cases/scan_protocol_bad_tb.sv"
KIT_MODELS = "platforms/asap7/verilog/stdcell"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLOP_OUTPUT = re.compile(r"buf \((QN?), (int_fwire_IQN?)\);")
FLOP_DELAY_NS = 0.01
TIMING_GATES = re.compile(r"// Additional timing gates\n.*?(?=\n\s*specify)", re.S)


class CheckError(Exception):
    pass


def progress(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran over {timeout} s, see {log}")
    return result.returncode


def find_database(path):
    if path:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
        return path
    default = "build/flow/results/3_place.odb"
    if os.path.isfile(default):
        return default
    found = glob.glob("build/**/3_place.odb", recursive=True)
    if not found:
        raise CheckError("no 3_place.odb under build/")
    return max(found, key=os.path.getmtime)


# Read the chain order that the stitching wrote, one flop a line
def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            chain, position = int(fields[0]), int(fields[1])
            if chain == len(chains):
                chains.append([])
            if chain != len(chains) - 1 or position != len(chains[chain]):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} is out of order")
            chains[chain].append((fields[2].replace("\\", ""), fields[3] == "1"))
    if len(chains) != CHAINS:
        raise CheckError(f"{path} lists {len(chains)} chains, the block has {CHAINS}")
    return chains


# Collect the instances of the netlist by master
def read_netlist(path):
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise CheckError(f"{path}: no instance found")
    return instances


# Write the kit's models of every master in use, with the L and SL flavours copied from the R ones
# Each flop output gets a 10 ps delay, so that a flop behind a clock gate, whose clock rises some zero-delay steps after
# the ungated clock, cannot take a neighbour's new value whatever order Icarus picks. The gates that feed only the
# timing checks are left out, because Icarus skips the specify blocks. That took the shift from about 335 to 200 s.
def write_models(masters, path):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"missing kit model {name}")
    text = "\n".join(open(name).read() for name in files)
    modules = {}
    for match in re.finditer(r"(?:`timescale[^\n]*\n`celldefine\n)?module (\w+)\b.*?endmodule\n(?:`endcelldefine\n)?",
                             text, re.S):
        modules[match.group(1)] = match.group(0)
    if not modules:
        raise CheckError(f"no cell model found in {folder}")

    copies = []
    for master in sorted(masters):
        if master == MACRO or master in modules:
            continue
        base = re.sub(r"_(L|SL)$", "_R", master)
        if base not in modules:
            raise CheckError(f"no kit model for {master}")
        copies.append(re.sub(r"module \w+", f"module {master}", modules[base], count=1))
    models, delayed = FLOP_OUTPUT.subn(rf"buf #{FLOP_DELAY_NS} (\1, \2);", text + "\n" + "\n".join(copies))
    models = TIMING_GATES.sub("", models)
    if not delayed:
        raise CheckError("no flop output found to delay in the kit models")
    with open(path, "w") as handle:
        handle.write(models)
    return len(copies), delayed


# Write the chain lengths, inversions and one flop check a line for the testbench
def write_chain_include(chains, path):
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {max(len(chain) for chain in chains)};",
             "",
             "function automatic int chain_length(input int chain);",
             "  case (chain)"]
    lines += [f"    {index}: return {len(chain)};" for index, chain in enumerate(chains)]
    lines += ["  endcase", "  return 0;", "endfunction", "",
              "function automatic bit chain_inverts(input int chain);",
              "  case (chain)"]
    lines += [f"    {index}: return 1'b{sum(inverting for _, inverting in chain) % 2};"
              for index, chain in enumerate(chains)]
    lines += ["  endcase", "  return 1'b0;", "endfunction", "",
              "task automatic check_flops(input int edge_index);"]
    for index, chain in enumerate(chains):
        inverts = 0
        for position, (name, inverting) in enumerate(chain):
            inverts ^= inverting
            lines.append(f"  check_flop({index}, {position}, 1'b{inverts}, dut.\\{name} .QN, edge_index);")
    lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Show that the scan_en monitor flags an enable that changes just before a clock edge
def check_monitor(work, timeout):
    image = os.path.join(work, "scan_protocol_bad.vvp")
    log = os.path.join(work, "scan_protocol_bad.log")
    if os.path.exists(image):
        os.remove(image)
    code = run(["iverilog", "-g2012", "-o", image, "-s", "scan_protocol_bad_tb", PROTOCOL, PROTOCOL_BAD], log, timeout)
    if code or not os.path.isfile(image):
        raise CheckError(f"the scan_en monitor's own test does not compile, see {log}")
    code = run(["vvp", "-n", image], log, timeout)
    with open(log) as handle:
        text = handle.read()
    if code or "scan_protocol: bad stimulus flagged" not in text:
        raise CheckError(f"the scan_en monitor misses a bad stimulus, see {log}")
    progress("the scan_en monitor flags a change two core periods before a clock edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", help="placed database, by default build/flow/results/3_place.odb")
    parser.add_argument("--chains", help="chain order, by default scan_chains.txt in the database's reports")
    parser.add_argument("--netlist", help="Verilog netlist to simulate instead of one written from the database")
    parser.add_argument("--work", default="build/ownchecks/scan")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    options = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    start = time.time()

    try:
        for tool in ("iverilog", "vvp"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")
        os.makedirs(options.work, exist_ok=True)
        check_monitor(options.work, options.timeout)

        # Take the netlist as given, or write it from the placed database
        if options.netlist:
            netlist = options.netlist
            if not os.path.isfile(netlist):
                raise CheckError(f"missing {netlist}")
            chains_path = options.chains
            if not chains_path:
                raise CheckError("--netlist needs --chains")
        else:
            database = find_database(options.database)
            chains_path = options.chains or os.path.join(os.path.dirname(database), "..", "reports",
                                                         "scan_chains.txt")
            if not os.path.isfile(chains_path):
                raise CheckError(f"missing {chains_path}")

            # Stitching writes the chain order before placement saves the database, so a newer order belongs to a
            # later run
            if os.path.getmtime(chains_path) > os.path.getmtime(database):
                raise CheckError(f"{chains_path} is newer than {database}, so placement is running or has failed")
            shutil.copy(chains_path, os.path.join(options.work, "scan_chains.txt"))
            chains_path = os.path.join(options.work, "scan_chains.txt")
            netlist = os.path.join(options.work, "afc_engine_place.v")
            script = os.path.join(options.work, "write_netlist.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
            if os.path.exists(netlist):
                os.remove(netlist)
            progress(f"writing the netlist of {database}")
            code = run([options.openroad, "-no_init", "-exit", "-threads", "2", script],
                       os.path.join(options.work, "write_netlist.log"), options.timeout)
            if code or not os.path.isfile(netlist):
                raise CheckError(f"openroad could not write the netlist, see {options.work}/write_netlist.log")

        # Match the chain order against the netlist
        chains = read_chains(chains_path)
        instances = read_netlist(netlist)
        scan_flops = {name for name, master in instances.items() if master.startswith("SDFH")}
        listed = [name for chain in chains for name, _ in chain]
        missing = [name for name in listed if not instances.get(name, "").startswith("SDFH")]
        if missing:
            raise CheckError(f"{len(missing)} flops of {chains_path} are no scan flops of the netlist, "
                             f"first {missing[0]}")
        if len(set(listed)) != len(listed):
            raise CheckError(f"{chains_path} lists a flop twice")
        if len(listed) != len(scan_flops):
            raise CheckError(f"{chains_path} lists {len(listed)} of the netlist's {len(scan_flops)} scan flops")
        progress(f"{len(instances)} instances, {len(scan_flops)} scan flops, all in the {len(chains)} chains "
                 f"of {chains_path}")

        # Write the models and the testbench include
        models = os.path.join(options.work, "cells.v")
        masters = set(instances.values())
        copies, delayed = write_models(masters, models)
        write_chain_include(chains, os.path.join(options.work, "scan_chains.svh"))
        progress(f"kit models for {len(masters - {MACRO})} masters, {copies} copied from R to L or SL, "
                 f"{delayed} flop outputs delayed by {FLOP_DELAY_NS * 1000:.0f} ps")

        # Compile
        image = os.path.join(options.work, "scan_shift.vvp")
        if os.path.exists(image):
            os.remove(image)
        log = os.path.join(options.work, "compile.log")
        code = run(["iverilog", "-g2012", "-I", options.work, "-o", image, "-s", "scan_shift_tb",
                    TESTBENCH, PROTOCOL, netlist, MACRO_MODEL, models], log, options.timeout)
        if code or not os.path.isfile(image):
            with open(log) as handle:
                errors = [line.rstrip() for line in handle if "sorry: ifnone" not in line]
            print("\n".join(errors[-20:]))
            raise CheckError(f"compilation failed, see {log}")
        progress(f"compiled after {time.time() - start:.0f} s")

        # Shift, passing the testbench's lines through and naming failing flops
        names = {(index, position): name for index, chain in enumerate(chains)
                 for position, (name, _) in enumerate(chain)}
        log = os.path.join(options.work, "simulation.log")
        verdict = None
        with open(log, "w") as record:
            process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
            watchdog = threading.Timer(options.timeout, process.kill)
            watchdog.start()
            try:
                for line in process.stdout:
                    record.write(line)
                    match = re.match(r"scan_shift: chain (\d+) position (\d+) ", line)
                    if match:
                        line = line.rstrip() + f" ({names.get((int(match.group(1)), int(match.group(2))))})\n"
                    if line.startswith("scan_shift:"):
                        print(line, end="", flush=True)
                    if re.match(r"scan_shift: (PASS|FAIL), ", line):
                        verdict = line.split()[1].rstrip(",")
                code = process.wait()
            finally:
                watchdog.cancel()
                if process.poll() is None:
                    process.kill()
        if code < 0:
            raise CheckError(f"vvp was stopped after {options.timeout} s or by a signal, see {log}")
        if code:
            raise CheckError(f"vvp ended with exit code {code}, see {log}")
        if verdict is None:
            raise CheckError(f"the testbench gave no verdict, see {log}")
        elapsed = time.time() - start
        if verdict != "PASS":
            print(f"scan_shift: FAIL after {elapsed:.0f} s")
            sys.exit(1)
        print(f"scan_shift: PASS after {elapsed:.0f} s")
    except (CheckError, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
