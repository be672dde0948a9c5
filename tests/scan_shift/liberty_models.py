#!/usr/bin/env python3
"""Verilog models of the cells a netlist uses, from the function and ff groups of the kit's Liberty."""

import argparse
import gzip
import json
import re
import sys


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def strip_quotes(text):
    text = text.strip().rstrip(";").strip()
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text


def read_cells(paths, wanted):
    """Pins, directions, functions, ff groups and clock gate attributes of the wanted cells."""
    cells = {}
    group_head = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.+?)\s*;?\s*$")
    for path in paths:
        with open_liberty(path) as handle:
            stack = []
            cell = None
            for line in handle:
                head = group_head.match(line)
                if head:
                    kind, name = head.group(1), head.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "ff": None, "icg": None} if name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        cell["pins"][name] = {"direction": None, "function": None, "state_function": None}
                        cell["current_pin"] = name
                    elif cell is not None and kind == "ff" and len(stack) == 3:
                        variables = [item.strip() for item in name.split(",")]
                        cell["ff"] = {"variables": variables, "clocked_on": None, "next_state": None,
                                      "clear": None, "preset": None}
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if cell is not None:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), strip_quotes(match.group(2))
                        depth = len(stack)
                        if depth == 2 and key == "clock_gating_integrated_cell":
                            cell["icg"] = value
                        elif depth == 3 and stack[-1] == "pin" and key in ("direction", "function", "state_function"):
                            cell["pins"][cell["current_pin"]][key] = value
                        elif depth == 3 and stack[-1] == "pin" and key.startswith("clock_gate_") and value == "true":
                            cell["pins"][cell["current_pin"]][key] = True
                        elif depth == 3 and stack[-1] == "ff" and key in cell["ff"]:
                            cell["ff"][key] = value
                for _ in range(line.count("}") - line.count("{")):
                    if stack and stack.pop() == "cell":
                        cell = None
    for cell in cells.values():
        cell.pop("current_pin", None)
    return cells


def verilog_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"function '{function}' has an operator this generator does not translate")
    # Liberty allows a bare space for AND between operands
    text = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)
    return text


def python_value(function, values):
    text = verilog_expression(function).replace("~", " not ").replace("&", " and ").replace("|", " or ")
    text = re.sub(r"\b1\b", "True", re.sub(r"\b0\b", "False", text))
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    ports = ", ".join([f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]

    # Clock gate: the kit's Liberty has a statetable here, which this generator does not read
    if cell["icg"] is not None:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate style {cell['icg']} is not modelled")
        clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin")]
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") or pins[pin].get("clock_gate_test_pin")]
        gated = [pin for pin in outputs if pins[pin].get("clock_gate_out_pin")]
        if len(clock) != 1 or len(gated) != 1 or not enables:
            raise ValueError(f"{name}: clock gate pins not found")
        lines += [
            "  reg enable_latch;",
            f"  always @(*) if (!{clock[0]}) enable_latch = {' | '.join(enables)};",
            f"  assign {gated[0]} = {clock[0]} & enable_latch;",
        ]
        return "\n".join(lines + ["endmodule", ""])

    ff = cell["ff"]
    if ff is not None:
        if ff["clear"] or ff["preset"]:
            raise ValueError(f"{name}: ff with clear or preset is not modelled")
        clock = ff["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        state, inverse = ff["variables"]
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            f"  always @({edge} {clock.lstrip('!')}) {state} <= {verilog_expression(ff['next_state'])};",
        ]
    for pin in outputs:
        function = pins[pin]["function"]
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    return "\n".join(lines + ["endmodule", ""])


def cell_summary(name, cell):
    """Pin directions, and for one-input cells and scan flops the polarity that the chain tracer needs."""
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    summary = {"inputs": inputs, "outputs": outputs}
    if cell["icg"] is None and cell["ff"] is None and len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]]["function"]
        low = python_value(function, {inputs[0]: False})
        high = python_value(function, {inputs[0]: True})
        if low != high:
            summary["through"] = {"input": inputs[0], "output": outputs[0], "inverts": low}
    ff = cell["ff"]
    if ff is not None and "SI" in inputs and "SE" in inputs:
        state, inverse = ff["variables"]
        polarity = {}
        for scan_bit in (False, True):
            values = {pin: False for pin in inputs}
            values.update({"SE": True, "SI": scan_bit})
            stored = python_value(ff["next_state"], values)
            polarity[scan_bit] = {state: stored, inverse: not stored}
        scan_outputs = {}
        for pin in outputs:
            low = python_value(pins[pin]["function"], polarity[False])
            high = python_value(pins[pin]["function"], polarity[True])
            if low != high:
                scan_outputs[pin] = low
        summary["scan"] = {"outputs": scan_outputs}
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="file with one cell name a line")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.cells) if line.strip()}
    cells = read_cells(args.liberty, wanted)
    missing = sorted(wanted - cells.keys())
    if missing:
        print(f"liberty_models: no Liberty cell for {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.verilog, "w") as out:
        out.write("// Generated by tests/scan_shift/liberty_models.py from the kit's Liberty; not for editing\n")
        for name in sorted(cells):
            out.write(cell_model(name, cells[name]))
    with open(args.summary, "w") as out:
        json.dump({name: cell_summary(name, cells[name]) for name in sorted(cells)}, out, indent=1)
    print(f"liberty_models: {len(cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
