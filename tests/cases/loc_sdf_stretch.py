#!/usr/bin/env python3
"""Stretch one capture path of a layout SDF so that its launch to capture lies between two core periods.

Bad input of make loc-netlist-period-bad (tests/loc.mk). The data pin of the capture flop must be fed
by an inverter or buffer that drives nothing else, straight from the QN of the launch flop: then the
only path that changes is that one flop's. The flop chosen in tests/loc.mk is u_release.r4_be[17],
which takes bit 17 of u_release.r3_be through the inverter _34035_ of release 1.2's netlist. r3_be
takes r2_be on every edge, so a random pattern makes it change at the launch whenever the loaded bits
of r2_be and r3_be differ, about every second pattern.

The delay of that cell's IOPATH (rise and fall alike) is set so that the data reach the capture flop
midway between the two periods after the launch, taken at the flops' clock pins and about the centre
of the capture flop's setup and hold window. Every figure comes from the SDF itself: the clock
arrival at both flops, traced back to the clock port, the launch flop's CLK to QN, the wires and the
checks of D (the largest setup and hold over both edges and every condition, since the simulator may
sample D anywhere in that window). A run at the shorter period must then capture the old value, and a
run at the longer one the new. The script stops if either edge of the data would lie closer than
--margin to the window at either period, and the result is the same on every run of the same SDF.

On release 1.2's final layout at the fast corner, with the periods 1.000 and 1.111 ns: the clock
reaches u_release.r3_be[17] 110.4 ps and u_release.r4_be[17] 120.2 ps after clk_core, and the
inverter _34035_ goes from 9.0 ps (rise) and 7.8 ps (fall) to 1017.6 ps. Both edges of the data then
reach u_release.r4_be[17].D 1044 to 1045 ps after its clock edge, 45 to 46 ps past the hold window at
1.000 ns and 45 to 46 ps before the setup window (20.3 ps) at 1.111 ns. The log of the make target
gives the figures of each run.

Usage: loc_sdf_stretch.py --flop NAME --periods SHORT LONG IN.sdf OUT.sdf
"""
import argparse
import re
import sys

DELAY = r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)"
INTERCONNECT = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) " + DELAY + r"(?: " + DELAY + r")?\)")
INSTANCE = re.compile(r"\s*\(INSTANCE(?: (\S+))?\)")
CELLTYPE = re.compile(r'\s*\(CELLTYPE "([^"]+)"\)')
IOPATH = re.compile(r"\s*\(IOPATH (\S+) (\S+) " + DELAY + r"(?: " + DELAY + r")?\)\s*$")
IOPATH_EDGE = re.compile(r"\s*\(IOPATH \((posedge|negedge) (\S+)\) (\S+) " + DELAY + r"(?: " + DELAY + r")?\)\s*$")
CHECK = re.compile(r"\s*\((SETUP|HOLD) (?:\(COND \S+ )?\((posedge|negedge) (\w+)\)\)? (?:\(COND \S+ )?\(posedge (\w+)\)\)? "
                   + DELAY + r"\)")


class Refused(Exception):
    pass


def largest(triple):
    # The simulator reads the SDF with max:, the last of min:typ:max, or the first given
    values = [value for value in triple if value != ""]
    if not values:
        raise Refused("empty delay")
    return float(values[-1])


def rise_fall(groups):
    rise = largest(groups[0:3])
    fall = largest(groups[3:6]) if groups[3] is not None else rise
    return {"rise": rise, "fall": fall}


def plain(name):
    return name.replace("\\", "")


def split_pin(pin):
    # Instance and pin of inst.PIN, where escaped dots belong to the instance name
    match = re.fullmatch(r"(.*[^\\])\.([^.\\]+)", pin)
    return (match.group(1), match.group(2)) if match else (None, pin)


def read_sdf(path):
    wires = {}          # sink pin -> (source pin, rise/fall)
    loads = {}          # source pin -> number of sinks
    cells = {}          # instance -> {"type", "paths": [(edge or None, in, out, delays)], "checks": [...]}
    instance = None
    celltype = None
    with open(path) as sdf:
        for line in sdf:
            match = INTERCONNECT.match(line)
            if match:
                source, sink = match.group(1), match.group(2)
                wires[sink] = (source, rise_fall(match.groups()[2:]))
                loads[source] = loads.get(source, 0) + 1
                continue
            match = CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1) or ""
                cells[instance] = {"type": celltype, "paths": [], "checks": []}
                continue
            match = IOPATH.match(line)
            if match and instance is not None:
                cells[instance]["paths"].append((None, match.group(1), match.group(2), rise_fall(match.groups()[2:])))
                continue
            match = IOPATH_EDGE.match(line)
            if match and instance is not None:
                cells[instance]["paths"].append((match.group(1), match.group(2), match.group(3),
                                                 rise_fall(match.groups()[3:])))
                continue
            match = CHECK.match(line)
            if match and instance is not None:
                kind, edge, data, clock = match.group(1), match.group(2), match.group(3), match.group(4)
                cells[instance]["checks"].append((kind, edge, data, clock, largest(match.groups()[4:7])))
    return wires, loads, cells


def path_delay(cell, in_pin, out_pin, out_edge, in_edge=None):
    delays = [delays[out_edge] for edge, source, target, delays in cell["paths"]
              if source == in_pin and target == out_pin
              and (edge is None or in_edge is None or edge == ("posedge" if in_edge == "rise" else "negedge"))]
    if not delays:
        raise Refused("no IOPATH %s %s in %s" % (in_pin, out_pin, cell["type"]))
    return max(delays)


def inverting(cell):
    return cell["type"].startswith(("INV", "CKINV"))


def other(edge):
    return "fall" if edge == "rise" else "rise"


def clock_arrival(pin, edge, wires, cells, depth=0):
    # Arrival of an edge at a pin after the same edge at the clock port, through wires and cells
    if depth > 64:
        raise Refused("the clock path to %s does not end at a port" % pin)
    if pin not in wires:
        raise Refused("no wire reaches %s" % pin)
    source, delays = wires[pin]
    arrival = delays[edge]
    instance, out_pin = split_pin(source)
    if instance is None:
        return arrival, [source]
    cell = cells.get(instance)
    if cell is None:
        raise Refused("the clock source %s is not in the SDF" % source)
    inputs = [source_pin for _, source_pin, target, _ in cell["paths"] if target == out_pin]
    in_pin = next((name for name in ("CLK", "A") if name in inputs), None)
    if in_pin is None:
        raise Refused("%s (%s) on the clock path has no CLK or A input" % (plain(instance), cell["type"]))
    in_edge = other(edge) if inverting(cell) else edge
    arrival += path_delay(cell, in_pin, out_pin, edge, in_edge)
    before, route = clock_arrival("%s.%s" % (instance, in_pin), in_edge, wires, cells, depth + 1)
    return arrival + before, route + [plain(instance)]


def window(cell):
    # Setup and hold of D against the rising clock, the largest over both data edges and every
    # condition: the simulator delays D and CLK by one amount for all of them, so the point where
    # it samples D may lie anywhere in that window.
    setup = [value for kind, _, data, clock, value in cell["checks"] if kind == "SETUP" and data == "D" and clock == "CLK"]
    hold = [value for kind, _, data, clock, value in cell["checks"] if kind == "HOLD" and data == "D" and clock == "CLK"]
    if not setup or not hold:
        raise Refused("no setup and hold of D in %s" % cell["type"])
    return max(setup), max(hold)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--flop", required=True, help="capture flop as the chain list names it, e.g. u_release.r4_be[17]")
    parser.add_argument("--periods", nargs=2, type=float, required=True, metavar=("SHORT", "LONG"),
                        help="core periods in ns: the path must fail at the first and pass at the second")
    parser.add_argument("--margin", type=float, default=10.0, help="least distance in ps to either window")
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    arguments = parser.parse_args()
    short_ps, long_ps = (round(period * 1000, 3) for period in arguments.periods)
    try:
        if not short_ps < long_ps:
            raise Refused("the first period must be the shorter")
        wires, loads, cells = read_sdf(arguments.sdf_in)

        # CAPTURE FLOP, THE CELL BEFORE IT AND THE LAUNCH FLOP
        found = [name for name in cells if plain(name) == arguments.flop or plain(name).startswith(arguments.flop + "$")]
        if len(found) != 1:
            raise Refused("%d instances in the SDF are the flop %s" % (len(found), arguments.flop))
        capture = found[0]
        source, wire_d = wires.get(capture + ".D", (None, None))
        if source is None:
            raise Refused("no wire reaches %s.D" % plain(capture))
        stretched, stretched_out = split_pin(source)
        cell = cells.get(stretched)
        if cell is None or len(cell["paths"]) != 1 or cell["paths"][0][2] != stretched_out:
            raise Refused("%s.D is not driven by a cell of one IOPATH (%s)" % (plain(capture), plain(source)))
        if not cell["type"].startswith(("INV", "BUF", "CKINV", "CKBUF")):
            raise Refused("%s.D is driven by %s, not an inverter or buffer" % (plain(capture), cell["type"]))
        if loads.get(source) != 1:
            raise Refused("%s drives %d pins, so more paths than that of %s would change"
                          % (plain(source), loads.get(source, 0), plain(capture)))
        in_pin = cell["paths"][0][1]
        launch_pin, wire_a = wires.get("%s.%s" % (stretched, in_pin), (None, None))
        launch, launch_out = split_pin(launch_pin or "")
        if launch is None or launch not in cells or launch_out not in ("QN", "Q"):
            raise Refused("%s.%s is not driven by a flop output (%s)" % (plain(stretched), in_pin, launch_pin))

        # FIGURES FROM THE SDF, in ps
        launch_clock, launch_route = clock_arrival(launch + ".CLK", "rise", wires, cells)
        capture_clock, capture_route = clock_arrival(capture + ".CLK", "rise", wires, cells)
        old = cell["paths"][0][3]
        setup, hold = window(cells[capture])
        cases = []
        for launch_edge in ("rise", "fall"):
            cell_in = launch_edge
            cell_out = other(cell_in) if inverting(cell) else cell_in
            before = path_delay(cells[launch], "CLK", launch_out, launch_edge, "rise") + wire_a[cell_in]
            cases.append({"edge": cell_out, "before": before, "after": wire_d[cell_out]})

        # Data at the capture flop, after its clock pin's edge: launch_clock + before + delay + after -
        # capture_clock. The window of a check lies from -setup to +hold about the capture edge.
        middle = (short_ps + long_ps) / 2
        wanted = [middle + (hold - setup) / 2 - (launch_clock + case["before"] + case["after"] - capture_clock)
                  for case in cases]
        delay = round(sum(wanted) / len(wanted), 4)
        if delay <= 0:
            raise Refused("the path is already longer than %g ps" % middle)

        print("stretch: capture flop %s, launch flop %s, cell %s (%s) %s to %s" % (
            plain(capture), plain(launch), plain(stretched), cell["type"], in_pin, stretched_out))
        print("stretch: clock at the launch flop %.1f ps, at the capture flop %.1f ps after clk_core (%d and %d cells)" % (
            launch_clock, capture_clock, len(launch_route) - 1, len(capture_route) - 1))
        print("stretch: %s IOPATH %s %s from %.1f ps (rise) and %.1f ps (fall) to %.1f ps" % (
            plain(stretched), in_pin, stretched_out, old["rise"], old["fall"], delay))
        worst = None
        for case in cases:
            arrival = launch_clock + case["before"] + delay + case["after"] - capture_clock
            late = arrival - (short_ps + hold)
            early = (long_ps - setup) - arrival
            print("stretch: D %s %.1f ps after the capture clock: %.1f ps past the hold window at %g ps, "
                  "%.1f ps before the setup window at %g ps (setup %.1f, hold %.1f)"
                  % (case["edge"], arrival, late, short_ps, early, long_ps, setup, hold))
            worst = min(late, early) if worst is None else min(worst, late, early)
        if worst < arguments.margin:
            raise Refused("the stretched path lies %.1f ps from a window, under the margin of %g ps"
                          % (worst, arguments.margin))

        # WRITE
        replaced = 0
        current = None
        value = "(%.4f::%.4f)" % (delay, delay)
        with open(arguments.sdf_in) as sdf, open(arguments.sdf_out, "w") as out:
            for line in sdf:
                match = INSTANCE.match(line)
                if match:
                    current = match.group(1)
                elif current == stretched and IOPATH.match(line):
                    indent = line[:len(line) - len(line.lstrip())]
                    line = "%s(IOPATH %s %s %s %s)\n" % (indent, in_pin, stretched_out, value, value)
                    replaced += 1
                out.write(line)
        if replaced != 1:
            raise Refused("%d IOPATH lines of %s replaced" % (replaced, plain(stretched)))
        print("stretch: wrote %s" % arguments.sdf_out)
    except Refused as error:
        print("loc_sdf_stretch: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
