#!/usr/bin/env python3
"""Cell models for two-state gate simulation of the netlists.

The kit ships RVT models only, so each flavour gets a copy with its own cell
suffix, and the primitives that every file repeats are kept once. The kit's
flops, latches and clock gates are built on primitive tables, which the
simulator evaluates after the registers on the clock they gate (a tile's
results came out a cycle early), so those cells get behavioural models here
with the same ports and function. The asynchronous clear and set act on
the output at once, so that a reset held from time zero, which brings no
edge in two states, is seen before the first clock.
"""

import argparse
import pathlib
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

SEQUENTIAL = {
    "ICG": """module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_latch;
  always_latch begin
    if (!CLK) open_latch = ENA | SE;
  end
  assign GCLK = CLK & open_latch;
endmodule
""",
    "DFFASRHQN": """module {name} (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
  logic state;
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) state <= 1'b1;
    else if (!SETN) state <= 1'b0;
    else state <= ~D;
  end
  assign QN = !RESETN ? 1'b1 : !SETN ? 1'b0 : state;
endmodule
""",
    "DFFHQN": """module {name} (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule
""",
    "DFFHQ": """module {name} (output logic Q, input logic D, input logic CLK);
  always_ff @(posedge CLK) Q <= D;
endmodule
""",
    "DFFLQN": """module {name} (output logic QN, input logic D, input logic CLK);
  always_ff @(negedge CLK) QN <= ~D;
endmodule
""",
    "DFFLQ": """module {name} (output logic Q, input logic D, input logic CLK);
  always_ff @(negedge CLK) Q <= D;
endmodule
""",
    "SDFH": """module {name} (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "SDFL": """module {name} (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DHL": """module {name} (output logic Q, input logic D, input logic CLK);
  always_latch begin
    if (CLK) Q = D;
  end
endmodule
""",
    "DLL": """module {name} (output logic Q, input logic D, input logic CLK);
  always_latch begin
    if (!CLK) Q = D;
  end
endmodule
""",
}


def sequential_model(cell):
    # longest prefix first, so that DFFHQN is not taken for DFFHQ
    for prefix in sorted(SEQUENTIAL, key=len, reverse=True):
        if re.match(prefix + r"x\d", cell):
            return SEQUENTIAL[prefix].format(name=cell)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", help="the kit's verilog/stdcell folder")
    parser.add_argument("out")
    options = parser.parse_args()

    kit = pathlib.Path(options.kit)
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"check_cell_models: no models in {kit}", file=sys.stderr)
        return 1

    primitives = set()
    sequential = []
    unknown = []
    for source in sources:
        text = source.read_text()

        # one copy of each primitive
        def keep_first(match):
            if match.group(1) in primitives:
                return ""
            primitives.add(match.group(1))
            return match.group(0)
        text = re.sub(r"^primitive\s+(\w+).*?^endprimitive\s*$", keep_first, text, flags=re.M | re.S)

        # sequential cells leave the kit's file for their own models
        def take_sequential(match):
            cell = match.group(1)
            if not cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
                return match.group(0)
            if sequential_model(cell + "_ASAP7_75t_R") is None:
                unknown.append(cell)
            sequential.append(cell)
            return ""
        text = re.sub(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", take_sequential, text, flags=re.M | re.S)

        for suffix, flavour in FLAVOURS.items():
            name = source.name.replace("_RVT_", f"_{flavour}_")
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            if suffix != "R":
                copy = re.sub(r"^primitive\s+\w+.*?^endprimitive\s*$", "", copy, flags=re.M | re.S)
            (out / name).write_text(copy)

    if unknown:
        print(f"check_cell_models: no behavioural model for {', '.join(sorted(set(unknown)))}", file=sys.stderr)
        return 1

    with open(out / "sequential.v", "w") as file:
        for suffix in FLAVOURS:
            for cell in sequential:
                file.write(sequential_model(f"{cell}_ASAP7_75t_{suffix}"))

    # fill, decap and tap cells of every flavour, which have no pins
    with open(out / "physical.v", "w") as file:
        for suffix in FLAVOURS:
            for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
                file.write(f"module {cell}_ASAP7_75t_{suffix};\nendmodule\n")
    print(f"check_cell_models: {len(sources)} files in {len(FLAVOURS)} flavours, {len(sequential)} sequential cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
