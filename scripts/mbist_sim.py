#!/usr/bin/env python3
"""Runs the memory BIST of the gate netlist through the TAP in Verilator, clean and with stuck macro output bits."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "netlist"))
import netsim  # noqa: E402

NAME = "mbist"
MACROS = ["u_samp_a0", "u_samp_a1", "u_samp_b0", "u_samp_b1", "u_spec0", "u_spec1",
          "u_chest0", "u_chest1", "u_work0", "u_work1", "u_llr"]
FAULTS = {
    "invert": "the clean run with the invert bit set, so that every macro reports fail",
}

# One bit of a macro's read data held at 0, on port A of a single-port macro (first pass) and on port B
# of u_llr, which only the second pass reads.
FAULT_RUNS = [("u_chest1", "A_DOUT", 37), ("u_llr", "B_DOUT", 5)]

# a run of 11,274 core cycles at 8.68 ns
RUN_US = 11274 * 8.68e-3


def macro_outputs(netlist):
    """The net of each faulted read data bit, and a check that every macro of the status table is there."""
    macros = netsim.instances(netlist, r"RM_IHPSG13_\w+")
    units = {}
    for instance, (cell, pins) in macros.items():
        unit = next((name for name in MACROS if instance.startswith(f"u_core.{name}.")), None)
        if unit is None:
            raise netsim.CheckError(f"macro {instance} is not in the status table")
        if unit in units:
            raise netsim.CheckError(f"two macros for {unit}")
        units[unit] = (instance, cell, pins)
    missing = [name for name in MACROS if name not in units]
    if missing:
        raise netsim.CheckError("no macro found for " + ", ".join(missing))

    outputs = []
    for unit, port, bit in FAULT_RUNS:
        instance, cell, pins = units[unit]
        nets = [net.strip() for net in pins.get(port, "").strip("{}").split(",")]
        width = int(re.search(r"x(\d+)_", cell).group(1))
        if len(nets) != width:
            raise netsim.CheckError(f"{instance}: {port} has {len(nets)} nets for {width} bits")
        net = nets[width - 1 - bit]
        if not re.fullmatch(r"\\\S+|\w+", net):
            raise netsim.CheckError(f"{instance}: {port}[{bit}] is tied to {net}")
        outputs.append((unit, f"{instance} {port}[{bit}]", net))
    return outputs


def fault_include(outputs, path):
    lines = ["string fault_name;", "", "initial begin", "  if ($value$plusargs(\"fault=%s\", fault_name)) begin"]
    for unit, pin, net in outputs:
        reference = "dut." + (net + " " if net.startswith("\\") else net)
        lines.append(f"    if (fault_name == \"{unit}\") force {reference} = 1'b0;")
    lines += ["    $display(\"mbist_tb: stuck-at-0 fault on %s\", fault_name);", "  end", "end", ""]
    text = "\n".join(lines)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def bist_run(binary, work, label, plusargs, timeout):
    log = work / f"mbist_{label}.log"
    seconds = netsim.run([binary, *plusargs], log, timeout)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("mbist:", "mbist_tb: stuck")):
            print(f"  {line}")
    if "mbist_tb: done" not in text:
        raise netsim.CheckError(f"the bench did not finish, log {log}")
    result = re.search(r"^mbist: result done=1 fail=([01]{11})$", text, re.M)
    if not result:
        raise netsim.CheckError(f"the BIST never reported done, log {log}")
    before = re.search(r"^mbist: before the run done=0 fail=0{11}$", text, re.M)
    if not before:
        raise netsim.CheckError(f"status before the run is not clear after reset, log {log}")
    done_at = float(re.search(r"^mbist: at ([\d.]+) us done=1", text, re.M).group(1))
    not_done = [float(time) for time in re.findall(r"^mbist: at ([\d.]+) us done=0", text, re.M)]
    print(f"  {label}: {seconds:.0f} s, done between {max(not_done, default=0.0):.1f} and {done_at:.1f} us "
          f"after the run bit")
    if done_at < RUN_US or done_at > RUN_US + 5.0:
        raise netsim.CheckError(f"done seen {done_at:.1f} us after the run bit, against a run of {RUN_US:.1f} us")
    return [int(bit) for bit in reversed(result.group(1))]


def main():
    args = netsim.arguments(NAME, __doc__, FAULTS)
    try:
        netlist = netsim.netlist(args)
        print(f"netlist: {netlist}")
        outputs = macro_outputs(netlist)
        fault_include(outputs, args.work / "mbist_faults.svh")
        sources = netsim.cell_models(args.work) + [netlist, netsim.BENCH / "mbist_tb.sv"]
        binary = netsim.verilate(args.work, "mbist_tb", sources,
                                 ["-DFUNCTIONAL", "--x-initial", "unique", "-I" + str(netsim.BENCH),
                                  "-I" + str(args.work)], args.timeout, includes=[args.work / "mbist_faults.svh"])

        common = ["+verilator+rand+reset+2", "+verilator+seed+11"]
        print("run clean: no fault" + (", invert bit set" if args.fault == "invert" else ""))
        runs = [("clean", None, bist_run(binary, args.work, "clean",
                                         common + (["+invert"] if args.fault == "invert" else []), args.timeout))]
        for unit, pin, net in outputs:
            print(f"run {unit}: {pin} stuck at 0")
            runs.append((unit, unit, bist_run(binary, args.work, unit, common + [f"+fault={unit}"], args.timeout)))
    except Exception as error:
        print(f"error: {error}")
        netsim.finish(NAME, False, "no result")

    print(f"{'bit':>3s} {'macro':10s} " + " ".join(f"{label:>9s}" for label, target, fail in runs))
    for index, unit in enumerate(MACROS):
        print(f"{index:3d} {unit:10s} " + " ".join(f"{'fail' if fail[index] else 'pass':>9s}"
                                                   for label, target, fail in runs))
    wrong = [label for label, target, fail in runs if fail != [int(unit == target) for unit in MACROS]]
    clean_passes = runs[0][2].count(0)
    flagged = []
    for label, target, fail in runs[1:]:
        flagged.append(f"{label} run flags " + (",".join(unit for unit, bit in zip(MACROS, fail) if bit) or "none"))
    flagged = "; ".join(flagged)
    netsim.finish(NAME, not wrong, f"{clean_passes} of 11 macros pass clean, {flagged}",
                  "11 of 11 clean, each faulted macro alone")


if __name__ == "__main__":
    main()
