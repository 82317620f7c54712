# Structural netlist and LEF readers

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class ParseError(Exception):
    pass


def plain_name(token):
    """Return an identifier without the escape of an escaped name."""
    if token.startswith("\\"):
        return token[1:]
    return token


def read_netlist(path):
    """Return {module: [(master, instance), ...]} of a structural Verilog netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = [match.group(0) for match in TOKEN.finditer(text)]
    modules = {}
    instances = None
    position = 0

    def skip_statement(start):
        index = start
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        if index == len(tokens):
            raise ParseError(f"{path}: statement from '{tokens[start]}' has no ';'")
        return index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            if instances is not None:
                raise ParseError(f"{path}: module inside module near '{tokens[position + 1]}'")
            instances = []
            modules[plain_name(tokens[position + 1])] = instances
            position = skip_statement(position)
        elif token == "endmodule":
            if instances is None:
                raise ParseError(f"{path}: endmodule outside a module")
            instances = None
            position += 1
        elif instances is None:
            raise ParseError(f"{path}: unparsed '{token}' outside a module")
        elif token in DECLARATIONS:
            position = skip_statement(position)
        elif tokens[position + 2] == "(" and TOKEN.fullmatch(token) and token[0].isalpha():
            master = token
            name = plain_name(tokens[position + 1])
            depth = 0
            index = position + 2
            while True:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if tokens[index + 1] != ";":
                raise ParseError(f"{path}: instance {name} of {master} does not end with ';'")
            instances.append((master, name))
            position = index + 2
        else:
            context = " ".join(tokens[position:position + 4])
            raise ParseError(f"{path}: unparsed statement '{context}'")
    if instances is not None:
        raise ParseError(f"{path}: last module has no endmodule")
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def read_lef_classes(paths):
    """Return {macro: class} from LEF files, such as 'CORE', 'CORE SPACER' or 'BLOCK'."""
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif words[0] == "CLASS" and macro is not None and macro not in classes:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = None
    if not classes:
        raise ParseError(f"no MACRO with a CLASS in {' '.join(paths)}")
    return classes


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
