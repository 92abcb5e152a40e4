#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

MODES = ('func', 'shift')
CORNERS = ('SS', 'TT', 'FF')
CHECKS = (('setup', 'max'), ('hold', 'min'))
ENDPOINT_COUNT = 10

# The reports print 4 decimals in ns. A printed value may be off by 0.05 ps,
# and a sum of three of them by 0.15 ps.
VALUE_TOLERANCE = 0.00006
SUM_TOLERANCE = 0.00016

NUMBER = r'-?\d+\.\d+'
PIN_ROW = re.compile(
    rf'^\s*(?:\d+\s+{NUMBER}\s+)?{NUMBER}\s+(?P<incr>{NUMBER})\s+(?P<time>{NUMBER}) '
    rf'(?P<edge>[\^v]) (?P<pin>\S+) \((?P<cell>[^()]+)\)$')
LABEL_ROW = re.compile(
    rf'^\s+(?P<incr>{NUMBER})\s+(?P<time>{NUMBER})\s+(?:(?P<edge>[\^v]) )?\s*(?P<label>'
    r'clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:propagated|ideal)\)'
    r'|clock uncertainty|clock reconvergence pessimism|input external delay|output external delay'
    r'|library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time|max_delay|min_delay)$')
TOTAL_ROW = re.compile(rf'^\s+(?P<value>{NUMBER})\s+(?P<label>data arrival time|data required time'
                       r'|slack \((?:MET|VIOLATED)\))$')
POINT = re.compile(r'^(?P<kind>Startpoint|Endpoint): (?P<name>\S+)(?: \((?P<note>[^()]+)\))?$')
POINT_NOTE = re.compile(r'^\s+\((?P<note>[^()]+)\)$')
GROUP = re.compile(r'^Path Group: (?P<group>\S.*)$')
PATH_TYPE = re.compile(r'^Path Type: (?P<side>max|min)$')
COLUMNS = re.compile(r'^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$')
RULE = re.compile(r'^-+$')
CLOCK_LABELS = re.compile(
    r'^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\))$')


def fail(message):
    print(f'timing_excerpts: {message}', file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


# REPORT PATHS

def row(line, match, kind):
    found = match.groupdict()
    found['kind'] = kind
    found['line'] = line
    for key in ('incr', 'time', 'value'):
        if key in found:
            found[key + '_ns'] = float(found[key])
    return found


def parse_path(lines, first, path, side):
    def where(index):
        return f'{path}:{first + index + 1}'

    header = {}
    index = 0
    while index < len(lines) and lines[index].strip():
        line = lines[index]
        point = POINT.match(line)
        if point:
            note = point['note']
            if note is None and index + 1 < len(lines) and POINT_NOTE.match(lines[index + 1]):
                index += 1
                note = POINT_NOTE.match(lines[index])['note']
            header[point['kind']] = (point['name'], note)
        elif GROUP.match(line):
            header['group'] = GROUP.match(line)['group']
        elif PATH_TYPE.match(line):
            header['side'] = PATH_TYPE.match(line)['side']
        else:
            fail(f'{where(index)}: cannot parse the path header: {line}')
        index += 1
    for key in ('Startpoint', 'Endpoint', 'group', 'side'):
        if key not in header:
            fail(f'{where(0)}: path header has no {key}')
    if header['side'] != side:
        fail(f'{where(0)}: path type {header["side"]}, expected {side}')

    while index < len(lines) and not lines[index].strip():
        index += 1
    if index + 1 >= len(lines) or not COLUMNS.match(lines[index]) or not RULE.match(lines[index + 1]):
        fail(f'{where(index)}: expected the column header of a full_clock_expanded path')
    index += 2

    sections = {'arrival': [], 'required': []}
    totals = []
    phase = 'arrival'
    previous = 0.0
    for index in range(index, len(lines)):
        line = lines[index]
        if not line.strip() or RULE.match(line):
            continue
        pin = PIN_ROW.match(line)
        label = LABEL_ROW.match(line)
        total = TOTAL_ROW.match(line)
        if phase in sections and (pin or label):
            entry = row(line, pin or label, 'pin' if pin else 'label')
            if abs(previous + entry['incr_ns'] - entry['time_ns']) > SUM_TOLERANCE:
                fail(f'{where(index)}: time {entry["time"]} is not the previous time plus {entry["incr"]}')
            previous = entry['time_ns']
            sections[phase].append(entry)
        elif total:
            entry = row(line, total, 'total')
            totals.append(entry)
            if phase in sections:
                if not sections[phase] or abs(entry['value_ns'] - previous) > SUM_TOLERANCE:
                    fail(f'{where(index)}: {entry["label"]} does not follow from the rows above it')
                phase = 'required' if phase == 'arrival' else 'summary'
                previous = 0.0
            elif entry['label'].startswith('slack'):
                phase = 'done'
                break
        else:
            fail(f'{where(index)}: cannot parse: {line}')
    if phase != 'done':
        fail(f'{where(0)}: path to {header["Endpoint"][0]} ends without a slack')
    if any(line.strip() for line in lines[index + 1:]):
        fail(f'{where(index + 1)}: text after the slack of a path')

    labels = [entry['label'] for entry in totals]
    if labels[:4] != ['data arrival time', 'data required time', 'data required time', 'data arrival time']:
        fail(f'{where(0)}: unexpected summary lines {labels}')
    arrival, required = totals[0]['value_ns'], totals[1]['value_ns']
    slack = totals[4]['value_ns']
    if abs(totals[2]['value_ns'] - required) > SUM_TOLERANCE or \
            abs(totals[3]['value_ns'] + arrival) > SUM_TOLERANCE:
        fail(f'{where(0)}: summary does not repeat the required and arrival times')
    expected = required - arrival if side == 'max' else arrival - required
    if abs(expected - slack) > SUM_TOLERANCE:
        fail(f'{where(0)}: slack {totals[4]["value"]} is not the difference of required and arrival time')

    return {
        'start': header['Startpoint'], 'end': header['Endpoint'], 'group': header['group'], 'side': side,
        'arrival': sections['arrival'], 'required': sections['required'], 'totals': totals, 'slack': slack,
        'where': where(0),
    }


def read_paths(path, side):
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if line.startswith('Startpoint:')]
    if not starts:
        fail(f'{path}: no paths')
    for index in range(starts[0]):
        if lines[index].strip():
            fail(f'{path}:{index + 1}: cannot parse: {lines[index]}')
    paths = []
    for number, start in enumerate(starts):
        stop = starts[number + 1] if number + 1 < len(starts) else len(lines)
        paths.append(parse_path(lines[start:stop], start, path, side))
    return paths


# EXCERPTS

def formatted(incr, time, edge, description):
    return f'{incr:>9} {time:>9} {edge or " "} {description}'


def clock_rows(rows, where):
    pins = [entry for entry in rows if entry['kind'] == 'pin']
    labels = [entry for entry in rows if entry['kind'] == 'label']
    for entry in labels:
        if not CLOCK_LABELS.match(entry['label']):
            fail(f'{where}: unexpected line in a clock path: {entry["line"].strip()}')
    if rows[len(labels):] != pins:
        fail(f'{where}: clock path lines are out of order')
    out = [formatted(entry['incr'], entry['time'], None, entry['label']) for entry in labels]
    if len(pins) > 1:
        base = labels[-1]['time_ns'] if labels else 0.0
        clock_pin = pins[-1]
        out.append(formatted(f'{clock_pin["time_ns"] - base:.4f}', clock_pin['time'], None,
                             'clock network delay (propagated)'))
        out.append(formatted('0.0000', clock_pin['time'], clock_pin['edge'],
                             f'{clock_pin["pin"]} ({clock_pin["cell"]})'))
    elif pins:
        out.append(formatted(pins[0]['incr'], pins[0]['time'], pins[0]['edge'],
                             f'{pins[0]["pin"]} ({pins[0]["cell"]})'))
    return out


def plain_rows(rows):
    return [formatted(entry['incr'], entry['time'], entry['edge'],
                      f'{entry["pin"]} ({entry["cell"]})' if entry['kind'] == 'pin' else entry['label'])
            for entry in rows]


def data_start(path):
    rows = path['arrival']
    name = path['start'][0]
    for index, entry in enumerate(rows):
        if entry['kind'] == 'label' and entry['label'] == 'input external delay':
            return index
    for index, entry in enumerate(rows):
        if entry['kind'] == 'pin' and entry['pin'].startswith(name + '/'):
            return index + 1
    for index, entry in enumerate(rows):
        if entry['kind'] == 'pin' and entry['pin'] == name:
            return index
    fail(f'{path["where"]}: cannot find where the data path from {name} starts')


def excerpt(path):
    out = []
    for title, (name, note) in (('Startpoint', path['start']), ('Endpoint', path['end'])):
        out.append(f'{title}: {name}' + (f' ({note})' if note else ''))
    out.append(f'Path Group: {path["group"]}')
    out.append(f'Path Type: {path["side"]}')
    out.append('')
    out.append(formatted('Delay', 'Time', None, 'Description'))

    # Launch side
    start = data_start(path)
    out += clock_rows(path['arrival'][:start], path['where'])
    out += plain_rows(path['arrival'][start:])
    arrival, required = path['totals'][0], path['totals'][1]
    out.append(formatted('', arrival['value'], None, arrival['label']))
    out.append('')

    # Capture side
    rows = path['required']
    clock_end = max([index + 1 for index, entry in enumerate(rows) if entry['kind'] == 'pin'], default=0)
    if clock_end:
        out += clock_rows(rows[:clock_end], path['where'])
        out += plain_rows(rows[clock_end:])
    else:
        out += plain_rows(rows)
    out.append(formatted('', required['value'], None, required['label']))
    out.append('')

    out.append(formatted('', path['totals'][2]['value'], None, path['totals'][2]['label']))
    out.append(formatted('', path['totals'][3]['value'], None, path['totals'][3]['label']))
    out.append(formatted('', path['totals'][4]['value'], None, path['totals'][4]['label']))
    return out


# ENDPOINT SLACKS

def read_slacks(folder):
    path = folder / 'sta.tsv'
    worst = {}
    ends = {'max': {}, 'min': {}}
    finished = False
    for number, line in enumerate(read_lines(path), 1):
        kind = line.split('\t', 1)[0]
        if kind not in ('slack', 'worst', 'end'):
            continue
        fields = line.split('\t')
        try:
            if kind == 'end' and len(fields) == 1:
                finished = True
            elif kind == 'worst' and len(fields) == 3 and fields[1] in ends:
                worst[fields[1]] = float(fields[2])
            elif kind == 'slack' and len(fields) == 7 and fields[1] in ends and fields[5]:
                side, _, _, slack, endpoint, startpoint = fields[1:]
                slack = float(slack)
                known = ends[side].get(endpoint)
                if known is None or slack < known[0]:
                    ends[side][endpoint] = (slack, startpoint)
            else:
                raise ValueError
        except ValueError:
            fail(f'{path}:{number}: cannot parse: {line}')
    if not finished:
        fail(f'{path}: no end line, so the file is incomplete')
    for side, found in ends.items():
        if not found:
            fail(f'{path}: no {side} slack lines')
        if side not in worst:
            fail(f'{path}: no worst {side} line')
        if abs(min(slack for slack, _ in found.values()) - worst[side]) > 1e-6:
            fail(f'{path}: worst {side} slack {worst[side]} is not the least endpoint slack')
    ranked = {side: sorted(found.items(), key=lambda item: (item[1][0], item[0]))[:ENDPOINT_COUNT]
              for side, found in ends.items()}
    return worst, ranked


# DOCUMENT

def ps(slack):
    return f'{slack * 1000:+.1f}'


def heading(text, mark, over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, '']


def table(header, rows):
    out = ['.. list-table::', '   :header-rows: 1', '']
    for cells in [header] + rows:
        out.append(f'   * - {cells[0]}')
        out += [f'     - {cell}' for cell in cells[1:]]
    return out + ['']


def section(run, mode, corner):
    folder = run / 'timing' / mode / corner
    if not folder.is_dir():
        fail(f'no folder {folder}')
    for name in ('sta.log', 'sta.tsv', 'setup.rpt', 'hold.rpt'):
        if not (folder / name).is_file():
            fail(f'no {folder / name}')
    log = [line for line in read_lines(folder / 'sta.log') if line.strip()]
    if not log or log[-1] != 'SCRIPT FINISHED':
        fail(f'{folder / "sta.log"}: the timing run did not finish')

    worst, ranked = read_slacks(folder)
    out = heading(f'{mode} {corner}', '=')
    groups = {}
    for check, side in CHECKS:
        paths = read_paths(folder / f'{check}.rpt', side)
        for path in paths:
            groups.setdefault(path['group'], {}).setdefault(check, path['slack'])
        path = min(paths, key=lambda path: path['slack'])
        if abs(path['slack'] - worst[side]) > VALUE_TOLERANCE:
            fail(f'{folder / check}.rpt: worst slack {path["slack"]:.4f} ns differs from sta.tsv\'s '
                 f'{worst[side]:.6f} ns')
        out += heading(f'Worst {check} path', '-')
        out += ['::', ''] + [f'   {line}'.rstrip() for line in excerpt(path)] + ['']

    for check, side in CHECKS:
        out += heading(f'Worst {check} endpoints', '-')
        rows = [[f'``{endpoint}``', ps(slack), f'``{startpoint}``']
                for endpoint, (slack, startpoint) in ranked[side]]
        out += table(['Endpoint', 'Slack (ps)', 'Startpoint'], rows)

    out += heading('Worst slack by path group', '-')
    rows = [[group] + [ps(slacks[check]) if check in slacks else 'no path' for check, _ in CHECKS]
            for group, slacks in groups.items()]
    out += table(['Path group', 'Setup (ps)', 'Hold (ps)'], rows)
    return out


def main():
    parser = argparse.ArgumentParser(description='Timing excerpts of a sign-off run in reStructuredText.')
    parser.add_argument('run', type=Path, help='folder of a whole sign-off run')
    parser.add_argument('level', help='level name for the title, such as base or eco')
    parser.add_argument('--output', type=Path, help='file to write instead of standard output')
    arguments = parser.parse_args()

    out = heading(f'Timing of the {arguments.level} level', '=', over=True)
    out += textwrap.wrap(
        'This file was written by ``scripts/timing_excerpts.py``. '
        f'Its excerpts are read from the sign-off run in ``{arguments.run}``, for every mode and corner. '
        'The worst setup and hold paths are copied from ``setup.rpt`` and ``hold.rpt``, in ns as the reports '
        'print them, with each clock tree folded into its network delay. The worst endpoints come from '
        '``sta.tsv``, which holds the slack of every endpoint, and the worst slack of each path group is '
        'the first path of that group in the reports. Slacks in the tables are in ps.', 100) + ['']
    out += textwrap.wrap(
        'At an input or output port, the clock network delay is that of the port delay\'s reference pin. '
        'The ``set_max_delay`` paths between the clocks and from the resets ignore clock latency, so a path '
        'of the path delay group has no clock arrival at either end.', 100) + ['']
    for mode in MODES:
        for corner in CORNERS:
            out += section(arguments.run, mode, corner)

    text = '\n'.join(out).rstrip() + '\n'
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == '__main__':
    main()
