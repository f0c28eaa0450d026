#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import glob
import gzip
import os
import re
import sys

KIT_LIBRARY = "platforms/asap7/lib/NLDM"
KIT_PATTERNS = ["asap7sc7p5t_*_RVT_SS_nldm_*.lib*", "asap7sc7p5t_*_LVT_SS_nldm_*.lib*", "asap7sc7p5t_*_SLVT_SS_nldm_*.lib*"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)\w*_ASAP7_75t_\w+$")

# ICG cells carry a statetable, which is modelled here by hand
ICG_BODY = """  reg enable_latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
"""


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.storage = None
        self.statetable = False


def kit_libraries():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("cell_models: FLOW_HOME is not set")
    found = []
    for pattern in KIT_PATTERNS:
        found += sorted(path for path in glob.glob(os.path.join(flow_home, KIT_LIBRARY, pattern)) if "FAKE" not in path)
    if not found:
        raise SystemExit(f"cell_models: no Liberty files under {flow_home}/{KIT_LIBRARY}")
    return found


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        pending = ""
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1]
                continue
            yield pending + line
            pending = ""


def attribute(line):
    match = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
    return (match[1], match[2].strip()) if match else (None, None)


def parse(path, wanted, cells):
    """Read pins, functions and storage groups of the wanted cells."""
    cell = None
    pin = None
    group = None
    depth = 0
    pin_depth = group_depth = None
    for line in read_lines(path):
        header = re.match(r"\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", line)
        if header:
            kind, arguments = header[1], header[2].replace('"', "").strip()
            if kind == "cell":
                name = arguments
                cell = Cell(name) if name in wanted and name not in cells else None
                if cell:
                    cells[name] = cell
            elif cell and kind == "pin":
                pin, pin_depth = arguments, depth
            elif cell and kind in ("ff", "latch"):
                names = [part.strip() for part in arguments.split(",")]
                cell.storage = {"kind": kind, "names": names}
                group, group_depth = cell.storage, depth
            elif cell and kind == "statetable":
                cell.statetable = True
        depth += line.count("{") - line.count("}")
        if cell is None:
            continue
        key, value = attribute(line)
        if group is not None and key in ("next_state", "clocked_on", "clear", "preset", "clear_preset_var1", "data_in", "enable"):
            group[key] = value
        elif pin is not None and key == "direction":
            cell.pins[pin] = value
        elif pin is not None and key == "function":
            cell.functions[pin] = value
        if pin is not None and depth <= pin_depth:
            pin = None
        if group is not None and depth <= group_depth:
            group = None


def expression(text, names):
    """Turn a Liberty Boolean function into a Verilog expression."""
    tokens = re.findall(r"\w+|[!()*+&|^']", text)
    if "'" in tokens:
        raise ValueError(f"postfix negation in '{text}' is not handled")
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if previous is not None and (previous == ")" or re.match(r"\w", previous)) and operand_start:
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        elif re.match(r"\w", token):
            output.append(names.get(token, token))
        else:
            output.append(token)
        previous = token
    return " ".join(output)


def module(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell.statetable:
        if sorted(inputs + outputs) != ["CLK", "ENA", "GCLK", "SE"]:
            raise ValueError(f"{cell.name}: statetable cell with pins {inputs + outputs}")
        lines.append(ICG_BODY.rstrip("\n"))
        lines.append("endmodule\n")
        return "\n".join(lines)

    names = {}
    storage = cell.storage
    if storage:
        state, inverse = (storage["names"] + [None])[:2]
        names[state] = "state"
        if inverse:
            names[inverse] = "(~state)"
        lines.append("  reg state;")
        if storage["kind"] == "ff":
            lines.append(f"  wire clock = {expression(storage['clocked_on'], names)};")
            events = ["posedge clock"]
            branches = []
            if "clear" in storage and "preset" in storage:
                both = {"L": "1'b0", "H": "1'b1"}.get(storage.get("clear_preset_var1", "L"), "1'bx")
                branches.append(f"if (clear && preset) state <= {both};")
            if "clear" in storage:
                lines.append(f"  wire clear = {expression(storage['clear'], names)};")
                events.append("posedge clear")
                branches.append("if (clear) state <= 1'b0;")
            if "preset" in storage:
                lines.append(f"  wire preset = {expression(storage['preset'], names)};")
                events.append("posedge preset")
                branches.append("if (preset) state <= 1'b1;")
            branches.append(f"state <= {expression(storage['next_state'], names)};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(branches))
        else:
            lines.append("  always_latch begin")
            lines.append(f"    if ({expression(storage['enable'], names)}) state = {expression(storage['data_in'], names)};")
            lines.append("  end")

    for pin in outputs:
        if pin not in cell.functions:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(cell.functions[pin], names)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def used_cells(netlists):
    used = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
                if match and match[1] not in ("module", "input", "output", "wire", "inout", "assign", "reg"):
                    used.add(match[1])
    return used


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the kit cells that netlists use")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="modules that come from elsewhere, such as macros")
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlists) - set(arguments.skip)
    physical = {name for name in wanted if PHYSICAL.match(name)}
    wanted -= physical
    cells = {}
    for path in kit_libraries():
        parse(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"cell_models: no Liberty cell for {', '.join(missing[:10])}")
        return 1

    with open(arguments.out, "w") as out:
        out.write("// Generated from the kit's Liberty files\n\n")
        for name in sorted(cells):
            out.write(module(cells[name]) + "\n")
        for name in sorted(physical):
            out.write(f"module {name} ();\nendmodule\n\n")
    print(f"cell_models: {len(cells)} cells and {len(physical)} physical cells written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
