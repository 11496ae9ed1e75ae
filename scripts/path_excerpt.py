#!/usr/bin/env python3
# ============================================================================
#  path_excerpt.py    The worst paths of a timing report, stage by stage
# ============================================================================
#
#  Usage: scripts/path_excerpt.py REPORT COUNT TITLE
#
#  Reads a full path report of OpenSTA's report_checks (as the sign-off
#  command writes into build/signoff/GRADE/timing/MODE/CORNER/setup.rpt,
#  a few paths per path group), takes the COUNT worst paths over all
#  groups, and prints each with its start, end and slack, the clock arrival
#  at its launch (or at the reference register of an input port), and every
#  stage of its data path with the stage's delay in ps. The run records
#  commit its output beside the report that it read. A line of a path that
#  it cannot read stops it with an error, as does a report without paths.

import re
import sys

STAGE = re.compile(r'^\s*(\d+)?\s+(-?[0-9.]+)?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$')
EDGE_ONLY = re.compile(r'^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$')
NAMED = re.compile(r'^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.+?)\s*$')


def parse(text):
    paths = []
    path = None
    for line in text.splitlines():
        if line.startswith('[WARNING') or not line.strip():
            continue
        if line.startswith('Startpoint:'):
            path = {'start': line.split(':', 1)[1].strip(), 'lines': [], 'slack': None}
            paths.append(path)
            continue
        if path is None:
            continue
        if line.startswith('Endpoint:'):
            path['end'] = line.split(':', 1)[1].strip()
        elif line.startswith('Path Group:'):
            path['group'] = line.split(':', 1)[1].strip()
        elif line.lstrip().startswith('(') or line.startswith('Path Type') \
                or line.startswith('Fanout') or line.startswith('-----'):
            continue
        elif 'slack' in line:
            path['slack'] = float(line.split()[0])
        else:
            path['lines'].append(line)
    if not paths:
        raise SystemExit('path_excerpt: no paths in the report')
    for path in paths:
        if path['slack'] is None or 'end' not in path:
            raise SystemExit(f"path_excerpt: path from {path['start']} has no slack or end")
    return paths


def stages(path):
    """Clock arrival at launch, then (pin, cell, delay ps) of the data path."""
    launch = None
    rows = []
    data = False
    for index, line in enumerate(path['lines']):
        if 'data arrival time' in line:
            break
        match = STAGE.match(line)
        if match:
            delay, time, pin, cell = match.group(4), match.group(5), match.group(7), match.group(8)
        else:
            match = EDGE_ONLY.match(line)
            if match:
                delay, time, pin, cell = match.group(2), match.group(3), match.group(5), match.group(6)
        if match:
            delay, time = float(delay), float(time)
            if not data:
                if pin.endswith('/CLK'):
                    launch = (pin, time)
                    data = True
                continue
            rows.append((pin, cell or '', delay * 1000.0))
            continue
        named = NAMED.match(line)
        if named and named.group(3) in ('v input external delay', '^ input external delay'):
            rows.append(('input external delay', '', float(named.group(1)) * 1000.0))
            data = True
            continue
        if named and not data and named.group(3).startswith('clock '):
            continue
        raise SystemExit(f'path_excerpt: unread line: {line!r}')
    if not rows:
        raise SystemExit(f"path_excerpt: path from {path['start']} has no data path")
    # The required side: the capture clock's last pin, and the named terms
    capture = []
    for line in path['lines'][index + 1:]:
        match = STAGE.match(line) or EDGE_ONLY.match(line)
        named = NAMED.match(line)
        if match:
            groups = match.groups()
            pin = groups[6] if len(groups) == 8 else groups[4]
            time = float(groups[4] if len(groups) == 8 else groups[2])
            if pin.endswith(('/CLK', '/ENA')) or '/' in pin:
                capture = [c for c in capture if not c.startswith('capture clock at')]
                capture.append(f'capture clock at {pin}: {time * 1000.0:.1f} ps')
        elif named and named.group(3) in ('clock uncertainty', 'library setup time', 'max_delay',
                                          'clock reconvergence pessimism', 'output external delay'):
            capture.append(f'{named.group(3)} {float(named.group(1)) * 1000.0:+.1f} ps')
    return launch, rows, capture


def main():
    if len(sys.argv) != 4:
        raise SystemExit('usage: path_excerpt.py REPORT COUNT TITLE')
    report, count, title = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    with open(report) as handle:
        paths = parse(handle.read())
    paths.sort(key=lambda path: path['slack'])
    print(f'# Written by scripts/path_excerpt.py from {title}')
    print(f'# The {count} worst paths of the report over all its path groups, delays in ps')
    for rank, path in enumerate(paths[:count], 1):
        launch, rows, capture = stages(path)
        print()
        print(f"{rank}. slack {path['slack'] * 1000.0:+.1f} ps, group {path.get('group', '?')}")
        print(f"   start {path['start']}")
        print(f"   end   {path['end']}")
        if launch:
            what = 'reference clock' if 'input port' in path['start'] else 'launch clock'
            print(f'   {what} at {launch[0]}: {launch[1] * 1000.0:.1f} ps')
        for pin, cell, delay in rows:
            print(f'   {delay:8.1f}  {pin} {cell}'.rstrip())
        for term in capture:
            print(f'   {term}')


if __name__ == '__main__':
    main()
