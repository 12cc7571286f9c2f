import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class ParseError(Exception):
    pass


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        value = match.group(0)
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            yield value, line
        line += value.count("\n")
        position = match.end()


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError(f"{path}: ends inside a group")
        value, line = stream[index]
        if expected is not None and value != expected:
            raise ParseError(f"{path}:{line}: expected {expected!r}, found {value!r}")
        index += 1
        return value, line

    def arguments():
        values = []
        while True:
            value, _ = take()
            if value == ")":
                return values
            if value != ",":
                values.append(unquote(value))

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            mark, _ = take()
            if mark == ":":
                words = []
                while stream[index][0] != ";":
                    words.append(unquote(take()[0]))
                take(";")
                group.attributes[name] = " ".join(words)
            elif mark == "(":
                values = arguments()
                after, _ = take()
                if after == "{":
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.append((name, values))
                else:
                    raise ParseError(f"{path}:{line}: {name} is neither a group nor an attribute")
            else:
                raise ParseError(f"{path}:{line}: cannot read {name!r} {mark!r}")

    name, line = take()
    take("(")
    root = Group(name, arguments(), line)
    take("{")
    body(root)
    if index != len(stream):
        raise ParseError(f"{path}:{stream[index][1]}: text after the library")
    return root


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def table(group, templates):
    """the values of a timing table as rows, with its two axes"""
    template = templates.get(group.args[0]) if group.args else None
    if template is None:
        raise ParseError(f"line {group.line}: table {group.kind} names no known template")
    axes = [template.get(f"index_{number}") for number in (1, 2)]
    for key, values in group.complex:
        if key.startswith("index_"):
            axes[int(key[-1]) - 1] = numbers(values[0])
    rows = [numbers(row) for key, values in group.complex if key == "values" for row in values]
    return axes, template, rows


def templates_of(library):
    found = {}
    for group in library.find("lu_table_template"):
        entry = {"variables": [group.attributes.get(f"variable_{number}") for number in (1, 2)]}
        for key, values in group.complex:
            if key.startswith("index_"):
                entry[key] = numbers(values[0])
        found[group.args[0]] = entry
    return found


def lookup(axes, rows, first, second=None):
    """linear in each axis between the table's points, and beyond its outer points"""
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(axis) - 2 and value > axis[low + 1]:
            low += 1
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    if axes[1] is None:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, share = bracket(axes[0], first)
        return line[low] + share * (line[high] - line[low])
    low1, high1, share1 = bracket(axes[0], first)
    low2, high2, share2 = bracket(axes[1], second)
    near = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return near + share1 * (far - near)
