"""flow/lib/view_merge.py on small views written here: the joined tables it
must produce, and the inputs it must refuse.

    python3 tests/view/test_view_merge.py
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MERGE = os.path.join(ROOT, 'flow', 'lib', 'view_merge.py')

HEAD = '''library (part_SS) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  2.00000");
  }
  cell (part) {
'''

TAIL = '''  }
}
'''


def pin_a(setup, hold):
    return f'''    pin("a") {{
      direction : input;
      capacitance : 0.5000;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("{hold[0]}");
        }}
        fall_constraint(scalar) {{
          values("{hold[1]}");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{
          values("{setup[0]}");
        }}
        fall_constraint(scalar) {{
          values("{setup[1]}");
        }}
      }}
    }}
'''


def pin_y(clock_to_out, through):
    return f'''    pin("y") {{
      direction : output;
      capacitance : 0.1000;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("1.00000,  2.00000");
          values("{clock_to_out},{clock_to_out + 5}");
        }}
      }}
      timing() {{
        related_pin : "a";
        timing_type : combinational;
        cell_rise(template_1) {{
          index_1("1.00000,  2.00000");
          values("{through},{through + 3}");
        }}
      }}
    }}
'''


PIN_CLK = '''    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
'''


def view(setup, hold, clock_to_out=300.0, through=100.0, extra=''):
    return HEAD + PIN_CLK + pin_a(setup, hold) + pin_y(clock_to_out, through) + extra + TAIL


def run(folder, writes, costs):
    """Writes each view and cost file and runs the merge; (exit code, output, view text)."""
    arguments = []
    for index, ((slew, text), cost) in enumerate(zip(writes, costs)):
        write = os.path.join(folder, f'w{index}.lib')
        cost_file = os.path.join(folder, f'c{index}.txt')
        with open(write, 'w') as handle:
            handle.write(text)
        with open(cost_file, 'w') as handle:
            handle.write('# port, setup rise, setup fall, hold rise, hold fall\n' + cost)
        arguments.append(f'{slew}={write}={cost_file}')
    out = os.path.join(folder, 'view.lib')
    if os.path.exists(out):
        os.remove(out)
    result = subprocess.run([sys.executable, MERGE, out] + arguments, capture_output=True, text=True)
    text = open(out).read() if os.path.exists(out) else ''
    return result.returncode, result.stdout + result.stderr, text


def main():
    failures = []

    def expect(name, condition, detail=''):
        print(f'{"ok  " if condition else "FAIL"} {name}' + (f': {detail}' if detail and not condition else ''))
        if not condition:
            failures.append(name)

    with tempfile.TemporaryDirectory() as folder:
        good = [(0, view((-50.0, -40.0), (200.0, 210.0))), (240, view((-10.0, 0.0), (150.0, 160.0), through=140.0))]
        costs = ['a 30.0 31.0 20.0 21.0\n', 'a 33.0 34.0 22.0 23.0\n']
        code, output, text = run(folder, good, costs)
        expect('good writes merge', code == 0, output)
        expect('setup rise is the write plus the derates\' cost at each slew',
               'values("-20.0000, 23.0000");' in text, text)
        expect('hold fall is the write plus the derates\' cost at each slew',
               'values("231.0000, 183.0000");' in text, text)
        expect('constraints are tables of the constrained pin\'s transition',
               'rise_constraint(input_slew)' in text and 'variable_1 : constrained_pin_transition;' in text)
        expect('the combinational arc gains the input slew as its first index',
               'cell_rise(template_1_slew)' in text and '"100.0,103.0", \\' in text and '"140.0,143.0"' in text, text)
        expect('the clock-to-output arc is kept as written', 'values("300.0,305.0");' in text)
        expect('the constrained input is limited to the largest slew',
               'direction : input;\n      max_transition : 240.0000;' in text)
        expect('the clock pin gets no limit', 'clock : true;\n      capacitance' in text)

        code, output, _ = run(folder, good, ['a 30.0 31.0 20.0 21.0\n', 'a -3.0 34.0 22.0 23.0\n'])
        expect('a derate that raises the slack is refused', code != 0 and 'raise the slack' in output, output)

        code, output, _ = run(folder, good, ['a 30.0 31.0 20.0 21.0\n', 'b 33.0 34.0 22.0 23.0\n'])
        expect('a constrained pin without a cost is refused', code != 0 and 'no derate cost' in output, output)

        moved = [good[0], (240, view((-10.0, 0.0), (150.0, 160.0), clock_to_out=301.0))]
        code, output, _ = run(folder, moved, costs)
        expect('a clock-to-output arc that moves with the input slew is refused',
               code != 0 and 'differs between the writes' in output, output)

        extra = '''    pin("z") {
      direction : input;
      capacitance : 0.1000;
    }
'''
        unequal = [good[0], (240, view((-10.0, 0.0), (150.0, 160.0), extra=extra))]
        code, output, _ = run(folder, unequal, costs)
        expect('writes with different pins are refused', code != 0 and 'different pins' in output, output)

        falling = [(240, good[1][1]), (0, good[0][1])]
        code, output, _ = run(folder, falling, costs)
        expect('slews that do not rise are refused', code != 0 and 'must rise' in output, output)

    print(f'view_merge: {len(failures)} failures')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
