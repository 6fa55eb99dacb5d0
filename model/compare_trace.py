#!/usr/bin/env python3
import argparse
import sys
import time

from fbt_ref import Slice

CLK_INPUTS = ('rst_n', 'evt_valid', 'evt0_data', 'evt1_data', 'evt2_data', 'evt3_data',
              'req_valid', 'req_data', 'cpl_credit')
CLK_OUTPUTS = ('evt_ready', 'req_ready', 'cpl0_valid', 'cpl0_data', 'cpl1_valid', 'cpl1_data')
HCLK_INPUTS = ('hresetn', 'hsel', 'haddr', 'htrans', 'hwrite', 'hsize', 'hready', 'hwdata')
HCLK_OUTPUTS = ('hrdata', 'hreadyout', 'hresp')


def number(text, base):
    try:
        return int(text, base)
    except ValueError:
        return text                  # unknown bits stay as printed and never match


def parse_clk(fields):
    if len(fields) not in (17, 19):
        raise ValueError('T line with %d fields' % len(fields))
    values = [number(fields[1], 10), number(fields[2], 2), number(fields[3], 16)]
    values += [number(text, 16) for text in fields[4:8]]
    values += [number(fields[8], 2), number(fields[9], 16), number(fields[10], 2)]
    values += [number(fields[11], 16), number(fields[12], 2), number(fields[13], 2),
               number(fields[14], 16), number(fields[15], 2), number(fields[16], 16)]
    cycle = values[0]
    inputs = dict(zip(CLK_INPUTS, values[1:10]))
    outputs = dict(zip(CLK_OUTPUTS, values[10:]))
    resets = {'rst_n': values[1]}
    if len(fields) == 19:
        resets['hresetn'] = number(fields[17], 2)
        resets['test_mode'] = number(fields[18], 2)
    return cycle, inputs, outputs, resets


def parse_hclk(fields):
    if len(fields) not in (13, 15):
        raise ValueError('H line with %d fields' % len(fields))
    bases = (10, 2, 2, 16, 16, 2, 16, 2, 16, 16, 2, 2, 2, 2)
    values = [number(text, base) for text, base in zip(fields[1:], bases)]
    cycle = values[0]
    inputs = dict(zip(HCLK_INPUTS, values[1:9]))
    outputs = dict(zip(HCLK_OUTPUTS, values[9:12]))
    resets = {'hresetn': values[1]}
    if len(fields) == 15:
        resets['rst_n'] = values[12]
        resets['test_mode'] = values[13]
    return cycle, inputs, outputs, resets


def known(inputs, number_of_line):
    for name, value in inputs.items():
        if isinstance(value, str):
            raise ValueError('line %d: input %s is %s' % (number_of_line, name, value))
    return inputs


def clk_ports(inputs):
    credit = inputs['cpl_credit']
    valid = inputs['evt_valid']
    return {
        'rst_n': inputs['rst_n'],
        'evt_valid': [(valid >> lane) & 1 for lane in range(4)],
        'evt_data': [inputs['evt%d_data' % lane] for lane in range(4)],
        'req_valid': inputs['req_valid'],
        'req_data': inputs['req_data'],
        'cpl0_credit': credit & 1,
        'cpl1_credit': (credit >> 1) & 1,
    }


def clk_outputs(ports):
    ready = 0
    for lane in range(4):
        ready |= ports['evt_ready'][lane] << lane
    return {
        'evt_ready': ready,
        'req_ready': ports['req_ready'],
        'cpl0_valid': ports['cpl0_valid'],
        'cpl0_data': ports['cpl0_data'],
        'cpl1_valid': ports['cpl1_valid'],
        'cpl1_data': ports['cpl1_data'],
    }


def show(value, width):
    if isinstance(value, str):
        return value
    return '%0*x' % (width, value)


WIDTHS = {'evt_ready': 1, 'req_ready': 1, 'cpl0_valid': 1, 'cpl0_data': 8, 'cpl1_valid': 1,
          'cpl1_data': 8, 'hrdata': 8, 'hreadyout': 1, 'hresp': 1}


def parse_edges(fields):
    if len(fields) != 3:
        raise ValueError('E line with %d fields' % len(fields))
    return int(fields[1], 10), int(fields[2], 10)


def compare_file(path, report_limit, need_marks, eco=False):
    with open(path) as trace:
        text = trace.readlines()

    # Edges of both clocks in one time step, as marked by E lines
    shared = {'clk': {}, 'hclk': {}}
    marked = False
    for number_of_line, line in enumerate(text, 1):
        if line.startswith('E '):
            try:
                cycle, hclk_cycle = parse_edges(line.split())
            except ValueError as problem:
                raise ValueError('line %d: %s' % (number_of_line, problem))
            shared['clk'][cycle] = hclk_cycle
            shared['hclk'][hclk_cycle] = cycle
            marked = True

    model = Slice(eco)
    inputs_of = {'clk': None, 'hclk': None}
    line_of = {'clk': 0, 'hclk': 0}
    last_cycle = {'clk': None, 'hclk': None}
    ahead = {}                       # domain: (cycle, outputs) of an edge stepped with the other clock
    passed = 0
    failed = 0
    reported = 0
    lines = 0

    # A reset can change between edges of the other clock. It is taken from the latest line of
    # either kind that prints it, because each line gives each reset as its own clock samples it at
    # its first edge after the line's edge.
    resets = {'rst_n': 0, 'hresetn': 0, 'test_mode': 0}
    short_lines = False

    def ports_of(domain):
        inputs = known(inputs_of[domain], line_of[domain])
        if domain == 'clk':
            ports = clk_ports(inputs)
            ports['rst_n'] = resets['rst_n']
        else:
            ports = dict(inputs)
            ports['hresetn'] = resets['hresetn']
        ports['test_mode'] = resets['test_mode']
        return ports

    for number_of_line, line in enumerate(text, 1):
        if line.startswith('T '):
            domain, other = 'clk', 'hclk'
            cycle, inputs, outputs, printed = parse_clk(line.split())
        elif line.startswith('H '):
            domain, other = 'hclk', 'clk'
            cycle, inputs, outputs, printed = parse_hclk(line.split())
        else:
            continue
        partner = shared[domain].get(cycle)

        # outputs after this edge
        # Both lines of one time step are printed at the same time, so no other T or H line can come
        # between them.
        if other in ahead:
            raise ValueError('line %d: %s cycle %d comes before the %s line of cycle %d, which an E line '
                             'puts in one time step with the last %s line'
                             % (number_of_line, domain, cycle, other, ahead[other][0], domain))
        if domain in ahead:
            stepped_cycle, expected = ahead.pop(domain)
            if stepped_cycle != cycle:
                raise ValueError('line %d: %s cycle %d, where an E line gives cycle %d'
                                 % (number_of_line, domain, cycle, stepped_cycle))
        elif inputs_of[domain] is None:
            expected = model.clk_outputs() if domain == 'clk' else model.hclk_outputs()
        elif partner is None or inputs_of[other] is None:
            if domain == 'clk':
                expected = model.step_clk(ports_of('clk'))
            else:
                expected = model.step_hclk(ports_of('hclk'))
        elif last_cycle[other] == partner - 1:
            clk_expected, hclk_expected = model.step_both(ports_of('clk'), ports_of('hclk'))
            expected = clk_expected if domain == 'clk' else hclk_expected
            ahead[other] = (partner, hclk_expected if domain == 'clk' else clk_expected)
        else:
            raise ValueError('line %d: %s cycle %d shares its time step with %s cycle %d, but the last '
                             '%s line is cycle %d' % (number_of_line, domain, cycle, other, partner,
                                                      other, last_cycle[other]))
        if domain == 'clk':
            expected = clk_outputs(expected)
        inputs_of[domain] = inputs
        line_of[domain] = number_of_line
        last_cycle[domain] = cycle
        resets.update(printed)
        short_lines = short_lines or len(printed) == 1
        lines += 1

        wrong = [name for name in outputs if outputs[name] != expected[name]]
        if not wrong:
            passed += 1
            continue
        failed += 1
        if reported < report_limit:
            reported += 1
            detail = ', '.join('%s trace %s model %s' % (name, show(outputs[name], WIDTHS[name]),
                                                         show(expected[name], WIDTHS[name]))
                               for name in wrong)
            print('%s: line %d, %s cycle %d: %s' % (path, number_of_line, domain, cycle, detail))

    if ahead:
        domain, (cycle, _) = ahead.popitem()
        print('%s: no %s line for cycle %d, which an E line puts in one time step with the other clock'
              % (path, domain, cycle))
        failed += 1
    if short_lines:
        print('%s: lines without the resets and test_mode of the other clock, so a reset that '
              'changed between edges of the other clock may be applied one edge late' % path)
    if last_cycle['clk'] is not None and last_cycle['hclk'] is not None and not marked:
        if need_marks:
            print('%s: no E lines, so edges of clk and hclk in one time step cannot be placed' % path)
            failed += 1
        else:
            print('%s: no E lines, so edges of clk and hclk in one time step are replayed in the '
                  'order of their lines' % path)
    if lines == 0:
        print('%s: no trace lines' % path)
        failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description='Compare port traces of fbt_slice with the reference model.')
    parser.add_argument('traces', nargs='+')
    parser.add_argument('--mismatches', type=int, default=10,
                        help='mismatching edges printed per trace')
    parser.add_argument('--edge-marks', action='store_true',
                        help='fail a trace with both clocks that has no E lines')
    parser.add_argument('--eco', action='store_true',
                        help='apply the drained-flag rule of the ECO revision')
    arguments = parser.parse_args()

    status = 0
    for path in arguments.traces:
        begin = time.monotonic()
        try:
            passed, failed = compare_file(path, arguments.mismatches, arguments.edge_marks, arguments.eco)
        except (OSError, ValueError, KeyError) as problem:
            print('%s: %s' % (path, problem))
            passed, failed = 0, 1
        print('%s: %d passed, %d failed (%.1f s)' % (path, passed, failed, time.monotonic() - begin))
        if failed:
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
