#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist, mapped onto a layout.

Reads the synthesized netlists before and after the RTL change, their register records and the
layout's netlist. Each net of the new cones is matched by structure against the layout's nets; a
match is taken from the layout, and every other gate of the cones is copied. Writes the patch as a table for the layout script, and a summary.
"""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
SIZE = re.compile(r'^(.*?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(R|L|SL)$')


def matches(name, pattern):
    # Only * is a wildcard, so that bus indices in names stay literal.
    return re.fullmatch('.*'.join(re.escape(part) for part in pattern.split('*')), name) is not None


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_lef_directions(paths):
    """Pin directions by cell master, from the LEF views."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}                    # instance -> master
        self.pins = {}                     # instance -> {pin: net}
        self.driver = {}                   # net -> (instance, pin)
        self.loads = defaultdict(list)     # net -> [(instance, pin)]
        text = open(path).read()
        header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
        self.inputs = set()
        for match in re.finditer(r'^\s*input\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', text, re.M):
            for name in match.group(4).split(','):
                name = plain(name)
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f'{name}[{bit}]')
                else:
                    self.inputs.add(name)
        for net in self.inputs:
            self.driver[net] = ('PORT', net)
        body = text[header.end():]
        for match in INSTANCE.finditer(body):
            master, name = match.group(1), plain(match.group(2))
            if master in KEYWORDS:
                continue
            if master not in directions:
                raise SystemExit(f'{path}: no LEF view for cell {master} of {name}')
            self.cells[name] = master
            connections = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = plain(net)
                if not net:
                    continue
                connections[pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f'{path}: cell {master} has no pin {pin}')
                if direction == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = connections


def function_of(master):
    match = SIZE.match(master)
    return match.group(1) if match else master


# Inputs that may be exchanged without changing the function
SYMMETRIC = re.compile(r'^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI)\d*$')


def pin_class(function, pin):
    if SYMMETRIC.match(function):
        return '*'
    return pin.rstrip('0123456789') if re.match(r'^[A-Z]+\d+$', function) else pin


class Signatures:
    """Structural signature of every net, down to registers, ports, macros and ties."""

    def __init__(self, netlist, registers, directions):
        self.netlist = netlist
        self.registers = registers         # instance -> RTL name
        self.directions = directions
        self.table = {}
        self.memo = {}

    def intern(self, key):
        value = self.table.get(key)
        if value is None:
            value = len(self.table)
            self.table[key] = value
        return value

    def is_state(self, instance):
        master = self.netlist.cells[instance]
        return instance in self.registers or master.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ICG')) \
            or not master.endswith(('_R', '_L', '_SL'))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            key = ('open', net)
        elif driver[0] == 'PORT':
            key = ('port', net)
        else:
            instance, pin = driver
            master = self.netlist.cells[instance]
            function = function_of(master)
            if self.is_state(instance):
                key = ('state', self.registers.get(instance, instance), pin)
            elif function.startswith('TIE'):
                key = ('tie', function)
            elif function in ('BUF', 'HB1', 'HB2', 'HB3', 'HB4'):
                key = None
                value = self.of(self.netlist.pins[instance]['A'])
            else:
                inputs = sorted((pin_class(function, name), self.of(source))
                                for name, source in self.netlist.pins[instance].items()
                                if self.directions[master].get(name) != 'OUTPUT')
                key = (function, pin, tuple(inputs))
        if key is not None:
            value = self.intern(key)
        self.memo[net] = value
        return value


def read_registers(path):
    """Register record: RTL name, then the instance that holds it."""
    names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) >= 3 and fields[1] == 'kept':
                names[fields[2]] = fields[0]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old-synth', required=True)
    parser.add_argument('--old-registers', required=True)
    parser.add_argument('--new-synth', required=True)
    parser.add_argument('--new-registers', required=True)
    parser.add_argument('--layout', required=True, help='netlist of the layout that takes the patch')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--changed', nargs='+', required=True, help='RTL names of the changed registers (* allowed)')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    directions = read_lef_directions(lefs)
    old = Netlist(args.old_synth, directions)
    new = Netlist(args.new_synth, directions)
    layout = Netlist(args.layout, directions)
    old_registers = read_registers(args.old_registers)
    new_registers = read_registers(args.new_registers)

    # One table of signatures, so that equal keys from both netlists get the same number.
    old_signatures = Signatures(old, old_registers, directions)
    new_signatures = Signatures(new, new_registers, directions)
    new_signatures.table = old_signatures.table

    # REGISTERS
    by_rtl_new = {rtl: instance for instance, rtl in new_registers.items()}
    by_rtl_old = {rtl: instance for instance, rtl in old_registers.items()}
    if set(by_rtl_new) != set(by_rtl_old):
        raise SystemExit('the register records differ: the change adds or removes registers')
    changed = sorted(rtl for rtl in by_rtl_new if any(matches(rtl, p) for p in args.changed))
    if not changed:
        raise SystemExit('no register matches ' + ' '.join(args.changed))
    for pattern in args.changed:
        if not any(matches(rtl, pattern) for rtl in changed):
            raise SystemExit(f'no register matches {pattern}')
    differing = []
    for rtl, instance in by_rtl_new.items():
        old_instance = by_rtl_old[rtl]
        if new.cells[instance] != old.cells[old_instance] and function_of(new.cells[instance]) != function_of(old.cells[old_instance]):
            raise SystemExit(f'register {rtl} changed its cell')
        if 'D' not in new.pins[instance]:
            continue
        if new_signatures.of(new.pins[instance]['D']) != old_signatures.of(old.pins[old_instance]['D']):
            differing.append(rtl)
    unlisted = sorted(set(differing) - set(changed))
    unchanged = sorted(set(changed) - set(differing))

    # LAYOUT NETS BY SIGNATURE
    # A net of the new cones is taken from the layout where a layout net has the same structure down
    # to registers, ports and macros. The layout's own netlist is used, not the old synthesized one,
    # since timing repair may have rebuilt parts of it. Buffers are passed over, and a port is taken
    # behind its input buffer.
    layout_signatures = Signatures(layout, old_registers, directions)
    layout_signatures.table = old_signatures.table
    by_signature = defaultdict(list)
    for net, driver in layout.driver.items():
        if driver[0] == 'PORT':
            continue
        if function_of(layout.cells[driver[0]]) in ('BUF', 'HB1', 'HB2', 'HB3', 'HB4'):
            continue
        by_signature[layout_signatures.of(net)].append(net)
    for port in layout.inputs:
        buffers = [instance for instance, pin in layout.loads.get(port, [])
                   if function_of(layout.cells[instance]) == 'BUF' and 'Y' in layout.pins[instance]]
        if len(buffers) == 1:
            by_signature[layout_signatures.of(port)].insert(0, layout.pins[buffers[0]]['Y'])

    # CONES
    cells = {}          # new instance -> (master, {pin: (kind, net)})
    resolved = {}
    reused = defaultdict(int)
    counter = [0]

    def resolve(net):
        if net in resolved:
            return resolved[net]
        signature = new_signatures.of(net)
        candidates = by_signature.get(signature, [])
        if candidates:
            reused['net'] += 1
            resolved[net] = ('old', candidates[0])
            return resolved[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] == 'PORT':
            raise SystemExit(f'new net {net} has no counterpart in the layout')
        instance, out_pin = driver
        master = new.cells[instance]
        if new_signatures.is_state(instance):
            raise SystemExit(f'register or macro {instance} of the new netlist has no counterpart in the layout')
        counter[0] += 1
        name = f'{args.prefix}{counter[0]}'
        own = ('new', f'{args.prefix}net{counter[0]}')
        resolved[net] = own
        connections = {out_pin: own}
        for pin, source in new.pins[instance].items():
            if directions[master].get(pin) == 'OUTPUT':
                if pin != out_pin:
                    # A second output of the same cell (a half adder, say) is left open unless used.
                    resolved_other = resolved.get(source)
                    if resolved_other is None:
                        connections[pin] = ('new', f'{args.prefix}net{counter[0]}_{pin}')
                        resolved[source] = connections[pin]
                    else:
                        connections[pin] = resolved_other
                continue
            connections[pin] = resolve(source)
        cells[name] = (master, connections)
        return own

    reconnect = []
    for rtl in changed:
        new_instance = by_rtl_new[rtl]
        layout_instance = by_rtl_old[rtl]
        if layout_instance not in layout.cells:
            raise SystemExit(f'register {rtl} ({layout_instance}) is not in the layout')
        target = resolve(new.pins[new_instance]['D'])
        old_net = layout.pins[layout_instance].get('D')
        reconnect.append((layout_instance, target, old_net))

    # OUTPUT
    with open(args.patch, 'w') as handle:
        handle.write('# ECO patch written by scripts/eco_cones.py; kind instance master or pin connections\n')
        for name, (master, connections) in sorted(cells.items(), key=lambda item: int(re.sub(r'\D', '', item[0]) or 0)):
            handle.write(f'cell\t{name}\t{master}\n')
        for name, (master, connections) in sorted(cells.items()):
            for pin, (kind, net) in sorted(connections.items()):
                handle.write(f'pin\t{name}\t{pin}\t{kind}\t{net}\n')
        for instance, (kind, net), old_net in reconnect:
            if kind == 'old' and net == old_net:
                continue
            handle.write(f'register\t{instance}\tD\t{kind}\t{net}\n')
    masters = defaultdict(int)
    for master, _ in cells.values():
        masters[master] += 1
    with open(args.summary, 'w') as handle:
        handle.write(f'changed registers: {len(changed)} ({" ".join(args.changed)})\n')
        handle.write(f'registers whose cone differs by structure: {len(differing)}\n')
        handle.write(f'listed but equal by structure: {len(unchanged)}\n')
        for rtl in unchanged[:20]:
            handle.write(f'  equal: {rtl}\n')
        handle.write(f'differing but not listed (left as they are): {len(unlisted)}\n')
        for rtl in unlisted[:50]:
            handle.write(f'  not listed: {rtl}\n')
        handle.write(f'registers rewired: {sum(1 for i, t, o in reconnect if not (t[0] == "old" and t[1] == o))}\n')
        handle.write(f'cells copied from the new netlist: {len(cells)}\n')
        handle.write(f'nets taken from the layout: {reused["net"]}\n')
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            handle.write(f'  {count:5d} {master}\n')
    print(open(args.summary).read(), end='')


if __name__ == '__main__':
    main()
