# ==============================================================================
# netlist.py : reader for flat structural Verilog netlists
# ==============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DECLARATIONS = {"wire", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


class NetlistError(Exception):
    pass


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def split_statements(stream):
    statement = []
    for token in stream:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def net_reference(items, position):
    name = items[position]
    if position + 1 < len(items) and items[position + 1] == "[":
        closing = items.index("]", position + 1)
        index = "".join(items[position + 2:closing])
        return f"{name}[{index}]", closing + 1
    return name, position + 1


def read_connection(items, position):
    """Returns the list of nets a pin connects to, most significant first."""
    if items[position] == ")":
        return [], position
    if items[position] == "{":
        nets = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            net, position = net_reference(items, position)
            nets.append(net)
        return nets, position + 1
    net, position = net_reference(items, position)
    return [net], position


def parse_range(items, position):
    if items[position] != "[":
        return None, position
    closing = items.index("]", position)
    return (int(items[position + 1]), int(items[position + 3])), closing + 1


def read(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in split_statements(tokens(text)):
        # endmodule carries no semicolon, so it heads the next statement
        if statement and statement[0] == "endmodule":
            module = None
            statement = statement[1:]
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
            module.ports = [item for item in statement[2:] if item not in "(),"]
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout"):
            bounds, position = parse_range(statement, 1)
            for name in statement[position:]:
                if name == ",":
                    continue
                module.directions[name] = head
                module.widths[name] = bounds
            continue
        if head == "assign":
            equals = statement.index("=")
            left, _ = net_reference(statement, 1)
            right, _ = net_reference(statement, equals + 1)
            module.assigns.append((left, right))
            continue
        if head in DECLARATIONS:
            continue
        # Instance: CELL NAME ( .PIN ( nets ) , ... )
        cell, name = statement[0], statement[1]
        if len(statement) < 3 or statement[2] != "(":
            raise NetlistError(f"{path}: cannot read statement starting '{' '.join(statement[:6])}'")
        pins = {}
        position = 3
        while position < len(statement) and statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise NetlistError(f"{path}: instance {name}: unexpected '{statement[position]}'")
            pin = statement[position + 1]
            nets, position = read_connection(statement, position + 3)
            if statement[position] != ")":
                raise NetlistError(f"{path}: instance {name} pin {pin}: unexpected '{statement[position]}'")
            pins[pin] = nets
            position += 1
        module.instances[name] = (cell, pins)
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def bit_pins(module_of_cell, pin, nets):
    """Names each bit of a pin, most significant first."""
    bounds = module_of_cell.widths.get(pin) if module_of_cell else None
    if bounds is None:
        if len(nets) == 1:
            return [(pin, nets[0])]
        return [(f"{pin}[{len(nets) - 1 - i}]", net) for i, net in enumerate(nets)]
    high, low = bounds
    step = -1 if high >= low else 1
    indices = list(range(high, low + step, step))
    if len(indices) != len(nets):
        raise NetlistError(f"pin {pin} of {module_of_cell.name}: {len(nets)} nets for {len(indices)} bits")
    return [(f"{pin}[{index}]", net) for index, net in zip(indices, nets)]
