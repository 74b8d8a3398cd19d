#!/usr/bin/env python3
# ============================================================================
# cell_models.py -- zero-delay cell models for a netlist
# ============================================================================

# Combinational cells take their functions from the kit's Liberty, and
# flip-flops and clock gates come from the templates below. A cell that fits
# neither stops the script, so that no simulation runs on a guessed model.

import gzip
import pathlib
import re
import sys

LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE"]
LIBERTY_FLAVORS = ["RVT", "LVT", "SLVT"]

SEQUENTIAL = {
    r"DFFHQNx\d": """\
module {name} (QN, D, CLK);
    output reg QN;
    input D, CLK;
    always @(posedge CLK) QN <= ~D;
endmodule
""",
    r"DFFHQx\d": """\
module {name} (Q, D, CLK);
    output reg Q;
    input D, CLK;
    always @(posedge CLK) Q <= D;
endmodule
""",
    r"SDFHx\d": """\
module {name} (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    r"DFFASRHQNx\d": """\
module {name} (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN) QN <= 1'b1;
        else if (!SETN) QN <= 1'b0;
        else QN <= ~D;
endmodule
""",
    r"ICGx\d+(p\d+)?(DC)?": """\
module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule
""",
}

PHYSICAL = r"(TAPCELL|FILLER|FILLERxp5|DECAP)\w*"


def liberty_functions(path):
    """Map each cell to its pins and output functions."""
    cells = {}
    cell = pin = None
    with gzip.open(path, "rt") as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"cell \((\w+)\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                continue
            match = re.match(r"pin \((\w+)\)", line)
            if match and cell is not None:
                pin = match.group(1)
                continue
            match = re.match(r"direction : (\w+);", line)
            if match and pin is not None:
                if match.group(1) == "input":
                    cell["inputs"].append(pin)
                else:
                    cell["outputs"].setdefault(pin, None)
                continue
            match = re.match(r'function : "([^"]*)";', line)
            if match and pin is not None:
                cell["outputs"][pin] = match.group(1)
    return cells


def verilog_expression(function):
    if not re.fullmatch(r"[\w\s()!*+]+", function):
        raise ValueError(f"unexpected Liberty function {function!r}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def main():
    netlist, liberty_dir, output = sys.argv[1:4]
    text = pathlib.Path(netlist).read_text()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE))

    functions = {}
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            for path in pathlib.Path(liberty_dir).glob(f"asap7sc7p5t_{group}_{flavor}_SS_*.lib.gz"):
                functions.update(liberty_functions(path))

    models = []
    missing = []
    for name in sorted(used):
        base = name.split("_ASAP7")[0]
        template = next((body for pattern, body in SEQUENTIAL.items() if re.fullmatch(pattern, base)), None)
        if template:
            models.append(template.format(name=name))
        elif re.fullmatch(PHYSICAL, base):
            models.append(f"module {name} ();\nendmodule\n")
        elif name in functions and all(functions[name]["outputs"].values()):
            cell = functions[name]
            ports = list(cell["outputs"]) + cell["inputs"]
            lines = [f"module {name} ({', '.join(ports)});"]
            lines += [f"    output {pin};" for pin in cell["outputs"]]
            lines += [f"    input {pin};" for pin in cell["inputs"]]
            lines += [f"    assign {pin} = {verilog_expression(expr)};" for pin, expr in cell["outputs"].items()]
            lines.append("endmodule\n")
            models.append("\n".join(lines))
        else:
            missing.append(name)

    if missing:
        print(f"FAIL  no model for {len(missing)} cells: {' '.join(missing)}")
        return 1

    pathlib.Path(output).write_text("`timescale 1ns/1ps\n\n" + "\n".join(models))
    print(f"cell models: {len(models)} kinds written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
