#!/usr/bin/env python3
# Cell count of a synthesized level

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path


def read_liberty(path):
    cells = {}
    text = Path(path).read_text(errors="replace")
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", block)
        functions = [re.sub(r"[ ()]", "", found) for found in re.findall(r'function\s*:\s*"([^"]*)"', block)]
        inputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input', block, re.S)
        cells[name] = {
            "area": float(area.group(1)) if area else 0.0,
            "buffer": len(functions) == 1 and len(inputs) == 1 and functions[0] == inputs[0],
            "tie": name.endswith(("_tiehi", "_tielo")),
            "flop": bool(re.search(r"\bff\s*\(", block)),
            "gate": "clock_gating_integrated_cell" in block,
            "macro": not name.startswith("sg13g2_"),
        }
    return cells


def instances(netlist):
    text = Path(netlist).read_text()
    body = re.search(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"count: no module in {netlist}")
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body.group(0), re.M)
    return body.group(1), Counter(cell for cell, _ in found if cell != "module")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    # Read the cell library
    library = {}
    for path in args.liberty:
        library.update(read_liberty(path))

    # Sort the instances
    top, counts = instances(args.netlist)
    totals = Counter()
    area = Counter()
    blocks = Counter()
    for cell, number in counts.items():
        if cell not in library:
            blocks[cell] += number
            continue
        kind = library[cell]
        group = "macros" if kind["macro"] else "buffers" if kind["buffer"] else "ties" if kind["tie"] else "logic"
        totals[group] += number
        area[group] += number * kind["area"]
        if group == "logic" and kind["flop"]:
            totals["flops"] += number
            area["flops"] += number * kind["area"]
        if group == "logic" and kind["gate"]:
            totals["gates"] += number

    # Report
    print(f"count: {top} from {args.netlist}")
    print(f"  logic cells     {totals['logic']:8d}  {area['logic']:12.1f} um2  (buffers and ties aside)")
    print(f"    flops         {totals['flops']:8d}  {area['flops']:12.1f} um2")
    print(f"    clock gates   {totals['gates']:8d}")
    print(f"  buffers         {totals['buffers']:8d}  {area['buffers']:12.1f} um2")
    print(f"  ties            {totals['ties']:8d}  {area['ties']:12.1f} um2")
    print(f"  memories        {totals['macros']:8d}  {area['macros']:12.1f} um2")
    for block, number in sorted(blocks.items()):
        print(f"  block {block:9s} {number:8d}")

    if args.json:
        figures = {
            "top": top,
            "logic_cells": totals["logic"],
            "logic_area_um2": round(area["logic"], 1),
            "flops": totals["flops"],
            "clock_gates": totals["gates"],
            "buffers": totals["buffers"],
            "ties": totals["ties"],
            "memories": totals["macros"],
            "memory_area_um2": round(area["macros"], 1),
            "blocks": dict(blocks),
        }
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")


if __name__ == "__main__":
    main()
