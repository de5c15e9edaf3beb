#!/usr/bin/env python3

import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
GATING = re.compile(r"^\s*clock_gating_integrated_cell\s*:\s*\"?([a-z_]+)\"?\s*;")
MODULE = re.compile(r"^module\s+([A-Za-z0-9_]+)\s*\(([^)]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\b.*?([A-Za-z0-9_]+)\s*;")

# The kit describes its clock gates by a statetable, which Yosys skips, so
# they are written here from their clock_gating_integrated_cell type. The
# latch is open while the clock is low.
POSEDGE_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  /* verilator tracing_off */
  reg enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
  /* verilator tracing_on */
endmodule
"""


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def liberty_cells(path):
    cells = {}
    current = None
    for line in read_text(path).splitlines():
        match = CELL.match(line)
        if match:
            current = match.group(1)
            cells[current] = None
            continue
        match = GATING.match(line)
        if match and current:
            cells[current] = match.group(1)
    return cells


# The activity reader finds a cell's pins by the port names in the cell's
# scope, so the ports stay in the trace and the cell's inner nets are left out.
def trace_ports_only(text):
    lines = []
    ports = set()
    inner = []
    for line in text.splitlines():
        header = MODULE.match(line)
        if header:
            ports = {port.strip() for port in header.group(2).split(",")}
            inner = []
            lines.append(line)
            continue
        if line.startswith("endmodule"):
            lines.append("  /* verilator tracing_off */")
            lines.extend(inner)
            lines.append("  /* verilator tracing_on */")
            lines.append(line)
            ports = set()
            continue
        if not ports:
            lines.append(line)
            continue
        declaration = DECLARATION.match(line)
        if declaration and declaration.group(2) in ports:
            lines.append(line)
        else:
            inner.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("liberty", nargs="+", type=Path)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        if not path.is_file():
            sys.exit(f"FAIL missing Liberty file {path}")
        found = liberty_cells(path)
        if not found:
            sys.exit(f"FAIL no cells in {path}")
        cells.update(found)

    # Liberty to Verilog
    with tempfile.TemporaryDirectory() as work:
        converted = Path(work) / "cells.v"
        script = "".join(f"read_liberty -ignore_miss_func {path};\n" for path in args.liberty)
        script += f"write_verilog -noattr {converted};\n"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"FAIL yosys could not read the Liberty files\n{result.stdout}{result.stderr}")
        text = converted.read_text()

    # every cell needs a model
    modeled = {match.group(1) for match in map(MODULE.match, text.splitlines()) if match}
    text = trace_ports_only(text)
    gates = []
    missing = []
    for name, gating in sorted(cells.items()):
        if name in modeled:
            continue
        if gating == "latch_posedge_precontrol":
            gates.append(POSEDGE_GATE.format(name=name))
        else:
            missing.append(name)
    if missing:
        sys.exit(f"FAIL no model for {len(missing)} cells: {' '.join(missing[:10])}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("/* verilator lint_off */\n")
        stream.write(text)
        stream.write("\n".join(gates))
    print(f"{len(modeled)} cells from Yosys and {len(gates)} clock gates in {args.out}")


if __name__ == "__main__":
    main()
