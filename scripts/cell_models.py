#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.!\'*+&|^~\-\[\]:$]+)|([(){};,]))')


def fail(message):
    sys.exit(f"cell_models: {message}")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count('\n', 0, position) + 1
                fail(f"liberty line {line}: cannot read '{text[position:position + 40].strip()}'")
            return
        position = match.end()
        quoted, word, symbol = match.groups()
        if quoted is not None:
            yield quoted[1:-1]
        elif word is not None:
            yield word
        elif symbol is not None:
            yield symbol
        else:
            return


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def group_body(group):
        nonlocal index
        while index < len(stream):
            word = stream[index]
            if word == '}':
                index += 1
                return group
            name = word
            index += 1
            if stream[index] == ':':
                # a simple attribute holds one value, and some files leave out its semicolon
                group.attributes[name] = stream[index + 1]
                index += 2
                if stream[index] == ';':
                    index += 1
            elif stream[index] == '(':
                index += 1
                arguments = []
                while stream[index] != ')':
                    if stream[index] != ',':
                        arguments.append(stream[index])
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == '{':
                    index += 1
                    group.groups.append(group_body(Group(name, arguments)))
                else:
                    if index < len(stream) and stream[index] == ';':
                        index += 1
                    group.attributes.setdefault(name, arguments)
            else:
                fail(f"unexpected '{stream[index]}' after '{name}'")
        return group

    root = Group('root', [])
    group_body(root)
    return root


EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


def expression(text, names):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            fail(f"cannot read function '{text}'")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def primary():
        nonlocal index
        if index >= len(items):
            fail(f"function '{text}' ends early")
        item = items[index]
        index += 1
        if item == '!':
            value = f"~{primary()}"
        elif item == '(':
            value = f"({alternatives()})"
            if index >= len(items) or items[index] != ')':
                fail(f"function '{text}' has an open parenthesis")
            index += 1
        elif item in ('0', '1'):
            value = f"1'b{item}"
        elif re.match(r'[A-Za-z_]', item):
            if item not in names:
                fail(f"function '{text}' names '{item}', which is no pin or state of the cell")
            value = item
        else:
            fail(f"function '{text}' has '{item}' where an operand belongs")
        while index < len(items) and items[index] == "'":
            index += 1
            value = f"~({value})"
        return value

    # Liberty binds ^ tighter than AND, and AND tighter than OR
    def difference():
        nonlocal index
        terms = [primary()]
        while index < len(items) and items[index] == '^':
            index += 1
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"({' ^ '.join(terms)})"

    def product():
        nonlocal index
        terms = [difference()]
        while index < len(items) and items[index] not in ('+', '|', ')'):
            if items[index] in ('*', '&'):
                index += 1
            terms.append(difference())
        return ' & '.join(terms)

    def alternatives():
        nonlocal index
        terms = [product()]
        while index < len(items) and items[index] in ('+', '|'):
            index += 1
            terms.append(product())
        return ' | '.join(terms)

    result = alternatives()
    if index != len(items):
        fail(f"cannot read function '{text}' past '{items[index]}'")
    return result


def edge(text, names):
    bare = text.strip()
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', bare):
        return f"posedge {bare}", None
    inverted = re.fullmatch(r"!\s*([A-Za-z_][A-Za-z0-9_]*)|([A-Za-z_][A-Za-z0-9_]*)\s*'", bare)
    if inverted:
        return f"negedge {inverted.group(1) or inverted.group(2)}", None
    return None, expression(bare, names)


def model(cell):
    name = cell.arguments[0]
    if cell.children('statetable'):
        return None, "a state table"
    pins = [pin for pin in cell.children('pin') if pin.attributes.get('direction') != 'internal']
    if cell.children('bus') or cell.children('bundle'):
        return None, "buses"
    inputs = [pin.arguments[0] for pin in pins if pin.attributes.get('direction') == 'input']
    outputs = [pin for pin in pins if pin.attributes.get('direction') == 'output']
    if len(inputs) + len(outputs) != len(pins):
        return None, "an inout pin"
    for pin in outputs:
        if 'three_state' in pin.attributes:
            return None, "a three-state output"
    names = set(inputs)
    body = []
    states = cell.children('ff') + cell.children('latch')
    if len(states) > 1:
        return None, "more than one state group"
    for state in states:
        true_name, false_name = state.arguments
        names |= {true_name, false_name}
        attributes = state.attributes
        body.append(f"  reg {true_name};")
        both = 'clear' in attributes and 'preset' in attributes
        if both:
            body.append(f"  reg {false_name};")
        else:
            body.append(f"  wire {false_name} = ~{true_name};")
        clear = expression(attributes['clear'], names) if 'clear' in attributes else None
        preset = expression(attributes['preset'], names) if 'preset' in attributes else None
        both_values = {'L': "1'b0", 'H': "1'b1"}
        if state.kind == 'ff':
            events = []
            for key in ('clocked_on', 'clear', 'preset'):
                if key in attributes:
                    control, wire = edge(attributes[key], names)
                    if wire is not None:
                        body.append(f"  wire {key}_w = {wire};")
                        control = f"posedge {key}_w"
                    events.append(control)
            next_state = expression(attributes['next_state'], names)
            body.append(f"  always @({' or '.join(events)})")
            assign = '<='
        else:
            enable = expression(attributes['enable'], names)
            next_state = expression(attributes['data_in'], names)
            body.append("  always_latch")
            assign = '='
        branches = []
        if both:
            first = both_values.get(attributes.get('clear_preset_var1', 'L'))
            second = both_values.get(attributes.get('clear_preset_var2', 'L'))
            if first is None or second is None:
                return None, "a clear and preset value other than L or H"
            branches.append((f"({clear}) & ({preset})", f"begin {true_name} {assign} {first}; {false_name} {assign} {second}; end"))
        if clear:
            value = f"begin {true_name} {assign} 1'b0; {false_name} {assign} 1'b1; end" if both else f"{true_name} {assign} 1'b0;"
            branches.append((clear, value))
        if preset:
            value = f"begin {true_name} {assign} 1'b1; {false_name} {assign} 1'b0; end" if both else f"{true_name} {assign} 1'b1;"
            branches.append((preset, value))
        last = (f"begin {true_name} {assign} {next_state}; {false_name} {assign} ~({next_state}); end" if both
                else f"{true_name} {assign} {next_state};")
        if state.kind == 'latch':
            branches.append((enable, last))
            last = None
        for number, (condition, value) in enumerate(branches):
            body.append(f"    {'if' if number == 0 else 'else if'} ({condition}) {value}")
        if last is not None:
            body.append(f"    {'else ' if branches else ''}{last}")
    for pin in outputs:
        function = pin.attributes.get('function')
        if function is None:
            return None, f"no function on output {pin.arguments[0]}"
        body.append(f"  assign {pin.arguments[0]} = {expression(function, names)};")
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin.arguments[0]}" for pin in outputs]
    return [f"module {name} ({', '.join(ports)});", *body, "endmodule"], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--external', action='append', default=[],
                        help='a cell that another model file gives')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    library = parse(open(arguments.liberty).read())
    libraries = library.children('library')
    if len(libraries) != 1:
        fail(f"{arguments.liberty} holds {len(libraries)} libraries")
    cells = {cell.arguments[0]: cell for cell in libraries[0].children('cell')}

    used = set()
    for number, line in enumerate(open(arguments.netlist), 1):
        match = re.match(r'\s*(sg13g2_\w+)\s', line)
        if match:
            used.add(match.group(1))
    missing = sorted(used - set(cells) - set(arguments.external))
    if missing:
        fail(f"{arguments.netlist} uses cells that {arguments.liberty} lacks: {', '.join(missing)}")

    lines = [f"// generated by scripts/cell_models.py from {arguments.liberty} for the cells of {arguments.netlist}",
             "`timescale 1ns/1ps"]
    for name in sorted(used - set(arguments.external)):
        text, reason = model(cells[name])
        if text is None:
            fail(f"{name} has {reason}, so it needs a model of its own (--external)")
        lines += text
    with open(arguments.output, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print(f"cell_models: {len(used - set(arguments.external))} cells modelled, "
          f"{len(used & set(arguments.external))} given elsewhere, in {arguments.output}")


if __name__ == '__main__':
    main()
