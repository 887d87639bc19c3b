#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
EARLY_TYPES = ('min_clock_tree_path',)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    with open(path) as file:
        text = file.read()
    stream = [token for token in TOKEN.findall(text)
              if not token[0].isspace() and not token.startswith('/*') and not token.startswith('\\')]
    root = Group('file', [])
    stack = [root]
    index = 0

    def fail(message):
        raise SystemExit('%s: %s near token %d (%s)' % (path, message, index, ' '.join(stream[index:index + 6])))

    while index < len(stream):
        token = stream[index]
        if token == '}':
            if len(stack) == 1:
                fail('unbalanced brace')
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            fail('unexpected end')
        if stream[index + 1] == ':':
            end = index + 2
            while end < len(stream) and stream[end] not in (';', '}'):
                end += 1
            stack[-1].attributes[token] = ' '.join(value.strip('"') for value in stream[index + 2:end])
            index = end + 1 if end < len(stream) and stream[end] == ';' else end
        elif stream[index + 1] == '(':
            end = index + 2
            while end < len(stream) and stream[end] != ')':
                end += 1
            if end >= len(stream):
                fail('unclosed parenthesis')
            arguments = [value.strip('"') for value in stream[index + 2:end] if value != ',']
            end += 1
            if end < len(stream) and stream[end] == '{':
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attributes[token] = arguments
                index = end + 1 if end < len(stream) and stream[end] == ';' else end
        else:
            fail('unparsed statement')
    if len(stack) != 1:
        raise SystemExit('%s: %d groups left open' % (path, len(stack) - 1))
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(',') if value.strip()]


def pins(group):
    for child in group.groups:
        if child.kind == 'pin':
            yield child
        else:
            yield from pins(child)


def arcs(path):
    """Every timing arc of the one cell of a model, as {(pin, related pin, type, early): {table: (axes, values)}}."""
    library = parse(path).find('library')
    if len(library) != 1:
        raise SystemExit('%s holds %d libraries' % (path, len(library)))
    library = library[0]
    templates = {}
    for template in library.find('lu_table_template'):
        variables = [template.attributes.get('variable_%d' % number) for number in (1, 2, 3)]
        indices = [numbers(template.attributes.get('index_%d' % number, [])) for number in (1, 2, 3)]
        templates[template.arguments[0]] = [(variable, index) for variable, index in zip(variables, indices)
                                            if variable]
    cells = library.find('cell')
    if len(cells) != 1:
        raise SystemExit('%s holds %d cells' % (path, len(cells)))
    found = {}
    for pin in pins(cells[0]):
        for timing in pin.find('timing'):
            # the early arcs stand in groups with a condition, the late ones without
            timing_type = timing.attributes.get('timing_type', '')
            if timing_type.endswith('clock_tree_path'):
                timing_type += ' ' + timing.attributes.get('timing_sense', '')
            key = (pin.arguments[0], timing.attributes.get('related_pin', ''), timing_type,
                   'sdf_cond' in timing.attributes or timing_type.startswith(EARLY_TYPES))
            if key in found:
                raise SystemExit('%s: two arcs %s' % (path, ' '.join(map(str, key))))
            tables = {}
            for table in timing.groups:
                name = table.arguments[0] if table.arguments else 'scalar'
                if name != 'scalar' and name not in templates:
                    raise SystemExit('%s: no template %s at %s' % (path, name, key[0]))
                axes = list(templates.get(name, []))
                for number in range(len(axes)):
                    if 'index_%d' % (number + 1) in table.attributes:
                        axes[number] = (axes[number][0], numbers(table.attributes['index_%d' % (number + 1)]))
                rows = [numbers([row]) for row in table.attributes.get('values', [])]
                if not rows:
                    raise SystemExit('%s: no values in %s of %s' % (path, table.kind, key[0]))
                tables[table.kind] = (axes, rows)
            found[key] = tables
    if not found:
        raise SystemExit('%s holds no timing arc' % path)
    return found


def on_axis(index, value):
    matches = [position for position, step in enumerate(index) if abs(step - value) < 1e-7]
    return matches[0] if matches else None


def value_at(axes, rows, point):
    """The table's value at index points, or None where a point lies off its axis."""
    positions = [on_axis(index, point.get(variable, float('nan'))) for variable, index in axes]
    if None in positions:
        return None
    if len(positions) == 2:
        return rows[positions[0]][positions[1]]
    return rows[0][positions[0]] if positions else rows[0][0]


def derate(arguments):
    view = arcs(arguments.view)
    point = {}
    session = {}
    with open(arguments.session) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '#':
                point[fields[1]] = float(fields[2])
                continue
            if len(fields) != 6:
                raise SystemExit('%s: unparsed line %s' % (arguments.session, line.strip()))
            kind, pin, edge, load, derated, underated = fields
            session.setdefault((kind, pin, edge), {})[load if load == '-' else float(load)] = (
                float(derated), float(underated))
    for name in ('clock_slew', 'data_slew'):
        if name not in point:
            raise SystemExit('%s gives no %s' % (arguments.session, name))
    slews = {'input_net_transition': point['clock_slew'], 'related_pin_transition': point['clock_slew'],
             'constrained_pin_transition': point['data_slew']}

    # each value of the view against both timings of the slice at the same point
    tables = {'rising_edge': ('cell_rise', 'cell_fall'), 'setup_rising': ('rise_constraint', 'fall_constraint'),
              'hold_rising': ('rise_constraint', 'fall_constraint')}
    compared = {}
    problems = []
    paired = set()
    for (pin, related, timing_type, early), view_tables in sorted(view.items()):
        if timing_type not in tables:
            continue
        if pin in arguments.apart:
            for table, edge in zip(tables[timing_type], ('rise', 'fall')):
                kind = timing_type.split('_')[0]
                if table in view_tables and (kind, pin, edge) in session and '-' in session[(kind, pin, edge)]:
                    figures = session[(kind, pin, edge)]['-']
                    print('%s slices derate on view arcs: %s %s %s apart, view %.4f ns, derated %.4f ns, '
                          'underated %.4f ns' % (arguments.corner, pin, kind, edge,
                                                 value_at(*view_tables[table], slews), *figures))
            continue
        if related != 'clk':
            problems.append('%s %s arc against %s, not clk' % (pin, timing_type, related))
            continue
        kind = ('early' if early else 'late') if timing_type == 'rising_edge' else timing_type.split('_')[0]
        for table, edge in zip(tables[timing_type], ('rise', 'fall')):
            if table not in view_tables:
                problems.append('%s %s has no %s' % (pin, timing_type, table))
                continue
            if (kind, pin, edge) not in session:
                problems.append('%s %s %s of the view has no figure in the session' % (kind, pin, edge))
                continue
            paired.add((kind, pin, edge))

            # the first load of the session that lies on the table's load axis, so that nothing is interpolated
            axes, rows = view_tables[table]
            loads = session[(kind, pin, edge)]
            point = dict(slews)
            value = None
            for load in sorted(loads, key=str):
                if load != '-':
                    point['total_output_net_capacitance'] = load
                value = value_at(axes, rows, point)
                if value is not None:
                    break
            if value is None:
                problems.append('%s %s %s: no point of the session on the axes %s' % (
                    kind, pin, edge, ' '.join('%s(%s)' % (variable, ','.join('%g' % step for step in index))
                                              for variable, index in axes)))
                continue
            derated, underated = loads[load]
            compared.setdefault(kind, []).append((pin, edge, value, derated, underated))
    for key in sorted(key for key in set(session) - paired if key[1] not in arguments.apart):
        problems.append('%s %s %s of the session has no arc in the view' % key)

    # clock-to-output arcs are derated once, in the timing that reads the view; checks are not derated there
    expected = {'late': 'underated', 'early': 'underated', 'setup': 'derated', 'hold': 'derated'}
    tolerance = arguments.tolerance
    for group, kinds in (('clock-to-output', ('late', 'early')), ('check', ('setup', 'hold'))):
        rows = [row + (kind,) for kind in kinds for row in compared.get(kind, [])]
        if not rows:
            problems.append('no %s arcs compared' % group)
            continue
        counts = {'derated': 0, 'underated': 0, 'neither': 0, 'both': 0}
        worst = {'derated': (0.0, ''), 'underated': (0.0, '')}
        gap = min(abs(row[3] - row[4]) for row in rows)
        for pin, edge, value, derated, underated, kind in rows:
            distance = {'derated': abs(value - derated), 'underated': abs(value - underated)}
            near = [timing for timing in distance if distance[timing] <= tolerance]
            verdict = near[0] if len(near) == 1 else 'both' if near else 'neither'
            counts[verdict] += 1
            for timing in distance:
                if distance[timing] > worst[timing][0] and verdict == timing:
                    worst[timing] = (distance[timing], '%s %s %s' % (pin, kind, edge))
            if verdict != expected[kind]:
                problems.append('%s %s %s: view %.4f ns, derated %.4f ns, underated %.4f ns' % (
                    kind, pin, edge, value, derated, underated))
        timing = expected[kinds[0]]
        other = 'derated' if timing == 'underated' else 'underated'
        pins = len({row[0] for row in rows})
        print('%s slices derate on view arcs: %d %s values of %d pins match the slice\'s %s timing within %.4f ns '
              '(worst %s), %d its %s timing, %d neither, %d both; tolerance %.4f ns, the two timings %.4f ns apart '
              'or more' % (arguments.corner, counts[timing], group, pins, timing, worst[timing][0],
                           worst[timing][1] or 'none', counts[other], other, counts['neither'], counts['both'],
                           tolerance, gap))
    for problem in problems[:20]:
        print('FAIL %s %s' % (arguments.corner, problem))
    if len(problems) > 20:
        print('FAIL %s and %d more' % (arguments.corner, len(problems) - 20))
    return 1 if problems else 0


def modes(arguments):
    merged = arcs(arguments.merged)
    singles = {mode: arcs(path) for mode, path in (('func', arguments.func), ('shift', arguments.shift))}
    problems = []
    worst = {mode: (0.0, 'none') for mode in singles}
    fastest = (0.0, 'none')
    apart = {mode: (0.0, 'none') for mode in singles}
    paired = {mode: 0 for mode in singles}

    # each arc of a mode's view against the same arc of the merged view, which the check reads in that mode
    for mode, single in singles.items():
        for key, tables in sorted(single.items()):
            pin, related, timing_type, early = key
            name = '%s %s%s' % (pin, timing_type, ' early' if early else '')
            if key not in merged:
                problems.append('%s of the %s view has no arc in the merged view' % (name, mode))
                continue
            paired[mode] += 1
            for table, (axes, rows) in tables.items():
                if table not in merged[key]:
                    problems.append('%s: %s of the %s view is missing in the merged view' % (name, table, mode))
                    continue
                merged_axes, merged_rows = merged[key][table]
                if merged_axes != axes or [len(row) for row in merged_rows] != [len(row) for row in rows]:
                    problems.append('%s: %s has other indices in the %s view' % (name, table, mode))
                    continue
                for row, merged_row in zip(rows, merged_rows):
                    for value, merged_value in zip(row, merged_row):
                        # both views are written to five decimals
                        difference = round(merged_value - value, 5)
                        largest = apart if pin in arguments.apart else worst
                        if abs(difference) > abs(largest[mode][0]):
                            largest[mode] = (difference, '%s %s' % (name, table))
                        if pin not in arguments.apart and difference < fastest[0]:
                            fastest = (difference, '%s %s in %s' % (name, table, mode))
            if set(merged[key]) - set(tables):
                problems.append('%s: the merged view has tables that the %s view lacks' % (name, mode))
    # the merged view of this writer must hold the arcs of the view that was handed off; this writer writes no
    # pulse width or period checks, and times a lockup latch's setup from the other clock edge
    def arc_names(view):
        return {(pin, related, re.sub(r'_(rising|falling)$', '', timing_type))
                for pin, related, timing_type, early in view if not early}
    release = arc_names(arcs(arguments.release))
    written = arc_names(merged)
    for pin, related, timing_type in sorted(release ^ written):
        if timing_type not in ('min_pulse_width', 'minimum_period'):
            view = 'the handed-off' if (pin, related, timing_type) in release else 'this merged'
            problems.append('%s %s against %s is in %s view alone' % (pin, timing_type, related, view))
    added = sorted(set(merged) - set(singles['func']) - set(singles['shift']))
    added_pins = sorted({key[0] for key in added})
    largest = max(worst.values(), key=lambda item: abs(item[0]))
    print('%s %s views: %d late arcs in the merged view, %d in the handed-off one' % (
        arguments.corner, arguments.level, len(written), len(release)))
    print('%s %s other mode: %d func and %d shift arcs paired, largest difference %+.5f ns (%s), allowed %.4f ns, '
          'most negative %+.5f ns (%s); %d arcs added at %s; %s apart, %+.5f ns in func (%s) and %+.5f ns in shift '
          '(%s)' % (arguments.corner, arguments.level, paired['func'], paired['shift'], largest[0], largest[1],
                    arguments.allowance, fastest[0], fastest[1], len(added), ' '.join(added_pins) or 'no pin',
                    ' '.join(arguments.apart) or 'no pin', apart['func'][0], apart['func'][1], apart['shift'][0],
                    apart['shift'][1]))
    if abs(largest[0]) > arguments.allowance:
        problems.append('largest difference %+.4f ns at %s is over the allowance of %.4f ns' % (
            largest[0], largest[1], arguments.allowance))
    if not paired['func'] or not paired['shift']:
        problems.append('no arc paired in a mode')
    for problem in problems[:20]:
        print('FAIL %s %s %s' % (arguments.corner, arguments.level, problem))
    if len(problems) > 20:
        print('FAIL %s %s and %d more' % (arguments.corner, arguments.level, len(problems) - 20))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('derate')
    command.add_argument('--corner', required=True)
    command.add_argument('--view', required=True)
    command.add_argument('--session', required=True)
    command.add_argument('--tolerance', type=float, required=True)
    command.add_argument('--apart', nargs='*', default=[])
    command = commands.add_parser('modes')
    command.add_argument('--corner', required=True)
    command.add_argument('--level', required=True)
    command.add_argument('--merged', required=True)
    command.add_argument('--release', required=True)
    command.add_argument('--func', required=True)
    command.add_argument('--shift', required=True)
    command.add_argument('--allowance', type=float, required=True)
    command.add_argument('--apart', nargs='*', default=[])
    arguments = parser.parse_args()
    sys.exit(derate(arguments) if arguments.command == 'derate' else modes(arguments))


if __name__ == '__main__':
    main()
