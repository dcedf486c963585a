#!/usr/bin/env python3
# Cell models from Liberty functions

import argparse
import gzip
import re
import sys


TOKEN = re.compile(r'"(?:[^"\\]|\\.|\\\n)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt', errors='replace') as file:
        return file.read()


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace('\\\n', ' ').strip()


def parse_group(tokens, position, kind, arguments):
    group = Group(kind, arguments)
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            return group, position + 1
        name = token
        position += 1
        # Take one token as the value, since some cells end a line without
        # its semicolon.
        if tokens[position] == ':':
            group.attributes[name] = unquote(tokens[position + 1])
            position += 2
            if position < len(tokens) and tokens[position] == ';':
                position += 1
        elif tokens[position] == '(':
            position += 1
            values = []
            while tokens[position] != ')':
                if tokens[position] != ',':
                    values.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                child, position = parse_group(tokens, position + 1, name, values)
                group.groups.append(child)
            elif position < len(tokens) and tokens[position] == ';':
                position += 1
        else:
            raise ValueError(f'unexpected token {tokens[position]!r} after {name!r}')
    return group, position


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = re.sub(r'/\*.*?\*/', ' ', read_text(path), flags=re.S)
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, flags=re.M)]
        found = 0
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            tokens = TOKEN.findall(text[match.end():end])
            cells[name], _ = parse_group(tokens, 0, 'cell', [name])
            found += 1
        print(f'cell_models: {path}: {found} cells used by the netlist')
    return cells


class Expression:
    def __init__(self, text, names):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^*&|+()]", text)
        self.position = 0
        self.names = names

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f'trailing {self.peek()!r} in {" ".join(self.tokens)}')
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() in ('*', '&') or (self.peek() is not None and self.peek() not in ('+', '|', ')', '^', "'")):
            if self.peek() in ('*', '&'):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == '^':
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def unary(self):
        if self.peek() == '!':
            self.take()
            result = '!' + self.unary()
        else:
            result = self.primary()
        while self.peek() == "'":
            self.take()
            result = '!' + result
        return result

    def primary(self):
        token = self.take()
        if token == '(':
            result = self.disjunction()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses')
            return result
        if token in ('0', '1'):
            return "1'b" + token
        if token is None or token not in self.names:
            raise ValueError(f'unknown name {token!r}')
        return token


def translate(text, names):
    return Expression(text, names).parse()


def edge(text, names):
    expression = translate(text, names)
    if re.fullmatch(r'\w+', expression):
        return f'posedge {expression}', None
    if re.fullmatch(r'!\w+', expression):
        return f'negedge {expression[1:]}', None
    return None, expression


def state_model(cell, names, lines):

    # flops and latches
    for kind in ('ff', 'latch'):
        for group in cell.children(kind):
            state, complement = group.arguments
            names.update(group.arguments)
            lines.append(f'  logic {state};')
            lines.append(f'  logic {complement};')
            lines.append(f'  assign {complement} = !{state};')
            attributes = group.attributes
            clear = translate(attributes['clear'], names) if 'clear' in attributes else None
            preset = translate(attributes['preset'], names) if 'preset' in attributes else None
            both = {'L': "1'b0", 'H': "1'b1"}.get(attributes.get('clear_preset_var1', 'L'))
            if clear and preset and both is None:
                raise ValueError(f'{cell.arguments[0]}: clear_preset_var1 {attributes["clear_preset_var1"]} is not modelled')
            if kind == 'ff':
                trigger, expression = edge(attributes['clocked_on'], names)
                if trigger is None:
                    lines.append(f'  wire clocked_on = {expression};')
                    trigger = 'posedge clocked_on'
                events = [trigger]
                if clear:
                    lines.append(f'  wire clear = {clear};')
                    events.append('posedge clear')
                if preset:
                    lines.append(f'  wire preset = {preset};')
                    events.append('posedge preset')
                lines.append(f'  always_ff @({" or ".join(events)}) begin')
                branches = []
                if clear and preset:
                    branches.append(f'if (clear && preset) {state} <= {both};')
                if clear:
                    branches.append(f"if (clear) {state} <= 1'b0;")
                if preset:
                    branches.append(f"if (preset) {state} <= 1'b1;")
                branches.append(f'{state} <= {translate(attributes["next_state"], names)};')
                lines.append('    ' + '\n    else '.join(branches))
                lines.append('  end')
            else:
                enable = translate(attributes['enable'], names)
                data = translate(attributes['data_in'], names)
                lines.append('  always_latch begin')
                if clear and preset:
                    lines.append(f'    if ({clear} && {preset}) {state} = {both};')
                    lines.append(f"    else if ({clear}) {state} = 1'b0;")
                    lines.append(f"    else if ({preset}) {state} = 1'b1;")
                    lines.append(f'    else if ({enable}) {state} = {data};')
                elif clear or preset:
                    forced, value = (clear, "1'b0") if clear else (preset, "1'b1")
                    lines.append(f'    if ({forced}) {state} = {value};')
                    lines.append(f'    else if ({enable}) {state} = {data};')
                else:
                    lines.append(f'    if ({enable}) {state} = {data};')
                lines.append('  end')

    # Read a state table as a latch: rows that set a value give the enable
    # and the data, and rows that keep the state (N) give none.
    for group in cell.children('statetable'):
        inputs = group.arguments[0].split()
        states = group.arguments[1].split()
        if len(states) != 1:
            raise ValueError(f'{cell.arguments[0]}: a state table with {len(states)} states is not modelled')
        state = states[0]
        names.add(state)
        lines.append(f'  logic {state};')
        branches = []
        for row in group.attributes['table'].split(','):
            fields = [field.split() for field in row.split(':')]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise ValueError(f'{cell.arguments[0]}: state table row {row.strip()!r} is not understood')
            if any(value != '-' for value in fields[1]):
                raise ValueError(f'{cell.arguments[0]}: a row that reads the state is not modelled')
            literals = []
            for name, value in zip(inputs, fields[0]):
                if value == 'L':
                    literals.append(f'!{name}')
                elif value == 'H':
                    literals.append(name)
                elif value != '-':
                    raise ValueError(f'{cell.arguments[0]}: input value {value} is not modelled')
            result = fields[2][0]
            if result == 'N':
                continue
            if result not in ('L', 'H'):
                raise ValueError(f'{cell.arguments[0]}: next state {result} is not modelled')
            condition = ' && '.join(literals) if literals else "1'b1"
            branches.append(f"if ({condition}) {state} = 1'b{1 if result == 'H' else 0};")
        lines.append('  always_latch begin')
        lines.append('    ' + '\n    else '.join(branches))
        lines.append('  end')


def write_model(cell, file):
    name = cell.arguments[0]
    pins = [pin for pin in cell.children('pin') if pin.attributes.get('direction') in ('input', 'output')]
    if not pins:
        raise ValueError(f'{name}: no signal pins')
    names = {pin.arguments[0] for pin in pins}
    ports = ', '.join(f'{pin.attributes["direction"]} logic {pin.arguments[0]}' for pin in pins)
    lines = [f'module {name} ({ports});']
    state_model(cell, names, lines)
    for pin in pins:
        if pin.attributes['direction'] != 'output':
            continue
        function = pin.attributes.get('function') or pin.attributes.get('state_function')
        if function is None:
            raise ValueError(f'{name}: output {pin.arguments[0]} has no function')
        lines.append(f'  assign {pin.arguments[0]} = {translate(function, names)};')
    lines.append('endmodule')
    file.write('\n'.join(lines) + '\n\n')


def netlist_masters(path):
    masters = {}
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def model_modules(paths):
    modules = set()
    for path in paths:
        with open(path) as file:
            modules.update(re.findall(r'^\s*module\s+(\w+)', file.read(), flags=re.M))
    return modules


def main():
    parser = argparse.ArgumentParser(description='Write a SystemVerilog model of each cell that a netlist uses, from its Liberty functions.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--models', nargs='*', default=[], help='files whose modules stand for cells, such as macro models')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    # list the masters of the netlist
    masters = netlist_masters(arguments.netlist)
    print(f'cell_models: {arguments.netlist}: {sum(masters.values())} instances of {len(masters)} masters')
    modelled = model_modules(arguments.models)
    wanted = set(masters) - modelled
    for name in sorted(set(masters) & modelled):
        print(f'cell_models: {name} ({masters[name]}) from the given models')

    # read the cells
    try:
        cells = read_cells(arguments.liberty, wanted)
    except (OSError, ValueError, IndexError) as error:
        print(f'cell_models: FAIL {error}')
        return 1
    missing = sorted(wanted - set(cells))
    if missing:
        print(f'cell_models: FAIL no Liberty cell and no model for {len(missing)} masters: {" ".join(missing)}')
        return 1

    # write their models
    try:
        with open(arguments.output, 'w') as file:
            file.write('// Cell models written from Liberty functions\n\n')
            for name in sorted(cells):
                write_model(cells[name], file)
    except (ValueError, KeyError) as error:
        print(f'cell_models: FAIL {error}')
        return 1
    print(f'cell_models: wrote {len(cells)} models to {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
