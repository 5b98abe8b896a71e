#!/usr/bin/env python3
"""Writes zero-delay Verilog models of the kit's standard cells from their Liberty functions."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells_of(text):
    starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


TOKEN = re.compile(r"\s*(\w+|[!*&+|^()'])")


def verilog_expression(function):
    """Liberty's function syntax to a Verilog expression; adjacent operands are ANDed."""
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            raise ValueError(f"cannot read function {function!r}")
        tokens.append(match.group(1))
        position = match.end()
    words = []
    previous_operand = False
    for token in tokens:
        if token == "'":
            raise ValueError(f"postfix negation in {function!r}")
        operand_start = token == "(" or token == "!" or re.fullmatch(r"\w+", token)
        if previous_operand and operand_start:
            words.append("&")
        if token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token == "!":
            words.append("~")
        elif token == "0":
            words.append("1'b0")
        elif token == "1":
            words.append("1'b1")
        else:
            words.append(token)
        previous_operand = token == ")" or re.fullmatch(r"\w+", token) is not None
    return " ".join(words)


def pins_of(body):
    pins = []
    starts = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
        segment = body[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", segment)
        function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', segment)
        pins.append((match.group(1), direction.group(1) if direction else None,
                     function.group(1) if function else None))
    return pins


def model(name, body):
    pins = pins_of(body)
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
    lines = [f"module {name} ({', '.join(inputs + [pin for pin, _ in outputs])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]

    # Integrated clock gate: a latch open while CLK is low holds ENA or SE, and gates CLK.
    if re.search(r"clock_gating_integrated_cell\s*:\s*latch_posedge", body):
        lines += ["  reg open;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK)",
                  "      open <= ENA | SE;",
                  "  assign GCLK = CLK & open;"]
        return lines + ["endmodule"]
    if re.search(r"\b(latch|statetable)\s*\(", body):
        return None

    flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
    if flop:
        state, inverse, group = flop.groups()
        clocked_on = re.search(r'clocked_on\s*:\s*"([^"]*)"', group).group(1)
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', group).group(1)
        if re.search(r"\b(clear|preset)\s*:", group):
            return None
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  wire clocked_on = {verilog_expression(clocked_on)};",
                  "  always @(posedge clocked_on)",
                  f"    {state} <= {verilog_expression(next_state)};"]
    for pin, function in outputs:
        if function is None:
            return None
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    return lines + ["endmodule"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    written = {}
    skipped = []
    for path in arguments.liberty:
        for name, body in cells_of(read_text(path)):
            if name in written:
                continue
            lines = model(name, body)
            if lines is None:
                skipped.append(name)
                continue
            written[name] = "\n".join(lines)
    with open(arguments.out, "w") as handle:
        handle.write("// Zero-delay cell models written by checks/cell_models.py from the kit's Liberty functions\n")
        handle.write("\n\n".join(written.values()) + "\n")
    print(f"cell models: {len(written)} written, {len(skipped)} without a model ({' '.join(sorted(skipped))})")
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
