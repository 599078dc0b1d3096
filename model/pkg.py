import pathlib
import re

PKG_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "deq_pkg.sv"

REQUIRED = (
    "INTERP_ORDER", "WORD_W", "SAMPLE_W", "BF_WORDS", "HF_WORDS", "ADDR_W", "TIME_W", "K28_5",
    "NCO_STEP", "NCO_MOD", "FILL_MIN", "FILL_MAX", "LIMIT_LOW", "LIMIT_HIGH", "MARKER_TIMEOUT",
    "UNPACK_LEAD", "L_MIN", "E_MAX", "FARROW_LATENCY", "L_PIPE_OUT", "C_SYNC",
)

DECLARATION = re.compile(
    r"^(?:parameter|localparam)\s+"
    r"(?:(?:int|integer|logic|bit|byte|shortint|longint)\s*(?:signed|unsigned)?\s*)?"
    r"(?:\[([^\]:]+):([^\]]+)\]\s*)?"
    r"([A-Za-z_]\w*)\s*=\s*(.+)$", re.S)
INT_TYPES = {"int": 32, "integer": 32, "shortint": 16, "longint": 64, "byte": 8}

TOKEN = re.compile(r"""
    \s*(?:
      (?P<sized>(?:\d+)?\s*'\s*[sS]?[hHdDbBoO]\s*[0-9a-fA-F_xXzZ]+)
    | (?P<cast>\d+\s*'\s*\()
    | (?P<number>\d[\d_]*)
    | (?P<name>[A-Za-z_]\w*)
    | (?P<operator>\|\||&&|==|!=|<=|>=|<<<|>>>|<<|>>|[-+*/%?:()<>!~&|^])
    )""", re.X)
SIZED = re.compile(r"(\d+)?\s*'\s*([sS]?)([hHdDbBoO])\s*([0-9a-fA-F_xXzZ]+)")
BASES = {"h": 16, "d": 10, "b": 2, "o": 8}


class PackageError(RuntimeError):
    pass


def _tokens(text):
    position = 0
    tokens = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise PackageError(f"cannot read {text[position:].strip()!r}")
        kind = match.lastgroup
        tokens.append((kind, match.group(kind)))
        position = match.end()
    return tokens


def _literal(text):
    width, _, base, digits = SIZED.fullmatch(text.replace(" ", "")).groups()
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise PackageError(f"four-state literal {text!r}")
    value = int(digits, BASES[base.lower()])
    if width is not None:
        value &= (1 << int(width)) - 1
    return value


def _truncating_divide(left, right):
    if right == 0:
        raise PackageError("division by zero")
    quotient = abs(left) // abs(right)
    return quotient if (left >= 0) == (right >= 0) else -quotient


def _remainder(left, right):
    if right == 0:
        raise PackageError("division by zero")
    return left - right * _truncating_divide(left, right)


# Binary operators by precedence, loosest first, as in SystemVerilog.
BINARY = (
    {"||": lambda a, b: int(bool(a) or bool(b))},
    {"&&": lambda a, b: int(bool(a) and bool(b))},
    {"|": lambda a, b: a | b},
    {"^": lambda a, b: a ^ b},
    {"&": lambda a, b: a & b},
    {"==": lambda a, b: int(a == b), "!=": lambda a, b: int(a != b)},
    {"<": lambda a, b: int(a < b), "<=": lambda a, b: int(a <= b),
     ">": lambda a, b: int(a > b), ">=": lambda a, b: int(a >= b)},
    {"<<": lambda a, b: a << b, ">>": lambda a, b: a >> b,
     "<<<": lambda a, b: a << b, ">>>": lambda a, b: a >> b},
    {"+": lambda a, b: a + b, "-": lambda a, b: a - b},
    {"*": lambda a, b: a * b, "/": _truncating_divide, "%": _remainder},
)


class _Parser:
    def __init__(self, text, names):
        self.tokens = _tokens(text)
        self.index = 0
        self.names = names

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None or (expected is not None and token[1] != expected):
            raise PackageError(f"expected {expected or 'more'}, found {token[1]!r}")
        self.index += 1
        return token

    def parse(self):
        value = self.conditional()
        if self.index != len(self.tokens):
            raise PackageError(f"unexpected {self.peek()[1]!r}")
        return value

    def conditional(self):
        condition = self.binary(0)
        if self.peek() != ("operator", "?"):
            return condition
        self.take("?")
        chosen = self.conditional()
        self.take(":")
        other = self.conditional()
        return chosen if condition else other

    def binary(self, level):
        if level == len(BINARY):
            return self.unary()
        value = self.binary(level + 1)
        while self.peek()[0] == "operator" and self.peek()[1] in BINARY[level]:
            operator = self.take()[1]
            value = BINARY[level][operator](value, self.binary(level + 1))
        return value

    def unary(self):
        kind, text = self.peek()
        if kind == "operator" and text in "-+!~":
            self.take()
            value = self.unary()
            return {"-": -value, "+": value, "!": int(not value), "~": ~value}[text]
        return self.primary()

    def primary(self):
        kind, text = self.take()
        if kind == "number":
            return int(text.replace("_", ""))
        if kind == "sized":
            return _literal(text)
        if kind == "cast":
            width = int(text.split("'")[0])
            value = self.conditional()
            self.take(")")
            return value & ((1 << width) - 1)
        if kind == "name":
            if text not in self.names:
                raise PackageError(f"unknown name {text}")
            return self.names[text]
        if text == "(":
            value = self.conditional()
            self.take(")")
            return value
        raise PackageError(f"unexpected {text!r}")


def evaluate(text, names):
    return _Parser(text, names).parse()


def _statements(text):
    """(first line number, statement) of every parameter declaration, comments removed."""
    statement, start = None, 0
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("//", 1)[0].strip()
        if statement is None:
            if not re.match(r"(parameter|localparam)\b", code):
                if re.search(r"\b(parameter|localparam)\b", code):
                    raise PackageError(f"deq_pkg line {number} not understood: {line.strip()}")
                continue
            statement, start = code, number
        else:
            statement = f"{statement} {code}"
        if statement.endswith(";"):
            yield start, statement[:-1].strip()
            statement = None
    if statement is not None:
        raise PackageError(f"deq_pkg line {start}: declaration without ';'")


def parse(text):
    names = {}
    for number, statement in _statements(text):
        match = DECLARATION.match(statement)
        if match is None or "," in match.group(4):
            raise PackageError(f"deq_pkg line {number} not understood: {statement}")
        high, low, name, expression = match.groups()
        try:
            value = evaluate(expression, names)
            if high is not None:
                width = evaluate(high, names) - evaluate(low, names) + 1
                value &= (1 << width) - 1
            else:
                kind = statement.split()[1]
                if kind in INT_TYPES:
                    bits = INT_TYPES[kind]
                    value &= (1 << bits) - 1
                    if value >= 1 << (bits - 1):
                        value -= 1 << bits
        except PackageError as error:
            raise PackageError(f"deq_pkg line {number} ({name}): {error}") from None
        names[name] = value
    return names


def load(path=PKG_PATH):
    path = pathlib.Path(path)
    if not path.is_file():
        raise PackageError(f"{path} not found")
    names = parse(path.read_text())
    missing = [name for name in REQUIRED if name not in names]
    if missing:
        raise PackageError(f"{path} lacks {', '.join(missing)}")
    if names["INTERP_ORDER"] not in (2, 3, 4):
        raise PackageError(f"INTERP_ORDER = {names['INTERP_ORDER']} is outside 2 to 4")
    return names
