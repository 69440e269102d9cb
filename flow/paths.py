#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# paths.py  Worst paths of one clock domain of a routed seed
# ----------------------------------------------------------------------------
# nextpnr reports only the worst path of each pair of clocks. This listing
# traces every flop input of one domain back to the cells of the same domain
# that launch it, with the delay model of the crossing check in report.py
# (routed nets from the SDF, device arcs of the cells, clock-to-out and
# setup), and lists the worst endpoints with their launching cell and their
# number of logic cells. The clock arrival allowance is not added, so the
# figure of the worst endpoint compares with the delay nextpnr reports.
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import Design, ReportError, load_json, sdf_arcs  # noqa: E402


def worst_paths(design, domain):
    """(figure, launching cell, endpoint, logic cells) of every flop input of
    the domain that a cell of the same domain launches, worst first."""
    memo = {}

    def arrival(bit):
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        best = None
        if bit in design.driver:
            cell, pin = design.driver[bit]
            launched = design.launch(cell, pin)
            if launched and launched[0] == domain:
                best = (launched[1], cell, 0)
            for name, delay in design.logic_inputs(cell, pin):
                for source in design.cells[cell]["connections"].get(name, []):
                    if not isinstance(source, int) or source not in design.driver:
                        continue
                    found = arrival(source)
                    if found is None:
                        continue
                    net = design.arcs.get((*design.driver[source], cell, name))
                    if net is None:
                        raise ReportError(f"no routed delay into {cell}.{name}")
                    total = found[0] + net + delay
                    if best is None or total > best[0]:
                        best = (total, found[1], found[2] + 1)
        memo[bit] = best
        return best

    rows = []
    for cell, sink, pins in design.endpoints():
        if sink != domain:
            continue
        for pin in pins:
            for bit in design.cells[cell]["connections"][pin]:
                if not isinstance(bit, int) or bit not in design.driver:
                    continue
                found = arrival(bit)
                if found is None:
                    continue
                net = design.arcs.get((*design.driver[bit], cell, pin))
                if net is None:
                    raise ReportError(f"no routed delay into {cell}.{pin}")
                rows.append((found[0] + net + design.setup(cell, pin), found[1], f"{cell}.{pin}", found[2]))
    rows.sort(key=lambda row: row[0], reverse=True)
    return rows


def family(name):
    """The RTL part of a packed cell name: nextpnr and Yosys append the names
    of nearby cells after the first _LUT4 or _TRELLIS."""
    for marker in ("_LUT4", "_TRELLIS", "_CCU2C", "_PFUMX", "_L6MUX"):
        if marker in name:
            name = name[:name.index(marker)]
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="seed folder with routed.json and routed.sdf")
    parser.add_argument("--domain", default="system", help="domain of the crossing table")
    parser.add_argument("--limit", type=float, required=True, help="list endpoints at or above this figure in ns")
    args = parser.parse_args()
    try:
        for name in ("routed.json", "routed.sdf"):
            if not os.path.isfile(os.path.join(args.folder, name)):
                raise ReportError(f"missing {os.path.join(args.folder, name)}")
        design = Design(load_json(os.path.join(args.folder, "routed.json")),
                        sdf_arcs(os.path.join(args.folder, "routed.sdf")))
        rows = worst_paths(design, args.domain)
    except (ReportError, KeyError, ValueError) as error:
        print(f"paths: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"paths: no path of domain {args.domain}", file=sys.stderr)
        return 1

    # one line for each pair of launching and capturing families
    groups = collections.OrderedDict()
    for figure, source, end, cells in rows:
        if figure < args.limit:
            break
        key = (family(source), family(end.rsplit(".", 1)[0]))
        if key not in groups:
            groups[key] = [figure, cells, 0]
        groups[key][2] += 1
    print(f"{len(rows)} endpoints of {args.domain}, worst {rows[0][0]:.2f} ns; "
          f"{sum(g[2] for g in groups.values())} at or above {args.limit:.2f} ns")
    print(f"{'worst':>6} {'cells':>5} {'ends':>5}  from -> to")
    for (source, end), (figure, cells, count) in groups.items():
        print(f"{figure:6.2f} {cells:5d} {count:5d}  {source} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
