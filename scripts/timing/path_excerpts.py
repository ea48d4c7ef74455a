#!/usr/bin/env python3
"""Worst setup and hold path of each mode at SS and FF, from sign-off's own timing reports."""

import os
import re
import sys

MODES = ('func', 'shift', 'capture')
CORNERS = ('SS', 'FF')
CHECKS = (('setup', 'max'), ('hold', 'min'))

# Times in the reports are in ns with four decimals, so a sum of three rounded figures may be
# off by 0.15 ps.
TOLERANCE_NS = 0.0002

NUMBER = r'(-?\d+\.\d+)'
DRIVER_ROW = re.compile(r'^\s+(\d+)\s+' + r'\s+'.join([NUMBER] * 4) + r'\s+([\^v])\s+(\S+)\s+\((\S+)\)$')
LOAD_ROW = re.compile(r'^\s+' + r'\s+'.join([NUMBER] * 3) + r'\s+([\^v])\s+(\S+)\s+\((\S+)\)$')
NOTE_ROW = re.compile(r'^\s+' + NUMBER + r'\s+' + NUMBER + r'\s+(?:[\^v]\s+)?(\S.*\S)$')
TOTAL_ROW = re.compile(r'^\s+' + NUMBER + r'\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$')
CLOCK_EDGE = re.compile(r'^clock (\S+) \((rise|fall) edge\)$')
WARNING = re.compile(r'^\[WARNING STA-\d+\] ')
HEADER = re.compile(r'^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$')
RULE = re.compile(r'^-{20,}$')

CLOCK_NOTES = {'clock source latency', 'clock network delay (ideal)', 'clock network delay (propagated)'}
CHECK_NOTES = {
    'clock uncertainty': None,
    'clock reconvergence pessimism': None,
    'library setup time': '',
    'library hold time': '',
    'library recovery time': 'recovery',
    'library removal time': 'removal',
    'clock gating setup time': 'clock gating',
    'clock gating hold time': 'clock gating',
    'output external delay': 'output',
    'max_delay': 'max delay',
    'min_delay': 'min delay',
}


class Failure(Exception):
    pass


class Row:
    def __init__(self, number, kind, delay, time, pin=None, cell=None, text=None):
        self.number = number
        self.kind = kind
        self.delay = delay
        self.time = time
        self.pin = pin
        self.cell = cell
        self.text = text

    def instance(self):
        return self.pin.rsplit('/', 1)[0] if '/' in self.pin else None


class Path:
    def __init__(self, number):
        self.number = number
        self.start = None
        self.start_kind = ''
        self.end = None
        self.end_kind = ''
        self.group = None
        self.type = None
        self.arrival_rows = []
        self.required_rows = []
        self.arrival = None
        self.required = None
        self.slack = None


# Reading

def parse_row(path_name, number, line):
    match = DRIVER_ROW.match(line)
    if match:
        return Row(number, 'driver', float(match.group(4)), float(match.group(5)),
                   pin=match.group(7), cell=match.group(8))
    match = LOAD_ROW.match(line)
    if match:
        return Row(number, 'load', float(match.group(2)), float(match.group(3)),
                   pin=match.group(5), cell=match.group(6))
    match = NOTE_ROW.match(line)
    if match:
        text = match.group(3)
        if CLOCK_EDGE.match(text) or text in CLOCK_NOTES or text in CHECK_NOTES or text == 'input external delay':
            return Row(number, 'note', float(match.group(1)), float(match.group(2)), text=text)
    raise Failure(f'{path_name}:{number}: cannot read this line of a path: {line.strip()!r}')


def read_report(path_name):
    """Every path of one report, and the tool's warnings in it."""
    if not os.path.isfile(path_name):
        raise Failure(f'{path_name}: no such report')
    with open(path_name) as handle:
        content = handle.read()
    lines = content.splitlines()
    if not any(line.strip() for line in lines):
        raise Failure(f'{path_name}: the report is empty')
    if not content.endswith('\n'):
        raise Failure(f'{path_name}:{len(lines)}: the report stops in the middle of a line, so it was cut short')

    paths = []
    warnings = []
    state = 'between'
    path = None
    for index, line in enumerate(lines):
        number = index + 1
        text = line.strip()

        # Between paths
        if state == 'between':
            if not text:
                continue
            if WARNING.match(text):
                warnings.append(text)
                continue
            if not text.startswith('Startpoint: '):
                raise Failure(f'{path_name}:{number}: expected a path, read {text!r}')
            path = Path(number)
            paths.append(path)
            words = text[len('Startpoint: '):].split(' ', 1)
            path.start = words[0]
            path.start_kind = words[1] if len(words) > 1 else ''
            state = 'start'

        # Path header
        elif state in ('start', 'end') and text.startswith('(') and text.endswith(')'):
            if state == 'start':
                path.start_kind += text
            else:
                path.end_kind += text
        elif state == 'start' and text.startswith('Endpoint: '):
            words = text[len('Endpoint: '):].split(' ', 1)
            path.end = words[0]
            path.end_kind = words[1] if len(words) > 1 else ''
            state = 'end'
        elif state == 'end' and text.startswith('Path Group: '):
            path.group = text[len('Path Group: '):]
            state = 'group'
        elif state == 'group' and text.startswith('Path Type: '):
            path.type = text[len('Path Type: '):]
            state = 'type'
        elif state == 'type' and not text:
            continue
        elif state == 'type' and HEADER.match(text):
            state = 'header'
        elif state == 'header' and RULE.match(text):
            state = 'arrival'

        # Arrival and required sections
        elif state in ('arrival', 'required'):
            match = TOTAL_ROW.match(line)
            if match and state == 'arrival' and match.group(2) == 'data arrival time':
                path.arrival = float(match.group(1))
                state = 'gap'
            elif match and state == 'required' and match.group(2) == 'data required time':
                path.required = float(match.group(1))
                state = 'summary'
            else:
                row = parse_row(path_name, number, line)
                (path.arrival_rows if state == 'arrival' else path.required_rows).append(row)
        elif state == 'gap' and not text:
            state = 'required'

        # Summary under the required section
        elif state == 'summary' and (RULE.match(text) or TOTAL_ROW.match(line) and 'slack' not in text):
            continue
        elif state == 'summary' and TOTAL_ROW.match(line):
            path.slack = float(TOTAL_ROW.match(line).group(1))
            state = 'between'
        else:
            raise Failure(f'{path_name}:{number}: cannot read this line of a path: {text!r}')

    if state != 'between':
        raise Failure(f'{path_name}:{len(lines)}: the report stops inside the path of line {path.number}, '
                      f'so it was cut short')
    if not paths:
        raise Failure(f'{path_name}: the report holds no path')
    return paths, [f'{path_name}: {warning}' for warning in warnings]


def check_slack(path_name, path, check):
    margin = path.required - path.arrival if check == 'setup' else path.arrival - path.required
    if abs(margin - path.slack) > TOLERANCE_NS:
        raise Failure(f'{path_name}:{path.number}: the slack {path.slack:.4f} ns does not follow from the totals')


def check_rows(path_name, path):
    """The time column must follow the delay column down to each total.

    On a path from an input port whose delay counts from a reference pin, the timer prints the
    reference pin's clock path and then the first cell after the port, with neither the input
    external delay row nor the port's row (seen in release run 12's capture/SS/hold.rpt, scan_en
    into u_phase.enable_ph0). The one time step there is taken as the input external delay and
    noted; any other step, or a second one, fails. Returns the notes."""
    notes = []
    for rows, total, label in ((path.arrival_rows, path.arrival, 'arrival'),
                               (path.required_rows, path.required, 'required')):
        if not rows:
            raise Failure(f'{path_name}:{path.number}: the path has no {label} rows')
        inferable = (label == 'arrival' and 'input port' in path.start_kind
                     and not any(row.kind == 'note' and row.text == 'input external delay' for row in rows))
        time = 0.0
        index = 0
        while index < len(rows):
            row = rows[index]
            if abs(time + row.delay - row.time) > TOLERANCE_NS:
                if inferable and row.kind == 'driver' and row.time - row.delay > time:
                    step = row.time - row.delay - time
                    rows.insert(index, Row(row.number, 'note', step, row.time - row.delay,
                                           text='input external delay'))
                    notes.append(f'{path_name}:{row.number}: no input external delay row; the time step of '
                                 f'{step:.4f} ns before this row is taken as the input external delay')
                    inferable = False
                    time = rows[index].time
                    index += 1
                    continue
                raise Failure(f'{path_name}:{row.number}: the time steps from {time:.4f} to {row.time:.4f} ns '
                              f'with a delay of {row.delay:.4f} ns, so a row is missing')
            time = row.time
            index += 1
        if abs(time - total) > TOLERANCE_NS:
            raise Failure(f'{path_name}:{path.number}: the data {label} time {total:.4f} ns is not the last row\'s')
    return notes


# One path

def clock_edge(rows):
    for row in rows:
        if row.kind == 'note' and CLOCK_EDGE.match(row.text):
            return row.time
    return None


# The reports leave out input pins, so the delay on a cell's output row holds the net into the
# cell as well as its arc. Only an arc from a clock pin or a macro pin stands alone.
def stage_label(previous, row):
    name = f'``{row.pin}``'
    if row.cell == 'in':
        return f'input port {name}'
    if row.kind == 'load':
        return f'net to {name}'
    if previous is not None and previous.kind == 'load' and previous.instance() == row.instance():
        input_pin = previous.pin.rsplit('/', 1)[1]
        output_pin = row.pin.rsplit('/', 1)[1]
        return f'arc {input_pin} to {output_pin} of ``{row.instance()}`` ({row.cell})'
    return f'net and arc to {name} ({row.cell})'


def dominant_stage(path_name, path, check):
    """The largest data stage, or the clock skew when it costs the check more."""
    rows = path.arrival_rows
    launch_edge = clock_edge(rows)

    # Data path start
    if 'input port' in path.start_kind:
        starts = [index for index, row in enumerate(rows) if row.kind == 'note' and row.text == 'input external delay']
        if not starts:
            raise Failure(f'{path_name}:{path.number}: the path from input port {path.start} has no input external delay row')
        first = starts[0]
        launch_time = rows[first - 1].time if first > 0 else None
    else:
        starts = [index for index, row in enumerate(rows)
                  if row.kind == 'load' and row.pin.startswith(path.start + '/')]
        if not starts:
            raise Failure(f'{path_name}:{path.number}: no clock pin row of startpoint {path.start}')
        first = starts[0]
        launch_time = rows[first].time

    # Largest data stage
    stages = rows[first + 1:]
    if not stages:
        raise Failure(f'{path_name}:{path.number}: the path has no data stage')
    for row in stages:
        if row.kind == 'note':
            raise Failure(f'{path_name}:{row.number}: unexpected {row.text!r} on the data path')
    largest = max(range(len(stages)), key=lambda index: stages[index].delay)
    previous = stages[largest - 1] if largest > 0 else rows[first]
    stage = f'{stages[largest].delay * 1000:.1f} ps, {stage_label(previous, stages[largest])}'

    # Clock skew, where both clocks are timed. It dominates when what it takes from the slack,
    # after the reconvergence credit, is more than the largest data stage.
    capture_edge = clock_edge(path.required_rows)
    if launch_edge is None or launch_time is None or capture_edge is None:
        return stage
    checks = [index for index, row in enumerate(path.required_rows) if row.kind == 'note' and row.text in CHECK_NOTES]
    if not checks or checks[0] == 0:
        raise Failure(f'{path_name}:{path.number}: no capture clock arrival ahead of the check rows')
    capture_time = path.required_rows[checks[0] - 1].time
    pessimism = sum(row.delay for row in path.required_rows
                    if row.kind == 'note' and row.text == 'clock reconvergence pessimism')
    launch_latency = launch_time - launch_edge
    capture_latency = capture_time - capture_edge
    skew = capture_latency + pessimism - launch_latency
    cost = -skew if check == 'setup' else skew
    if cost <= stages[largest].delay:
        return stage
    removed = f', less {abs(pessimism) * 1000:.1f} ps of reconvergence pessimism' if pessimism else ''
    return (f'clock skew {cost * 1000:.1f} ps (launch {launch_latency * 1000:.1f} ps, '
            f'capture {capture_latency * 1000:.1f} ps{removed}) over a largest stage of '
            f'{stages[largest].delay * 1000:.1f} ps')


def check_name(path, check):
    qualifiers = ['clock gating'] if 'clock gating-check' in path.end_kind else []
    for row in path.required_rows:
        if row.kind == 'note' and CHECK_NOTES.get(row.text):
            qualifiers.append(CHECK_NOTES[row.text])
    qualifiers = sorted(set(qualifiers), key=qualifiers.index)
    return f'{check} ({", ".join(qualifiers)})' if qualifiers else check


def worst_path(path_name, check, path_type):
    """The path of least slack, read in full, and notes on the rest of the report."""
    paths, notes = read_report(path_name)
    for path in paths:
        if path.type != path_type:
            raise Failure(f'{path_name}:{path.number}: path type {path.type}, expected {path_type}')
        check_slack(path_name, path, check)
    worst = min(paths, key=lambda path: path.slack)
    notes.extend(check_rows(path_name, worst))

    # The timer leaves rows out of some paths that are not the worst, so they are only noted.
    for path in paths:
        if path is worst:
            continue
        try:
            notes.extend(check_rows(path_name, path))
        except Failure as error:
            notes.append(f'{error} (path of {path.slack * 1000:.1f} ps, not the worst)')
    return worst, notes


# Table

def endpoint_name(name, kind):
    return f'``{name}``' + (' (port)' if 'port' in kind else '')


def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '   ' + '  '.join('=' * width for width in widths)
    lines = [f'.. table:: {title}', '', rule,
             '   ' + '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('   ' + '  '.join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def level_table(folder, errors, notes):
    level = os.path.basename(os.path.normpath(folder))
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check, path_type in CHECKS:
                report = os.path.join(folder, 'timing', mode, corner, f'{check}.rpt')
                try:
                    path, warnings = worst_path(report, check, path_type)
                    stage = dominant_stage(report, path, check)
                except (Failure, OSError, ValueError) as error:
                    errors.append(str(error))
                    continue
                notes.extend(warnings)
                rows.append([mode, corner, check_name(path, check), f'{path.slack * 1000:.1f}',
                             endpoint_name(path.start, path.start_kind), endpoint_name(path.end, path.end_kind),
                             stage])
    header = ['mode', 'corner', 'check', 'slack ps', 'startpoint', 'endpoint', 'dominant stage']
    return rst_table(f'Worst paths of {level}', header, rows)


def main():
    folders = sys.argv[1:]
    if not folders or any(folder.startswith('-') for folder in folders):
        print('usage: path_excerpts.py build/signoff/NAME [build/signoff/NAME ...]', file=sys.stderr)
        return 2

    errors = []
    notes = []
    tables = []
    for folder in folders:
        if not os.path.isdir(os.path.join(folder, 'timing')):
            errors.append(f'{folder}: no timing folder, so sign-off has not timed this level')
            continue
        tables.append(level_table(folder, errors, notes))

    for note in sorted(set(notes)):
        print(f'note: {note}', file=sys.stderr)
    if errors:
        for error in errors:
            print(f'path_excerpts: {error}', file=sys.stderr)
        print(f'path_excerpts: FAIL, {len(errors)} input(s) could not be read', file=sys.stderr)
        return 1
    print('\n\n'.join(tables))
    return 0


if __name__ == '__main__':
    sys.exit(main())
