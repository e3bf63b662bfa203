#!/usr/bin/env python3
# Technology set-up from the installed kit

import argparse
import bisect
import os
import re
import statistics
import sys
from pathlib import Path

CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "memories": "slow_1p08V_125C"},
    "typ": {"cells": "typ_1p20V_25C", "memories": "typ_1p20V_25C"},
    "fast": {"cells": "fast_1p32V_m40C", "memories": "fast_1p32V_m55C"},
}

# Median extracted over estimated wire capacitance, trial route of the partition
CAPACITANCE_FIT = 0.72

# Routing layers as numbered in the extraction rules (TopMetal1 is 6, TopMetal2 is 7)
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Clock tree cells: drives of 4 and up keep the slow-corner slew near 120 ps
# into 60 fF (eight clock pins and 100 um of wire), where a drive of 2 reaches 200 ps.
CLOCK_DRIVES = (4, 8, 16)
CLOCK_GATE = "sg13g2_slgcp_1"


def fail(message):
    print(f"tech: error: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def liberty_cells(path):
    text = path.read_text(errors="replace")
    cells = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        cells[name] = block
    return cells


def table(block, kind):
    body = re.search(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', block, re.S).group(1)
    slews = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    loads = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    return slews, loads, rows


def lookup(axis, value):
    upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
    return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])


def output_slew(block, input_slew, load):
    slews, loads, rows = table(block[block.find("timing"):], "rise_transition")
    a0, a1, fa = lookup(slews, input_slew)
    b0, b1, fb = lookup(loads, load)
    low = rows[a0][b0] * (1 - fb) + rows[a0][b1] * fb
    high = rows[a1][b0] * (1 - fb) + rows[a1][b1] * fb
    return low * (1 - fa) + high * fa


def max_capacitance(block):
    found = re.findall(r"max_capacitance\s*:\s*([\d.eE+-]+)", block)
    return max(float(value) for value in found) if found else 0.0


def single_function(block):
    found = re.findall(r'function\s*:\s*"([^"]*)"', block)
    return re.sub(r"[ ()]", "", found[0]) if len(found) == 1 else None


def read_rules(path):
    tables = {}
    key = None
    for line in path.read_text().splitlines():
        line = line.strip()
        header = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (.+)$", line)
        if header:
            key = (int(header.group(1)), header.group(2), header.group(3))
            tables[key] = []
            continue
        fields = line.split()
        if key and len(fields) == 4 and re.match(r"[\d.]", fields[0]):
            tables[key].append([float(field) for field in fields])
    return tables


def side_capacitance(rows, spacing):
    distances = [row[0] for row in rows]
    totals = [row[1] + row[2] for row in rows]
    if spacing <= distances[0]:
        return totals[0]
    if spacing >= distances[-1]:
        return totals[-1]
    upper = bisect.bisect_left(distances, spacing)
    fraction = (spacing - distances[upper - 1]) / (distances[upper] - distances[upper - 1])
    return totals[upper - 1] * (1 - fraction) + totals[upper] * fraction


def lef_layers(path):
    layers = {}
    text = re.sub(r"#.*", "", path.read_text())
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        entry = {}
        for key in ("PITCH", "WIDTH"):
            found = re.search(rf"^\s*{key}\s+([\d.]+)\s*;", body, re.M)
            if found:
                entry[key.lower()] = float(found.group(1))
        found = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)", body, re.M)
        if found:
            entry["resistance"] = float(found.group(1))
        layers[name] = entry
    return layers


def rule_spread(nominal, other):
    ratios = []
    for key, rows in nominal.items():
        if key not in other or key[1] == "RESOVER":
            continue
        for row, row_other in zip(rows, other[key]):
            if row[0] == row_other[0] and row[1] + row[2] > 0:
                ratios.append((row_other[1] + row_other[2]) / (row[1] + row[2]))
    return statistics.median(ratios)


def write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    print(f"tech: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2"
    cells_dir = kit / "libs.ref" / "sg13g2_stdcell"
    memory_dir = kit / "libs.ref" / "sg13g2_sram"
    rules_dir = kit / "libs.tech" / "librelane" / "openrcx"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Collect views
    tech_lef = need(cells_dir / "lef" / "sg13g2_tech.lef")
    cell_lef = need(cells_dir / "lef" / "sg13g2_stdcell.lef")
    macro_lefs = [need(memory_dir / "lef" / f"{macro}.lef") for macro in args.macros]
    liberty = {}
    for role, names in CORNERS.items():
        liberty[role] = [need(cells_dir / "lib" / f"sg13g2_stdcell_{names['cells']}.lib")]
        liberty[role] += [need(memory_dir / "lib" / f"{macro}_{names['memories']}.lib") for macro in args.macros]
    print(f"tech: {len(args.macros)} memories, corners {', '.join(CORNERS)}")

    # Classify the cells at the slow corner
    cells = liberty_cells(liberty["slow"][0])
    buffers = sorted(name for name, block in cells.items() if single_function(block) == "A" and "three_state" not in block)
    inverters = sorted(name for name, block in cells.items() if single_function(block) == "!A" and "three_state" not in block)
    delays = [name for name in buffers if "dly" in name]
    buffers = [name for name in buffers if name not in delays]
    gates = sorted(name for name, block in cells.items() if "clock_gating_integrated_cell" in block)
    latches = sorted(name for name, block in cells.items() if re.search(r"\blatch\s*\(", block) and name not in gates)
    if CLOCK_GATE not in gates:
        fail(f"{CLOCK_GATE} is no clock gate in {liberty['slow'][0].name}")

    # Find the weakest drive of each family
    # Drive is read as the largest load that the Liberty allows. The weakest buffer and
    # inverter allow half the load of the next drive and reach about twice its slew
    # (200 ps into 30 fF at the slow corner), for 1.8 um2 less, so repair would only
    # have to replace them.
    weakest = []
    for family in (buffers, inverters):
        least = min(max_capacitance(cells[name]) for name in family)
        chosen = [name for name in family if max_capacitance(cells[name]) == least]
        stronger = min((name for name in family if name not in chosen), key=lambda name: max_capacitance(cells[name]))
        for name in chosen:
            print(f"tech: weakest {name}: {least * 1000:.0f} fF allowed, "
                  f"slow slew into 30 fF {output_slew(cells[name], 0.1, 0.03) * 1000:.0f} ps "
                  f"against {output_slew(cells[stronger], 0.1, 0.03) * 1000:.0f} ps for {stronger}")
        weakest += chosen

    # Pick the clock tree cells
    drive = lambda name: int(re.search(r"_(\d+)$", name).group(1))
    buffers.sort(key=drive)
    inverters.sort(key=drive)
    clock_cells = [name for name in buffers + inverters if drive(name) in CLOCK_DRIVES]
    for name in clock_cells:
        print(f"tech: clock {name}: typical slew into 60 fF "
              f"{output_slew(liberty_cells(liberty['typ'][0])[name], 0.1, 0.06) * 1000:.0f} ps")
    clock_buffers = [name for name in clock_cells if name in buffers]
    root_buffer = max(clock_buffers, key=drive)

    # Write the cell lists
    # Delay cells are barred like the rest, and a hold repair step frees them for its own run.
    dont_use = sorted(set(weakest + latches + gates + delays))
    write(out / "dont_use.list", dont_use)
    write(out / "hold_cells.list", delays)
    write(out / "clock_cells.list", clock_cells + [CLOCK_GATE])
    for role, files in liberty.items():
        write(out / f"liberty.{role}.list", [str(path) for path in files])
    write(out / "lef.list", [str(tech_lef), str(cell_lef)] + [str(path) for path in macro_lefs])

    # Derive the wire table from the extraction rules
    # Resistance is the rules' own for a minimum-width wire. Capacitance is a minimum-width
    # wire over the layer below, with its neighbour on each side half the time on the next
    # track and otherwise two tracks away. Correlation with extracted nets replaces both.
    # The platform's setRC.tcl is a fit to other designs and is not used: it gives Metal1
    # no capacitance because the fit came out negative there, Metal5 less than an isolated
    # wire, and resistances 1.4 to 12 times the rules' because the fit folds vias into
    # wires. Its Metal2 to Metal4 capacitance lies about 11% below the values derived here.
    rules = read_rules(need(rules_dir / "IHP_rcx_patterns.rules"))
    geometry = lef_layers(tech_lef)
    rc_lines = []
    layer_rc = {}
    for index, layer in enumerate(LAYERS, start=1):
        width = geometry[layer]["width"]
        pitch = geometry[layer]["pitch"]
        resistance = rules[(index, "RESOVER", "0")][0][3]
        rows = rules.get((index, "OVER", str(index - 1))) or rules[(index, "OVER", "0")]
        capacitance = side_capacitance(rows, pitch - width) + side_capacitance(rows, 2 * pitch - width)
        layer_rc[layer] = (resistance, capacitance)
        print(f"tech: {layer}: {resistance * 1000:.4f} ohm/um, {capacitance * 1000:.4f} fF/um")

    # Spread the capacitance by corner
    # The reference rules are nominal. The kit's max and min rule sets differ from
    # its nominal set by this median factor, applied to capacitance only.
    nominal = read_rules(need(rules_dir / "ihp-sg13g2.nom.magic.rules"))
    scale = {
        "slow": rule_spread(nominal, read_rules(need(rules_dir / "ihp-sg13g2.max.magic.rules"))),
        "typ": 1.0,
        "fast": rule_spread(nominal, read_rules(need(rules_dir / "ihp-sg13g2.min.magic.rules"))),
    }
    print(f"tech: capacitance factor slow {scale['slow']:.3f}, fast {scale['fast']:.3f}")

    # Correlate the capacitance with extraction
    # On the partition's trial route, the global-route estimates of nets over
    # 100 um came out at a median 1.38 times OpenRCX's capacitance with the same
    # rules at the slow corner, because the table counts a neighbour on both
    # sides where routed nets mostly have fewer. The table is scaled to match.
    for role in scale:
        scale[role] *= CAPACITANCE_FIT

    # Average the lower routing layers for net estimates before layer assignment
    # Clock nets take the same estimate, since the tree is routed on the same layers.
    lower = [layer_rc[layer] for layer in ("Metal2", "Metal3")]
    mean = lambda pairs, item: sum(pair[item] for pair in pairs) / len(pairs)

    rc_lines.append("# Wire and via parasitics for estimates")
    for role, factor in scale.items():
        rc_lines.append("")
        rc_lines.append(f"# {role} corner")
        for layer, (resistance, capacitance) in layer_rc.items():
            rc_lines.append(f"set_layer_rc -corner {role} -layer {layer} "
                            f"-resistance {resistance:.6g} -capacitance {capacitance * factor:.6g}")
        # The rules hold no via resistance, so vias take the technology LEF's
        for cut in CUTS:
            rc_lines.append(f"set_layer_rc -corner {role} -via {cut} -resistance {geometry[cut]['resistance'] / 1000:.6g}")
        for kind in ("-signal", "-clock"):
            rc_lines.append(f"set_wire_rc -corner {role} {kind} "
                            f"-resistance {mean(lower, 0):.6g} -capacitance {mean(lower, 1) * factor:.6g}")
    write(out / "rc.tcl", rc_lines)

    # Write the OpenROAD includes
    tcl = lambda items: " ".join(str(item) for item in items)
    write(out / "dont_use.tcl", [
        "# Production cell restrictions",
        f"set_dont_use [get_lib_cells {{{tcl(dont_use)}}}]",
    ])
    write(out / "tech.tcl", [
        "# Technology set-up",
        f"set tech_lef {tech_lef}",
        f"set cell_lef {cell_lef}",
        f"set macro_lefs {{{tcl(macro_lefs)}}}",
        *[f"set liberty_{role} {{{tcl(files)}}}" for role, files in liberty.items()],
        f"set dont_use_cells {{{tcl(dont_use)}}}",
        f"set hold_cells {{{tcl(delays)}}}",
        f"set clock_buffers {{{tcl(clock_buffers)}}}",
        f"set clock_inverters {{{tcl(name for name in clock_cells if name in inverters)}}}",
        f"set clock_root_buffer {root_buffer}",
        f"set clock_gate_cell {CLOCK_GATE}",
        "set tie_high {sg13g2_tiehi L_HI}",
        "set tie_low {sg13g2_tielo L_LO}",
    ])
    print("tech: done")


if __name__ == "__main__":
    main()
