#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import io
import json
import os
import shutil
import subprocess
import sys
import tarfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCH = ROOT / 'tests/cases/first_rtl_revision.patch'
REVISION_FILE = ROOT / 'runs/first_rtl_revision.txt'
RUNS_FILE = ROOT / 'tb/runs.txt'
ECO_SOURCE = ROOT / 'build/eco/src'
RUN_LIMIT_S = 900

T_FIELDS = ('cycle', 'rst_n', 'evt_valid', 'evt0_data', 'evt1_data', 'evt2_data', 'evt3_data',
            'req_valid', 'req_data', 'cpl_credit', 'evt_ready', 'req_ready', 'cpl0_valid',
            'cpl0_data', 'cpl1_valid', 'cpl1_data', 'hresetn', 'test_mode')
H_FIELDS = ('hcycle', 'hresetn', 'hsel', 'haddr', 'htrans', 'hwrite', 'hsize', 'hready', 'hwdata',
            'hrdata', 'hreadyout', 'hresp', 'rst_n', 'test_mode')
FIELDS = {'T': T_FIELDS, 'H': H_FIELDS}

# The trace gives no times, so a monitor bound into the bench prints "E <cycle> <hclk cycle>" for
# every rising edge of clk that falls in one time step with one of hclk, and "E 0 0" at the start.
# The reference model replays such a pair as one step, in which both domains sample the values from
# before it.
EDGE_MARKS = '''module fbt_edge_marks (input logic clk, input logic hclk);
  bit enabled;
  int clk_edges;
  int hclk_edges;
  realtime clk_at = -1.0;
  realtime hclk_at = -1.0;

  initial begin
    enabled = $test$plusargs("trace");
    if (enabled)
      $display("E 0 0");
  end

  always @(posedge clk) begin
    clk_edges++;
    clk_at = $realtime;
    if (enabled && hclk_at == clk_at)
      $display("E %0d %0d", clk_edges, hclk_edges);
  end

  always @(posedge hclk) begin
    hclk_edges++;
    hclk_at = $realtime;
    if (enabled && clk_at == hclk_at)
      $display("E %0d %0d", clk_edges, hclk_edges);
  end
endmodule

bind {top} fbt_edge_marks edge_marks (.clk(clk), .hclk(hclk));
'''


class CheckError(Exception):
    pass


def run_name(plusargs):
    return ','.join(word.lstrip('+') for word in plusargs.split()).replace('/', '_')


def read_design(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as problem:
        raise CheckError('%s: %s' % (path, problem))


def bench_period(design, path):
    """Period of the clk clock in ns, at which the bench runs."""
    for clock in design.get('clocks', []):
        if clock.get('port') == 'clk':
            return clock['period_ns']
    raise CheckError('%s has no clk clock' % path)


def read_runs(design, runs_file=RUNS_FILE):
    """Plusargs of every run that tb/runs.txt lists, which must be the runs of design.json."""
    try:
        lines = runs_file.read_text().splitlines()
    except OSError as problem:
        raise CheckError('%s: %s' % (runs_file, problem))
    runs = [line.split('\t')[0].strip() for line in lines if line.startswith('+')]
    if not runs:
        raise CheckError('%s lists no runs' % runs_file.relative_to(ROOT))
    listed = design['bench'].get('plusargs') or []
    if sorted(runs) != sorted(listed):
        raise CheckError('%s and design.json list different runs: %s against %s'
                         % (runs_file.relative_to(ROOT), ' '.join(runs), ' '.join(listed)))
    return runs


# TRACES
def read_trace(path):
    """T and H lines of one trace, each as a list of fields, checked for their field count."""
    lines = {'T': [], 'H': []}
    try:
        trace = open(path)
    except OSError as problem:
        raise CheckError('%s: %s' % (path, problem))
    with trace:
        for number, line in enumerate(trace, 1):
            kind = line[:2]
            if kind not in ('T ', 'H '):
                continue
            fields = line.split()
            if len(fields) != len(FIELDS[fields[0]]) + 1:
                raise CheckError('%s: line %d: %s line with %d fields, expected %d'
                                 % (path, number, fields[0], len(fields) - 1, len(FIELDS[fields[0]])))
            lines[fields[0]].append(fields[1:])
    if not lines['T'] or not lines['H']:
        raise CheckError('%s: no T or no H lines, so the run was not traced' % path)
    return lines


def compare_traces(first_path, current_path):
    """Empty list when both traces agree line for line, else one message per clock domain."""
    first = read_trace(first_path)
    current = read_trace(current_path)
    messages = []
    for kind, clock in (('T', 'clk'), ('H', 'hclk')):
        for index, (old, new) in enumerate(zip(first[kind], current[kind])):
            if old != new:
                changes = ['%s %s -> %s' % (name, a, b) for name, a, b in zip(FIELDS[kind], old, new) if a != b]
                messages.append('%s cycle %s (%s line %d): %s' % (clock, new[0], kind, index + 1,
                                                                 ', '.join(changes)))
                break
        else:
            if len(first[kind]) != len(current[kind]):
                shorter = min(len(first[kind]), len(current[kind]))
                longer = first[kind] if len(first[kind]) > shorter else current[kind]
                messages.append('%s cycle %s: first revision has %d %s lines, current %d'
                                % (clock, longer[shorter][0], len(first[kind]), kind, len(current[kind])))
    return messages


# SOURCES
def file_digest(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(str(path.name).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def prepare_current(tree):
    if tree.exists():
        shutil.rmtree(tree)
    for folder in ('rtl', 'sim', 'tb'):
        shutil.copytree(ROOT / folder, tree / folder,
                        ignore=shutil.ignore_patterns('*.txt', '*.md', '__pycache__'))


def prepare_eco(tree):
    """The ECO revision's rtl, sim and tb, copied from the patched tree that make eco-src lays out."""
    if tree.exists():
        shutil.rmtree(tree)
    for folder in ('rtl', 'sim', 'tb'):
        if not (ECO_SOURCE / folder).is_dir():
            raise CheckError('no %s in %s, run make eco-src first' % (folder, ECO_SOURCE.relative_to(ROOT)))
        shutil.copytree(ECO_SOURCE / folder, tree / folder,
                        ignore=shutil.ignore_patterns('*.txt', '*.md', '__pycache__'))


def prepare_first(tree, bench_tree):
    try:
        commit = REVISION_FILE.read_text().split()[0]
    except (OSError, IndexError) as problem:
        raise CheckError('%s: no commit (%s)' % (REVISION_FILE, problem))
    archive = subprocess.run(['git', '-C', str(ROOT), 'archive', '--format=tar', commit, 'rtl', 'sim'],
                             capture_output=True)
    if archive.returncode != 0:
        raise CheckError('git archive %s failed: %s' % (commit, archive.stderr.decode().strip()))
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(tree, filter='data')

    applied = subprocess.run(['patch', '-p1', '--forward', '--batch', '--no-backup-if-mismatch',
                              '-d', str(tree), '-i', str(PATCH)], capture_output=True, text=True)
    if applied.returncode != 0 or list(tree.rglob('*.rej')):
        raise CheckError('%s does not apply to %s:\n%s' % (PATCH.relative_to(ROOT), commit,
                                                          applied.stdout + applied.stderr))
    shutil.copytree(bench_tree / 'tb', tree / 'tb')
    return commit, applied.stdout


# BUILD AND RUN
def build_bench(tree, folder, bench_top, timescale, stdcell_model, jobs):
    marks = tree / 'fbt_edge_marks.sv'
    marks.write_text(EDGE_MARKS.replace('{top}', bench_top))
    sources = (sorted((tree / 'tb').glob('*.sv')) + sorted((tree / 'rtl').glob('*.sv'))
               + sorted((tree / 'sim').glob('*.sv')) + [marks])
    binary = folder / ('V' + bench_top)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-j', str(jobs), '--timescale', timescale, '--top-module', bench_top,
               '-Mdir', str(folder), '-o', binary.name] + [str(path) for path in sources] + [stdcell_model]
    digest = file_digest(sources + [Path(stdcell_model)], ' '.join(command[:12]))
    stamp = folder / 'sources.sha'
    if binary.exists() and stamp.exists() and stamp.read_text() == digest:
        return binary, 'unchanged'
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    log = folder / 'build.log'
    with open(log, 'w') as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not binary.exists():
        tail = log.read_text().splitlines()[-20:]
        raise CheckError('verilator build in %s failed:\n%s' % (folder, '\n'.join(tail)))
    stamp.write_text(digest)
    return binary, 'built'


def run_bench(binary, plusargs, period_ns, trace):
    command = [str(binary)] + plusargs.split() + ['+trace', '+period_ns=%s' % period_ns]
    try:
        with open(trace, 'w') as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=RUN_LIMIT_S)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return 'timeout after %d s' % RUN_LIMIT_S
    # Verilator closes with its own report lines, each starting with "- "
    lines = [line for line in Path(trace).read_text(errors='replace').splitlines()
             if line.strip() and not line.startswith('- ')]
    last = lines[-1] if lines else ''
    if status != 0:
        return 'exit %d, last line: %s' % (status, last)
    if last != 'BENCH PASS' or any(line.startswith('BENCH FAIL') for line in lines):
        return 'no BENCH PASS, last line: %s' % last
    return 'pass'


def model_check(trace, setting='base'):
    command = [sys.executable, str(ROOT / 'model/compare_trace.py'), '--mismatches', '3', '--edge-marks',
               str(trace)]
    if setting == 'eco':
        command.insert(-1, '--eco')
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=RUN_LIMIT_S)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode == 0, lines


def cell_model():
    path = os.path.join(os.environ.get('FLOW_HOME', '/nonexistent'),
                        'platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v')
    if not os.path.isfile(path):
        raise CheckError('no cell model %s (FLOW_HOME unset?)' % path)
    return path


# ECO REVISION
# Its bench runs against the reference model alone, because the first revision predates the flag rule.
def compare_eco(arguments):
    started = time.monotonic()
    setting = arguments.setting or 'eco'
    design_file = ROOT / (arguments.design or ECO_SOURCE / 'design.json')
    try:
        design = read_design(design_file)
    except CheckError as problem:
        raise CheckError('%s, run make eco-src first' % problem)
    bench = design['bench']
    runs = arguments.runs or read_runs(design, ECO_SOURCE / 'tb/runs.txt')
    period_ns = bench_period(design, design_file)
    stdcell_model = cell_model()

    build = ROOT / arguments.build
    tree = build / 'eco'
    prepare_eco(tree)
    print('compare: ECO revision from %s, %d runs, reference model in its %s setting, clk at %s ns from %s'
          % (ECO_SOURCE.relative_to(ROOT), len(runs), setting, period_ns, os.path.relpath(design_file, ROOT)))
    binary, state = build_bench(tree, build / 'obj' / 'eco', bench['top'], bench.get('timescale', '1ns/1ps'),
                                stdcell_model, arguments.jobs)
    print('compare: bench of the ECO revision %s' % state)

    traces = build / 'traces'
    traces.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {plusargs: pool.submit(run_bench, binary, plusargs, period_ns,
                                         traces / ('%s.eco.log' % run_name(plusargs)))
                   for plusargs in runs}
        verdicts = {plusargs: future.result() for plusargs, future in futures.items()}
        model_futures = {plusargs: pool.submit(model_check, traces / ('%s.eco.log' % run_name(plusargs)), setting)
                         for plusargs in runs}
        models = {plusargs: future.result() for plusargs, future in model_futures.items()}

    failed = []
    for plusargs in runs:
        name = run_name(plusargs)
        problems = []
        if verdicts[plusargs] != 'pass':
            problems.append('bench: %s' % verdicts[plusargs])
        try:
            cycles = len(read_trace(traces / ('%s.eco.log' % name))['T'])
        except CheckError as problem:
            problems.append(str(problem))
            cycles = 0
        model_passed, model_lines = models[plusargs]
        if not model_passed:
            problems.append('reference model disagrees:')
            problems += ['  ' + line for line in model_lines]
        if problems:
            failed.append(name)
            print('compare: %-22s FAIL' % name)
            for problem in problems:
                print('compare:   %s' % problem)
        else:
            print('compare: %-22s PASS, %d clk cycles equal to the model' % (name, cycles))

    elapsed = time.monotonic() - started
    if failed:
        print('compare: FAIL, %d of %d runs in %.0f s: %s' % (len(failed), len(runs), elapsed, ' '.join(failed)))
        return 1
    print('compare: PASS, %d runs in %.0f s' % (len(runs), elapsed))
    return 0


def main():
    parser = argparse.ArgumentParser(
        description='Port traces of the current RTL against the first RTL revision and the reference model.')
    parser.add_argument('--build', default='build/compare')
    parser.add_argument('--design', type=Path, metavar='FILE',
                        help='design description whose clk clock sets the bench period; by default design.json, '
                             'with --eco the ECO copy\'s design.json')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--traces', nargs=2, metavar=('FIRST', 'CURRENT'),
                        help='check two existing traces against each other and CURRENT against the model')
    parser.add_argument('--eco', action='store_true',
                        help='run the bench of the ECO revision laid out by make eco-src against the model')
    parser.add_argument('--setting', choices=('base', 'eco'),
                        help='flag rule of the reference model, by default that of the revision compared')
    parser.add_argument('--runs', nargs='+', metavar='PLUSARGS',
                        help='with --eco, these runs instead of those of its design.json')
    arguments = parser.parse_args()
    if arguments.runs and not arguments.eco:
        parser.error('--runs needs --eco')

    if arguments.design and arguments.traces:
        parser.error('--design and --traces exclude each other')

    if arguments.eco:
        if arguments.traces:
            parser.error('--traces and --eco exclude each other')
        return compare_eco(arguments)

    # Existing traces only
    if arguments.traces:
        first_trace, current_trace = arguments.traces
        messages = ['differs from the first revision at %s' % message
                    for message in compare_traces(first_trace, current_trace)]
        model_passed, model_lines = model_check(Path(current_trace).absolute(), arguments.setting or 'base')
        if not model_passed:
            messages += ['reference model disagrees:'] + ['  ' + line for line in model_lines]
        for message in messages:
            print('compare:   %s' % message)
        print('compare: %s' % ('FAIL' if messages else 'PASS, traces agree with each other and the model'))
        return 1 if messages else 0

    started = time.monotonic()
    design_file = ROOT / (arguments.design or 'design.json')
    design = read_design(design_file)
    bench = design['bench']
    runs = read_runs(design)
    period_ns = bench_period(design, design_file)
    stdcell_model = cell_model()

    # Sources of both revisions
    build = ROOT / arguments.build
    current_tree = build / 'current'
    first_tree = build / 'first'
    prepare_current(current_tree)
    commit, patch_output = prepare_first(first_tree, current_tree)
    print('compare: first RTL revision %s, rtl/ and sim/ extracted to %s' % (commit[:12], first_tree.relative_to(ROOT)))
    print('compare: applied %s, the specification changes made since that revision'
          % PATCH.relative_to(ROOT))
    for line in patch_output.strip().splitlines():
        print('compare:   %s' % line)
    print('compare: testbench %s, %d runs from tb/runs.txt, clk at %s ns from %s' % (', '.join(sorted(
        str(path.relative_to(current_tree)) for path in (current_tree / 'tb').glob('*.sv'))), len(runs),
        period_ns, os.path.relpath(design_file, ROOT)))

    # One build each, one after another, each on all jobs
    binaries = {}
    for name, tree in (('first', first_tree), ('current', current_tree)):
        binaries[name], state = build_bench(tree, build / 'obj' / name, bench['top'], bench.get('timescale', '1ns/1ps'),
                                            stdcell_model, arguments.jobs)
        print('compare: bench of the %s revision %s' % (name, state))

    # Every run on both revisions
    traces = build / 'traces'
    traces.mkdir(parents=True, exist_ok=True)
    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {}
        for plusargs in runs:
            for name in ('first', 'current'):
                trace = traces / ('%s.%s.log' % (run_name(plusargs), name))
                futures[(plusargs, name)] = pool.submit(run_bench, binaries[name], plusargs, period_ns, trace)
        for key, future in futures.items():
            verdicts[key] = future.result()

        model_futures = {plusargs: pool.submit(model_check, traces / ('%s.current.log' % run_name(plusargs)),
                                               arguments.setting or 'base')
                         for plusargs in runs}
        models = {plusargs: future.result() for plusargs, future in model_futures.items()}

    # Verdicts
    failed = []
    for plusargs in runs:
        name = run_name(plusargs)
        first_trace = traces / ('%s.first.log' % name)
        current_trace = traces / ('%s.current.log' % name)
        problems = []
        for revision in ('first', 'current'):
            if verdicts[(plusargs, revision)] != 'pass':
                problems.append('bench on the %s revision: %s' % (revision, verdicts[(plusargs, revision)]))
        try:
            messages = compare_traces(first_trace, current_trace)
            cycles = len(read_trace(current_trace)['T'])
        except CheckError as problem:
            messages = [str(problem)]
            cycles = 0
        problems += ['differs from the first revision at %s' % message for message in messages]
        model_passed, model_lines = models[plusargs]
        if not model_passed:
            problems.append('reference model disagrees:')
            problems += ['  ' + line for line in model_lines]
        if problems:
            failed.append(name)
            print('compare: %-22s FAIL' % name)
            for problem in problems:
                print('compare:   %s' % problem)
        else:
            print('compare: %-22s PASS, %d clk cycles equal to the first revision and the model' % (name, cycles))

    elapsed = time.monotonic() - started
    if failed:
        print('compare: FAIL, %d of %d runs in %.0f s: %s' % (len(failed), len(runs), elapsed, ' '.join(failed)))
        return 1
    print('compare: PASS, %d runs in %.0f s' % (len(runs), elapsed))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except CheckError as problem:
        print('compare: FAIL, %s' % problem)
        sys.exit(1)
