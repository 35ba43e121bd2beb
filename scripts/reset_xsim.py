#!/usr/bin/env python3
"""Four-state simulation of the gate netlist in Icarus from an unknown start through rst_n alone: every control
output must be known after the release."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "netlist"))
import netsim  # noqa: E402

NAME = "reset_x"
FAULTS = {
    "tap-reset": "netlist copy with the reset pin of the TAP's test-control register tied high",
}
PORTS = ["out_clk", "out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_valid", "out_start"]
PAD_PINS = [("spi_miso", "u_pad_spi_miso", "c2p"), ("spi_miso_en", "u_pad_spi_miso", "c2p_en"),
            ("tdo", "u_pad_tdo", "c2p"), ("tdo_en", "u_pad_tdo", "c2p_en")]
REGISTERS = [("test_mode", "u_core.u_tap.test_mode"), ("mbist_run", "u_core.u_tap.mbist_run"),
             ("mbist_invert", "u_core.u_tap.mbist_invert"), ("bist_en", "u_core.u_mbist.bist_en"),
             ("func_hold", "u_core.u_mbist.func_hold")]
RESET_NS = 1100.0
SETTLE_NS = 1000.0
WINDOW_NS = 2000.0


def registers(netlist):
    """The flop of each internal register, found by the name that synthesis gave it."""
    flops = netsim.instances(netlist, r"sg13g2_s?df\w+")
    found = {}
    for label, prefix in REGISTERS:
        names = [name for name in flops if re.fullmatch(re.escape(prefix) + r"(\$\S*)?", name)]
        if len(names) != 1:
            raise netsim.CheckError(f"{len(names)} flops named {prefix} in {netlist}")
        found[label] = (names[0], flops[names[0]][1])
    return found


def probes(netlist, flops, path):
    pads = netsim.instances(netlist, r"sg13g2_IOPad\w+")
    references = [(port, port) for port in PORTS]
    for label, pad, pin in PAD_PINS:
        if pad not in pads or pin not in pads[pad][1]:
            raise netsim.CheckError(f"pad {pad} with pin {pin} not found in {netlist}")
        references.append((label, pads[pad][1][pin]))
    for label, (name, pins) in flops.items():
        references.append((label, pins["Q"]))
    for label, net in references[len(PORTS):]:
        if not re.fullmatch(r"\\\S+|\w+", net):
            raise netsim.CheckError(f"{label} is driven by '{net}', not a net")

    lines = [f"localparam PROBES = {len(references)};", f"wire [PROBES-1:0] probe;"]
    for n, (label, net) in enumerate(references):
        source = net if n < len(PORTS) else "dut." + (net + " " if net.startswith("\\") else net)
        lines.append(f"assign probe[{n}] = {source};")
    lines += ["", "function [8*16-1:0] probe_name(input integer n);", "  case (n)"]
    lines += [f"    {n}: probe_name = \"{label}\";" for n, (label, net) in enumerate(references)]
    lines += ["    default: probe_name = \"?\";", "  endcase", "endfunction", ""]
    path.write_text("\n".join(lines))
    return references


def broken_netlist(netlist, flop, work):
    """Copy of the netlist in which the test-control register's reset pin is tied high."""
    text = netlist.read_text()
    pattern = re.compile(r"(sg13g2_\w+\s+" + re.escape("\\" + flop) + r"\s*\(.*?\.RESET_B\()([^()]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b1" + match.group(3), text, count=1)
    if count != 1:
        raise netsim.CheckError(f"reset pin of {flop} not found in {netlist}")
    copy = work / f"{netlist.stem}_tap_reset.v"
    copy.write_text(text)
    print(f"fault: RESET_B of {flop} tied high in {copy}")
    return copy


def main():
    args = netsim.arguments(NAME, __doc__, FAULTS)
    try:
        netlist = netsim.netlist(args)
        flops = registers(netlist)
        if args.fault == "tap-reset":
            netlist = broken_netlist(netlist, flops["test_mode"][0], args.work)
        print(f"netlist: {netlist}")
        label = args.fault or "clean"
        include = args.work / label
        include.mkdir(exist_ok=True)
        references = probes(netlist, flops, include / "reset_probes.vh")

        sources = netsim.cell_models(args.work, event_driven=True) + [netlist, netsim.BENCH / "reset_tb.v"]
        image = args.work / f"reset_tb_{label}.vvp"
        seconds = netsim.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_tb", "-I", include,
                              "-o", image, *sources], args.work / f"iverilog_{label}.log", args.timeout)
        print(f"iverilog: {seconds:.0f} s")
        log = args.work / f"reset_tb_{label}.log"
        seconds = netsim.run(["vvp", "-n", image, f"+reset_ns={RESET_NS}", f"+settle_ns={SETTLE_NS}",
                              f"+window_ns={WINDOW_NS}"], log, args.timeout)
        print(f"vvp: {seconds:.0f} s, log {log}")
        text = log.read_text()
        if "reset_tb: done" not in text:
            raise netsim.CheckError(f"the bench did not finish, log {log}")
        start = re.search(r"^start: (\d+) of (\d+) probes unknown$", text, re.M)
        if not start or int(start.group(1)) == 0:
            raise netsim.CheckError(f"the probes were known before the reset took effect, log {log}")
        print(start.group(0))
        print(re.search(r"^reset: .*$", text, re.M).group(0))
        edges = re.search(r"^out_clk: (\d+) rising edges in the window$", text, re.M)
        if not edges:
            raise netsim.CheckError(f"no out_clk edge count in {log}")
        print(edges.group(0))

        rows = re.findall(r"^probe (\S+) unknown_in_window (\d+) last_unknown_after_release (\S+) value (\S+)$",
                          text, re.M)
        if [row[0] for row in rows] != [label for label, net in references]:
            raise netsim.CheckError(f"probe lines in {log} do not match the probe list")
    except Exception as error:
        print(f"error: {error}")
        netsim.finish(NAME, False, "no result")

    print(f"{'signal':14s} {'known from':>12s} {'unknown samples':>16s}  {'value':5s} result")
    unknown = []
    for name, samples, last, value in rows:
        last = float(last)
        if last < 0:
            known = "release"
        elif last >= SETTLE_NS + WINDOW_NS - 1:
            known = "never"
        else:
            known = f"{last + 1:.0f} ns"
        if int(samples):
            unknown.append(name)
        print(f"{name:14s} {known:>12s} {samples:>16s}  {value:5s} {'FAIL' if int(samples) else 'pass'}")

    # a known out_clk that never rises means the clocks did not run, and the check decides nothing
    if "out_clk" not in unknown and int(edges.group(1)) == 0:
        print("error: out_clk is known but does not run after the release")
        netsim.finish(NAME, False, "no result")
    netsim.finish(NAME, not unknown,
                  f"{len(unknown)} of {len(rows)} control signals unknown"
                  + (f" ({', '.join(unknown)})" if unknown else ""),
                  f"0, sampled every 1 ns from {SETTLE_NS:.0f} to {SETTLE_NS + WINDOW_NS:.0f} ns after a "
                  f"{RESET_NS:.0f} ns rst_n pulse")


if __name__ == "__main__":
    main()
