#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY_GLOB = "lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"
MACRO = re.compile(r"^fakeram7?_(\d+)x(\d+)$")


def netlist_masters(path):
    masters = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.)", body, re.M):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "endmodule", "module"):
            continue
        connected = match.group(3) != ")"
        masters[master] = masters.get(master, False) or connected
    return masters


def read_liberty(platform_dir, wanted):
    cells = {}
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(platform_dir, LIBERTY_GLOB.format(vt=vt))))
    if not files:
        sys.exit(f"cell_models: no Liberty files under {platform_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        group = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                stripped = line.strip()
                if stripped.startswith("cell ("):
                    name = stripped[6:stripped.index(")")].strip().strip('"')
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"pins": {}, "functions": {}, "state": None, "statetable": False}
                        cells[name] = cell
                    group = None
                    continue
                if cell is None:
                    continue
                if stripped.startswith("pin ("):
                    group = ("pin", stripped[5:stripped.index(")")].strip().strip('"'))
                elif stripped.startswith(("ff (", "latch (")):
                    kind = stripped.split()[0]
                    variables = stripped[stripped.index("(") + 1:stripped.index(")")].split(",")
                    cell["state"] = {"kind": kind, "variables": [v.strip() for v in variables]}
                    group = ("state", None)
                elif stripped.startswith("statetable"):
                    cell["statetable"] = True
                elif stripped.startswith(("timing (", "timing(", "internal_power", "leakage_power", "pg_pin")):
                    group = None
                elif ":" in stripped and group is not None:
                    key, value = [part.strip() for part in stripped.rstrip(";").split(":", 1)]
                    value = value.strip('"')
                    if group[0] == "pin" and key == "direction":
                        cell["pins"][group[1]] = value
                    elif group[0] == "pin" and key == "function":
                        cell["functions"][group[1]] = value
                    elif group[0] == "state":
                        cell["state"][key] = value
    return cells


def expression(text, state_variables=()):
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # Liberty also writes AND as a space between two operands
    text = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", text)
    for variable in state_variables:
        if variable.endswith("N") and variable[:-1] in state_variables:
            text = re.sub(rf"\b{variable}\b", f"(~{variable[:-1]})", text)
    return text


def edge_of(text):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match:
        raise ValueError(f"unsupported clock or control expression {text!r}")
    return match.group(2), match.group(1) == ""


def port_list(cell):
    inputs = sorted(p for p, d in cell["pins"].items() if d == "input")
    outputs = sorted(p for p, d in cell["pins"].items() if d == "output")
    return inputs, outputs


def declare(name, inputs, outputs):
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    return lines


def combinational(name, cell):
    inputs, outputs = port_list(cell)
    lines = declare(name, inputs, outputs)
    for pin in outputs:
        lines.append(f"  assign {pin} = {expression(cell['functions'][pin])};")
    return lines + ["endmodule", ""]


def clock_gate(name, cell, four_state):
    inputs, outputs = port_list(cell)
    if inputs != ["CLK", "ENA", "SE"] or outputs != ["GCLK"]:
        raise ValueError(f"{name}: unexpected clock gate pins {inputs} {outputs}")
    lines = declare(name, inputs, outputs)
    lines.append("  reg IQ;")
    if four_state:
        lines += [
            "  always @(CLK or ENA or SE)",
            "    if (CLK === 1'b0)",
            "      IQ = ENA | SE;",
            "    else if (CLK !== 1'b1 && IQ !== (ENA | SE))",
            "      IQ = 1'bx;",
        ]
    else:
        lines += [
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      IQ = ENA | SE;",
        ]
    lines.append("  assign GCLK = CLK & IQ;")
    return lines + ["endmodule", ""]


def sequential(name, cell, four_state):
    inputs, outputs = port_list(cell)
    state = cell["state"]
    variable = state["variables"][0]
    variables = tuple(state["variables"])
    lines = declare(name, inputs, outputs)
    lines.append(f"  reg {variable};")
    for pin in outputs:
        lines.append(f"  assign {pin} = {expression(cell['functions'][pin], variables)};")

    if state["kind"] == "latch":
        enable, high = edge_of(state["enable"])
        data = expression(state["data_in"])
        active = enable if high else f"~{enable}"
        if four_state:
            lines += [
                f"  always @({' or '.join(inputs)})",
                f"    if (({active}) === 1'b1)",
                f"      {variable} = {data};",
                f"    else if (({active}) !== 1'b0 && {variable} !== ({data}))",
                f"      {variable} = 1'bx;",
            ]
        else:
            lines += [f"  always @({' or '.join(inputs)})", f"    if ({active})", f"      {variable} = {data};"]
        return lines + ["endmodule", ""]

    clock, rising = edge_of(state["clocked_on"])
    next_state = expression(state["next_state"])
    controls = []
    for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if key in state:
            signal, high = edge_of(state[key])
            controls.append((signal, high, value))
    both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": variable, "T": f"~{variable}"}[state.get("clear_preset_var1", "X")]

    if not four_state:
        events = [f"{'posedge' if rising else 'negedge'} {clock}"]
        events += [f"{'posedge' if high else 'negedge'} {signal}" for signal, high, _ in controls]
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        if len(controls) == 2:
            (first, first_high, _), (second, second_high, _) = controls
            lines += [
                f"    if ({'' if first_high else '!'}{first} && {'' if second_high else '!'}{second})",
                f"      {variable} <= {both};",
            ]
            keyword = "else if"
        for signal, high, value in controls:
            lines += [f"    {keyword} ({'' if high else '!'}{signal})", f"      {variable} <= {value};"]
            keyword = "else if"
        if controls:
            lines += ["    else", f"      {variable} <= {next_state};"]
        else:
            lines.append(f"    {variable} <= {next_state};")
        return lines + ["endmodule", ""]

    # The state starts at X. An edge from or to X on the clock, or an unknown clear or
    # preset, makes it X unless the value would not change.
    lines.append("  reg clocked;")
    lines.append(f"  wire clock = {'' if rising else '~'}{clock};")
    lines.append(f"  wire next_state = {next_state};")
    events = ["clock"]
    control_terms = []
    for index, (signal, high, value) in enumerate(controls):
        lines.append(f"  wire control{index} = {'' if high else '~'}{signal};")
        events.append(f"control{index}")
        control_terms.append((f"control{index}", value))
    lines.append(f"  always @({' or '.join(events)}) begin")
    keyword = "if"
    if len(control_terms) == 2:
        lines += [f"    if (control0 === 1'b1 && control1 === 1'b1)", f"      {variable} <= {both};"]
        keyword = "else if"
    for control, value in control_terms:
        lines += [f"    {keyword} ({control} === 1'b1)", f"      {variable} <= {value};"]
        keyword = "else if"
    for control, value in control_terms:
        lines += [f"    {keyword} ({control} !== 1'b0)", f"      {variable} <= {variable} === {value} ? {value} : 1'bx;"]
        keyword = "else if"
    lines += [
        f"    {keyword} (clocked === 1'b0 && clock === 1'b1)",
        f"      {variable} <= next_state;",
        "    else if (clocked !== clock && clocked !== 1'b1 && clock !== 1'b0)",
        f"      {variable} <= {variable} === next_state ? {variable} : 1'bx;",
        "    clocked = clock;",
        "  end",
    ]
    return lines + ["endmodule", ""]


def memory(name, depth, width, four_state):
    address_bits = max(1, (depth - 1).bit_length())
    lines = [
        f"module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);",
        f"  output reg [{width - 1}:0] rd_out;",
        f"  input [{address_bits - 1}:0] addr_in;",
        "  input we_in;",
        f"  input [{width - 1}:0] wd_in;",
        "  input clk;",
        "  input ce_in;",
        f"  reg [{width - 1}:0] words [0:{depth - 1}];",
    ]
    if not four_state:
        return lines + [
            "  always @(posedge clk)",
            "    if (ce_in) begin",
            "      if (we_in)",
            "        words[addr_in] <= wd_in;",
            "      rd_out <= words[addr_in];",
            "    end",
            "endmodule",
            "",
        ]

    # A cycle without chip enable leaves the read port unknown, as in the kit model. A
    # write with an unknown address or enable makes the words that it may reach unknown.
    unknown = f"{{{width}{{1'bx}}}}"
    return lines + [
        "  integer word;",
        "  always @(posedge clk)",
        "    if (ce_in === 1'b0)",
        f"      rd_out <= {unknown};",
        "    else begin",
        f"      rd_out <= ce_in === 1'b1 ? words[addr_in] : {unknown};",
        "      if (we_in !== 1'b0) begin",
        "        if (^addr_in === 1'bx)",
        f"          for (word = 0; word < {depth}; word = word + 1)",
        f"            words[word] <= {unknown};",
        "        else",
        f"          words[addr_in] <= ce_in === 1'b1 && we_in === 1'b1 ? wd_in : {unknown};",
        "      end",
        "    end",
        "endmodule",
        "",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--four-state", action="store_true")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    masters = netlist_masters(arguments.netlist)
    if not masters:
        sys.exit(f"cell_models: no instances found in {arguments.netlist}")
    cells = read_liberty(arguments.platform_dir, set(masters))

    lines = []
    for name in sorted(masters):
        macro = MACRO.match(name)
        if macro:
            lines += memory(name, int(macro.group(1)), int(macro.group(2)), arguments.four_state)
        elif name in cells:
            cell = cells[name]
            if cell["statetable"]:
                lines += clock_gate(name, cell, arguments.four_state)
            elif cell["state"]:
                lines += sequential(name, cell, arguments.four_state)
            else:
                lines += combinational(name, cell)
        elif not masters[name]:
            # taps, fillers and decaps have no signal pins
            lines += [f"module {name} ();", "endmodule", ""]
        else:
            sys.exit(f"cell_models: {name} is in neither the Liberty files nor the macro list")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"cell_models: {len(masters)} masters, {'four' if arguments.four_state else 'two'}-state, in {arguments.output}")


if __name__ == "__main__":
    main()
