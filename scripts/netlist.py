import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    return TOKEN.findall(strip_comments(text))


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"text after the last statement: {' '.join(statement[:8])}")


def parse_range(tokens, at):
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        parts = tokens[at + 1:close]
        if len(parts) != 3 or parts[1] != ":" or not parts[0].isdigit() or not parts[2].isdigit():
            raise NetlistError(f"range not parsed: {' '.join(parts)}")
        return (int(parts[0]), int(parts[2])), close + 1
    return None, at


def bits_of_range(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression_bits(tokens, module):
    # a connection or an assign side: nothing, a net, a bit, a slice, a constant or a concatenation
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"concatenation not parsed: {' '.join(tokens)}")
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(expression_bits(part, module))
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        bits.extend(expression_bits(part, module))
        return bits
    if re.fullmatch(r"\d*'[sS]?[bB][01xXzZ_]+", tokens[0]) and len(tokens) == 1:
        width, value = tokens[0].split("'")
        value = value.lstrip("sS")[1:].replace("_", "")
        if width:
            value = value.rjust(int(width), "0")[-int(width):]
        return [f"'{bit}" for bit in value]
    name = name_of(tokens[0])
    if len(tokens) == 1:
        return bits_of_range(name, module.widths.get(name))
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        return bits_of_range(name, (int(tokens[2]), int(tokens[4])))
    raise NetlistError(f"expression not parsed: {' '.join(tokens)}")


def parse_instance(statement, module):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"statement not parsed: {' '.join(statement[:12])}")
    master = statement[0]
    name = name_of(statement[1])
    body = statement[3:-1]
    connections = {}
    at = 0
    while at < len(body):
        if body[at] != "." or at + 2 >= len(body) or body[at + 2] != "(":
            raise NetlistError(f"{name}: connection not parsed near {' '.join(body[at:at + 6])}")
        pin = name_of(body[at + 1])
        depth = 0
        end = at + 2
        while True:
            token = body[end]
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0:
                break
            end += 1
            if end >= len(body):
                raise NetlistError(f"{name}: connection of {pin} never closes")
        connections[pin] = expression_bits(body[at + 3:end], module)
        at = end + 1
        if at < len(body):
            if body[at] != ",":
                raise NetlistError(f"{name}: connection not parsed near {' '.join(body[at:at + 6])}")
            at += 1
    return Instance(master, name, connections)


def parse(path, top):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    modules = {}
    module = None
    for statement in statements(tokens):
        head = statement[0]
        if head == "module":
            if module is not None:
                raise NetlistError(f"module {statement[1]} begins inside {module.name}")
            module = Module(name_of(statement[1]))
            module.ports = [name_of(token) for token in statement[3:-1] if token != ","]
        elif module is None:
            raise NetlistError(f"statement outside a module: {' '.join(statement[:8])}")
        elif head == "endmodule":
            modules[module.name] = module
            module = None
        elif head in DECLARATIONS:
            bounds, at = parse_range(statement, 1)
            for token in statement[at:]:
                if token == ",":
                    continue
                name = name_of(token)
                if bounds is not None:
                    module.widths[name] = bounds
                if head in ("input", "output", "inout"):
                    module.directions[name] = head
        elif head == "assign":
            equals = statement.index("=")
            module.assigns.append((expression_bits(statement[1:equals], module), expression_bits(statement[equals + 1:], module)))
        else:
            module.instances.append(parse_instance(statement, module))
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    result = modules[top]
    for port in result.ports:
        if port not in result.directions:
            raise NetlistError(f"port {port} of {top} has no direction")
    return result
