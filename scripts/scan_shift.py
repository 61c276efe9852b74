#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT"]
OWN_MACROS = {"fakeram7_64x256": ROOT / "rtl/macros/fakeram7_64x256.sv"}
KIT_MACROS = ["fakeram_256x128", "fakeram_256x64"]
LEVELS = {
    "search": {"top": "tcm_search", "clock": "core_clk", "held": {"scan_en": 1}},
    "top": {"top": "tcm_top", "clock": "scan_clk", "held": {"scan_en": 1, "scan_mode": 1}},
}
EXTRA_CYCLES = 32
SNAPSHOTS = 16
HALF_PERIOD_NS = 5
TOOL_SECONDS = 600


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, env=dict(os.environ, TMPDIR="/tmp", **(env or {})),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TOOL_SECONDS)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {TOOL_SECONDS} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (see {log}):\n{result.stdout[-2000:]}")
    return result.stdout


# CHAIN REPORT

def read_chains(report):
    if not report.exists():
        fail(f"missing {report}")
    chains = []
    for line in report.read_text().splitlines():
        if line.startswith("chain "):
            index = int(re.search(r"^chain (\d+)", line).group(1))
            length = int(re.search(r"\blength (\d+)", line).group(1))
            inverted = re.search(r"\binverted (yes|no)\b", line).group(1) == "yes"
            chains.append({"index": index, "length": length, "inverted": inverted, "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.split()[0].replace("\\", ""))
        elif not re.match(r"^(chains|flops|root|partition) ", line):
            fail(f"{report}: unparsed line: {line}")
    if [chain["index"] for chain in chains] != list(range(8)):
        fail(f"{report}: expected chains 0 to 7")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']}: {len(chain['flops'])} flops listed, length {chain['length']}")
        if chain["inverted"] != (chain["length"] % 2 == 1):
            fail(f"chain {chain['index']}: inversion does not follow its length")
    return chains


# NETLIST

def write_netlist(database, netlist, out):
    if not database.exists():
        fail(f"missing {database}")
    script = out / "write_netlist.tcl"
    script.write_text("read_db $::env(DATABASE)\nwrite_verilog $::env(NETLIST)\n")
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], out / "openroad.log", out,
        {"DATABASE": str(database), "NETLIST": str(netlist)})


def module_ports(netlist_text, module):
    header = re.search(rf"^module {module} \((.*?)\);(.*?)^endmodule", netlist_text, re.S | re.M)
    if not header:
        fail(f"module {module} not found in the netlist")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);",
                                             header.group(2), re.M):
        ports.append((direction, (width or "").strip(), name))
    return ports


# One recipe line edits the written netlist: "cut CHAIN POSITION" opens that flop's
# scan input, "swap CHAIN FIRST SECOND" exchanges two interior flops of the chain.
def apply_recipe(recipe, netlist, chains):
    text = netlist.read_text()

    def pin_net(name, pin):
        block = re.search(rf"^ \w+ \\{re.escape(name)} +\((.*?)\);", text, re.S | re.M)
        if not block:
            fail(f"recipe: flop {name} not found in the netlist")
        net = re.search(rf"\.{pin}\(([^()]*?)\)", block.group(1))
        if not net:
            fail(f"recipe: flop {name} has no {pin} pin")
        return block, net

    def connect(name, pin, value):
        nonlocal text
        block, net = pin_net(name, pin)
        start = block.start(1) + net.start(1)
        text = text[:start] + value + text[block.start(1) + net.end(1):]

    edited = []
    for line in recipe.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        chain = chains[int(words[1])]
        flops = chain["flops"]
        if words[0] == "cut" and len(words) == 3:
            connect(flops[int(words[2])], "SI", "")
            edited.append((chain["index"], "cut"))
        elif words[0] == "swap" and len(words) == 4:
            first, second = sorted(int(word) for word in words[2:])
            if first < 1 or second >= len(flops) - 1 or first == second:
                fail(f"recipe: swap needs two interior positions: {line}")
            order = flops[:]
            order[first], order[second] = order[second], order[first]
            outputs = {name: pin_net(name, "QN")[1].group(1) for name in flops}
            for position in range(1, len(order)):
                if order[position - 1] != flops[position - 1] or order[position] != flops[position]:
                    connect(order[position], "SI", outputs[order[position - 1]])
            edited.append((chain["index"], "swap"))
        else:
            fail(f"recipe: unparsed line: {line}")
    netlist.write_text(text)
    return edited


# CELL MODELS
# read_liberty leaves out the clock gates, so they are modelled here: the enable is
# latched while CLK is low.

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(out, masters):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    lib_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                fail(f"no Liberty file for {group} {flavour} in {lib_dir}")
            libraries.append(str(found[0]))
    cells = out / "cells.v"
    log = run(["yosys", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
               f"write_verilog -noattr {cells}"], out / "read_liberty.log", out)
    left_out = re.findall(r"^Ignoring cell (\S+)", log, re.M)
    if not left_out or any(not name.startswith("ICG") for name in left_out):
        fail(f"read_liberty left out other cells than the clock gates: {left_out}")
    defined = set(re.findall(r"^module (\w+)", cells.read_text(), re.M))

    extra = []
    sources = [cells]
    for master in sorted(masters - defined):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif master.startswith(("TAPCELL", "FILLER")):
            extra.append(f"module {master} ();\nendmodule\n")
        elif master in OWN_MACROS:
            sources.append(OWN_MACROS[master])
        elif master in KIT_MACROS:
            # The kit's model has an edge path that Icarus 13 rejects, so it goes without its
            # specify block.
            source = Path(flow_home) / f"platforms/asap7/verilog/{master}.v"
            if not source.exists():
                fail(f"missing {source}")
            sources.append(out / f"{master}.v")
            sources[-1].write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "",
                                          source.read_text(), flags=re.S | re.M))
        elif master != "tcm_search":
            fail(f"no model for cell {master}")
    (out / "own_cells.v").write_text("\n".join(extra))
    return sources + [out / "own_cells.v"]


# TESTBENCH

def write_bench(out, level, ports, chains, cycles):
    clock = level["clock"]
    names = {name for _, _, name in ports}
    for needed in [clock, "scan_in", "scan_out"] + list(level["held"]):
        if needed not in names:
            fail(f"{level['top']} has no port {needed}")

    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        value = f" = {level['held'].get(name, 0)}" if direction == "input" else ""
        lines.append(f"  {kind} {width} {name}{value};")
    lines.append(f"  reg [7:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {level['top']} dut ({connections});")

    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.txt", pattern);')
    lines.append(f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{HALF_PERIOD_NS / 2};")
    lines.append('      $display("OUT %0d %b", cycle, scan_out[7:0]);')
    lines.append(f"      if (cycle > {cycles - SNAPSHOTS}) begin")
    for chain in chains:
        flops = ", ".join(f"dut.\\{name} .QN" for name in chain["flops"])
        lines.append(f'        $display("SNAP %0d {chain["index"]} %b", cycle, {{{flops}}});')
    lines.append("      end")
    lines.append(f"      if (cycle < {cycles}) scan_in[7:0] = pattern[cycle];")
    lines.append(f"      #{HALF_PERIOD_NS / 2} {clock} = 1'b1;")
    lines.append(f"      #{HALF_PERIOD_NS} {clock} = 1'b0;")
    lines.append("    end")
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = out / "scan_tb.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench


# CHECKS
# After e edges, flop k of a chain holds the bit driven before edge e-k, inverted
# k+1 times, and scan_out shows the last flop.

def judge(output, chains, pattern, cycles):
    outputs = {}
    snapshots = {}
    done = False
    memory_warnings = 0
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["OUT"]:
            outputs[int(words[1])] = words[2][::-1]
        elif words[:1] == ["SNAP"]:
            snapshots[(int(words[1]), int(words[2]))] = words[3]
        elif line == "DONE":
            done = True
        elif line.startswith("warning: ce_in=1"):
            memory_warnings += 1
        elif not re.search(r": \$finish called at \d+", line) and not line.startswith("VCD"):
            fail(f"unexpected simulator output: {line}")
    if not done or len(outputs) != cycles + 1:
        fail("the simulation did not run to its end")
    if memory_warnings:
        print(f"  {memory_warnings} memory accesses with an unknown address (memories are not scanned)")

    failed = {}
    for chain in chains:
        index, length = chain["index"], chain["length"]
        invert = int(chain["inverted"])
        stream = [outputs[cycle][index] for cycle in range(cycles + 1)]
        first = next((cycle for cycle, bit in enumerate(stream) if bit in "01"), None)
        wrong = [cycle for cycle in range(length, cycles + 1)
                 if stream[cycle] != str(pattern[index][cycle - length] ^ invert)]
        misplaced = set()
        for edges in range(cycles - SNAPSHOTS + 1, cycles + 1):
            values = snapshots.get((edges, index))
            if values is None or len(values) != length:
                fail(f"chain {index}: no snapshot after edge {edges}")
            for position, value in enumerate(values):
                if value != str(pattern[index][edges - 1 - position] ^ ((position + 1) % 2)):
                    misplaced.add(position)
        problems = []
        if first != length:
            problems.append(f"output defined from edge {'never' if first is None else first}")
        if wrong:
            problems.append(f"{len(wrong)} of {cycles - length + 1} output bits wrong from edge {wrong[0]}")
        if misplaced:
            shown = ", ".join(chain["flops"][position] for position in sorted(misplaced)[:4])
            problems.append(f"{len(misplaced)} flops off their reported place ({shown})")
        print(f"  chain {index}: length {length}, inverted {'yes' if invert else 'no'}: "
              + ("; ".join(problems) if problems else
                 f"output defined from edge {first}, {cycles - length + 1} output bits and "
                 f"{SNAPSHOTS} states of each flop as expected"))
        if problems:
            failed[index] = problems
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--recipe", type=Path)
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--database", type=Path, help="layout to simulate, the placed one by default")
    parser.add_argument("--partition-database", type=Path, help="layout that gives the partition's ports")
    options = parser.parse_args()

    start = time.time()
    level = LEVELS[options.level]
    build = ROOT / "build" / level["top"]
    out = (options.out or ROOT / "build/own_checks/scan" / options.level).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    chains = read_chains(build / "scan_chains.txt")
    netlist = out / f"{level['top']}.v"
    write_netlist((options.database or build / "3_place.odb").resolve(), netlist, out)
    edited = apply_recipe(options.recipe, netlist, chains) if options.recipe else []
    sources = [netlist]
    netlist_text = netlist.read_text()
    if "tcm_search" in set(re.findall(r"^ (\w+) ", netlist_text, re.M)):
        partition = out / "tcm_search_ports.v"
        write_netlist((options.partition_database or ROOT / "build/tcm_search/3_place.odb").resolve(), partition, out)
        stub = module_ports(partition.read_text(), "tcm_search")
        partition.write_text("module tcm_search (" + ", ".join(name for _, _, name in stub) + ");\n"
                             + "".join(f"  {direction} {width} {name};\n" for direction, width, name in stub)
                             + "endmodule\n")
        sources.append(partition)
    masters = set(re.findall(r"^ (\w+) +\\?\S+ +\(", netlist_text, re.M))
    sources += cell_models(out, masters)

    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    (out / "pattern.txt").write_text(
        "".join("".join(str(pattern[index][cycle]) for index in reversed(range(8))) + "\n"
                for cycle in range(cycles)))
    bench = write_bench(out, level, module_ports(netlist_text, level["top"]), chains, cycles)

    run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(out / "scan_tb.vvp"), str(bench)]
        + [str(source) for source in sources], out / "iverilog.log", out)
    output = run(["vvp", "-n", str(out / "scan_tb.vvp")], out / "vvp.log", out)
    failed = judge(output, chains, pattern, cycles)
    elapsed = f"{time.time() - start:.0f} s"

    if options.expect_fail:
        missed = [f"chain {index} ({kind})" for index, kind in edited if index not in failed]
        if not edited or missed:
            fail(f"the bad netlist passed where it was edited: {', '.join(missed) or 'no edit'}")
        unexpected = sorted(set(failed) - {index for index, _ in edited})
        if unexpected:
            fail(f"chains {unexpected} failed but were not edited")
        print(f"scan-shift: {options.level}: bad netlist failed as required, {elapsed}")
        return
    if failed:
        fail(f"{options.level}: chains {sorted(failed)} do not shift as reported")
    print(f"scan-shift: {options.level}: PASS, 8 chains, {cycles} shift cycles, {elapsed}")


if __name__ == "__main__":
    main()
