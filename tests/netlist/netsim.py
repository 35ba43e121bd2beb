"""Netlist, cell models and simulator runs shared by the gate-level simulations of teq_chip."""
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


class CheckError(Exception):
    pass


def arguments(name, description, faults):
    epilog = "faults:\n" + "\n".join(f"  {key:10s} {text}" for key, text in faults.items())
    parser = argparse.ArgumentParser(description=description, epilog=epilog,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build", type=Path, help="build folder with results/")
    parser.add_argument("--netlist", type=Path,
                        help="netlist (.v) or database (.odb); default results/6_final.v, else 6_final.odb")
    parser.add_argument("--work", type=Path, help=f"output folder; default BUILD/netsim/{name}")
    parser.add_argument("--fault", choices=list(faults), help="run on a broken copy of the input, which must fail")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each tool run")
    args = parser.parse_args()
    args.build = args.build.resolve()
    args.work = (args.work or args.build / "netsim" / name).resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    return args


def finish(name, passed, figure, limit=""):
    text = f"{name}: {'PASS' if passed else 'FAIL'} {figure}"
    if limit:
        text += f" ({limit})"
    print(text, flush=True)
    sys.exit(0 if passed else 1)


def run(command, log, timeout, cwd=None, env=None):
    """Runs a tool with its output in log; a non-zero exit or a time-out raises."""
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            process = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                     cwd=cwd, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout:.0f} s, log {log}")
    seconds = time.time() - start
    if process.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{Path(command[0]).name} exited with {process.returncode}, log {log}:\n" + "\n".join(tail))
    return seconds


def netlist(args):
    """The gate netlist as Verilog, written from a database when one is given."""
    source = args.netlist
    if source is None:
        for candidate in ("6_final.v", "6_final.odb"):
            if (args.build / "results" / candidate).exists():
                source = args.build / "results" / candidate
                break
        else:
            raise CheckError(f"no results/6_final.v or 6_final.odb in {args.build}")
    source = source.resolve()
    if not source.exists():
        raise CheckError(f"netlist {source} not found")
    if source.suffix not in (".v", ".odb"):
        raise CheckError(f"netlist {source} is neither .v nor .odb")

    copy = args.work / (source.stem + "_sim.v")
    origin = copy.with_suffix(".source")
    stat = source.stat()
    key = f"{source} {stat.st_size} {stat.st_mtime_ns}\n"
    if copy.exists() and origin.exists() and origin.read_text() == key:
        return copy
    if source.suffix == ".odb":
        written = args.work / (source.stem + ".v")
        script = args.work / "write_netlist.tcl"
        script.write_text(f"read_db {{{source}}}\nwrite_verilog {{{written}}}\n")
        run(["openroad", "-no_splash", "-exit", script], args.work / "write_netlist.log", args.timeout)
        if not written.exists():
            raise CheckError(f"openroad wrote no netlist from {source}")
        source = written

    # The clock tree names some buffers after the net they drive. Verilog keeps instances and nets in
    # one name space, so the simulation copy renames those instances.
    text = source.read_text()
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) not in nets:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"

    text = re.sub(r"^(\s*(?:sg13g2_|RM_IHPSG13_)\w*\s+)(\\\S+|\w+)(\s*\()", rename, text, flags=re.M)
    copy.write_text(text)
    origin.write_text(key)
    print(f"netlist: {copy} from {source}, {renamed} instances renamed apart from their nets", flush=True)
    return copy


def cell_models(work, event_driven=False):
    """The kit's cell models with their timing checks taken out, as a list of source files.

    The models feed each cell's function from the delayed copies of its pins that $setuphold names, and
    neither simulator drives those, so the copies become the pins themselves. The kit's flops and
    latches are tables that update in the order their events arrive, which races the data through a
    zero-delay clock tree. For Verilator they are replaced by models with nonblocking updates. For an
    event-driven simulator (Icarus) the tables stay, for their unknown states, and each flop and latch
    output gets 10 ps of delay instead.
    """
    text = (KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = text.replace("delayed_", "")
    sources = []
    if event_driven:
        text = re.sub(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    else:
        replaced = re.findall(r"^module (\w+)", (BENCH / "sequential_cells.v").read_text(), re.M)
        for name in replaced:
            text = re.sub(rf"^module {name} .*?^endmodule\n", "", text, flags=re.S | re.M)
        sources.append(BENCH / "sequential_cells.v")
    cells = work / ("cells_event.v" if event_driven else "cells.v")
    if not cells.exists() or cells.read_text() != text:
        cells.write_text(text)

    # Pads declare their pad pin inout, which Verilator refuses on a top-level input, so the copy gives
    # it the direction that the pad drives it in.
    text = (KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v").read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for n, module in enumerate(modules):
        if re.search(r"^\s*assign pad = .*c2p", module, re.M) and "p2c" not in module:
            modules[n] = re.sub(r"^(\s*)inout pad;", r"\1output pad;", module, flags=re.M)
        elif re.search(r"^\s*assign p2c = pad;", module, re.M) and "c2p" not in module.replace("p2c", ""):
            modules[n] = re.sub(r"^(\s*)inout pad;", r"\1input pad;", module, flags=re.M)
    text = "".join(modules)
    pads = work / "pads.v"
    if not pads.exists() or pads.read_text() != text:
        pads.write_text(text)
    return [cells, *sources, KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", pads, BENCH / "bondpad.v"] \
        + [KIT / "sg13g2_sram" / "verilog" / model for model in SRAM_MODELS]


def instances(path, pattern):
    """Instances of the netlist whose cell type matches pattern: {name: (cell, {pin: text})}."""
    found = {}
    cell_pattern = re.compile(rf"^\s*({pattern})\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    text = Path(path).read_text()
    for match in cell_pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)", match.group(3)))
        found[match.group(2).lstrip("\\")] = (match.group(1), {pin: value.strip() for pin, value in pins.items()})
    return found


def verilate(work, top, sources, options, timeout, variant="", includes=()):
    """Builds a Verilator binary for the bench, again only if a source, an include or an option changed."""
    stamp = hashlib.sha256()
    for source in [*sources, BENCH / "tap_host.svh", *includes]:
        stat = Path(source).stat()
        stamp.update(f"{source} {stat.st_size} {stat.st_mtime_ns}\n".encode())
    stamp.update(" ".join(options).encode())
    digest = stamp.hexdigest()
    folder = work / ("verilator" + (f"_{variant}" if variant else ""))
    binary = folder / top
    stamp_file = folder / "inputs.sha256"
    if binary.exists() and stamp_file.exists() and stamp_file.read_text() == digest:
        print(f"verilator: {binary} is current", flush=True)
        return binary

    # The generated C++ of a flat netlist is large, so it is split and compiled at -O1 with two jobs,
    # which keeps a build of 100,000 cells to a few minutes.
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", top, "--Mdir", folder, "-o", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--output-split", "20000", "--output-split-cfuncs", "2000", "-CFLAGS", "-O1",
               *options, *sources]
    env = dict(os.environ, TMPDIR="/tmp")
    seconds = run(command, folder.with_suffix(".log"), timeout, env=env)

    # the generated sources and objects take some 350 MB a build, and only the binary is run
    for path in folder.iterdir():
        if path.is_dir():
            shutil.rmtree(path)
        elif path != binary:
            path.unlink()
    stamp_file.write_text(digest)
    print(f"verilator: built {binary} in {seconds:.0f} s", flush=True)
    return binary
