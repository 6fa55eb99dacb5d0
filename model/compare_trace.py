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


def compare_file(path, report_limit):
    model = Slice()
    clk_inputs = None
    hclk_inputs = None
    passed = 0
    failed = 0
    reported = 0
    lines = 0

    # A reset can change between edges of the other clock. It is taken from the latest line of
    # either kind that prints it, because every line is printed after the inputs of its edge changed.
    resets = {'rst_n': 0, 'hresetn': 0, 'test_mode': 0}
    short_lines = False

    with open(path) as trace:
        for number_of_line, line in enumerate(trace, 1):
            if line.startswith('T '):
                cycle, inputs, outputs, printed = parse_clk(line.split())
                if clk_inputs is None:
                    expected = clk_outputs(model.clk_outputs())
                else:
                    ports = clk_ports(known(clk_inputs, number_of_line - 1))
                    ports['rst_n'] = resets['rst_n']
                    ports['test_mode'] = resets['test_mode']
                    expected = clk_outputs(model.step_clk(ports))
                clk_inputs = inputs
                domain = 'clk'
            elif line.startswith('H '):
                cycle, inputs, outputs, printed = parse_hclk(line.split())
                if hclk_inputs is None:
                    expected = model.hclk_outputs()
                else:
                    ports = dict(known(hclk_inputs, number_of_line - 1))
                    ports['hresetn'] = resets['hresetn']
                    ports['test_mode'] = resets['test_mode']
                    expected = model.step_hclk(ports)
                hclk_inputs = inputs
                domain = 'hclk'
            else:
                continue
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

    if short_lines:
        print('%s: lines without the resets and test_mode of the other clock, so a reset that '
              'changed between edges of the other clock may be applied one edge late' % path)
    if lines == 0:
        print('%s: no trace lines' % path)
        failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description='Compare port traces of fbt_slice with the reference model.')
    parser.add_argument('traces', nargs='+')
    parser.add_argument('--mismatches', type=int, default=10,
                        help='mismatching edges printed per trace')
    arguments = parser.parse_args()

    status = 0
    for path in arguments.traces:
        begin = time.monotonic()
        try:
            passed, failed = compare_file(path, arguments.mismatches)
        except (OSError, ValueError, KeyError) as problem:
            print('%s: %s' % (path, problem))
            passed, failed = 0, 1
        print('%s: %d passed, %d failed (%.1f s)' % (path, passed, failed, time.monotonic() - begin))
        if failed:
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
