#!/usr/bin/env python3
import argparse
import re

SLEW_LIMIT = 0.6408
LOAD_LIMIT = 0.4
NUMBER = r'-?[0-9.]+(?:e-?[0-9]+)?'


def read(path):
    with open(path) as file:
        return file.read()


def templates(text):
    found = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        variables = re.findall(r'variable_\d\s*:\s*(\w+)\s*;', match.group(2))
        indices = [[float(value) for value in index.split(',')]
                   for index in re.findall(r'index_\d\s*\(\s*"([^"]+)"\s*\)', match.group(2))]
        found[match.group(1)] = (variables, indices)
    return found


def tables(text, kinds):
    """Each table of the given kinds as (pin, kind, template, rows), for a model written by the timer."""
    pin = None
    pattern = r'pin\("([^"]+)"\)|(%s)\((\w+)\) \{\s*values\((.*?)\);' % '|'.join(kinds)
    for match in re.finditer(pattern, text, re.S):
        if match.group(1):
            pin = match.group(1)
            continue
        rows = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]+)"', match.group(4))]
        yield pin, match.group(2), match.group(3), rows


def limit_of(variable):
    return LOAD_LIMIT if 'capacitance' in variable else SLEW_LIMIT


def line_error(points, values, limit):
    """A quarter of the largest departure of a point from the line through its neighbours, the error of linear
    interpolation over one step where the curve is close to a parabola."""
    worst = 0.0
    for index in range(1, len(points) - 1):
        if points[index + 1] > limit:
            break
        left, middle, right = points[index - 1:index + 2]
        line = values[index - 1] + (values[index + 1] - values[index - 1]) * (middle - left) / (right - left)
        worst = max(worst, abs(values[index] - line) / 4)
    return worst


def interpolation(text):
    shapes = templates(text)
    worst = {}
    for pin, kind, template, rows in tables(text, ['cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint']):
        if template not in shapes:
            continue
        variables, indices = shapes[template]
        if len(indices) == 1:
            error = line_error(indices[0], rows[0], limit_of(variables[0]))
        else:
            inside = [i for i, value in enumerate(indices[0]) if value <= limit_of(variables[0])] or [0]
            columns = [j for j, value in enumerate(indices[1]) if value <= limit_of(variables[1])] or [0]
            error = max(line_error(indices[1], rows[i], limit_of(variables[1])) for i in inside)
            error += max(line_error(indices[0], [row[j] for row in rows], limit_of(variables[0])) for j in columns)
        group = 'delay' if kind.startswith('cell') else 'check'
        if error > worst.get(group, (0.0, ''))[0]:
            worst[group] = (error, pin)
    return worst


def slew_slope(text, variable):
    """The largest change of a model's delay or check per ns of the named slew, below the slew limit."""
    shapes = templates(text)
    worst = (0.0, '')
    for pin, kind, template, rows in tables(text, ['cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint']):
        if template not in shapes or variable not in shapes[template][0] or len(shapes[template][1]) < 2:
            continue
        variables, indices = shapes[template]
        axis = variables.index(variable)
        for i in range(len(indices[0])):
            for j in range(len(indices[1])):
                step = (i, j)[axis]
                if step + 1 >= len(indices[axis]) or indices[axis][step + 1] > SLEW_LIMIT:
                    continue
                nearby = (i, j)[1 - axis]
                if indices[1 - axis][nearby] > limit_of(variables[1 - axis]):
                    continue
                after = rows[i + (axis == 0)][j + (axis == 1)]
                slope = abs(after - rows[i][j]) / (indices[axis][step + 1] - indices[axis][step])
                if slope > worst[0]:
                    worst = (slope, pin)
    return worst


def pin_capacitance(text, names):
    found = {}
    pattern = r'pin\("([^"]+)"\) \{\s*direction : input;\s*(?:clock : true;\s*)?capacitance : ([0-9.]+);'
    for pin, capacitance in re.findall(pattern, text):
        found[pin] = float(capacitance)
    return {name: found[name] for name in names if name in found} if names else found


def cell_slopes(text, cell):
    """Delay and output slew of a kit cell per pF of load, over its first load steps at its second input slew."""
    body = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{(.*?)\n  \}' % cell, text, re.S)
    if not body:
        raise SystemExit('no cell %s in the kit Liberty' % cell)
    slopes = {}
    for kind, name in (('cell', 'cell_(?:rise|fall)'), ('transition', '(?:rise|fall)_transition')):
        values = []
        pattern = name + r'\s*\(\s*"?\w+"?\s*\)\s*\{\s*index_1\s*\("[^"]+"\);\s*index_2\s*\("([^"]+)"\);' \
            r'\s*values\s*\((.*?)\);'
        for match in re.finditer(pattern, body.group(1), re.S):
            loads = [float(value) for value in match.group(1).split(',')]
            row = [float(value) for value in re.findall(r'"([^"]+)"', match.group(2))[1].split(',')]
            values.append((row[2] - row[0]) / (loads[2] - loads[0]))
        if not values:
            raise SystemExit('no %s tables of %s' % (kind, cell))
        slopes[kind] = max(values)
    return slopes


def drivers(netlist, block, pins):
    """Cells of the top's netlist that drive a net into one of the block's instances, by cell name."""
    text = read(netlist)
    nets = set()
    for body in re.findall(r'\n\s*%s\s+\S+\s*\((.*?)\);' % block, text, re.S):
        for pin, net in re.findall(r'\.([A-Za-z_0-9]+)\(([^()]*)\)', body):
            if pin in pins:
                nets.update(name.strip(' {}\n') for name in net.split(','))
    cells = set()
    for cell, body in re.findall(r'\n\s*(sg13g2_\w+)\s+\S+\s*\((.*?)\);', text, re.S):
        for pin, net in re.findall(r'\.([A-Z_0-9]+)\(([^()]*)\)', body):
            if pin in ('X', 'Y', 'Q', 'Q_N') and net.strip() in nets:
                cells.add(cell)
    if not cells:
        raise SystemExit('no driver of %s pins in %s' % (block, netlist))
    return sorted(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', required=True)
    parser.add_argument('--slice-lib', required=True)
    parser.add_argument('--top-lib', required=True)
    parser.add_argument('--kit-lib', required=True)
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--port-driver', default='sg13g2_buf_4')
    arguments = parser.parse_args()
    kit = read(arguments.kit_lib)
    slice_text = read(arguments.slice_lib)
    top_text = read(arguments.top_lib)
    corner = arguments.corner

    # slice pins in the top
    inputs = pin_capacitance(slice_text, None)
    data = {name: value for name, value in inputs.items() if name != 'clk'}
    widest = max(data, key=data.get)
    bare = {re.sub(r'\[\d+\]$', '', name) for name in data}
    cells = drivers(arguments.top_netlist, 'merge_slice', bare)
    slopes = {cell: cell_slopes(kit, cell) for cell in cells}
    load = max(slope['cell'] for slope in slopes.values())
    transition = max(slope['transition'] for slope in slopes.values())
    check_slope = slew_slope(slice_text, 'constrained_pin_transition')
    clock_driver = cell_slopes(kit, 'sg13g2_buf_4')
    clock_slope = max(slew_slope(slice_text, 'related_pin_transition'), slew_slope(slice_text, 'input_net_transition'))
    error = interpolation(slice_text)
    print('%s slices interpolation %.4f ns (delay %.4f at %s, check %.4f at %s)' % (
        corner, max(value[0] for value in error.values()), error['delay'][0], error['delay'][1],
        error['check'][0], error['check'][1]))
    print('%s slices pin load %.4f ns (%.4f pF at %s, %.2f ns/pF, drivers %s)' % (
        corner, data[widest] * load, data[widest], widest, load, ' '.join(cells)))
    print('%s slices input slew %.4f ns (%.3f ns/ns of check, %.2f ns/pF of slew)' % (
        corner, check_slope[0] * transition * data[widest], check_slope[0], transition))
    print('%s slices clock pin %.4f ns (%.4f pF, %.2f ns/pF, %.3f ns/ns of clock slew, %.2f ns/pF of slew)' % (
        corner, inputs['clk'] * (clock_driver['cell'] + clock_slope[0] * clock_driver['transition']), inputs['clk'],
        clock_driver['cell'], clock_slope[0], clock_driver['transition']))

    # ports of the top's model, driven by the constraints' driving cell; scan_en and scan_mode are held in both
    # modes, so no path starts at them
    ports = pin_capacitance(top_text, None)
    driver = cell_slopes(kit, arguments.port_driver)
    check_slope = slew_slope(top_text, 'constrained_pin_transition')
    clock_slope = max(slew_slope(top_text, 'related_pin_transition'), slew_slope(top_text, 'input_net_transition'))
    error = interpolation(top_text)
    print('%s top interpolation %.4f ns (delay %.4f at %s, check %.4f at %s)' % (
        corner, max(value[0] for value in error.values()), error['delay'][0], error['delay'][1],
        error['check'][0], error['check'][1]))
    for kind, names in (('scan', [name for name in ports if name.startswith('scan_in')]),
                        ('input', [name for name in ports if not name.startswith('scan_in')
                                   and name not in ('clk', 'jtag_tck', 'scan_en', 'scan_mode')])):
        widest = max(names, key=ports.get)
        print('%s top %s input load %.4f ns and slew %.4f ns (%.4f pF at %s, %.2f ns/pF, %.3f ns/ns, %.2f ns/pF)' % (
            corner, kind, ports[widest] * driver['cell'], ports[widest] * driver['transition'] * check_slope[0],
            ports[widest], widest, driver['cell'], check_slope[0], driver['transition']))
    clock = max(ports['clk'], ports['jtag_tck'])
    print('%s top clock pin %.4f ns (%.4f pF, %.2f ns/pF, %.3f ns/ns of clock slew, %.2f ns/pF of slew)' % (
        corner, clock * (driver['cell'] + clock_slope[0] * driver['transition']), clock, driver['cell'],
        clock_slope[0], driver['transition']))


if __name__ == '__main__':
    main()
