#!/usr/bin/env python3
"""No cell that the kit update withdraws may stand in a netlist or layout.

Usage: python3 scripts/check_withdrawn.py FILE... (Verilog .v, .def, or .odb through OpenROAD)
"""

import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from update_kit import CELL_PREFIX, WITHDRAWN, withdrawn_names  # noqa: E402


class Unreadable(Exception):
    pass


# Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
    r'|"(?:[^"\\\n]|\\.)*"|[()\[\]{},;:.#=+\-*/~&|^?<>!@]', re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                "wand", "wor", "parameter", "localparam", "defparam", "genvar", "integer"}


def verilog_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"line {line}: unreadable text {text[position:position + 30]!r}")
        token = match.group()
        position = match.end()
        if token.isspace() or token.startswith(("//", "/*", "(*")):
            continue
        tokens.append(token)
    return tokens


def skip_group(tokens, index):
    """Index after the parenthesized group that starts at index."""
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Unreadable("a parenthesis is never closed")


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    if index == len(tokens):
        raise Unreadable("a statement has no ';'")
    return index + 1


def verilog_instances(path):
    tokens = verilog_tokens(path.read_text())
    instances = []
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]
        if module is None:
            if token != "module":
                raise Unreadable(f"expected module, read {token}")
            module = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif token == "endmodule":
            module = None
            index += 1
        elif token in DECLARATIONS:
            index = skip_statement(tokens, index)
        elif re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", token):
            master = token
            index += 1
            if tokens[index] == "#":
                index = skip_group(tokens, index + 1)
            name = tokens[index]
            if not re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", name):
                raise Unreadable(f"instance of {master} in {module} has no name (read {name})")
            index += 1
            if tokens[index] == "[":
                index = tokens.index("]", index) + 1
            if tokens[index] != "(":
                raise Unreadable(f"instance {name} of {master} has no connection list")
            index = skip_group(tokens, index)
            if tokens[index] != ";":
                raise Unreadable(f"instance {name} of {master} does not end with ';'")
            index += 1
            instances.append((name.lstrip("\\"), master))
        else:
            raise Unreadable(f"unexpected {token} in module {module}")
    if module is not None:
        raise Unreadable(f"module {module} has no endmodule")
    return instances


# DEF

def def_instances(path):
    text = path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable("no COMPONENTS section")
    instances = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"unreadable component: {statement.strip()[:60]}")
        instances.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(instances) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS {section.group(1)} declared, {len(instances)} read")
    return instances


def odb_instances(path):
    with tempfile.TemporaryDirectory() as folder:
        layout = pathlib.Path(folder) / "layout.def"
        script = pathlib.Path(folder) / "write_def.tcl"
        script.write_text(f"read_db {{{path}}}\nwrite_def {{{layout}}}\n")
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                    capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unreadable(f"OpenROAD did not write a DEF: {error}")
        if result.returncode != 0 or not layout.is_file():
            raise Unreadable(f"OpenROAD did not write a DEF:\n{result.stdout}{result.stderr}")
        return def_instances(layout)


def main():
    paths = [pathlib.Path(argument) for argument in sys.argv[1:]]
    if not paths:
        sys.exit(__doc__.strip())
    readers = {".v": verilog_instances, ".def": def_instances, ".odb": odb_instances}
    print("withdrawn: " + " ".join(CELL_PREFIX + pattern for pattern in WITHDRAWN))
    failed = False
    for path in paths:
        reader = readers.get(path.suffix)
        try:
            if reader is None:
                raise Unreadable("not a .v, .def or .odb file")
            if not path.is_file():
                raise Unreadable("missing")
            instances = reader(path)
            if not instances:
                raise Unreadable("no instances")
        except Unreadable as error:
            print(f"FAIL  {path}: {error}")
            failed = True
            continue
        masters = {master for _, master in instances}
        banned = set(withdrawn_names(sorted(masters)))
        hits = [(name, master) for name, master in instances if master in banned]
        if hits:
            print(f"FAIL  {path}: {len(hits)} of {len(instances)} instances are withdrawn cells")
            for name, master in hits:
                print(f"      {name} {master}")
            failed = True
        else:
            print(f"PASS  {path}: {len(instances)} instances of {len(masters)} masters, none withdrawn")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
