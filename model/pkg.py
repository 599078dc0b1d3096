import ast
import pathlib
import re

PKG_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "deq_pkg.sv"

REQUIRED = (
    "INTERP_ORDER", "WORD_W", "SAMPLE_W", "BF_WORDS", "HF_WORDS", "ADDR_W", "TIME_W", "K28_5",
    "NCO_STEP", "NCO_MOD", "FILL_MIN", "FILL_MAX", "L_MIN", "E_MAX", "L_PIPE_OUT", "C_SYNC",
)

DECLARATION = re.compile(
    r"^\s*(?:parameter|localparam)\s+"
    r"(?:(?:int|integer|logic|bit|byte|shortint|longint)\s*(?:signed|unsigned)?\s*)?"
    r"(?:\[[^\]]*\]\s*)*"
    r"([A-Za-z_]\w*)\s*=\s*([^;,]+);\s*(?://.*)?$"
)
SIZED = re.compile(r"(\d+)?\s*'\s*([sS]?)([hHdDbBoO])\s*([0-9a-fA-F_xXzZ]+)")
CAST = re.compile(r"(\d+|[A-Za-z_]\w*)\s*'\s*\(")
BASES = {"h": 16, "d": 10, "b": 2, "o": 8}


class PackageError(RuntimeError):
    pass


def _literal(match):
    width, _, base, digits = match.groups()
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise PackageError(f"four-state literal {match.group(0)!r}")
    value = int(digits, BASES[base.lower()])
    if width is not None:
        value &= (1 << int(width)) - 1
    return str(value)


def _rewrite_casts(text):
    # W'(expr) becomes _cast(W, expr); the matching parenthesis is found by counting.
    while True:
        match = CAST.search(text)
        if match is None:
            return text
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise PackageError(f"unbalanced cast in {text!r}")
        inner = text[match.end():index]
        text = f"{text[:match.start()]}_cast({match.group(1)}, {inner}){text[index + 1:]}"


def _evaluate(node, names):
    if isinstance(node, ast.Expression):
        return _evaluate(node.body, names)
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name):
        if node.id not in names:
            raise PackageError(f"unknown name {node.id}")
        return names[node.id]
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
        value = _evaluate(node.operand, names)
        return -value if isinstance(node.op, ast.USub) else value
    if isinstance(node, ast.BinOp):
        left = _evaluate(node.left, names)
        right = _evaluate(node.right, names)
        if isinstance(node.op, ast.Add):
            return left + right
        if isinstance(node.op, ast.Sub):
            return left - right
        if isinstance(node.op, ast.Mult):
            return left * right
        if isinstance(node.op, (ast.Div, ast.FloorDiv)):
            quotient = abs(left) // abs(right)
            return quotient if (left >= 0) == (right >= 0) else -quotient
        if isinstance(node.op, ast.Mod):
            remainder = abs(left) % abs(right)
            return remainder if left >= 0 else -remainder
        if isinstance(node.op, ast.LShift):
            return left << right
        if isinstance(node.op, ast.RShift):
            return left >> right
    if (isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == "_cast"
            and len(node.args) == 2):
        width = _evaluate(node.args[0], names)
        return _evaluate(node.args[1], names) & ((1 << width) - 1)
    raise PackageError(f"unsupported expression {ast.dump(node)}")


def parse(text):
    names = {}
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("//", 1)[0]
        if not re.search(r"\b(parameter|localparam)\b", code):
            continue
        match = DECLARATION.match(line)
        if match is None:
            raise PackageError(f"deq_pkg line {number} not understood: {line.strip()}")
        name, expression = match.group(1), match.group(2).strip()
        expression = SIZED.sub(_literal, expression)
        expression = _rewrite_casts(expression)
        expression = expression.replace("/", "//").replace("////", "//")
        try:
            tree = ast.parse(expression, mode="eval")
            names[name] = _evaluate(tree, names)
        except (SyntaxError, PackageError) as error:
            raise PackageError(f"deq_pkg line {number} ({name}): {error}") from None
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
