#!/usr/bin/env python3
"""Runs the locked bench with the power-change checkers of tests/power bound in, on the RTL or a netlist."""
import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "netlist"))
import netsim  # noqa: E402

CHECKERS = ROOT / "tests" / "power" / "power_checks.sv"
UNITS = ["fe", "fft", "mmse", "map", "demap", "bcjr"]
BIST_RUNS = {"test=tap", "test=reset_random,seed=1"}


class RunError(Exception):
    pass


# macro ports: wrapper, macro instance, pin prefix, read gate, request gate, owners of reads and writes
def macro_ports():
    ports = []
    for wrapper in ["u_samp_a0", "u_samp_a1", "u_samp_b0", "u_samp_b1"]:
        ports.append(dict(wrapper=wrapper, macro=f"u_core.{wrapper}.g_512.u_macro", pin="A", suffix="",
                          read_owner=["u_core.u_cg_fe"], read_lag=3,
                          write_owner=["u_core.u_samp.u_cg_write2_index"], write_lag=3))
    owners = {"u_spec": ["fft", "fe", "mmse"], "u_chest": ["mmse"], "u_work": ["map", "fft", "mmse", "demap", "bcjr"]}
    for prefix, units in owners.items():
        for index in (0, 1):
            gates = [f"u_core.u_cg_{unit}" for unit in units]
            ports.append(dict(wrapper=f"{prefix}{index}", macro=f"u_core.{prefix}{index}.g_256.u_macro", pin="A",
                              suffix="", read_owner=gates, read_lag=2, write_owner=gates, write_lag=2))
    gates = [f"u_core.u_cg_{unit}" for unit in ["map", "fe", "demap", "bcjr"]]
    for pin in ("A", "B"):
        ports.append(dict(wrapper="u_llr", macro="u_core.u_llr.u_macro", pin=pin, suffix=f"_{pin.lower()}",
                          read_owner=gates, read_lag=2, write_owner=gates, write_lag=2))
    for port in ports:
        port["name"] = port["wrapper"] + (f".{port['pin']}" if port["wrapper"] == "u_llr" else "")
        port["read_gate"] = f"u_core.{port['wrapper']}.u_cg_read{port['suffix']}"
        port["request_gate"] = f"u_core.{port['wrapper']}.u_cg_request{port['suffix']}"
    return ports


# register banks outside the macro wrappers, by gate
SAMPLES = ["a0", "a1", "b0", "b1"]
BANKS = {
    "u_core.u_adc.u_receive.u_cg_frame_data": ("power_frame_bank", {}),
    "u_core.u_samp.u_cg_write1_index": ("power_write_index_bank", {"LEAD": 4}),
    "u_core.u_samp.u_cg_write2_index": ("power_write_index_bank", {"LEAD": 3}),
    **{f"u_core.u_samp.u_cg_samp_{name}_req": ("power_sample_request_bank", {"SAMPLE": name}) for name in SAMPLES},
    "u_core.u_samp.u_cg_samp_rd_data0": ("power_sample_return_bank", {"GROUP": "0"}),
    "u_core.u_samp.u_cg_samp_rd_data1": ("power_sample_return_bank", {"GROUP": "1"}),
    "u_core.u_out.u_cg_store": ("power_unit_bank", {"PROPERTY": "while_decoding", "UNIT": "bcjr", "LAG": 1}),
    "u_core.u_spi.u_cg_shift": ("power_spi_shift_bank", {"FRAME_START": 0}),
    "u_core.u_spi.u_cg_out": ("power_spi_shift_bank", {"FRAME_START": 1}),
    "u_core.u_spi.u_cg_noise_var": ("power_spi_register_bank", {"ADDRESS": 4}),
    "u_core.u_spi.u_cg_pll_gains": ("power_spi_register_bank", {"ADDRESS": 5}),
    "u_core.u_spi.u_cg_doppler_gain": ("power_spi_register_bank", {"ADDRESS": 6}),
    **{f"u_core.u_spi.u_count_{kind}.u_cg_count": ("power_counter_bank", {"KIND": kind})
       for kind in ["blocks", "overruns", "sync_errors", "adc_timeouts", "window_errors"]},
}
UNIT_GATES = {f"u_core.u_cg_{unit}" for unit in UNITS}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("--rtl", action="store_true", help="the RTL of the checkout")
    view.add_argument("--rtl-dir", type=Path, help="the RTL files of design.json taken from this folder")
    view.add_argument("--netlist", type=Path, help="a flat netlist of teq_chip (results/1_2_yosys.v or 6_final.v)")
    parser.add_argument("--only", help="comma-separated patterns of checker names, e.g. 'idle:*,cell:*'")
    parser.add_argument("--runs", help="comma-separated test names of bench runs (workload,tap), default every run")
    parser.add_argument("--work", type=Path, help="output folder, default build/power/VIEW")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, 4 at most")
    parser.add_argument("--timeout", type=float, help="seconds for the build and for each run")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 4))
    if args.work is None:
        if args.netlist:
            source = args.netlist.resolve()
            builds = (ROOT / "build").resolve()
            place = source.relative_to(builds) if source.is_relative_to(builds) else Path(source.stem)
            label = "netlist_" + re.sub(r"\W+", "_", str(place.with_suffix(""))).strip("_")
        elif args.rtl_dir:
            label = "rtl_" + re.sub(r"\W+", "_", args.rtl_dir.resolve().name)
        else:
            label = "rtl"
        args.work = ROOT / "build" / "power" / label
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    if args.timeout is None:
        args.timeout = 3600.0 if args.netlist else 900.0
    return args


def rtl_gates(design, folder):
    """Paths of every clk_gate instance below teq_chip, from the module instantiations of the RTL."""
    texts = {}
    for name in design["files"]:
        text = (folder / Path(name).name).read_text()
        text = re.sub(r"//.*", "", text)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            texts[match.group(1)] = match.group(2)
    instance = re.compile(r"^\s*(?:\(\*[^*]*\*\)\s*)?(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
    gates = []

    def walk(module, path):
        for match in instance.finditer(texts.get(module, "")):
            child, name = match.groups()
            if child == "clk_gate":
                gates.append(f"{path}.{name}".lstrip("."))
            elif child in texts and child != module:
                walk(child, f"{path}.{name}")

    walk(design["top"], "")
    return sorted(gates)


def netlist_gates(netlist):
    text = Path(netlist).read_text()
    names = re.findall(r"^\s*sg13g2_slgcp_1\s+\\?(\S+)\s*\(", text, re.M)
    return sorted(name[: -len(".u_icg")] for name in names if name.endswith(".u_icg"))


def netlist_instances(netlist):
    text = Path(netlist).read_text()
    return set(re.findall(r"^\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", text, re.M))


class Probes:
    """Hierarchical names of macro, gate and chip pins in the style of one view."""

    def __init__(self, flat):
        self.flat = flat

    def pin(self, instance, pin):
        if self.flat:
            return f"teq_tb.dut.\\{instance} .{pin}"
        return f"teq_tb.dut.{instance}.{pin}"

    def gate(self, path, pin="GATE"):
        return self.pin(f"{path}.u_icg", pin)

    def macro(self, port, pin):
        return self.pin(port["macro"], f"{port['pin']}_{pin}")

    def owners(self, gates):
        return "(" + " || ".join(self.gate(gate) for gate in gates) + ")"


def sample_port(ports, name):
    return next(port for port in ports if port["wrapper"] == f"u_samp_{name}")


def instance_name(checker):
    return "u_" + re.sub(r"\W+", "_", checker).strip("_")


def plan(view_gates, only):
    """Checkers that the view allows, as (name, kind, subject), and the gates that no checker covers."""
    ports = macro_ports()
    checkers = []
    for port in ports:
        checkers.append((f"read:{port['name']}", "read", port))
        checkers.append((f"request:{port['name']}", "request", port))
        checkers.append((f"idle:{port['name']}", "idle", port))
    for gate in view_gates:
        checkers.append((f"cell:{gate}", "cell", gate))
        if gate in BANKS:
            checkers.append((f"bank:{gate}", "bank", gate))
    if only:
        patterns = [pattern.strip() for pattern in only.split(",") if pattern.strip()]
        checkers = [checker for checker in checkers if any(fnmatch.fnmatchcase(checker[0], p) for p in patterns)]
    covered = {port[key] for port in ports for key in ("read_gate", "request_gate")} | set(BANKS) | UNIT_GATES
    uncovered = [gate for gate in view_gates if gate not in covered]
    return ports, checkers, uncovered


def needed_objects(kind, subject, ports):
    """Instances that a checker refers to, so that a netlist without them fails before the build."""
    if kind in ("read", "request"):
        return [subject["macro"], subject[f"{kind}_gate"] + ".u_icg"]
    if kind == "idle":
        return [subject["macro"]] + [gate + ".u_icg" for gate in subject["read_owner"] + subject["write_owner"]]
    if kind == "cell":
        return [subject + ".u_icg"]
    module, options = BANKS[subject]
    objects = [subject + ".u_icg"]
    if module in ("power_write_index_bank", "power_sample_request_bank", "power_sample_return_bank"):
        objects += [sample_port(ports, name)["macro"] for name in SAMPLES]
    if module == "power_unit_bank":
        objects.append(f"u_core.u_cg_{options['UNIT']}.u_icg")
    if module == "power_counter_bank":
        objects += ["u_core.u_cg_fe.u_icg", "u_core.u_samp.u_cg_write1_index.u_icg"]
    return objects


def bind_text(checkers, ports, probes):
    common = ".clk (teq_tb.clk), .check (mode_check)"
    lines = ["`timescale 1ns/1ps", "", "module power_probes;", "",
             "  logic mode_check;", "  logic mode_reset_near;", "  logic spi_write_done;",
             "  logic [6:0] spi_write_addr;", "  logic [15:0] spi_write_data;", "",
             "  power_mode u_mode (.clk (teq_tb.clk), .rst_n (teq_tb.rst_n), .scan_en (teq_tb.scan_en),",
             "                     .check (mode_check), .reset_near (mode_reset_near));", "",
             "  power_spi_frames u_spi_frames (.clk (teq_tb.clk), .rst_n (teq_tb.rst_n), .sclk (teq_tb.spi_sclk),",
             "                                 .csn (teq_tb.spi_csn), .mosi (teq_tb.spi_mosi),",
             "                                 .write_done (spi_write_done), .write_addr (spi_write_addr),",
             "                                 .write_data (spi_write_data));", ""]

    def access(name, write):
        port = sample_port(ports, name)
        return f"({probes.macro(port, 'MEN')} && {'' if write else '!'}{probes.macro(port, 'WEN')})"

    for name, kind, subject in checkers:
        label = f'.CHECKER ("{name}")'
        if kind == "read":
            port = subject
            lines.append(f"  power_read_gate #({label}) {instance_name(name)} ({common},")
            lines.append(f"    .men ({probes.macro(port, 'MEN')}), .wen ({probes.macro(port, 'WEN')}),")
            lines.append(f"    .bist_en ({probes.macro(port, 'BIST_EN')}), .bist_men ({probes.macro(port, 'BIST_MEN')}),")
            lines.append(f"    .bist_wen ({probes.macro(port, 'BIST_WEN')}), .gate ({probes.gate(port['read_gate'])}));")
        elif kind == "request":
            port = subject
            lines.append(f"  power_request_gate #({label}) {instance_name(name)} ({common},")
            lines.append(f"    .reset_near (mode_reset_near), .men ({probes.macro(port, 'MEN')}),")
            lines.append(f"    .bist_en ({probes.macro(port, 'BIST_EN')}),")
            lines.append(f"    .gate ({probes.gate(port['request_gate'])}));")
        elif kind == "idle":
            port = subject
            lines.append(f"  power_macro_idle #({label}, .READ_LAG ({port['read_lag']}), "
                         f".WRITE_LAG ({port['write_lag']})) {instance_name(name)} ({common},")
            lines.append(f"    .men ({probes.macro(port, 'MEN')}), .wen ({probes.macro(port, 'WEN')}),")
            lines.append(f"    .bist_en ({probes.macro(port, 'BIST_EN')}),")
            lines.append(f"    .read_owner ({probes.owners(port['read_owner'])}),")
            lines.append(f"    .write_owner ({probes.owners(port['write_owner'])}));")
        elif kind == "cell":
            lines.append(f"  power_gate_cell #({label}) {instance_name(name)} (.core_clk (teq_tb.clk), "
                         f".check (mode_check),")
            lines.append(f"    .clk ({probes.gate(subject, 'CLK')}), .gate ({probes.gate(subject, 'GATE')}),")
            lines.append(f"    .test_enable ({probes.gate(subject, 'SCE')}), "
                         f".gated_clk ({probes.gate(subject, 'GCLK')}));")
        else:
            module, options = BANKS[subject]
            gate = probes.gate(subject)
            if module == "power_frame_bank":
                lines.append(f"  {module} #({label}) {instance_name(name)} ({common}, .adc_clk (teq_tb.adc_clk),")
                lines.append(f"    .gate ({gate}));")
            elif module == "power_write_index_bank":
                bist = probes.macro(sample_port(ports, "a0"), "BIST_EN")
                lines.append(f"  {module} #({label}, .LEAD ({options['LEAD']})) {instance_name(name)} ({common},")
                lines.append(f"    .reset_near (mode_reset_near), .bist_en ({bist}),")
                lines.append(f"    .write_a ({access('a0', True)} && {access('a1', True)}),")
                lines.append(f"    .write_b ({access('b0', True)} && {access('b1', True)}),")
                lines.append(f"    .gate ({gate}));")
            elif module == "power_sample_request_bank":
                port = sample_port(ports, options["SAMPLE"])
                lines.append(f"  {module} #({label}) {instance_name(name)} ({common},")
                lines.append(f"    .reset_near (mode_reset_near), .bist_en ({probes.macro(port, 'BIST_EN')}),")
                lines.append(f"    .men ({probes.macro(port, 'MEN')}), .gate ({gate}));")
            elif module == "power_sample_return_bank":
                group = options["GROUP"]
                lines.append(f"  {module} #({label}) {instance_name(name)} ({common},")
                lines.append(f"    .read_a ({access('a' + group, False)}), .read_b ({access('b' + group, False)}),")
                lines.append(f"    .gate ({gate}));")
            elif module == "power_unit_bank":
                lines.append(f"  {module} #({label}, .PROPERTY (\"{options['PROPERTY']}\"), .LAG ({options['LAG']})) "
                             f"{instance_name(name)} ({common},")
                lines.append(f"    .unit ({probes.gate('u_core.u_cg_' + options['UNIT'])}), .gate ({gate}));")
            elif module == "power_spi_shift_bank":
                lines.append(f"  {module} #({label}, .FRAME_START ({options['FRAME_START']})) {instance_name(name)} "
                             f"({common},")
                lines.append("    .reset_near (mode_reset_near), .sclk (teq_tb.spi_sclk), .csn (teq_tb.spi_csn),")
                lines.append(f"    .gate ({gate}));")
            elif module == "power_spi_register_bank":
                lines.append(f"  {module} #({label}, .ADDRESS (7'h{options['ADDRESS']:02x})) {instance_name(name)} "
                             f"({common},")
                lines.append("    .reset_near (mode_reset_near), .write_done (spi_write_done), "
                             ".write_addr (spi_write_addr),")
                lines.append(f"    .gate ({gate}));")
            elif module == "power_counter_bank":
                lines.append(f"  {module} #({label}, .KIND (\"{options['KIND']}\"), "
                             f".PROPERTY (\"counts_{options['KIND']}\")) {instance_name(name)} ({common},")
                lines.append("    .reset_near (mode_reset_near), .write_done (spi_write_done), "
                             ".write_addr (spi_write_addr),")
                lines.append("    .write_data (spi_write_data), .out_valid (teq_tb.out_valid),")
                lines.append(f"    .frame ({probes.gate('u_core.u_samp.u_cg_write1_index')}),")
                lines.append(f"    .front_end ({probes.gate('u_core.u_cg_fe')}), .gate ({gate}));")
        lines.append("")
    lines += ["endmodule", "", "bind teq_tb power_probes u_power_probes ();", ""]
    return "\n".join(lines)


def run_tool(command, log, timeout, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            process = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                     cwd=cwd, timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise RunError(f"{Path(str(command[0])).name} timed out after {timeout:.0f} s, log {log}")
    return process.returncode, time.time() - start


def build(args, sources, flat):
    folder = args.work / "obj"
    binary = folder / "bench"
    stamp = hashlib.sha256()
    options = ["--binary", "--timing", "--assert", "-j", "4", "--top-module", "teq_tb", "--Mdir", folder,
               "-o", "bench", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-initial", "unique",
               "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "-I" + str(ROOT / "tb")]
    if flat:
        options += ["--output-split", "20000", "--output-split-cfuncs", "2000", "-CFLAGS", "-O1"]
    for source in sources:
        if not Path(source).exists():
            raise RunError(f"missing source {source}")
        stat = Path(source).stat()
        stamp.update(f"{source} {stat.st_size} {stat.st_mtime_ns}\n".encode())
    stamp.update(" ".join(str(option) for option in options).encode())
    digest = stamp.hexdigest()
    stamp_file = folder / "inputs.sha256"
    if binary.exists() and stamp_file.exists() and stamp_file.read_text() == digest:
        print(f"build: {binary} is current", flush=True)
        return binary, 0.0
    if shutil.which("verilator") is None:
        raise RunError("verilator not found")
    if folder.exists():
        shutil.rmtree(folder)
    log = args.work / "build.log"
    code, seconds = run_tool(["verilator", *options, *sources], log, args.timeout)
    if code != 0 or not binary.exists():
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-20:])
        raise RunError(f"verilator exited with {code}, log {log}:\n{tail}")
    for path in folder.iterdir():
        if path.is_dir():
            shutil.rmtree(path)
        elif path != binary:
            path.unlink()
    stamp_file.write_text(digest)
    print(f"build: {binary} in {seconds:.0f} s", flush=True)
    return binary, seconds


def simulate(binary, run, work, flat, timeout, period):
    name = run.replace("+", "").replace(" ", ",")
    log = work / f"run.{name}.log"
    seeds = ["+verilator+seed+1"] + (["+verilator+rand+reset+2"] if flat else [])
    command = [binary, *seeds, *run.split(), f"+period_ns={period}"]
    try:
        code, seconds = run_tool(command, log, timeout)
    except RunError as error:
        return dict(name=name, log=log, seconds=timeout, problem=str(error), text="")
    text = log.read_text(errors="replace")
    problem = ""
    if "BENCH FAIL" in text or "BENCH PASS" not in text:
        line = next((line for line in text.splitlines() if "BENCH FAIL" in line), "no BENCH PASS")
        problem = line.strip()
    elif code != 0:
        problem = f"exit status {code}"
    return dict(name=name, log=log, seconds=seconds, problem=problem, text=text)


def listed_misses():
    """Test names of the bench runs that signoff/pending lists as misses of the bench of record."""
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return set()
    return set(re.findall(r"^\S+:bench:run/test=(\S+)\s", path.read_text(), re.M))


def main():
    args = arguments()
    started = time.time()
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if args.runs:
        wanted = {run.strip() for run in args.runs.split(",") if run.strip()}
        runs = [run for run in runs if re.search(r"test=(\S+)", run).group(1) in wanted]
        if not runs:
            print(f"power_checks: FAIL no bench run matches {args.runs}")
            return 1
    bench = [ROOT / name for name in design["bench"]["files"]]
    failures = []

    try:
        if args.netlist:
            flat = True
            source = args.netlist.resolve()
            if not source.exists():
                raise RunError(f"netlist {source} not found")
            netsim_args = argparse.Namespace(netlist=source, build=source.parent.parent, work=args.work,
                                             timeout=args.timeout)
            netlist = netsim.netlist(netsim_args)
            view_gates = netlist_gates(netlist)
            present = netlist_instances(netlist)
            sources = netsim.cell_models(args.work) + [ROOT / "rtl" / "teq_pkg.sv", netlist]
            view = f"netlist {source}"
        else:
            flat = False
            folder = (args.rtl_dir or ROOT / "rtl").resolve()
            if not folder.is_dir():
                raise RunError(f"RTL folder {folder} not found")
            rtl = [folder / Path(name).name for name in design["files"]]
            for path in rtl:
                if not path.exists():
                    raise RunError(f"missing RTL file {path}")
            view_gates = rtl_gates(design, folder)
            present = None
            sources = netsim.cell_models(args.work) + rtl
            view = f"RTL {folder}"

        ports, checkers, uncovered = plan(view_gates, args.only)
        print(f"view: {view}, {len(view_gates)} clock gates, {len(checkers)} checkers", flush=True)
        if not checkers:
            raise RunError("no checker selected")
        if present is not None:
            for name, kind, subject in checkers:
                missing = [item for item in needed_objects(kind, subject, ports) if item not in present]
                if missing:
                    raise RunError(f"{name} needs {', '.join(missing)}, which the netlist lacks")
        for gate in uncovered:
            failures.append(f"gate {gate} has no checker of its enable")

        bind = args.work / "power_probes.sv"
        text = bind_text(checkers, ports, Probes(flat))
        if not bind.exists() or bind.read_text() != text:
            bind.write_text(text)
        binary, build_seconds = build(args, sources + [CHECKERS, bind] + bench, flat)

        results = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(simulate, binary, run, args.work, flat, args.timeout, period) for run in runs]
            for job in jobs:
                result = job.result()
                results.append(result)
                status = result["problem"] or "BENCH PASS"
                print(f"run {result['name']}: {status} ({result['seconds']:.0f} s)", flush=True)
    except (RunError, netsim.CheckError, OSError) as error:
        print(f"error: {error}")
        print("power_checks: FAIL no result")
        return 1

    # tallies over all runs; a run that the pending list names as a miss of the bench of record still
    # counts its tallies up to its failure, and its failure is printed as listed, not as a failure here
    pending_runs = listed_misses()
    held = {}
    failed = {}
    where = {}
    listed = 0
    unlisted_problem = False
    for result in results:
        test = re.match(r"test=([^,]+)", result["name"]).group(1)
        if result["problem"] and test in pending_runs and "BENCH FAIL" in result["problem"]:
            listed += 1
            print(f"  run {result['name']}: listed miss of signoff/pending, {result['problem']}")
        elif result["problem"]:
            unlisted_problem = True
            failures.append(f"run {result['name']}: {result['problem']}")
        tallies = re.findall(r"^POWER (\S+) (\S+) held (\d+) failed (\d+)$", result["text"], re.M)
        if not tallies and not result["problem"]:
            failures.append(f"run {result['name']}: no checker results")
        for checker, prop, count, misses in tallies:
            key = (checker, prop)
            held[key] = held.get(key, 0) + int(count)
            failed[key] = failed.get(key, 0) + int(misses)
            if int(misses):
                where.setdefault(key, []).append(result["name"])
        for line in re.findall(r"^POWER FAIL .*$", result["text"], re.M)[:10]:
            print(f"  {result['name']}: {line}")
        for line in re.findall(r"^POWER NOTE .*$", result["text"], re.M):
            print(f"  {result['name']}: {line}")

    expected = {name for name, kind, subject in checkers}
    seen = {checker for checker, prop in held}
    for name in sorted(expected - seen):
        if not unlisted_problem:
            failures.append(f"{name} reported nothing")

    print(f"\n{'checker':58s} {'property':26s} {'held':>9s} {'failed':>7s}")
    for (checker, prop) in sorted(held):
        count = held[(checker, prop)]
        misses = failed[(checker, prop)]
        note = ""
        if misses:
            note = "  in " + ", ".join(where[(checker, prop)])
            failures.append(f"{checker} {prop} failed {misses} times")
        elif count == 0:
            note = "  never exercised"
            if checker.split(":")[0] in ("read", "request"):
                failures.append(f"{checker} {prop} never exercised")
        print(f"{checker:58s} {prop:26s} {count:9d} {misses:7d}{note}")

    bist = [result for result in results if result["name"] in BIST_RUNS]
    print(f"\nbuild {build_seconds:.0f} s, {len(results)} runs ({len(bist)} with BIST), "
          f"{time.time() - started:.0f} s in all")
    for failure in failures:
        print(f"  {failure}")
    properties = len(held)
    bad = sum(1 for key in held if failed[key])
    passed = not failures
    print(f"power_checks: {'PASS' if passed else 'FAIL'} {properties - bad} of {properties} properties hold "
          f"on {view}, {len(results) - sum(1 for r in results if r['problem'])} of {len(results)} runs BENCH PASS"
          + (f", {listed} failing runs listed in signoff/pending" if listed else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
