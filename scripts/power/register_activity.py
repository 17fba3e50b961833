#!/usr/bin/env python3
# ============================================================================
# register_activity.py
# Load share of every register group under the workload
# ============================================================================

import argparse
import collections
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Cycles count while the reset port of the clock's own domain is released
RESETS = {
    "psw_port": {"core_clk": "core_rst_n", "port_clk": "rst_n"},
    "psw_top": {"core_clk": "core_rst_n", "core_pll_clk": "core_rst_n", "refclk": "core_rst_n"},
}
INSTANCES = {
    "psw_port": ["psw_tb.dut.u_port0", "psw_tb.dut.u_port1", "psw_tb.dut.u_port2", "psw_tb.dut.u_port3"],
    "psw_top": ["psw_tb.dut"],
}
SIGNOFF_INSTANCE = {"psw_port": "psw_tb.dut.u_port0", "psw_top": "psw_tb.dut"}

UNGATED = {"$dff", "$adff", "$sdff", "$dffsr"}
GATED = {"$dffe", "$adffe", "$sdffce", "$dffsre", "$aldffe"}
SMALL_GROUP = 8


def fail(message):
    sys.exit("register-activity: %s" % message)


def arguments():
    parser = argparse.ArgumentParser(description="Load share of every register group under the workload")
    parser.add_argument("--level", required=True, choices=sorted(RESETS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--commit", default="HEAD", help="tree of the repository to measure")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--from-log", help="count lines of an earlier run instead of a new build and run")
    return parser.parse_args()


def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout after %d s" % timeout
    with open(log) as handle:
        output = handle.read()
    return status, output, time.time() - started


# ----------------------------------------------------------------------------
# Source tree and export
# ----------------------------------------------------------------------------

def check_tools():
    for tool in ("git", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail("%s is not on PATH" % tool)
    kit = os.environ.get("PDK_ROOT")
    if not kit or not os.path.isdir(os.path.join(kit, "ihp-sg13g2")):
        fail("PDK_ROOT does not hold ihp-sg13g2")
    return os.path.join(kit, "ihp-sg13g2", "libs.ref")


def extract_tree(commit, source):
    # The committed tree is measured, never the working copy, which may hold
    # edits in progress
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    archive = os.path.join(os.path.dirname(source), "source.tar")
    with open(archive, "wb") as handle:
        status = subprocess.run(["git", "-C", ROOT, "archive", commit], stdout=handle).returncode
    if status != 0:
        fail("git archive %s failed" % commit)
    with tarfile.open(archive) as tree:
        tree.extractall(source)
    os.remove(archive)


def export(level, source, work, timeout):
    environment = dict(os.environ, LEVEL=level, EXPORT_DIR=os.path.abspath(work))
    script = os.path.join(HERE, "register_export.tcl")
    log = os.path.join(work, "export_%s.log" % level)
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log + ".full", "-c", script], cwd=source, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    if status != 0:
        fail("yosys export of %s failed (%s), see %s" % (level, status, log))
    with open(os.path.join(work, level + ".json")) as handle:
        design = json.load(handle)
    with open(os.path.join(work, level + ".v")) as handle:
        verilog = handle.read()
    internal = sorted(set(re.findall(r"^\s*(\\\$\S+)\s+(?:#\(|\\\S+\s+\(|\w+\s*\()", verilog, re.M)))
    if internal:
        fail("the export of %s instantiates internal cells %s" % (level, " ".join(internal)))
    return design["modules"][level], verilog, time.time() - started


# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, name, width, offset, upto, hidden):
        self.name = name
        self.width = width
        self.offset = offset
        self.upto = upto
        self.hidden = hidden

    def reference(self, position):
        identifier = name_in_verilog(self.name)
        if self.width == 1 and self.offset == 0:
            return identifier
        index = self.offset + (self.width - 1 - position if self.upto else position)
        return "%s[%d]" % (identifier, index)


def name_in_verilog(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def bit_names(module):
    names = collections.defaultdict(list)
    for name, entry in module["netnames"].items():
        bits = entry["bits"]
        net = Net(name, len(bits), int(entry.get("offset", 0)), bool(entry.get("upto", 0)),
                  bool(entry.get("hide_name", 0)))
        for position, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit].append((net, position))
    return names


def readable(choices, preferred):
    """The alias of a bit that most likely names the register itself."""
    def rank(choice):
        net, _ = choice
        return (net.hidden, net.name != preferred, not net.name.endswith("_q"), -net.name.count("."),
                len(net.name), net.name)
    return min(choices, key=rank)


def plain_reference(module_names, bit, declared):
    """A Verilog reference to a bit through a name that the export declares."""
    if isinstance(bit, str):
        if bit not in ("0", "1"):
            fail("undefined control bit %r" % bit)
        return "1'b" + bit
    for net, position in sorted(module_names[bit], key=lambda choice: (choice[0].hidden, len(choice[0].name))):
        if name_in_verilog(net.name).rstrip() in declared:
            return net.reference(position)
    fail("no declared name for bit %s" % bit)


def parameter(cell, name):
    return int(cell["parameters"][name], 2)


def register_groups(module, verilog):
    names = bit_names(module)
    declared = set(re.findall(r"^\s*(?:wire|input|output|inout|reg)\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;",
                              verilog, re.M))
    groups = collections.OrderedDict()
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in UNGATED and kind not in GATED:
            if "dff" in kind.lower() or "dlatch" in kind.lower():
                fail("no rule for register cell %s of type %s" % (cell_name, kind))
            continue
        connections = cell["connections"]
        clock_bit = connections["CLK"][0]
        edge = "posedge" if parameter(cell, "CLK_POLARITY") else "negedge"
        enable = None
        if kind in GATED:
            enable = (connections["EN"][0], parameter(cell, "EN_POLARITY"))
        key = (clock_bit, edge, enable)
        group = groups.setdefault(key, {"flops": 0, "bits": []})
        group["flops"] += len(connections["Q"])
        preferred = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
        for bit in connections["Q"]:
            if bit in names:
                net, position = readable(names[bit], preferred)
                group["bits"].append((net.name, net.offset + position, net.width))

    clocks = collections.OrderedDict()
    for clock_bit, edge, _ in groups:
        net = min((net for net, _ in names[clock_bit]), key=lambda net: (net.hidden, net.name.count("."), net.name))
        clocks.setdefault((clock_bit, edge), {
            "name": net.name if edge == "posedge" else net.name + " (falling)",
            "reference": plain_reference(names, clock_bit, declared),
            "edge": edge,
        })
    for key, group in groups.items():
        group["clock"] = clocks[key[:2]]["name"]
        group["clock_key"] = key[:2]
        if key[2] is None:
            group["name"] = "ungated"
            group["condition"] = None
        else:
            bit, polarity = key[2]
            reference = plain_reference(names, bit, declared)
            group["name"] = group_name(group["bits"])
            group["condition"] = reference if polarity else "!" + reference
    return clocks, list(groups.values())


def ranges(indices):
    indices = sorted(set(indices))
    runs = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        runs.append("%d" % start if start == previous else "%d:%d" % (previous, start))
        if index is not None:
            start = previous = index
    return ",".join(reversed(runs))


def group_name(bits):
    wires = collections.OrderedDict()
    for name, index, width in bits:
        wires.setdefault(name, [width, []])[1].append(index)
    parts = []
    for name, (width, indices) in sorted(wires.items()):
        parts.append(name if len(set(indices)) == width else "%s[%s]" % (name, ranges(indices)))
    if len(parts) == 1:
        return parts[0]
    prefix = os.path.commonprefix(parts)
    prefix = prefix[:max(prefix.rfind("."), prefix.rfind("_") if prefix.endswith("_") else -1) + 1]
    tails = [part[len(prefix):] for part in parts]
    shown = tails[:3] + (["+%d more" % (len(tails) - 3)] if len(tails) > 3 else [])
    return "%s{%s}" % (prefix, ", ".join(shown))


# ----------------------------------------------------------------------------
# Counters
# ----------------------------------------------------------------------------

def instrument(level, verilog, clocks, groups):
    lines = ["", "  // Activity counters"]
    resets = RESETS[level]
    clock_index = {}
    for index, (key, clock) in enumerate(clocks.items()):
        base = clock["name"].split(" ")[0]
        if base not in resets:
            fail("clock %s of %s has no reset in the RESETS table" % (clock["name"], level))
        clock_index[key] = index
        clock["released"] = resets[base]
        lines.append("  reg [63:0] activity_cycles_%d = 64'd0;" % index)
        lines.append("  always @(%s %s) if (%s) activity_cycles_%d <= activity_cycles_%d + 64'd1;"
                     % (clock["edge"], clock["reference"], clock["released"], index, index))
    for index, group in enumerate(groups):
        if group["condition"] is None:
            continue
        clock = clocks[group["clock_key"]]
        lines.append("  reg [63:0] activity_loads_%d = 64'd0;" % index)
        lines.append("  always @(%s %s) if (%s && %s) activity_loads_%d <= activity_loads_%d + 64'd1;"
                     % (clock["edge"], clock["reference"], clock["released"], group["condition"], index, index))
    lines.append("  final begin")
    for key, index in clock_index.items():
        lines.append('    $display("ACTIVITY %%m clock %d cycles %%0d", activity_cycles_%d);' % (index, index))
    for index, group in enumerate(groups):
        if group["condition"] is not None:
            lines.append('    $display("ACTIVITY %%m group %d loads %%0d", activity_loads_%d);' % (index, index))
    lines.append("  end")
    lines.append("")
    start = re.search(r"^module\s+%s\b" % level, verilog, re.M)
    end = verilog.index("\nendmodule", start.start())
    return verilog[:end] + "\n".join(lines) + verilog[end:], clock_index


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def bench_files(level, source, counted, kit, work, timeout):
    cells = os.path.join(work, "cells.v")
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    status, output, _ = run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s"
                             % (liberty, cells)], os.path.join(work, "cells.log"), timeout)
    if status != 0:
        fail("no cell models from %s\n%s" % (liberty, output[-2000:]))
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    files = [cells, os.path.join(source, "tb", "gate", "clock_gate_cells.v"),
             os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
             os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v")]
    rtl = os.path.join(source, "rtl")
    files += [os.path.join(rtl, "psw_pkg.sv")] + sorted(glob.glob(os.path.join(rtl, "lib", "*.sv")))
    if level == "psw_port":
        files += sorted(glob.glob(os.path.join(rtl, "top", "*.sv"))) + [os.path.join(rtl, "psw_top.sv")]
    else:
        files += sorted(glob.glob(os.path.join(rtl, "port", "*.sv"))) + [os.path.join(rtl, "psw_port.sv")]
    files += [counted] + sorted(glob.glob(os.path.join(source, "tb", "*.sv")))
    for path in files:
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    return files


def build_and_run(args, source, files, work):
    build_dir = os.path.join(work, "obj")
    shutil.rmtree(build_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--threads", "1", "--build-jobs", str(args.jobs),
               "--verilate-jobs", str(args.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--top-module", "psw_tb", "-Mdir", build_dir, "-o", "sim"] + files
    status, output, build_seconds = run(command, os.path.join(work, "build.log"), args.timeout)
    if status != 0:
        fail("the Verilator build failed (%s), see %s/build.log\n%s" % (status, work, output[-2000:]))
    log = os.path.join(work, "run.log")
    status, output, run_seconds = run([os.path.join(build_dir, "sim"), "+test=" + args.test], log,
                                      args.timeout, cwd=source)
    print("register-activity: build %.0f s, run %.0f s" % (build_seconds, run_seconds))
    if status != 0:
        fail("the simulation exited with %s, see %s" % (status, log))
    return log


def read_counts(level, log, clocks, groups):
    with open(log) as handle:
        lines = handle.read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail("the bench did not print BENCH PASS, see %s" % log)
    counts = {}
    for line in lines:
        match = re.fullmatch(r"ACTIVITY (\S+) (clock|group) (\d+) (cycles|loads) (\d+)", line.strip())
        if match:
            instance, kind, index, _, value = match.groups()
            key = (instance, kind, int(index))
            if key in counts:
                fail("%s %s %s is counted twice in %s" % key + (log,))
            counts[key] = int(value)
    expected = set()
    for instance in INSTANCES[level]:
        expected |= {(instance, "clock", index) for index in range(len(clocks))}
        expected |= {(instance, "group", index) for index, group in enumerate(groups) if group["condition"]}
    missing = sorted(expected - set(counts))
    if missing:
        fail("%d count lines are missing from %s, first %s" % (len(missing), log, " ".join(map(str, missing[0]))))
    extra = sorted(set(counts) - expected)
    if extra:
        fail("%d unexpected count lines in %s, first %s" % (len(extra), log, " ".join(map(str, extra[0]))))
    for instance in INSTANCES[level]:
        for index, clock in enumerate(clocks.values()):
            if counts[(instance, "clock", index)] == 0:
                fail("%s counted no cycles of %s" % (instance, clock["name"]))
    return counts


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def rows(level, instance, clocks, clock_index, groups, counts):
    result = []
    for index, group in enumerate(groups):
        cycles = counts[(instance, "clock", clock_index[group["clock_key"]])]
        loads = cycles if group["condition"] is None else counts[(instance, "group", index)]
        result.append([level, group["clock"], group["name"], group["flops"], loads, cycles])
    result.sort(key=lambda row: (row[1], -row[3], natural(row[2])))
    return result


def write_tsv(path, rows_by_instance, with_instance):
    with open(path, "w") as handle:
        heading = ["level", "clock", "group", "flops", "load_cycles", "clock_cycles", "load_share"]
        if with_instance:
            heading.insert(1, "instance")
        handle.write("\t".join(heading) + "\n")
        for instance, table in rows_by_instance.items():
            for level, clock, name, flops, loads, cycles in table:
                fields = [level, clock, name, str(flops), str(loads), str(cycles), "%.4f" % (loads / cycles)]
                if with_instance:
                    fields.insert(1, instance.replace("psw_tb.", ""))
                handle.write("\t".join(fields) + "\n")


def summary(instance, table):
    """Groups of fewer than eight flops are summed per clock."""
    text = ["%s" % instance.replace("psw_tb.", ""), ""]
    text.append("%-12s %-66s %6s %11s %11s %7s" % ("clock", "group", "flops", "loads", "cycles", "share"))
    for clock in sorted({row[1] for row in table}):
        members = [row for row in table if row[1] == clock]
        shown = [row for row in members if row[2] != "ungated" and row[3] >= SMALL_GROUP]
        small = [row for row in members if row[2] != "ungated" and row[3] < SMALL_GROUP]
        ungated = [row for row in members if row[2] == "ungated"]
        cycles = members[0][5]
        for row in sorted(shown, key=lambda row: (-row[3], natural(row[2]))):
            text.append("%-12s %-66s %6d %11d %11d %7.4f" % (clock, row[2][:66], row[3], row[4], cycles,
                                                            row[4] / cycles))
        if small:
            flops = sum(row[3] for row in small)
            loads = sum(row[3] * row[4] for row in small) / flops
            text.append("%-12s %-66s %6d %11.0f %11d %7.4f" % (
                clock, "%d groups under %d flops (flop-weighted)" % (len(small), SMALL_GROUP), flops, loads,
                cycles, loads / cycles))
        for row in ungated:
            text.append("%-12s %-66s %6d %11d %11d %7.4f" % (clock, "ungated (no enable)", row[3], row[4], cycles,
                                                            1.0))
        total = sum(row[3] for row in members)
        gated = [row for row in members if row[2] != "ungated"]
        gated_flops = sum(row[3] for row in gated)
        weighted = sum(row[3] * row[4] for row in members) / total / cycles
        gated_weighted = "%7.4f" % (sum(row[3] * row[4] for row in gated) / gated_flops / cycles) if gated_flops else "      -"
        text.append("%-12s %-66s %6d %11s %11d %7.4f" % (clock, "total, flop-weighted mean share", total, "", cycles,
                                                         weighted))
        text.append("%-12s %-66s %6d %11s %11d %s" % (clock, "enabled flops only, flop-weighted mean share",
                                                      gated_flops, "", cycles, gated_weighted))
        text.append("")
    return "\n".join(text)


def main():
    args = arguments()
    started = time.time()
    kit = check_tools()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    source = os.path.join(work, "source")
    if not args.from_log:
        extract_tree(args.commit, source)
    elif not os.path.isdir(source):
        fail("--from-log needs the source tree of the earlier run in %s" % source)

    module, verilog, export_seconds = export(args.level, source, work, args.timeout)
    clocks, groups = register_groups(module, verilog)
    counted_text, clock_index = instrument(args.level, verilog, clocks, groups)
    counted = os.path.join(work, args.level + "_counted.v")
    with open(counted, "w") as handle:
        handle.write(counted_text)
    print("register-activity: %s has %d flops in %d groups on %d clocks, export %.0f s"
          % (args.level, sum(group["flops"] for group in groups), len(groups), len(clocks), export_seconds))

    if args.from_log:
        log = args.from_log
    else:
        files = bench_files(args.level, source, counted, kit, work, args.timeout)
        log = build_and_run(args, source, files, work)
    counts = read_counts(args.level, log, clocks, groups)

    tables = collections.OrderedDict(
        (instance, rows(args.level, instance, clocks, clock_index, groups, counts))
        for instance in INSTANCES[args.level])
    write_tsv(os.path.join(work, "activity.tsv"), {SIGNOFF_INSTANCE[args.level]: tables[SIGNOFF_INSTANCE[args.level]]},
              False)
    write_tsv(os.path.join(work, "activity_instances.tsv"), tables, True)
    text = "\n".join(summary(instance, table) for instance, table in tables.items())
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text)
    print("register-activity: wrote %s/activity.tsv in %.0f s" % (work, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
