#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_scan.py  Clock crossings of the synthesized netlist
# ----------------------------------------------------------------------------
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import ReportError, cell_names, load_crossings, match_crossing, net_aliases  # noqa: E402

# Clock nets of the synthesized top, by the domain names of the crossing table
CLOCK_NETS = {
    "engine_clk": "engine",
    "timing.sclk": "bunch_gear",
    "system_clk": "system",
    "system_clk_90": "rgmii_tx",
    "rgmii_rxc": "rgmii_rx",
    "hit_gear_clk[0]": "hit_gear",
    "hit_gear_clk[1]": "hit_gear",
    "hit_gear_clk[2]": "hit_gear",
}

# Inputs of clock cells that take a fabric signal
CLOCK_CELL_INPUTS = {"ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST",)}

# Cells whose clock inputs the scan knows
MODELLED = {"TRELLIS_FF", "DP16KD", "IDDRX2F", "IDDRX1F", "ODDRX2F", "ODDRX1F", "TRELLIS_DPR16X4",
            "EHXPLLL", "ECLKSYNCB", "CLKDIVF"}

DP16KD_WRITE = re.compile(r"(DI|ADA|CEA|OCEA|WEA|CSA|RSTA)")
DP16KD_PORT_A = re.compile(r"(DOA|ADA|DIA|CEA|OCEA|WEA|CSA|RSTA)")


def timing_pins(cell):
    """Clock pin of each output and each input of a clocked cell, or None."""
    kind, pins = cell["type"], cell["connections"]
    if kind == "TRELLIS_FF":
        return {"Q": "CLK"}, {pin: "CLK" for pin in pins if pin not in ("CLK", "Q")}
    if kind == "DP16KD":
        # In the 36-bit mode port A writes and port B reads, both data
        # buses included.
        wide = int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2) == 36
        port_a = DP16KD_WRITE if wide else DP16KD_PORT_A
        sides = {pin: "CLKA" if port_a.match(pin) else "CLKB" for pin in pins if not pin.startswith("CLK")}
        return ({pin: side for pin, side in sides.items() if pin.startswith("DO")},
                {pin: side for pin, side in sides.items() if not pin.startswith("DO")})
    if kind in ("IDDRX2F", "IDDRX1F"):
        return ({pin: "SCLK" for pin in pins if pin.startswith("Q")},
                {pin: "SCLK" for pin in ("RST", "ALIGNWD") if pin in pins})
    if kind in ("ODDRX2F", "ODDRX1F"):
        return {}, {pin: "SCLK" for pin in pins if pin.startswith("D") or pin == "RST"}
    return None


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"].get(top)
        if module is None:
            raise ReportError(f"{path} has no module {top}")
        self.cells = module["cells"]
        self.clock_domain = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                full = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if full in CLOCK_NETS:
                    self.clock_domain[bit] = (CLOCK_NETS[full], full)
        for name, cell in self.cells.items():
            clocks = [pin for pin, bits in cell["connections"].items()
                      if pin.startswith("CLK") and any(isinstance(bit, int) for bit in bits)]
            if clocks and cell["type"] not in MODELLED:
                raise ReportError(f"{name} is a clocked {cell['type']}, which the scan does not model")
        self.port = {bit: name for name, port in module["ports"].items() for bit in port["bits"]}
        self.aliases = net_aliases(module)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)

    def names(self, cell):
        return cell_names(cell, self.cells[cell], self.aliases) if cell in self.cells else [cell]

    def clock(self, cell, pin):
        bit = self.cells[cell]["connections"][pin][0]
        if bit not in self.clock_domain:
            raise ReportError(f"clock of {cell}.{pin} is no clock net of the crossing table")
        return self.clock_domain[bit]

    def launch(self, cell, pin):
        """Domain and clock net of a cell output, or None for logic."""
        entry = self.cells[cell]
        pins = timing_pins(entry)
        if pins and pin in pins[0]:
            return self.clock(cell, pins[0][pin])
        if entry["type"] == "TRELLIS_DPR16X4":
            return self.clock(cell, "WCK")
        if entry["type"] in ("EHXPLLL", "CLKDIVF", "ECLKSYNCB"):
            return ("async", cell)
        return None

    def sources(self, bits):
        """Launching cells that reach the given bits through logic."""
        found, seen, stack = set(), set(), [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in self.driver:
                found.add(("async", "pin", self.port.get(bit, f"undriven net {bit}")))
                continue
            cell, pin = self.driver[bit]
            entry = self.cells[cell]
            domain = self.launch(cell, pin)
            if domain:
                found.add((*domain, cell))
                # A distributed RAM read is also logic from its read address.
                if entry["type"] == "TRELLIS_DPR16X4":
                    stack.extend(bit for bit in entry["connections"]["RAD"] if isinstance(bit, int))
                continue
            for input_pin, input_bits in entry["connections"].items():
                if entry["port_directions"].get(input_pin) == "input":
                    stack.extend(bit for bit in input_bits if isinstance(bit, int))
        return found

    def endpoints(self):
        """Every timed input pin with its domain and clock net."""
        for name, cell in self.cells.items():
            pins = timing_pins(cell)
            if pins:
                for pin, clock_pin in pins[1].items():
                    # a port with a constant clock, such as the write port of
                    # a ROM, never captures
                    if not isinstance(cell["connections"][clock_pin][0], int):
                        continue
                    yield name, pin, self.clock(name, clock_pin)
            for pin in CLOCK_CELL_INPUTS.get(cell["type"], ()):
                yield name, pin, ("async", name)


def port_name(cell_type, pin):
    return "LSR" if cell_type == "TRELLIS_FF" and pin == "LSR" else pin


def scan(netlist, table, decoded=None):
    """Listed crossings by row and unlisted ones. A data input that takes more
    than one launching cell of other clocks is a decode that can glitch into
    its synchronizer, and is added to decoded when a list is given."""
    matched, unlisted = collections.Counter(), []
    for cell, pin, (domain, clock) in netlist.endpoints():
        crossing = [source for source in sorted(netlist.sources(netlist.cells[cell]["connections"][pin]))
                    if source[1] != clock]
        if decoded is not None and len(crossing) > 1 and port_name(netlist.cells[cell]["type"], pin) != "LSR":
            decoded.append((f"{cell}.{pin}", [source for _, _, source in crossing]))
        for source_domain, source_clock, source in crossing:
            entry = match_crossing(table, source_domain, domain, netlist.names(source), netlist.names(cell),
                                   port_name(netlist.cells[cell]["type"], pin))
            if entry:
                matched[entry["row"]] += 1
            else:
                unlisted.append((source_domain, domain, source, f"{cell}.{pin}"))
    return matched, unlisted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="smt_top")
    args = parser.parse_args()

    try:
        table = load_crossings()
        decoded = []
        matched, unlisted = scan(Netlist(args.netlist, args.top), table, decoded)
    except (ReportError, KeyError, ValueError, OSError) as error:
        print(f"crossing_scan: {error}", file=sys.stderr)
        return 1

    print(f"{'row':>4} {'paths':>6}")
    for row in sorted({entry["row"] for entry in table}, key=int):
        print(f"{row:>4} {matched[row]:6d}")
    for source_domain, domain, source, end in unlisted:
        print(f"unlisted {source_domain} -> {domain}: {source} -> {end}")
    for end, sources in decoded:
        print(f"decoded {end} from {len(sources)} cells: {', '.join(sources)}")
    if not matched:
        print("crossing_scan: no crossing found", file=sys.stderr)
        return 1
    return 1 if unlisted or decoded else 0


if __name__ == "__main__":
    sys.exit(main())
