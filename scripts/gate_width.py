#!/usr/bin/env python3
"""Smallest register group for which a clock gate saves power, from the TT Liberty."""
import argparse
import gzip
import re


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(library, name):
    start = library.index("cell (%s)" % name)
    end = library.find("\n  cell (", start + 10)
    return library[start:end if end > 0 else len(library)]


def pin_text(cell, pin):
    start = cell.index("\n    pin (%s)" % pin)
    end = cell.find("\n    pin (", start + 10)
    return cell[start:end if end > 0 else len(cell)]


def capacitance(cell, pin):
    return float(re.search(r"\n      capacitance : ([\d.]+)", pin_text(cell, pin)).group(1))


def table_value(block, slew):
    values = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", re.search(r"values \((.*?)\);", block, re.S).group(1))]
    index = re.search(r'index_1 \("([^"]+)"\)', block)
    if not index:
        return values[0]
    return values[[float(x) for x in index.group(1).split(",")].index(slew)]


def energy(cell, pin, related, when, slew):
    """Rise plus fall internal energy in fJ, both supply groups summed, of the groups that match."""
    total = 0.0
    found = False
    for group in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", pin_text(cell, pin), re.S):
        body = group.group(1)
        rel = re.search(r'related_pin : "(\w+)"', body)
        cond = re.search(r'when : "([^"]+)"', body)
        if (rel.group(1) if rel else None) != related or (cond.group(1) if cond else "") != when:
            continue
        found = True
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r" \(\w+\) \{(.*?)\n        \}", body, re.S)
            if table:
                total += table_value(table.group(1), slew)
    if not found:
        raise SystemExit("no internal power for %s/%s when %s" % (pin, related, when))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seq", required=True, help="sequential Liberty, TT")
    parser.add_argument("--ao", required=True, help="AO Liberty, TT")
    parser.add_argument("--slew", type=float, default=40.0, help="clock slew in ps, a table index")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--data-toggle", type=float, default=0.1,
                        help="mux output transitions per bit and loaded cycle")
    args = parser.parse_args()

    seq = read(args.seq)
    ao = read(args.ao)
    flop = cell_text(seq, "DFFHQNx1_ASAP7_75t_R")
    gate = cell_text(seq, "ICGx1_ASAP7_75t_R")
    mux = cell_text(ao, "AO22x1_ASAP7_75t_R")
    v2 = args.voltage ** 2

    # Energy of one clock cycle at a flop that holds its value
    flop_pin = (energy(flop, "CLK", None, "(D * !QN)", args.slew) + energy(flop, "CLK", None, "(!D * QN)", args.slew)) / 2
    flop_net = capacitance(flop, "CLK") * v2
    flop_cycle = flop_pin + flop_net

    # Energy of one clock cycle at the gate, open and closed, and of its clock pin's load
    gate_open = (energy(gate, "CLK", None, "(ENA * !GCLK) + (!ENA * SE * !GCLK)", args.slew)
                 + energy(gate, "GCLK", "CLK", "(ENA) + (!ENA * SE)", args.slew))
    gate_closed = energy(gate, "CLK", None, "(!ENA * !SE * !GCLK)", args.slew)
    gate_net = capacitance(gate, "CLK") * v2

    # Energy of one output transition of the enable mux
    arcs = re.findall(r'related_pin : "(\w+)";\s*when : "([^"]+)"', pin_text(mux, "Y"))
    mux_transition = sum(energy(mux, "Y", rel, when, args.slew) for rel, when in arcs) / len(arcs) / 2

    print("energy per clock cycle, fJ, at %.0f ps clock slew and %.2f V" % (args.slew, args.voltage))
    print("  flop clock pin, data held    %.3f" % flop_pin)
    print("  flop clock pin load          %.3f  (%.3f fF)" % (flop_net, capacitance(flop, "CLK")))
    print("  flop total                   %.3f" % flop_cycle)
    print("  gate open, pin and output    %.3f" % gate_open)
    print("  gate closed                  %.3f" % gate_closed)
    print("  gate clock pin load          %.3f  (%.3f fF)" % (gate_net, capacitance(gate, "CLK")))
    print("  mux, one output transition   %.3f" % mux_transition)
    print()
    print("enable active  gate cost  saving a bit  smallest group")
    for active in (0.5, 0.75, 0.9, 0.95):
        cost = active * gate_open + (1 - active) * gate_closed + gate_net
        saving = (1 - active) * flop_cycle + active * args.data_toggle * mux_transition
        smallest = int(cost // saving) + 1
        print("  %4.2f         %6.3f     %6.3f        %3d" % (active, cost, saving, smallest))


if __name__ == "__main__":
    main()
