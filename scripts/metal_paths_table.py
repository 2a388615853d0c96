#!/usr/bin/env python3
"""Before-and-after table of the paths through a metal-only ECO, from the reports of metal_paths.tcl."""
import re
import sys
from pathlib import Path

LINE = re.compile(r'^(register|port|net)\s+(\S+)\s+(untimed|-?\d+\.\d)(?:\s+from (\S+))?$')


def read(path):
    items = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith('#'):
        raise SystemExit(f'{path}: no header')
    for line in lines[1:]:
        if not line.strip():
            break
        match = LINE.match(line)
        if not match:
            raise SystemExit(f'{path}: line not understood: {line}')
        kind, name, slack, start = match.groups()
        items[(kind, name)] = (None if slack == 'untimed' else float(slack), start or '')
    if not items:
        raise SystemExit(f'{path}: no items')
    return items


def main():
    folder, modes = Path(sys.argv[1]), sys.argv[2].split()
    rows = []
    worst = 0.0
    for mode in modes:
        for corner, check in (('slow', 'setup'), ('fast', 'hold')):
            before = read(folder / f'before_{mode}_{corner}.rpt')
            after = read(folder / f'after_{mode}_{corner}.rpt')
            if set(before) != set(after):
                raise SystemExit(f'{mode} {corner}: the reports list different items')
            for key in before:
                old, new = before[key][0], after[key][0]
                if (old is None) != (new is None):
                    raise SystemExit(f'{mode} {corner} {key[1]}: timed in one release only')
                if old is None:
                    rows.append((mode, check, key[0], key[1], 'untimed', 'untimed', ''))
                    continue
                worst = min(worst, new - old)
                rows.append((mode, check, key[0], key[1], f'{old:.1f}', f'{new:.1f}', f'{new - old:+.1f}'))
    print('mode     check  kind     item                                     release 1.1  release 1.2   change (ps)')
    for row in rows:
        print('%-8s %-6s %-8s %-40s %11s %12s %9s' % row)
    print(f'largest loss: {-worst:.1f} ps')


if __name__ == '__main__':
    main()
