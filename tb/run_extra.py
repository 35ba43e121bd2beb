#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "netlist"))

from netsim import cell_models  # noqa: E402


def build(work, files, top, jobs):
    folder = work / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", "--top-module", top,
               "--Mdir", folder, "-o", "bench", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
               *cell_models(work), *files]
    with open(work / "verilator.log", "w") as log:
        result = subprocess.run([str(part) for part in command], stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        sys.exit(f"extra bench: verilator exited with {result.returncode}, log {work / 'verilator.log'}")
    return folder / "bench"


def run(binary, plusargs, work):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = work / f"run.{name}.log"
    with open(log, "w") as handle:
        try:
            subprocess.run([str(binary), "+verilator+seed+1", *plusargs.split()], stdout=handle,
                           stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800)
        except subprocess.TimeoutExpired:
            return name, "time-out after 1800 s", log
    verdicts = [line for line in log.read_text().splitlines() if line.startswith("BENCH ")]
    return name, verdicts[-1] if verdicts else "no BENCH line", log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/extra_bench")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    benches = tomllib.loads((ROOT / "tb" / "extra_bench.toml").read_text())["extra_bench"]
    if not benches:
        sys.exit("extra bench: tb/extra_bench.toml lists no bench")

    failed = 0
    for bench in benches:
        folder = work / bench["top"]
        folder.mkdir(exist_ok=True)
        binary = build(folder, [ROOT / name for name in design["files"] + bench["files"]], bench["top"], args.jobs)
        with ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda plusargs: run(binary, plusargs, folder), bench["plusargs"]))
        for name, verdict, log in results:
            passed = verdict == "BENCH PASS"
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {bench['top']} {name}: {verdict}" + ("" if passed else f", log {log}"))
    print(f"extra bench: {'PASS' if not failed else 'FAIL'}, {failed} runs failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
