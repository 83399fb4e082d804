#!/usr/bin/env python3
# --------------------------------------------------------------------
# mutate.py
# Lost-reset mutant copy of one RTL module
# --------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

RESET_IF = re.compile(r"^\s*if \(rst\) begin\s*$")
ELSE     = re.compile(r"^\s*end else begin\s*$")
BLOCK_END = re.compile(r"^\s*end\s*$")
ASSIGN   = re.compile(r"^(\s*)(\w+)(\s*)<=\s*(.*);\s*$")


def fail(message):
    print(f"MUTANT EQUIV FAIL: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.case, "rb") as stream:
        case = tomllib.load(stream)
    module = case["module"]
    register = case["register"]
    with open(args.source) as stream:
        lines = stream.read().splitlines(keepends=True)

    # find the register in both arms of one 'if (rst)' statement
    arm = None
    reset_line = None
    else_line = None
    for number, line in enumerate(lines):
        if RESET_IF.match(line):
            arm = "reset"
            reset_line = None
            continue
        if arm == "reset" and ELSE.match(line):
            arm = "else"
            continue
        if arm == "else" and BLOCK_END.match(line):
            if reset_line is not None and else_line is not None:
                break
            arm = None
            continue
        assign = ASSIGN.match(line)
        if assign and assign.group(2) == register:
            if arm == "reset":
                reset_line = number
            elif arm == "else" and reset_line is not None:
                else_line = number
    if reset_line is None or else_line is None:
        fail(f"no 'if (rst)' statement with '{register} <=' in both arms in {args.source}")

    # Stuck at 0 as the select of this one register's reset multiplexer,
    # which is what signoff mutates: the register takes its else arm in
    # reset too, and every other register of the statement keeps its reset.
    indent, name, gap, reset_value = ASSIGN.match(lines[reset_line]).groups()
    run_value = ASSIGN.match(lines[else_line]).group(4)
    lines[reset_line] = f"{indent}{name}{gap}<= {run_value};\n"

    text = "".join(lines)
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        fail(f"module {module} not found once in {args.source}")
    with open(args.output, "w") as stream:
        stream.write(text)

    print(f"mutant: {args.source}:{reset_line + 1}: {register} <= {reset_value}  becomes  {register} <= {run_value}")


if __name__ == "__main__":
    main()
