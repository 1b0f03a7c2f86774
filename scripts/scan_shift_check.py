#!/usr/bin/env python3
"""Scan shift check of the stitched upwell_grd netlist in Icarus Verilog."""

import argparse
import re
import sys
from pathlib import Path

from reset_x_check import RESULTS, ROOT, CheckFailed, netlist_from, simulate

CHAINS = 8
EXTRA_CYCLES = 64

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", flags=re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s,]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", flags=re.M)


class Netlist:
    """Scan flops, buffers and inverters of a flat netlist, with the loads of each net."""

    def __init__(self, text):
        self.pins = {}
        self.master = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if not re.match(r"sg13g2_(sdf|df|buf|inv|dlygate)", master):
                continue
            pins = dict(PIN.findall(body))
            self.pins[name] = pins
            self.master[name] = master
            for pin, net in pins.items():
                if net and pin not in ("Q", "Q_N", "X", "Y"):
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.loads.setdefault(source, []).append((None, target))

        self.flops = [name for name in self.pins if self.master[name].startswith("sg13g2_sdf")]
        self.plain_flops = [name for name in self.pins if self.master[name].startswith("sg13g2_df")]

    def sinks(self, net, inverted):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d)\]", net)
            if port:
                found.append(("port", int(port.group(1)), inverted))
            for name, pin in self.loads.get(net, []):
                if name is None:
                    pending.append((pin, inverted))
                    continue
                master = self.master[name]
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    pending.append((self.pins[name].get("X", ""), inverted))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    pending.append((self.pins[name].get("Y", ""), not inverted))
        return found

    def trace(self, chain):
        """Flops from scan_in to scan_out of one chain, and whether the chain inverts."""
        flops = []
        on_chain = set()
        net = f"scan_in[{chain}]"
        inverted = False
        while True:
            found = self.sinks(net, inverted)
            if not found:
                raise CheckFailed(f"chain {chain} breaks after {len(flops)} flops at net {net}")
            if len(found) > 1:
                names = ", ".join(str(sink[1]) for sink in found[:3])
                raise CheckFailed(f"chain {chain} forks after {len(flops)} flops at net {net} into {names}")
            kind, sink, inverted = found[0]
            if kind == "port":
                if sink != chain:
                    raise CheckFailed(f"chain {chain} ends on scan_out[{sink}]")
                return flops, inverted
            if sink in on_chain:
                raise CheckFailed(f"chain {chain} loops back to {sink}")
            flops.append(sink)
            on_chain.add(sink)
            net = self.pins[sink].get("Q", "")
            if not net:
                net = self.pins[sink].get("Q_N", "")
                inverted = not inverted
            if not net:
                raise CheckFailed(f"chain {chain} ends on {sink}, whose output is open")


def middle_flop(netlist, chain):
    flops, _ = netlist.trace(chain)
    return flops[len(flops) // 2]


def damage(netlist_path, mode, work):
    """Copy the netlist with chain 3 cut, one scan enable tied low, or chains 2 and 3 crossed."""
    text = netlist_path.read_text()
    netlist = Netlist(text)
    third = middle_flop(netlist, 3)
    if mode == "swap":
        second = middle_flop(netlist, 2)
        changes = {third: ("SCD", netlist.pins[second]["SCD"]), second: ("SCD", netlist.pins[third]["SCD"])}
    else:
        changes = {third: ("SCD" if mode == "link" else "SCE", "1'b0")}

    pieces = []
    position = 0
    for match in INSTANCE.finditer(text):
        if match.group(2) not in changes:
            continue
        pin, net = changes[match.group(2)]
        connection = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+|[^()\s,]*)\s*\)")
        instance = connection.sub(lambda _: f".{pin}({net} )", match.group(0))
        pieces += [text[position:match.start()], instance]
        position = match.end()
        print(f"scan-shift: {match.group(2).strip()} now has {pin} on {net}")
    pieces.append(text[position:])

    copy = work / f"{netlist_path.stem}_bad_{mode}.v"
    copy.write_text("".join(pieces))
    return copy


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of upwell_grd")
    parser.add_argument("design", nargs="?", default=str(RESULTS / "3_place.odb"),
                        help="OpenROAD database or Verilog netlist")
    parser.add_argument("--bad", choices=["link", "enable", "swap"],
                        help="run on a copy with a chain link cut, a scan enable tied low or two links swapped")
    options = parser.parse_args()

    stem = Path(options.design).stem
    work = ROOT / "build/netsim/scan_shift" / (f"{stem}_bad_{options.bad}" if options.bad else stem)
    work.mkdir(parents=True, exist_ok=True)
    name = Path(options.design).name

    try:
        netlist_path = netlist_from(options.design, work)
        if options.bad:
            netlist_path = damage(netlist_path, options.bad, work)
            name = netlist_path.name

        # Chains from the netlist
        netlist = Netlist(netlist_path.read_text())
        if not netlist.flops:
            raise CheckFailed("no scan flops, so the netlist is not stitched")
        if netlist.plain_flops:
            raise CheckFailed(f"{len(netlist.plain_flops)} flops without scan, first {netlist.plain_flops[0]}")
        lengths = []
        inversions = []
        chained = set()
        for chain in range(CHAINS):
            flops, inverted = netlist.trace(chain)
            lengths.append(len(flops))
            inversions.append(inverted)
            chained.update(flops)
        missing = [flop for flop in netlist.flops if flop not in chained]
        if missing:
            raise CheckFailed(f"{len(missing)} scan flops on no chain, first {missing[0].strip()}")
        if min(lengths) == 0:
            raise CheckFailed(f"chain {lengths.index(0)} holds no flop")
        print(f"scan-shift: chains {' '.join(str(length) for length in lengths)} flops, "
              f"{len(netlist.flops)} in all")

        # Shift for twice the longest chain, so that each chain is compared over more bits than it holds
        cycles = 2 * max(lengths) + EXTRA_CYCLES
        arguments = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
        arguments += [f"+invert{chain}={int(inversions[chain])}" for chain in range(CHAINS)]
        arguments.append(f"+cycles={cycles}")
        lines = simulate("upwell_grd_scan_tb", "tb/upwell_grd_scan_tb.sv", netlist_path, work, arguments)

        # Parse every line of the run
        summary = None
        reported = {}
        for line in lines:
            chain_line = re.fullmatch(r"CHAIN (\d) length (\d+) checked (\d+) mismatches (\d+)", line)
            if line.startswith("MISMATCH "):
                print(f"scan-shift: {line}")
            elif chain_line:
                chain, length, checked, mismatches = (int(value) for value in chain_line.groups())
                reported[chain] = (length, checked, mismatches)
            elif line.startswith("RESULT "):
                summary = re.fullmatch(r"RESULT cycles (\d+) mismatches (\d+)", line)
                if summary is None:
                    raise CheckFailed(f"unparsed result line: {line}")
            elif line.startswith("ERROR "):
                raise CheckFailed(f"testbench {line}")
            elif "$finish called" in line:
                continue
            else:
                raise CheckFailed(f"unparsed simulation line: {line}")
        if summary is None or len(reported) != CHAINS:
            raise CheckFailed("the simulation printed no result for every chain")

        wrong = [chain for chain, (length, _, _) in reported.items() if length != lengths[chain]]
        if wrong:
            raise CheckFailed(f"chain {wrong[0]} ran with length {reported[wrong[0]][0]}")
        short = [chain for chain, (_, checked, _) in reported.items() if checked <= max(lengths)]
        if short:
            raise CheckFailed(f"chain {short[0]} was checked over only {reported[short[0]][1]} cycles")
        failing = [f"chain {chain} {mismatches}" for chain, (_, _, mismatches) in reported.items() if mismatches]
        if failing:
            raise CheckFailed(f"mismatches at scan_out: {', '.join(failing)}")

    except CheckFailed as failure:
        print(f"scan-shift: FAIL {name}: {failure}")
        return 1

    print(f"scan-shift: PASS {name}: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops "
          f"shifted {cycles} cycles without a mismatch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
