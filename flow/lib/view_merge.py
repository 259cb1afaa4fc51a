"""A timing model with its input arcs indexed by input slew.

OpenROAD's write_timing_model gives an input's setup and hold constraints as
scalars and a combinational arc's delay and slew as tables of the load
alone, each at the input slew that the session sets; 150 ps of input slew
moved the slice's setup constraints by 16 to 46 ps at SS.
flow/lib/timing_model.tcl therefore writes each corner's model (a
partition's view, or the engine's hand-off model) once for each of a few
input slews from one session, and this script joins the writes into one:

- setup and hold constraints become tables of the constrained pin's
  transition, one entry for each write, each raised by what the
  constraints' derates cost the pin's worst path at that slew (the COSTS
  file written beside each write; write_timing_model itself leaves the
  derates out);
- combinational delay and transition tables gain the input's transition as
  their first index;
- every other group (clock-to-output, the clock tree paths) is taken from
  the first write, and must be the same in all of them within 0.5 ps;
- each input pin with a timing check or a combinational arc gets the
  largest slew written as its max_transition, so timing that reads the
  model never reads a table beyond its range, and repair and sign-off
  hold the pins to it.

    python3 flow/lib/view_merge.py VIEW SLEW=WRITE=COSTS [...]

SLEW is in ps, in rising order from the first; VIEW is written anew. The
writes must hold the same pins and timing groups in the same order, or the
script stops with an error.
"""

import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
GROUP = re.compile(r'^      timing\(\) \{$')
TABLE = re.compile(r'^        (\w+)\((\w+)\) \{$')
TEMPLATE = re.compile(r'^  lu_table_template\((\w+)\) \{$')

# a clock-to-output arc can move by a few hundredths of a ps with the input
# slew (the sequencer's rx0_hold by 0.02 ps at SS); the first write's is kept
TOLERANCE_PS = 0.5


def fail(message):
    raise SystemExit(f'view_merge: {message}')


def block_end(lines, start, end, closing):
    stop = start + 1
    while stop < end and lines[stop] != closing:
        stop += 1
    if stop == end:
        fail(f'group at line {start + 1} has no closing brace')
    return stop + 1


def pins(lines):
    """(name, first line, line after) of each pin group."""
    found = []
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if match:
            stop = block_end(lines, index, len(lines), '    }')
            found.append((match.group(1), index, stop))
            index = stop
        else:
            index += 1
    return found


def groups(lines, start, end):
    """(timing type, related pin, first line, line after) of each timing group."""
    found = []
    index = start
    while index < end:
        if GROUP.match(lines[index]):
            stop = block_end(lines, index, end, '      }')
            body = '\n'.join(lines[index:stop])
            kind = re.search(r'timing_type : (\w+);', body)
            related = re.search(r'related_pin : "([^"]+)";', body)
            if kind:
                kind = kind.group(1)
            elif re.search(r'_rise\(|_fall\(', body):
                kind = 'combinational'
            else:
                fail(f'timing group at line {index + 1} has no timing_type')
            found.append((kind, related.group(1) if related else '', index, stop))
            index = stop
        else:
            index += 1
    return found


def tables(lines, start, end):
    """Header lines and (name, template, index_1, values) tables of a timing group."""
    head = []
    found = []
    index = start + 1
    while index < end - 1:
        match = TABLE.match(lines[index])
        if not match:
            head.append(lines[index])
            index += 1
            continue
        stop = block_end(lines, index, end, '        }')
        body = '\n'.join(lines[index:stop])
        index_1 = re.search(r'index_1\("([^"]+)"\);', body)
        values = re.search(r'values\("([^"]+)"\);', body)
        if not values:
            fail(f'table at line {index + 1} has no values')
        found.append((match.group(1), match.group(2), index_1.group(1) if index_1 else None,
                      values.group(1)))
        index = stop
    return head, found


def number_list(values):
    return ', '.join(f'{value:.4f}' for value in values)


COST_COLUMN = {('setup', 'rise'): 0, ('setup', 'fall'): 1, ('hold', 'rise'): 2, ('hold', 'fall'): 3}


def joined(slews, costs, pin, view_group, edge_groups, kind):
    """The text of one timing group built from the same group in every write."""
    lines, start, end = view_group
    head, base = tables(lines, start, end)
    all_tables = [tables(other, s, e)[1] for other, s, e in edge_groups]
    out = [lines[start]] + head
    for position, (name, template, index_1, _) in enumerate(base):
        per_write = [found[position] for found in all_tables]
        if any(entry[:3] != (name, template, index_1) for entry in per_write):
            fail(f'table {name} differs in form between the writes')
        values = [entry[3] for entry in per_write]
        if kind.startswith(('setup_', 'hold_')):
            if template != 'scalar':
                fail(f'constraint table {name} is not scalar')
            edge = name.split('_')[0]
            if edge not in ('rise', 'fall'):
                fail(f'constraint table {name} of pin {pin} is neither rise nor fall')
            column = COST_COLUMN[(kind.split('_')[0], edge)]
            raised = []
            for value, cost in zip(values, costs):
                if pin not in cost:
                    fail(f'pin {pin} has a {kind} constraint but no derate cost')
                raised.append(float(value) + cost[pin][column])
            out += [f'        {name}(input_slew) {{',
                    f'          index_1("{number_list(slews)}");',
                    f'          values("{number_list(raised)}");',
                    '        }']
        else:
            if index_1 is None:
                fail(f'delay table {name} has no index')
            out += [f'        {name}({template}_slew) {{',
                    f'          index_1("{number_list(slews)}");',
                    f'          index_2("{index_1}");',
                    '          values(' + ', \\\n                 '.join(f'"{value}"' for value in values) + ');',
                    '        }']
    out.append(lines[end - 1])
    return out


def alike(text, other):
    """Whether two groups differ in nothing but numbers within TOLERANCE_PS."""
    number = r'-?\d+\.\d+'
    if re.sub(number, '#', text) != re.sub(number, '#', other):
        return False
    return all(abs(float(a) - float(b)) <= TOLERANCE_PS
               for a, b in zip(re.findall(number, text), re.findall(number, other)))


def merge(slews, writes, costs):
    base = writes[0]
    base_pins = pins(base)
    if not base_pins:
        fail('no pin groups found')
    other_pins = [pins(lines) for lines in writes]
    for found in other_pins[1:]:
        if [p[0] for p in found] != [p[0] for p in base_pins]:
            fail('the writes hold different pins')

    # templates: one for constraints, and one with the input slew for each
    # table of the load
    out = []
    templates = []
    index = 0
    while index < len(base):
        match = TEMPLATE.match(base[index])
        if match:
            stop = block_end(base, index, len(base), '  }')
            body = '\n'.join(base[index:stop])
            variable = re.search(r'variable_1 : (\w+);', body).group(1)
            loads = re.search(r'index_1\("([^"]+)"\);', body).group(1)
            if variable != 'total_output_net_capacitance':
                fail(f'template {match.group(1)} is not a table of the load')
            templates.append((match.group(1), loads))
            index = stop
        else:
            index += 1
    if not templates:
        fail('no table templates found')
    first_template = next(i for i, line in enumerate(base) if TEMPLATE.match(line))
    added = ['  lu_table_template(input_slew) {',
             '    variable_1 : constrained_pin_transition;',
             f'    index_1("{number_list(slews)}");',
             '  }']
    for name, loads in templates:
        added += [f'  lu_table_template({name}_slew) {{',
                  '    variable_1 : input_net_transition;',
                  '    variable_2 : total_output_net_capacitance;',
                  f'    index_1("{number_list(slews)}");',
                  f'    index_2("{loads}");',
                  '  }']

    out = base[:first_template] + added
    position = first_template
    joined_count = {'constraint': 0, 'delay': 0}
    limited = 0
    for pin_index, (name, start, end) in enumerate(base_pins):
        out.extend(base[position:start])
        spans = [found[pin_index] for found in other_pins]
        pin_groups = [groups(lines, s, e) for lines, (_, s, e) in zip(writes, spans)]
        for found in pin_groups[1:]:
            if [g[:2] for g in found] != [g[:2] for g in pin_groups[0]]:
                fail(f'pin {name} has different timing groups in the writes')
        pin_lines = []
        cursor = start
        input_arcs = False
        for group_index, (kind, _, group_start, group_end) in enumerate(pin_groups[0]):
            pin_lines.extend(base[cursor:group_start])
            edge_groups = [(lines, found[group_index][2], found[group_index][3])
                           for lines, found in zip(writes, pin_groups)]
            texts = ['\n'.join(lines[s:e]) for lines, s, e in edge_groups]
            if kind.startswith(('setup_', 'hold_')):
                pin_lines += joined(slews, costs, name, edge_groups[0], edge_groups, kind)
                joined_count['constraint'] += 1
            elif kind.startswith('combinational'):
                pin_lines += joined(slews, costs, name, edge_groups[0], edge_groups, kind)
                joined_count['delay'] += 1
            else:
                for text in texts[1:]:
                    if not alike(text, texts[0]):
                        fail(f'{kind} group of pin {name} differs between the writes')
                pin_lines.extend(base[group_start:group_end])
            cursor = group_end
        pin_lines.extend(base[cursor:end])
        out.extend(pin_lines)
        position = end
    out.extend(base[position:])

    # the limit goes on each input that some joined table reads: the
    # constrained pins and the combinational arcs' related pins
    limited_pins = set()
    for name, start, end in base_pins:
        for kind, related, _, _ in groups(base, start, end):
            if kind.startswith(('setup_', 'hold_')):
                limited_pins.add(name)
            elif kind.startswith('combinational'):
                limited_pins.add(related)
    final = []
    current = None
    for line in out:
        match = PIN.match(line)
        if match:
            current = match.group(1)
        final.append(line)
        if current in limited_pins and line == '      direction : input;':
            final.append(f'      max_transition : {slews[-1]:.4f};')
            limited += 1
            current = None
    if limited != len(limited_pins):
        fail(f'{len(limited_pins)} pins read a joined table but {limited} inputs got the limit')
    return final, joined_count, limited


def read_costs(path):
    """{port: [setup rise, setup fall, hold rise, hold fall]} in ps."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                fail(f'{path}:{number}: not a port and four costs')
            values = [float(word) for word in words[1:]]
            # a derate only lengthens a late path and shortens an early one
            if min(values) < -0.5:
                fail(f'{path}:{number}: the derates raise the slack of {words[0]}')
            found[words[0]] = values
    if not found:
        fail(f'{path} holds no port')
    return found


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    view = sys.argv[1]
    slews = []
    writes = []
    costs = []
    for argument in sys.argv[2:]:
        parts = argument.split('=')
        if len(parts) != 3:
            fail(f'{argument} is not SLEW=WRITE=COSTS')
        slew, path, cost_path = parts
        slews.append(float(slew))
        with open(path) as handle:
            writes.append(handle.read().split('\n'))
        costs.append(read_costs(cost_path))
    if slews != sorted(set(slews)):
        fail('the slews must rise')
    for lines in writes:
        if not any(line.strip() == 'time_unit                      : "1ps";' for line in lines):
            fail('a write is not in ps')
    out, counts, limited = merge(slews, writes, costs)
    with open(view, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'view_merge: {view}: {counts["constraint"]} constraint and {counts["delay"]} delay groups '
          f'indexed by input slew at {", ".join(f"{s:g}" for s in slews)} ps, '
          f'{limited} input pins limited to {slews[-1]:g} ps')


if __name__ == '__main__':
    main()
