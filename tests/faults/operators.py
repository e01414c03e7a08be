"""The fixed list of fault operators, for Python sources and for flow settings."""

import ast
import dataclasses
import io
import keyword
import re
import tokenize

# The order is part of the draw: a new operator goes at the end.
OPERATORS = (
    "compare_negate",    # a < b to a >= b, == to !=, ifeq to ifneq
    "compare_boundary",  # a < b to a <= b and back
    "off_by_one",        # an integer plus one, a decimal plus one in its last digit
    "bool_negate",       # True and False, and and or, a dropped not, a negated condition, 0 and 1 flags
    "arith_swap",        # + and -, * and /
    "minmax_swap",       # min and max
    "drop_statement",    # a simple statement becomes pass, a setting line is dropped
    "plant",             # a design value set to a given illegal one; named faults only, never drawn
)

NEGATED = {"<": ">=", "<=": ">", ">": "<=", ">=": "<", "==": "!=", "!=": "=="}
BOUNDARY = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
ARITHMETIC = {"+": "-", "-": "+", "*": "/", "/": "*", "//": "*",
              "+=": "-=", "-=": "+=", "*=": "/=", "/=": "*="}
OPERAND_KEYWORDS = {"True", "False", "None"}


@dataclasses.dataclass(frozen=True)
class Site:
    operator: str
    start: int
    end: int
    replacement: str

    def apply(self, line):
        return line[:self.start] + self.replacement + line[self.end:]


def bump(number):
    """One more in the last written digit: 7 to 8, 0.95 to 0.96, 8.0 to 8.1."""
    if re.fullmatch(r"\d+", number):
        return str(int(number) + 1)
    whole, fraction = number.split(".")
    scaled = int(whole + fraction) + 1
    text = str(scaled).rjust(len(fraction) + 1, "0")
    return text[:-len(fraction)] + "." + text[-len(fraction):]


def is_plain_number(text):
    return re.fullmatch(r"\d+|\d+\.\d+", text) is not None


# Python sources
def python_sites(source):
    """Fault sites of every line of a module: line number to a list of Site."""
    sites = {}
    lines = source.splitlines(keepends=True)

    def add(number, site):
        sites.setdefault(number, []).append(site)

    tokens = [token for token in tokenize.generate_tokens(io.StringIO(source).readline)
              if token.type not in (tokenize.NL, tokenize.NEWLINE, tokenize.COMMENT,
                                    tokenize.INDENT, tokenize.DEDENT)]
    for index, token in enumerate(tokens):
        (row, start), (end_row, end) = token.start, token.end
        if row != end_row:
            continue
        previous = tokens[index - 1] if index else None
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        text = token.string
        if token.type == tokenize.OP:
            if text in NEGATED:
                add(row, Site("compare_negate", start, end, NEGATED[text]))
            if text in BOUNDARY:
                add(row, Site("compare_boundary", start, end, BOUNDARY[text]))
            if text in ARITHMETIC and previous is not None and ends_operand(previous):
                add(row, Site("arith_swap", start, end, ARITHMETIC[text]))
        elif token.type == tokenize.NUMBER and is_plain_number(text):
            add(row, Site("off_by_one", start, end, bump(text)))
        elif token.type == tokenize.NAME:
            if text in ("True", "False"):
                add(row, Site("bool_negate", start, end, "False" if text == "True" else "True"))
            elif text in ("and", "or"):
                add(row, Site("bool_negate", start, end, "or" if text == "and" else "and"))
            elif text == "not" and following is not None and following.start[0] == row \
                    and not (previous is not None and previous.string == "is"):
                add(row, Site("bool_negate", start, following.start[1], ""))
            elif text in ("min", "max") and following is not None and following.string == "(" \
                    and not (previous is not None and previous.string == "."):
                add(row, Site("minmax_swap", start, end, "max" if text == "min" else "min"))

    tree = ast.parse(source)
    for node in ast.walk(tree):
        if isinstance(node, (ast.If, ast.While)) and node.test.lineno == node.test.end_lineno \
                and node.lineno == node.test.lineno:
            line = lines[node.lineno - 1]
            start, end = column(line, node.test.col_offset), column(line, node.test.end_col_offset)
            if line[:start].rstrip().endswith(("if", "while")) and line[end:].lstrip().startswith(":"):
                add(node.lineno, Site("bool_negate", start, end, f"not ({line[start:end]})"))
        if droppable(node) and node.lineno == node.end_lineno:
            line = lines[node.lineno - 1].rstrip("\r\n")
            start, end = column(line, node.col_offset), column(line, node.end_col_offset)
            tail = line[end:].strip()
            if line[:start].strip() == "" and (tail == "" or tail.startswith("#")):
                add(node.lineno, Site("drop_statement", start, len(line), "pass"))
    return sites


def column(line, offset):
    """Character column of an AST offset, which counts UTF-8 bytes."""
    return len(line.encode()[:offset].decode(errors="replace"))


def ends_operand(token):
    if token.type in (tokenize.NUMBER, tokenize.STRING):
        return True
    if token.type == tokenize.NAME:
        return not keyword.iskeyword(token.string) or token.string in OPERAND_KEYWORDS
    return token.string in (")", "]", "}")


def droppable(node):
    if isinstance(node, ast.Expr):
        return not isinstance(node.value, ast.Constant)
    if isinstance(node, ast.AnnAssign):
        return node.value is not None
    return isinstance(node, (ast.Assign, ast.AugAssign, ast.Return, ast.Raise,
                             ast.Delete, ast.Assert, ast.Continue, ast.Break))


def python_builds(source):
    try:
        compile(source, "<mutant>", "exec")
    except SyntaxError:
        return False
    return True


# Flow settings: make fragments, Tcl hooks and SDC
MAKE_CONDITIONALS = ("ifeq", "ifneq", "ifdef", "ifndef", "else", "endif", "define", "endef")
NUMBER = re.compile(r"(?<![\w./$-])\d+(?:\.\d+)?(?![\w./])")


def settings_code(path, line):
    """The part of a line that is not a comment, or None for a comment or blank line."""
    stripped = line.strip()
    if not stripped or stripped.startswith("#"):
        return None
    if str(path).endswith(".mk"):
        return line.split("#", 1)[0].rstrip()
    return line.rstrip()


def settings_sites(path, lines):
    """Fault sites of a settings file, by line number (1-based)."""
    sites = {}
    is_make = str(path).endswith(".mk")
    for number, line in enumerate(lines, start=1):
        code = settings_code(path, line)
        if code is None:
            continue
        found = []
        first = code.split()[0]
        if is_make and first in ("ifeq", "ifneq", "ifdef", "ifndef"):
            start = code.index(first)
            other = {"ifeq": "ifneq", "ifneq": "ifeq", "ifdef": "ifndef", "ifndef": "ifdef"}[first]
            found.append(Site("compare_negate", start, start + len(first), other))
        for match in re.finditer(r" (==|!=|<=|>=|<|>) ", code):
            found.append(Site("compare_negate", match.start(1), match.end(1), NEGATED[match.group(1)]))
            if match.group(1) in BOUNDARY:
                found.append(Site("compare_boundary", match.start(1), match.end(1),
                                  BOUNDARY[match.group(1)]))
        for match in NUMBER.finditer(code):
            found.append(Site("off_by_one", match.start(), match.end(), bump(match.group())))
        if is_make:
            match = re.search(r"[:?]?= *([01])$", code)
            if match:
                found.append(Site("bool_negate", match.start(1), match.end(1),
                                  "0" if match.group(1) == "1" else "1"))
        else:
            match = re.match(r"\s*set_case_analysis ([01]) ", code)
            if match:
                found.append(Site("bool_negate", match.start(1), match.end(1),
                                  "0" if match.group(1) == "1" else "1"))
            for match in re.finditer(r"\bif \{([^{}]*)\}", code):
                found.append(Site("bool_negate", match.start(1), match.end(1), f"!({match.group(1)})"))
        for match in re.finditer(r" ([-+*/]) ", code):
            found.append(Site("arith_swap", match.start(1), match.end(1), ARITHMETIC[match.group(1)]))
        for match in re.finditer(r"\b(min|max)\(", code):
            found.append(Site("minmax_swap", match.start(1), match.end(1),
                              "max" if match.group(1) == "min" else "min"))
        previous = lines[number - 2].rstrip() if number > 1 else ""
        balanced = code.count("{") == code.count("}") and code.count("[") == code.count("]")
        if not previous.endswith("\\") and not code.endswith("\\") and balanced \
                and first not in MAKE_CONDITIONALS and first != "proc":
            found.append(Site("drop_statement", 0, len(line.rstrip("\r\n")), ""))
        if found:
            sites[number] = found
    return sites
