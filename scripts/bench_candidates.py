#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs/tcm_top.json"
OWN_MACROS = ["rtl/macros/fakeram7_64x256.sv"]
KIT_MACROS = ["fakeram_256x128", "fakeram_256x64"]
PARTITIONS = 4

BUILD_SECONDS = 1200
RUN_SECONDS = 300


def fail(message):
    print(f"bench-candidates: FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd, timeout):
    env = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {timeout} s")
    log.write_text(result.stdout)
    return result


# SCRATCH COPY OF THE RTL

def copy_sources(out, design, candidates, patch):
    names = list(dict.fromkeys(design["files"] + OWN_MACROS + design["bench"]["files"]))
    for name in names:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)

    # The top instantiates its partitions without a parameter, so the copy gives
    # each of them the value under test.
    top = out / "rtl/top/tcm_top.sv"
    text, count = re.subn(r"\btcm_search(\s+u_search\d\b)",
                          rf"tcm_search #(.CANDIDATES({candidates}))\1", top.read_text())
    if count != PARTITIONS:
        fail(f"found {count} partition instances in rtl/top/tcm_top.sv, expected {PARTITIONS}")
    top.write_text(text)

    if patch:
        result = run(["patch", "-p1", "--batch", "--forward", "-i", str(patch.resolve())],
                     out / "patch.log", out, 60)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}")
    return [out / name for name in names]


# The kit's models OR each write into the old word, so the copies store the word
# as written.
def copy_kit_macros(out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    copies = []
    for macro in KIT_MACROS:
        source = Path(flow_home) / f"platforms/asap7/verilog/{macro}.v"
        if not source.exists():
            fail(f"missing {source}")
        text, writes = re.subn(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;",
                               source.read_text())
        if writes != 1:
            fail(f"{source}: expected one write statement, found {writes}")
        copies.append(out / f"{macro}.v")
        copies[-1].write_text(text)
    return copies


# BUILD

def build(out, design, sources, macros, threads):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", bench["top"],
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0",
               "--Mdir", str(out / "obj"), "-o", "bench", *map(str, macros), *map(str, sources)]
    result = run(command, out / "build.log", out, BUILD_SECONDS)
    program = out / "obj/bench"
    if result.returncode != 0 or not program.exists():
        first = re.search(r"^%Error.*", result.stdout, re.M)
        fail(f"the bench does not build: {first[0] if first else 'see ' + str(out / 'build.log')}")
    return program


# RUNS

def bench_run(program, plusargs, period_ns, log):
    command = [str(program), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_SECONDS)
        output = result.stdout
        returncode = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if expired.stdout else ""
        output += f"\nno verdict after {RUN_SECONDS} s\n"
        returncode = None
    log.write_text(output)

    # The simulator's own report follows the bench's last line.
    report = re.compile(r"^- (S i m u l a t i o n|Verilator:|.*: Verilog \$finish)")
    lines = [line.strip() for line in output.splitlines() if line.strip() and not report.match(line)]
    bench_fail = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    trouble = bench_fail or next((line for line in lines if re.search(
        r"%Error|Assertion failed|\$error|Segmentation|no verdict", line)), None)
    if trouble is None and returncode != 0:
        trouble = f"exit code {returncode}"
    if trouble is None and (not lines or lines[-1] != "BENCH PASS"):
        trouble = "last line is not BENCH PASS"
    figure = re.search(r"^FIGURE cycles_per_block (\d+)", output, re.M)
    return {"plusargs": plusargs, "trouble": trouble, "bench_fail": bench_fail is not None,
            "cycles_per_block": int(figure[1]) if figure else None}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--candidates", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("-j", "--threads", type=int, default=4)
    options = parser.parse_args()

    start = time.time()
    design = json.loads(DESIGN.read_text())
    period_ns = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if not runs:
        fail(f"{DESIGN} lists no bench runs")

    out = options.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    sources = copy_sources(out, design, options.candidates, options.patch)
    macros = copy_kit_macros(out)
    program = build(out, design, sources, macros, options.threads)

    logs = out / "runs"
    logs.mkdir()
    with ThreadPoolExecutor(options.threads) as pool:
        jobs = [pool.submit(bench_run, program, plusargs, period_ns,
                            logs / (re.sub(r"\W+", "_", plusargs).strip("_") + ".log"))
                for plusargs in runs]
        results = [job.result() for job in jobs]

    for result in results:
        verdict = "BENCH PASS" if result["trouble"] is None else result["trouble"][:200]
        print(f"bench-candidates: CANDIDATES={options.candidates} {result['plusargs']}: {verdict}")
    failed = [result for result in results if result["trouble"] is not None]
    seconds = time.time() - start

    # BAD CASE
    if options.expect_fail:
        caught = [result for result in failed if result["bench_fail"]]
        if not caught:
            fail(f"no run printed BENCH FAIL on {options.patch or 'the RTL as written'}")
        print(f"bench-candidates: PASS (the bad case fails {len(caught)} of {len(results)} runs "
              f"with BENCH FAIL, {seconds:.1f} s)")
        return

    if failed:
        fail(f"{len(failed)} of {len(results)} runs fail at CANDIDATES={options.candidates}")
    figures = [result["cycles_per_block"] for result in results
               if result["cycles_per_block"] is not None and "workload" in result["plusargs"]]
    if not figures:
        fail("the workload run printed no FIGURE cycles_per_block")
    print(f"bench-candidates: PASS ({len(results)} runs at CANDIDATES={options.candidates}, "
          f"workload cycles_per_block {figures[0]}, {seconds:.1f} s)")


if __name__ == "__main__":
    main()
