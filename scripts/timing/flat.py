#!/usr/bin/env python3
"""Flat timing and flat clock skew of zfe_top with its eight slices, one OpenSTA session per mode and corner."""

import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SLICE_MODULE = 'zfe_slice'
PHYSICAL_CELL = re.compile(r'\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\s*$')
UNITS = {'F': 1.0, 'P': 1e-12, 'FF': 1e-15, 'PF': 1e-12, 'NF': 1e-9, 'UF': 1e-6,
         'OHM': 1.0, 'KOHM': 1e3, 'MOHM': 1e6}


def setting(name, default):
    value = os.environ.get(name, '')
    return value if value else default


def path_setting(name, default):
    value = setting(name, default)
    return value if os.path.isabs(value) else os.path.join(ROOT, value)


class Failure(Exception):
    pass


# Netlists

def copy_netlist(source, target, drop_module=None):
    """Copy a netlist without its fill, tap and decap instances, which have no Liberty view.

    A stub of drop_module (the slice, as a top netlist may declare it) is left out too, since it
    would replace the slice's own netlist at link.
    """
    removed = 0
    dropping = False
    with open(source) as lines, open(target, 'w') as out:
        for line in lines:
            if drop_module and re.match(r'\s*module\s+' + drop_module + r'\b', line):
                dropping = True
            if dropping:
                dropping = not line.strip().startswith('endmodule')
            elif PHYSICAL_CELL.match(line):
                removed += 1
            else:
                out.write(line)
    return removed


def slice_instances(netlist):
    names = []
    with open(netlist) as lines:
        for line in lines:
            match = re.match(r'\s*' + SLICE_MODULE + r'\s+(\\\S+|\S+)\s*\(', line)
            if match:
                names.append(match.group(1).lstrip('\\'))
    return names


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


# Layout

def def_nets(path):
    """Every net of a DEF's NETS section, by unescaped name, and whether it has routed wire."""
    nets = {}
    name = None
    inside = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if not inside:
                inside = text.startswith('NETS ')
                continue
            if text.startswith('END NETS'):
                return nets
            if text.startswith('- '):
                name = unescape(text.split()[1])
                nets[name] = False
            if name and re.search(r'\+\s*(ROUTED|FIXED|COVER)\b', text):
                nets[name] = True
    raise Failure(f'{path}: no complete NETS section')


# SPEF

class Spef:
    """A SPEF file as header lines, name map, ports and nets (each net a list of its lines)."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = {}
        self.nets = []
        self.divider = '/'
        self.delimiter = ':'
        section = 'header'
        net = None
        with open(path) as lines:
            for line in lines:
                text = line.strip()
                if net is not None:
                    net.append(line)
                    if text == '*END':
                        self.nets.append(net)
                        net = None
                    continue
                if text.startswith('*D_NET') or text.startswith('*R_NET'):
                    if not text.startswith('*D_NET'):
                        raise Failure(f'{path}: reduced nets (*R_NET) are not supported')
                    net = [line]
                    section = 'nets'
                    continue
                if text == '*NAME_MAP':
                    section = 'names'
                elif text == '*PORTS':
                    section = 'ports'
                elif section == 'names' and text.startswith('*'):
                    index, name = text.split(None, 1)
                    self.names[index] = name
                elif section == 'ports' and text:
                    fields = text.split()
                    self.ports[self.resolve(fields[0])] = fields[1]
                elif section == 'header':
                    self.header.append(line)
                    fields = text.split()
                    if fields and fields[0] == '*DIVIDER':
                        self.divider = fields[1]
                    elif fields and fields[0] == '*DELIMITER':
                        self.delimiter = fields[1]
        if net is not None:
            raise Failure(f'{path}: the last net has no *END')
        self.cap_unit = self.unit('*C_UNIT')
        self.res_unit = self.unit('*R_UNIT')

    def unit(self, key):
        for line in self.header:
            fields = line.split()
            if fields and fields[0] == key:
                return float(fields[1]) * UNITS[fields[2].upper()]
        raise Failure(f'{self.path}: no {key}')

    def resolve(self, token):
        """Expand a name-map index at the start of a token (*12, *12:A, *12:5)."""
        if not token.startswith('*'):
            return token
        head, sep, tail = token.partition(self.delimiter)
        if head not in self.names:
            raise Failure(f'{self.path}: {head} is not in the name map')
        return self.names[head] + sep + tail

    def split_node(self, token):
        """(owner, part): owner is a net or an instance, part a node number, a pin or ''."""
        token = self.resolve(token)
        position = token.rfind(self.delimiter)
        while position > 0 and token[position - 1] == '\\':
            position = token.rfind(self.delimiter, 0, position - 1)
        if position < 0:
            return token, ''
        return token[:position], token[position + 1:]


def net_sections(lines):
    """Header fields, then the lines of *CONN, *CAP and *RES of one net."""
    fields = lines[0].split()
    sections = {'*CONN': [], '*CAP': [], '*RES': []}
    current = None
    for line in lines[1:]:
        text = line.strip()
        if text in sections:
            current = text
        elif text == '*END' or not text:
            continue
        elif text.startswith('*') and current != '*CONN':
            current = None
        elif current:
            sections[current].append(text)
    return fields, sections


def port_nets(slice_spef):
    """The slice's nets that reach a port, by port name, and the rest of the file without them."""
    by_port = {}
    inner = []
    for lines in slice_spef.nets:
        fields, sections = net_sections(lines)
        ports = [entry.split() for entry in sections['*CONN'] if entry.startswith('*P')]
        if not ports:
            inner.append(lines)
            continue
        if len(ports) > 1:
            names = ', '.join(slice_spef.resolve(port[1]) for port in ports)
            raise Failure(f'{slice_spef.path}: one net reaches several ports ({names}), which the join does not handle')
        port = unescape(slice_spef.resolve(ports[0][1]))
        by_port[port] = (slice_spef.resolve(fields[1]), sections)
    return by_port, inner


def write_slice_inner(slice_spef, inner, target):
    with open(target, 'w') as out:
        out.writelines(slice_spef.header)
        if slice_spef.names:
            out.write('*NAME_MAP\n')
            for index, name in slice_spef.names.items():
                out.write(f'{index} {name}\n')
            out.write('\n')
        out.write('*PORTS\n')
        for port, direction in slice_spef.ports.items():
            out.write(f'{port} {direction}\n')
        out.write('\n')
        for lines in inner:
            out.writelines(lines)


def join_boundary_nets(top_spef, slice_spef, instances, by_port, target):
    """Write the top's SPEF with each net that reaches a slice pin joined to that slice's port net.

    OpenSTA keeps one network for a net that crosses a slice pin, under the top's name, so a
    slice's port net read on its own is left out and the top's part misses the slice's pins. Each
    joined net carries the top's part and every slice's part in that one network.
    """
    cap_scale = slice_spef.cap_unit / top_spef.cap_unit
    res_scale = slice_spef.res_unit / top_spef.res_unit
    # The extractor escapes every dot, bracket and slash in an instance name (g_slice\[0\]\.u_slice),
    # so names are compared without their escapes.
    plain = set(instances)
    joined = 0
    met = set()
    unmatched = []
    with open(target, 'w') as out:
        out.writelines(top_spef.header)
        if top_spef.names:
            out.write('*NAME_MAP\n')
            for index, name in top_spef.names.items():
                out.write(f'{index} {name}\n')
            out.write('\n')
        out.write('*PORTS\n')
        for port, direction in top_spef.ports.items():
            out.write(f'{port} {direction}\n')
        out.write('\n')

        for lines in top_spef.nets:
            fields, sections = net_sections(lines)
            boundary = []
            for entry in sections['*CONN']:
                items = entry.split()
                if items[0] != '*I':
                    continue
                owner, part = top_spef.split_node(items[1])
                if unescape(owner) in plain:
                    boundary.append((owner, unescape(part)))
            if not boundary:
                out.writelines(lines)
                continue

            top_name = top_spef.resolve(fields[1])
            conn = list(sections['*CONN'])
            caps = [entry.split()[1:] for entry in sections['*CAP']]
            resistors = [entry.split()[1:] for entry in sections['*RES']]
            total = float(fields[2])

            for number, (owner, port) in enumerate(boundary):
                if port not in by_port:
                    unmatched.append(f'{unescape(owner)}/{port}')
                    continue
                net_name, slice_sections = by_port[port]
                offset = 1000000 * (number + 1)

                def slice_node(token):
                    name, part = slice_spef.split_node(token)
                    if not part:
                        return f'{owner}{top_spef.delimiter}{name}'
                    if name == net_name and part.isdigit():
                        return f'{top_name}{top_spef.delimiter}{int(part) + offset}'
                    return f'{owner}{top_spef.divider}{name}{top_spef.delimiter}{part}'

                for entry in slice_sections['*CONN']:
                    items = entry.split()
                    if items[0] == '*I':
                        items[1] = slice_node(items[1])
                        conn.append(' '.join(items))
                for entry in slice_sections['*CAP']:
                    items = entry.split()
                    value = float(items[-1]) * cap_scale
                    caps.append([slice_node(item) for item in items[1:-1]] + [repr(value)])
                    total += value
                for entry in slice_sections['*RES']:
                    items = entry.split()
                    resistors.append([slice_node(items[1]), slice_node(items[2]), repr(float(items[3]) * res_scale)])
                met.add((unescape(owner), port))

            out.write(f'*D_NET {top_name} {total!r}\n*CONN\n')
            for entry in conn:
                out.write(entry + '\n')
            out.write('*CAP\n')
            for number, items in enumerate(caps, 1):
                out.write(f'{number} {" ".join(items)}\n')
            out.write('*RES\n')
            for number, items in enumerate(resistors, 1):
                out.write(f'{number} {" ".join(items)}\n')
            out.write('*END\n\n')
            joined += 1
    return joined, met, unmatched


def check_routed(layout, spef, label):
    """Fail on a net with routed wire that the SPEF leaves out; return the nets without wire."""
    extracted = {unescape(spef.resolve(lines[0].split()[1])) for lines in spef.nets}
    missing = sorted(name for name, routed in layout.items() if routed and name not in extracted)
    if missing:
        raise Failure(f'{spef.path}: {len(missing)} of the {label} nets with routed wire have no parasitics '
                      f'(for example {", ".join(missing[:5])})')
    return sorted(name for name, routed in layout.items() if not routed)


# Inputs

def digest(path):
    hashed = hashlib.sha1()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            hashed.update(block)
    return hashed.hexdigest()


def prepare(out_dir):
    """Copy the inputs into the work folder, since the levels' own databases can be rewritten."""
    sources = {
        'slice_netlist': path_setting('FLAT_SLICE_NETLIST', 'build/zfe_slice/final.v'),
        'slice_spef': path_setting('FLAT_SLICE_SPEF', 'build/zfe_slice/final.spef'),
        'slice_def': path_setting('FLAT_SLICE_DEF', 'build/zfe_slice/final.def'),
        'top_netlist': path_setting('FLAT_TOP_NETLIST', 'build/zfe_top/final.v'),
    }
    wires = setting('FLAT_TOP_WIRES', 'extracted')
    if wires not in ('extracted', 'estimated', 'ideal'):
        raise Failure(f'FLAT_TOP_WIRES is {wires}: use extracted, estimated or ideal')
    if wires != 'ideal':
        sources['top_spef'] = path_setting('FLAT_TOP_SPEF', 'build/zfe_top/final.spef')
    if wires == 'extracted':
        sources['top_def'] = path_setting('FLAT_TOP_DEF', 'build/zfe_top/final.def')
    for name, path in sources.items():
        if not os.path.isfile(path):
            raise Failure(f'cannot read {name} {path}')

    work = os.path.join(out_dir, 'work')
    os.makedirs(work, exist_ok=True)
    record = [f'{name} {path} sha1 {digest(path)}' for name, path in sources.items()]
    record.append(f'top_wires {wires}, prepared by sha1 {digest(os.path.abspath(__file__))}')
    record_path = os.path.join(work, 'inputs.txt')
    if os.path.exists(record_path) and open(record_path).read().splitlines()[:len(record)] == record:
        print(f'flat inputs: unchanged, reusing {work}')
        return work, wires
    if os.path.exists(record_path):
        os.remove(record_path)

    started = time.time()
    notes = []
    removed = copy_netlist(sources['slice_netlist'], os.path.join(work, 'slice.v'))
    notes.append(f'slice netlist: {removed} fill, tap and decap instances left out')
    removed = copy_netlist(sources['top_netlist'], os.path.join(work, 'top.v'), SLICE_MODULE)
    notes.append(f'top netlist: {removed} fill, tap and decap instances left out')
    instances = slice_instances(os.path.join(work, 'top.v'))
    if not instances:
        raise Failure(f'no {SLICE_MODULE} instance in {sources["top_netlist"]}')
    notes.append(f'slice instances: {" ".join(instances)}')

    # Nets without wire are the only ones a session may find without parasitics.
    slice_spef = Spef(sources['slice_spef'])
    unrouted = [f'{instance}/{name}' for name in check_routed(def_nets(sources['slice_def']), slice_spef, 'slice')
                for instance in instances]
    notes.append(f'slice layout: {len(unrouted) // len(instances)} nets without wire, every other net extracted')
    by_port, inner = port_nets(slice_spef)
    write_slice_inner(slice_spef, inner, os.path.join(work, 'slice_inner.spef'))
    notes.append(f'slice parasitics: {len(inner)} inner nets, {len(by_port)} port nets joined to the top')
    if wires == 'ideal':
        # The slices' port nets go with the top's wires, so they are ideal too.
        notes.append('top parasitics: NONE, the top wires and the slices\' port nets are ideal')
    else:
        top_spef = Spef(sources['top_spef'])
        if wires == 'extracted':
            top_unrouted = check_routed(def_nets(sources['top_def']), top_spef, 'top')
            unrouted += top_unrouted
            notes.append(f'top layout: {len(top_unrouted)} nets without wire, every other net extracted')
        joined, met, unmatched = join_boundary_nets(top_spef, slice_spef, instances, by_port,
                                                    os.path.join(work, 'top_joined.spef'))
        notes.append(f'top parasitics ({wires}): {len(top_spef.nets)} nets, {joined} joined at {len(met)} slice pins')
        lost = [f'{instance}/{port}' for instance in instances for port in by_port if (instance, port) not in met]
        if lost:
            raise Failure(f'{len(lost)} slice port nets met no top net, so their wire would be lost '
                          f'(for example {", ".join(lost[:5])})')
        if unmatched:
            notes.append(f'{len(unmatched)} slice pins on top nets have no port net in the slice: {" ".join(unmatched[:5])}')

    with open(os.path.join(work, 'instances.txt'), 'w') as out:
        out.write('\n'.join(instances) + '\n')
    with open(os.path.join(work, 'unrouted_nets.txt'), 'w') as out:
        out.write(''.join(name + '\n' for name in unrouted))
    with open(record_path, 'w') as out:
        out.write('\n'.join(record + notes) + '\n')
    for note in notes:
        print(f'flat inputs: {note}')
    print(f'flat inputs: prepared in {time.time() - started:.0f} s')
    return work, wires


# Sessions

def run_session(script, work, wires, mode, corner, out_dir, name, threads):
    report = os.path.join(out_dir, f'{name}.rpt')
    log = os.path.join(out_dir, f'{name}.log')
    environment = dict(os.environ, FLAT_WORK=work, FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_REPORT=report, FLAT_TOP_WIRES=wires)
    environment.setdefault('FLOW_HOME', '/opt/orfs/flow')
    command = ['sta', '-no_init', '-no_splash', '-threads', str(threads), '-exit',
               os.path.join(SCRIPTS, script)]
    started = time.time()
    with open(log, 'w') as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    seconds = time.time() - started

    metrics = {}
    lines_out = []
    verdict = None
    problems = []
    loading = True
    with open(log) as lines:
        for line in lines:
            fields = line.split()
            if line.startswith('flat: parasitics read'):
                loading = False
            elif loading and line.startswith('Warning'):
                # A warning while the netlists or parasitics are read means a name that did not match.
                problems.append(line.strip())
            if fields[:1] == ['METRIC'] and len(fields) == 3:
                metrics[fields[1].split('.')[-1]] = fields[2]
                lines_out.append(line.strip())
            elif fields[:1] in (['FLAT-PASS'], ['FLAT-FAIL'], ['SKEW-PASS'], ['SKEW-FAIL']):
                verdict = line.strip()
            elif fields[:1] == ['FLAT-ERROR'] or line.startswith('Error'):
                problems.append(line.strip())
    if verdict is None or problems:
        state = 'ERROR'
    elif status == 0 and 'PASS' in verdict.split()[0]:
        state = 'PASS'
    else:
        state = 'FAIL'
    return {'mode': mode, 'corner': corner, 'state': state, 'seconds': seconds, 'status': status,
            'metrics': metrics, 'metric_lines': lines_out, 'verdict': verdict, 'problems': problems,
            'log': log, 'report': report}


def main():
    what = sys.argv[1] if len(sys.argv) > 1 else 'timing'
    if what not in ('timing', 'skew'):
        print('usage: flat.py timing|skew')
        return 2
    out_dir = path_setting('FLAT_OUT', 'build/flat')
    os.makedirs(out_dir, exist_ok=True)
    try:
        work, wires = prepare(out_dir)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f'FLAT-ERROR {error}')
        print(f'flat {what}: FAIL (inputs)')
        return 1
    if wires != 'extracted':
        print(f'flat {what}: WARNING the top\'s wires are {wires}, not extracted: development figures only')

    if what == 'timing':
        script = 'flat_timing.tcl'
        modes = setting('FLAT_MODES', 'func shift capture').split()
        columns = [('setup_slack_ps', 'setup'), ('setup_tns_ps', 'TNS'), ('setup_violators', 'viol'),
                   ('hold_slack_ps', 'hold'), ('hold_tns_ps', 'TNS'), ('hold_violators', 'viol'),
                   ('unclocked_registers', 'unclocked'), ('unannotated_drivers', 'unannot')]
    else:
        script = 'flat_skew.tcl'
        modes = setting('FLAT_MODES', 'func shift').split()
        columns = [('clk_skew_ps', 'clk'), ('apb_clk_skew_ps', 'apb_clk'), ('shift_ph0_skew_ps', 'ph0'),
                   ('shift_ph1_skew_ps', 'ph1'), ('shift_ph2_skew_ps', 'ph2'), ('shift_ph3_skew_ps', 'ph3'),
                   ('sram_offset_min_ps', 'sram min'), ('sram_offset_max_ps', 'sram max')]
    corners = setting('FLAT_CORNERS', 'SS FF').split()

    # Sessions share the thread budget of 4. OpenSTA keeps about one thread busy for most of a
    # session, so separate sessions side by side finish sooner than one session with four threads.
    jobs = max(1, min(int(setting('FLAT_JOBS', '4')), 4))
    threads = max(1, 4 // jobs)
    sessions = [(mode, corner) for mode in modes for corner in corners]

    def run(session):
        mode, corner = session
        name = f'{mode}_{corner}' if what == 'timing' else f'skew_{mode}_{corner}'
        result = run_session(script, work, wires, mode, corner, out_dir, name, threads)
        print(f'flat {what} {mode} {corner}: {result["state"]} in {result["seconds"]:.0f} s '
              f'({result["report"]})', flush=True)
        for problem in result['problems'][:5]:
            print(f'  {problem}', flush=True)
        return result

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run, sessions))

    lines = ['']
    for result in results:
        lines += result['metric_lines']
    lines.append('')
    header = f'{"mode":8} {"corner":6} ' + ' '.join(f'{title:>10}' for _, title in columns) + f' {"time":>6}  result'
    lines += [header, '-' * len(header)]
    for result in results:
        cells = ' '.join(f'{result["metrics"].get(key, "-"):>10}' for key, _ in columns)
        lines.append(f'{result["mode"]:8} {result["corner"]:6} {cells} {result["seconds"]:5.0f}s  {result["state"]}')
    lines.append('')

    failed = [result for result in results if result['state'] != 'PASS']
    passed = False
    if not results:
        lines.append(f'flat {what}: FAIL (no session was run)')
    elif failed:
        lines.append(f'flat {what}: FAIL ({len(failed)} of {len(results)} sessions)')
    elif wires != 'extracted':
        lines.append(f'flat {what}: FAIL (every session passed, but the top\'s wires are {wires})')
    else:
        lines.append(f'flat {what}: PASS')
        passed = True
    if wires != 'extracted':
        lines.append(f'WARNING: the top\'s wires are {wires}, not extracted: development figures only')
    print('\n'.join(lines))
    with open(os.path.join(out_dir, f'{what}_summary.txt'), 'w') as out:
        out.write('\n'.join(lines[1:]) + '\n')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
