#!/usr/bin/env python3
# ============================================================================
# virus.py : activity windows, toggle rates and power of the bench runs
# ============================================================================

import concurrent.futures
import json
import os
import re
import subprocess
import sys

BUILD = os.environ.get('POWER_BUILD', 'build/power')
THREADS = int(os.environ.get('POWER_THREADS', '2'))
PERIOD_NS = 8.333
SLICE_NS = 40000.0
STEP_NS = 20000.0
SCOPE = 'bfd_power_probe/tb/dut'
SIM_END_NS = 5.0e6

# Alias links that a row can make and keep making on every row of a long
# window (specification 8.4): each link holds a label for three rows.
MERGE_BOUND = 170

UNITS = [
    ('filter bank',    'u_core/u_filter_bank/'),
    ('contrast',       'u_core/u_contrast/'),
    ('line buffer',    'u_core/u_line_buffer/'),
    ('labeler',        'u_core/u_labeler/'),
    ('scorer',         'u_core/u_scorer/'),
    ('overlay',        'u_core/u_overlay/'),
    ('detector port',  'u_core/u_det_if/'),
    ('SPI registers',  'u_core/u_spi_regs/'),
    ('memory BIST',    'u_core/u_mbist/'),
    ('clock and reset', 'u_core/u_clock_reset/'),
    ('core, other',    'u_core/'),
]

# Filter bank stages by the register names of bfd_filter_bank.sv, first
# match wins. Nets that synthesis left unnamed fall into the last group.
FILTER_STAGES = [
    ('1 vertical sums',   r'^(new_sums|sums_s1|smooth|curve|slope|g_vertical)'),
    ('3 steering',        r'^(\w+_wide|\w+_s3|g_pair|pair_s3)'),
    ('4 arg-max',         r'^(leaf_key|axis_or_blob|winner_s4|winner\b|winner\[|\w+_s4)'),
    ('5 normalization',   r'^(winner_value|winner_response|response|orient|\w+_s5)'),
    ('6 product',         r'^(product|\w+_s6|flt_)'),
    ('2 horizontal sums', r'^(delta|gyy|gxy|magnitude|positive)'),
    ('7 control',         r'^(side|valid_tail|window_clk|column_clk|u_window_gate|u_column_gate)'),
]


# ----------------------------------------------------------------------------
# Runs of the bench
# ----------------------------------------------------------------------------

def bench_runs():
    plusargs = json.load(open('design.json'))['bench']['plusargs']
    return {','.join(word.lstrip('+') for word in entry.split()): entry.split() for entry in plusargs}


def run_dir(run):
    path = os.path.join(BUILD, 'runs', run)
    os.makedirs(path, exist_ok=True)
    return path


def probe(kind, run, from_ns, to_ns, saif, log):
    plusargs = bench_runs()[run]
    command = [os.path.join(BUILD, kind, 'probe'), '+verilator+seed+1', *plusargs,
               f'+period_ns={PERIOD_NS}', f'+from_ns={from_ns:.0f}', f'+to_ns={to_ns:.0f}', f'+saif={saif}']
    with open(log, 'w') as output:
        output.write('# ' + ' '.join(command) + '\n')
        output.flush()
        subprocess.run(['nice', '-n', '10', *command], stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    text = open(log).read()
    if saif != 'none':
        if 'PROBE window closed' not in text:
            sys.exit(f'{log}: the window [{from_ns:.0f}, {to_ns:.0f}] ns did not close')
        copies = gate_copies(os.environ['POWER_NETLIST']) if kind == 'gate' else rtl_copies()
        patched = fix_saif(saif, from_ns, to_ns, text, copies, flat=kind == 'gate')
        with open(log, 'a') as output:
            output.write(f'PROBE {patched} nets take the pin counts\n')
    return text


def figure(text, name):
    match = re.search(rf'^FIGURE {name} (\S+)', text, re.M)
    return float(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------

# The simulator opens the SAIF at the window start but counts DURATION and
# T0 from time zero, as if every net were low before. That time is taken
# off here. A net that is high at the window start keeps one extra toggle.
# Pins that the testbench writes through its interface, and the nets that
# only copy them, take the probe's own counts (bfd_power_probe.sv).
def fix_saif(path, from_ns, to_ns, text, copies, flat=False):
    offset = int(round(from_ns * 1000))
    length = int(round((to_ns - from_ns) * 1000))
    pins = {name: (int(toggles), int(round(float(high) * 1000))) for name, toggles, high in
            re.findall(r'^PROBE pin (\S+) toggles (\d+) high_ns (\S+)', text, re.M)}
    if not pins:
        sys.exit(f'{path}: the probe printed no pin counts')
    # Only the chip's subtree is kept, since the timer reads one design.
    patched = 0
    stack = []
    lines = []
    header = True
    for line in open(path):
        stripped = line.strip()
        match = None
        scope = '/'.join(name for name in stack if name is not None)
        inside = scope == SCOPE or scope.startswith(SCOPE + '/')
        if stripped.startswith('(DURATION'):
            line = f'(DURATION {length})\n'
        elif stripped.startswith('(INSTANCE'):
            header = False
            stack.append(stripped.split(None, 1)[1])
            scope = '/'.join(name for name in stack if name is not None)
            inside = scope == SCOPE or scope.startswith(SCOPE + '/')
        elif stripped == '(NET':
            stack.append(None)
        elif stripped == ')':
            if stack:
                stack.pop()
            else:
                inside = False
        else:
            match = NET_LINE.match(line)
            if match and inside:
                name = match.group(1).replace('\\', '')
                if scope == SCOPE and name in copies:
                    source, inverted = copies[name]
                    toggles, high = pins[source]
                    if inverted:
                        high = length - high
                    line = (f'{line[:len(line) - len(line.lstrip())]}({match.group(1)} (T0 {length - high}) '
                            f'(T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n')
                    patched += 1
                else:
                    line = re.sub(r'\(T0 (\d+)\)', lambda m: f'(T0 {max(int(m.group(1)) - offset, 0)})', line)
        # A flat netlist has every net at the chip's level, and the macros'
        # own scopes only repeat their pin nets.
        if flat and scope.startswith(SCOPE + '/'):
            continue
        if header or inside:
            # Flat netlist names hold the divider, which the timer's reader
            # takes as a level unless it is escaped.
            if match and inside:
                line = line.replace(match.group(1), match.group(1).replace('/', '\\/'), 1)
            lines.append(line)
    first = next(index for index, line in enumerate(lines) if line.strip().startswith('(INSTANCE'))
    lines[first:first] = [f' (INSTANCE {name}\n' for name in SCOPE.split('/')[:-1]]
    lines += [' )\n' for _ in SCOPE.split('/')[:-1]] + [')\n']
    with open(path, 'w') as output:
        output.writelines(lines)
    return patched


def rtl_copies():
    names = ['det_valid', 'det_line_start', 'test_mode', 'scan_en', 'bist_en']
    names += [f'det_pixel[{bit}]' for bit in range(12)] + [f'scan_in[{bit}]' for bit in range(5)]
    copies = {}
    for name in names:
        copies[name] = (name, False)
        copies['core_' + name] = (name, False)
    return copies


CELL = re.compile(r'^\s*(sg13g2_\w+|RM_\w+|bfd_\w+)\s+(\S+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()\s]*)\s*\)')


def pin_nets(body):
    """Pin to net of one instance; a bus pin's concatenation lists its top bit first."""
    for pin, net in PIN.findall(body):
        if net.startswith('{'):
            parts = [part.strip().lstrip('\\') for part in net.strip('{}').split(',')]
            for index, part in enumerate(parts):
                yield f'{pin}[{len(parts) - 1 - index}]', part
        elif net:
            yield pin, net.lstrip('\\')


def gate_copies(netlist):
    """Nets of the final netlist that only buffer, delay or invert a pin."""
    stored = os.path.join(BUILD, 'gate', 'copies.json')
    if os.path.exists(stored) and os.path.getmtime(stored) > os.path.getmtime(netlist):
        return {name: tuple(value) for name, value in json.load(open(stored))['copies'].items()}
    loads = {}
    for cell, _, body in CELL.findall(open(netlist).read()):
        pins = dict(pin_nets(body))
        if cell.startswith('sg13g2_IOPadIn'):
            loads.setdefault(pins.get('pad', ''), []).append((pins.get('p2c'), False, cell))
        elif re.match(r'sg13g2_(buf|dlygate|inv)', cell):
            inverted = cell.startswith('sg13g2_inv')
            loads.setdefault(pins.get('A', ''), []).append((pins.get('X', pins.get('Y')), inverted, cell))
        else:
            for pin, net in pins.items():
                loads.setdefault(net, []).append((None, False, cell))
    copies = {}
    beyond = {}
    queue = [(name, name, False) for name in rtl_copies() if not name.startswith('core_')]
    while queue:
        net, source, inverted = queue.pop()
        if net in copies:
            continue
        copies[net] = (source, inverted)
        for output, flips, cell in loads.get(net, []):
            if output:
                queue.append((output, source, inverted != flips))
            else:
                beyond[cell] = beyond.get(cell, 0) + 1
    json.dump({'copies': copies, 'loads_beyond': beyond}, open(stored, 'w'), indent=1)
    return copies


NET_LINE = re.compile(r'^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)')


def read_saif(path, scope=SCOPE):
    """Toggle counts of every bit under scope, by name relative to it."""
    nets = {}
    stack = []
    duration = None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith('(DURATION'):
            duration = int(stripped.split()[1].rstrip(')'))
        elif stripped.startswith('(INSTANCE'):
            stack.append(stripped.split(None, 1)[1])
        elif stripped == '(NET':
            stack.append(None)
        elif stripped == ')':
            if stack:
                stack.pop()
        else:
            match = NET_LINE.match(line)
            if match:
                path_names = [name for name in stack if name is not None]
                full = '/'.join(path_names + [match.group(1)]).replace('\\', '')
                if full.startswith(scope + '/'):
                    nets[full[len(scope) + 1:]] = int(match.group(4))
    return nets, duration


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    if re.match(r'^(clkbuf|clkload|clknet|clock_)', name):
        return 'clock tree'
    return 'pads and top'


def filter_stage(name):
    local = name[len('u_core/u_filter_bank/'):]
    for stage, pattern in FILTER_STAGES:
        if re.match(pattern, local):
            return 'filter ' + stage
    return 'filter 8 unnamed logic' if re.match(r'^(_\d+_|net\d+)', local) else 'filter 7 control'


def toggle_rates(path, from_ns, to_ns):
    """Toggles per bit per clk cycle, by unit and by filter bank stage."""
    nets, _ = read_saif(path)
    cycles = (to_ns - from_ns) / PERIOD_NS
    groups = {}
    for name, count in nets.items():
        keys = [unit_of(name)]
        if keys[0] == 'filter bank':
            keys.append(filter_stage(name))
        for key in keys:
            bits, toggles = groups.get(key, (0, 0))
            groups[key] = (bits + 1, toggles + count)
    return {key: (bits, toggles, toggles / bits / cycles) for key, (bits, toggles) in groups.items()}


def netlist_pins(netlist):
    """Every cell pin of the final netlist with the net on it."""
    pins = []
    for _, instance, body in CELL.findall(open(netlist).read()):
        name = instance.lstrip('\\')
        for pin, net in pin_nets(body):
            pins.append((f'{name}/{pin}', net))
    return pins


# The timer's SAIF reader takes the nets of a scope as pins of that
# instance, so a flat netlist's nets would annotate nothing. Each cell pin
# gets its net's toggle density and duty instead.
def activity_table(saif, netlist, table):
    nets = {}
    duration = None
    for line in open(saif):
        if line.startswith('(DURATION'):
            duration = int(line.split()[1].rstrip(')'))
        match = NET_LINE.match(line)
        if match:
            nets[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
    window_ns = duration / 1000.0
    missing = 0
    with open(table, 'w') as output:
        for pin, net in netlist_pins(netlist):
            if net not in nets:
                missing += 1
                continue
            high, toggles = nets[net]
            output.write(f'{pin}\t{toggles / window_ns:.6g}\t{high / (window_ns * 1000.0):.4f}\n')
    return missing


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def slice_toggles(run, start_ns):
    directory = os.path.join(run_dir(run), 'slices')
    os.makedirs(directory, exist_ok=True)
    saif = os.path.join(directory, f'{start_ns:.0f}.saif')
    probe('rtl', run, start_ns, start_ns + SLICE_NS, saif, saif.replace('.saif', '.log'))
    nets, _ = read_saif(saif)
    os.remove(saif)
    return start_ns, sum(nets.values())


def window(run):
    """Virus window for the workload; else the 40 us slice of most RTL toggles."""
    directory = run_dir(run)
    stored = os.path.join(directory, 'window.json')
    if os.path.exists(stored):
        return json.load(open(stored))
    text = probe('rtl', run, 0, SIM_END_NS, 'none', os.path.join(directory, 'whole.log'))
    match = re.search(r'PROBE window cut short at (\d+)', text)
    if not match or 'BENCH PASS' not in text:
        sys.exit(f'{run}: the whole run did not end with BENCH PASS')
    end_ns = float(match.group(1))
    start_ns = figure(text, 'virus_start_ns')
    stop_ns = figure(text, 'virus_end_ns')
    first, last = (start_ns, stop_ns - SLICE_NS) if start_ns is not None else (0.0, end_ns - SLICE_NS)
    starts = []
    position = first
    while position <= last:
        starts.append(position)
        position += STEP_NS
    with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
        slices = sorted(pool.map(lambda start: slice_toggles(run, start), starts))
    with open(os.path.join(directory, 'slices.tsv'), 'w') as output:
        output.write('from_ns\tto_ns\trtl_toggles\n')
        for start, toggles in slices:
            output.write(f'{start:.0f}\t{start + SLICE_NS:.0f}\t{toggles}\n')
    busiest = max(slices, key=lambda item: item[1])[0]
    result = {'run': run, 'end_ns': end_ns, 'slice': [busiest, busiest + SLICE_NS]}
    if start_ns is not None:
        result['virus'] = [start_ns, stop_ns]
    json.dump(result, open(stored, 'w'), indent=1)
    return result


def windows_of(run):
    """Named windows of a run: the virus window and the busiest slice."""
    found = window(run)
    named = [('slice', *found['slice'])]
    if 'virus' in found:
        named.insert(0, ('virus', *found['virus']))
    return named


# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

def activity(run, kinds=('rtl', 'gate')):
    for name, from_ns, to_ns in windows_of(run):
        for kind in kinds:
            saif = os.path.join(run_dir(run), f'{kind}_{name}.saif')
            log = saif.replace('.saif', '.log')
            if os.path.exists(saif) and os.path.getmtime(saif) > os.path.getmtime(os.path.join(BUILD, kind, 'probe')):
                continue
            text = probe(kind, run, from_ns, to_ns, saif, log)
            errors = re.findall(r'^\[[^]]*\] ERROR .*', text, re.M)
            if errors:
                sys.exit(f'{log}: the bench reported {len(errors)} errors before the window closed')
            print(f'{run} {name} {kind}: [{from_ns:.0f}, {to_ns:.0f}] ns, {saif}')


def power(run, name):
    directory = run_dir(run)
    saif = os.path.join(directory, f'gate_{name}.saif')
    table = os.path.join(directory, f'power_{name}.tsv')
    log = os.path.join(directory, f'power_{name}.log')
    if os.path.exists(table) and os.path.getmtime(table) > os.path.getmtime(saif):
        return read_power(table, log)
    activities = os.path.join(directory, f'activity_{name}.tsv')
    missing = activity_table(saif, os.environ['POWER_NETLIST'], activities)
    environment = dict(os.environ, POWER_ACTIVITY=activities, POWER_TABLE=table)
    with open(log, 'w') as output:
        status = subprocess.run(['nice', '-n', '10', 'openroad', '-exit', '-no_init', '-no_splash', '-threads', '1',
                                 'flow/power/power.tcl'], env=environment, stdout=output, stderr=subprocess.STDOUT)
    with open(log, 'a') as output:
        output.write(f'PINS WITHOUT A SIMULATED NET {missing}\n')
    if status.returncode or 'POWER TABLE' not in open(log).read():
        sys.exit(f'{log}: power run failed')
    return read_power(table, log)


def read_power(table, log):
    text = open(log).read()
    annotated = re.search(r'^PINS SET (\d+) OF (\d+)', text, re.M)
    total = re.search(r'^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', text, re.M)
    # The report's total has three digits; the instance table has all of them.
    summary = {'internal': 0.0, 'switching': 0.0, 'leakage': 0.0, 'total': 0.0,
               'reported': float(total.group(4)),
               'annotated_pct': 100.0 * int(annotated.group(1)) / int(annotated.group(2)) if annotated else None,
               'units': {}, 'rails': {'VDD core': 0.0, 'IOVDD pads': 0.0}, 'sram': 0.0}
    rows = open(table).read().splitlines()[1:]
    for row in rows:
        instance, cell, internal, switching, leakage, total_w = row.split('\t')
        watts = float(total_w)
        summary['internal'] += float(internal)
        summary['switching'] += float(switching)
        summary['leakage'] += float(leakage)
        summary['total'] += watts
        unit = unit_of(instance.replace('\\', ''))
        summary['units'][unit] = summary['units'].get(unit, 0.0) + watts
        if cell.startswith('sg13g2_IOPad'):
            summary['rails']['IOVDD pads'] += watts
        else:
            summary['rails']['VDD core'] += watts
        if cell.startswith('RM_IHPSG13'):
            summary['sram'] += watts
    return summary


# ----------------------------------------------------------------------------
# Merges per line
# ----------------------------------------------------------------------------

def row_links(run, name):
    """Runs and alias links of every full labelled row in a window (RTL)."""
    log = os.path.join(run_dir(run), f'rtl_{name}.log')
    text = open(log).read()
    edges = re.search(r'^PROBE rows first (-?\d+) last (-?\d+)', text, re.M)
    if not edges:
        sys.exit(f'{log}: no PROBE rows line; the RTL probe predates the row count')
    rows = [(int(row), int(runs), int(count)) for row, runs, count in
            re.findall(r'^PROBE row (\d+) runs (\d+) merges (\d+)', text, re.M)]
    # The rows at the window's edges are worked on only in part.
    partial = {int(edges.group(1)), int(edges.group(2))}
    return [row for row in rows if row[0] not in partial]


def link_summary(rows):
    if not rows:
        return None
    counts = [count for _, _, count in rows]
    return {'rows': len(rows), 'mean': sum(counts) / len(counts), 'least': min(counts), 'most': max(counts),
            'runs': sum(runs for _, runs, _ in rows) / len(rows)}


def merges(runs=None):
    runs = runs or ['test=workload']
    lines = [f'Alias links per full labelled row (RTL probe), bound {MERGE_BOUND} a row (specification 8.4):', '',
             f'{"run":<22} {"window":<7} {"from_ns":>8} {"to_ns":>8} {"rows":>5} {"runs":>7} {"mean":>7} '
             f'{"least":>6} {"most":>6}']
    summaries = {}
    for run in runs:
        window(run)
    with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
        list(pool.map(lambda run: activity(run, ('rtl',)), runs))
    for run in runs:
        for name, from_ns, to_ns in windows_of(run):
            summary = link_summary(row_links(run, name))
            summaries[(run, name)] = summary
            if summary is None:
                lines.append(f'{run:<22} {name:<7} {from_ns:>8.0f} {to_ns:>8.0f} {0:>5} {"no full labelled row":>29}')
                continue
            lines.append(f'{run:<22} {name:<7} {from_ns:>8.0f} {to_ns:>8.0f} {summary["rows"]:>5} '
                         f'{summary["runs"]:>7.1f} {summary["mean"]:>7.1f} {summary["least"]:>6} {summary["most"]:>6}')
    virus_rows = row_links('test=workload', 'virus')
    if not virus_rows:
        sys.exit('no full labelled row in the workload window')
    lines += ['', 'Rows of the test=workload virus window:', '', f'{"row":>5} {"runs":>6} {"links":>6}']
    lines += [f'{row:>5} {runs:>6} {count:>6}' for row, runs, count in virus_rows]
    text = '\n'.join(lines) + '\n'
    open(os.path.join(BUILD, 'merges.txt'), 'w').write(text)
    print(text)
    return summaries


# ----------------------------------------------------------------------------
# Table of every run
# ----------------------------------------------------------------------------

def table():
    # VIRUS_RUN names another run as the virus, to see the comparison fail
    virus_run = os.environ.get('VIRUS_RUN', 'test=workload')
    suffix = '' if virus_run == 'test=workload' else '_' + virus_run
    if os.environ.get('VIRUS_WINDOW', 'virus') != 'virus':
        suffix += '_' + os.environ['VIRUS_WINDOW']
    runs = list(bench_runs())
    for run in runs:
        window(run)
    with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
        list(pool.map(activity, runs))
    jobs = [(run, name) for run in runs for name, _, _ in windows_of(run)]
    with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
        results = dict(zip(jobs, pool.map(lambda job: power(*job), jobs)))
    links = merges(runs)
    spans = {(run, name): (from_ns, to_ns) for run in runs for name, from_ns, to_ns in windows_of(run)}

    # power and links of every run
    lines = [f'{"run":<22} {"window":<7} {"from_ns":>8} {"to_ns":>8} {"total_mW":>9} {"VDD_mW":>8} '
             f'{"IOVDD_mW":>9} {"SRAM_mW":>8} {"label_mW":>9} {"pins_%":>7} {"links":>6} {"least":>6} {"most":>6}']
    for (run, name), result in results.items():
        from_ns, to_ns = spans[(run, name)]
        summary = links[(run, name)]
        counts = (f'{summary["mean"]:>6.1f} {summary["least"]:>6} {summary["most"]:>6}' if summary
                  else f'{"-":>6} {"-":>6} {"-":>6}')
        lines.append(f'{run:<22} {name:<7} {from_ns:>8.0f} {to_ns:>8.0f} {result["total"] * 1e3:>9.2f} '
                     f'{result["rails"]["VDD core"] * 1e3:>8.2f} {result["rails"]["IOVDD pads"] * 1e3:>9.2f} '
                     f'{result["sram"] * 1e3:>8.2f} {result["units"].get("labeler", 0.0) * 1e3:>9.2f} '
                     f'{result["annotated_pct"] or 0:>7.1f} {counts}')
    # VIRUS_WINDOW=slice takes the virus run's busiest 40 us instead of its
    # whole steady window.
    virus_window = os.environ.get('VIRUS_WINDOW', 'virus')
    virus_key = (virus_run, virus_window) if (virus_run, virus_window) in results else (virus_run, 'slice')
    verdicts = []
    lines.append('')
    for measure, label in ((lambda result: result['total'], 'total'),
                           (lambda result: result['units'].get('labeler', 0.0), 'labeler')):
        virus = measure(results[virus_key])
        top = max((measure(result), run, name) for (run, name), result in results.items() if run != virus_run)
        verdict = 'PASS' if virus > top[0] else 'FAIL'
        verdicts.append((verdict, label, top))
        lines.append(f'VIRUS {verdict}: {label} power, {virus_run} {virus_key[1]} window {virus * 1e3:.2f} mW, '
                     f'highest other {top[1]} {top[2]} {top[0] * 1e3:.2f} mW')
    open(os.path.join(BUILD, f'virus_table{suffix}.txt'), 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    # units by power and toggle rate for every run
    units = [unit for unit, _ in UNITS] + ['clock tree', 'pads and top']
    lines = ['Power by unit (mW), gate-level activity:', '',
             f'{"run":<22} {"window":<7}' + ''.join(f' {unit[:13]:>13}' for unit in units)]
    for key in jobs:
        lines.append(f'{key[0]:<22} {key[1]:<7}' +
                     ''.join(f' {results[key]["units"].get(unit, 0.0) * 1e3:>13.3f}' for unit in units))
    for kind in ('rtl', 'gate'):
        rates = {}
        for key in jobs:
            from_ns, to_ns = spans[key]
            rates[key] = toggle_rates(os.path.join(run_dir(key[0]), f'{kind}_{key[1]}.saif'), from_ns, to_ns)
        groups = sorted({group for value in rates.values() for group in value})
        lines += ['', f'Toggle rate by unit, {kind.upper()} activity (toggles per bit per clk cycle):', '',
                  f'{"unit":<26} {"bits":>7}' + ''.join(f' {run[5:] + "/" + name:>22}' for run, name in jobs)]
        for group in groups:
            bits = max(rates[key].get(group, (0, 0, 0.0))[0] for key in jobs)
            lines.append(f'{group:<26} {bits:>7}' + ''.join(f' {rates[key].get(group, (0, 0, 0.0))[2]:>22.4f}'
                                                          for key in jobs))
    open(os.path.join(BUILD, f'virus_units{suffix}.txt'), 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    failed = [(label, top) for verdict, label, top in verdicts if verdict != 'PASS']
    if failed:
        sys.exit('VIRUS FAIL: ' + ', '.join(f'{top[1]} {top[2]} gives more {label} power than {virus_run}'
                                            for label, top in failed))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 2:
        sys.exit('usage: virus.py windows | activity RUN | power RUN | merges | table')
    command = sys.argv[1]
    if command == 'activity':
        activity(sys.argv[2])
    elif command == 'power':
        for name, _, _ in windows_of(sys.argv[2]):
            result = power(sys.argv[2], name)
            print(f'{sys.argv[2]} {name}: {result["total"] * 1e3:.2f} mW')
    elif command == 'windows':
        for run in bench_runs():
            print(run, json.dumps(window(run)))
    elif command == 'merges':
        merges(sys.argv[2:] or list(bench_runs()))
    elif command == 'table':
        table()
    else:
        sys.exit(f'unknown command {command}')


if __name__ == '__main__':
    main()
