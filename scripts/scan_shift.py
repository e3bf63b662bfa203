# Scan shift simulation of both levels

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = [(0, "core_clk"), (1, "core_clk"), (2, "ring_clk")]
SHIFT_PERIOD_NS = 40
RING_OFFSET_NS = 7
COMPARED_BITS = 256
SCAN_CELL = re.compile(r"^sg13g2_sdf")
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [PDK / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist")]

# Model the clock gates
#
# Yosys read_liberty leaves these cells out, because their function is a
# statetable. The latch is open while CLK is low, as in the kit's own model.
CLOCK_GATES = """\
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def say(message):
    print(f"scan: {message}", flush=True)


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise RuntimeError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def statements(text):
    """Yield each statement of a netlist on one line."""
    for statement in text.split(";"):
        yield " ".join(statement.split())


def module_text(text, name):
    match = re.search(rf"^module\s+{name}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        raise RuntimeError(f"module {name} not found")
    return match.group(0)


def ports(module):
    """Return (direction, name, width) for each port of a module."""
    found = []
    for statement in statements(module):
        match = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if match:
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
            for name in match.group(5).split(","):
                found.append((match.group(1), name.strip(), width))
    return found


def instances(module):
    """Return (cell, instance name) for every cell instance of a module."""
    found = []
    for statement in statements(module):
        match = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found.append((match.group(1), match.group(2)))
    return found


def scan_flops(module):
    return [name for cell, name in instances(module) if SCAN_CELL.match(cell)]


def cut_chain(source, target, module_name):
    """Copy a netlist with one scan flop's scan input tied low."""
    text = source.read_text()
    flops = scan_flops(module_text(text, module_name))
    victim = flops[len(flops) // 2]
    match = re.search(rf"\bsg13g2_sdf\w+\s+{re.escape(victim)}\s*\(.*?\);", text, re.S)
    instance, count = re.subn(r"\.SCD\(.*?\)(?=\s*[,)])", ".SCD(1'b0)", match.group(0), count=1)
    if count != 1:
        raise RuntimeError(f"no SCD pin on {victim}")
    target.write_text(text[:match.start()] + instance + text[match.end():])
    return victim


def write_bench(path, design, top_ports, cycles):
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "ring_rst_n": "1'b1"}
    driven = {"core_clk", "ring_clk", "scan_in", "scan_out"}
    connections = []
    for direction, name, width in top_ports:
        if name in driven:
            connections.append(f".{name}({name})")
        elif direction == "input":
            zero = f"{width}'d0"
            connections.append(f".{name}({held.get(name, zero)})")
        else:
            connections.append(f".{name}()")
    half = SHIFT_PERIOD_NS // 2
    lines = [
        "module scan_shift_tb;",
        "  logic core_clk = 1'b0;",
        "  logic ring_clk = 1'b0;",
        "  logic [2:0] scan_in = 3'd0;",
        "  wire [2:0] scan_out;",
        "  int core_log;",
        "  int ring_log;",
        "  bit core_done = 1'b0;",
        "  bit ring_done = 1'b0;",
        "",
        f"  {design} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    for clock, bits, offset in (("core", "1:0", 0), ("ring", "2:2", RING_OFFSET_NS)):
        lines += [
            f"  // Shift on {clock}_clk, sampling before each rising edge",
            "  initial begin",
            f"    {clock}_log = $fopen(\"{clock}.log\", \"w\");",
            f"    #{offset};",
            f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
            f"      scan_in[{bits}] = $urandom();",
            f"      #{half - 1};",
            f"      $fwrite({clock}_log, \"%b %b\\n\", scan_in[{bits}], scan_out[{bits}]);",
            f"      #1 {clock}_clk = 1'b1;",
            f"      #{half} {clock}_clk = 1'b0;",
            "      if (cycle % 4096 == 4095)",
            f"        $display(\"%0d {clock}_clk cycles shifted\", cycle + 1);",
            "    end",
            f"    $fclose({clock}_log);",
            f"    {clock}_done = 1'b1;",
            "  end",
            "",
        ]
    lines += [
        "  initial begin",
        "    wait (core_done && ring_done);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def read_log(path):
    inputs = {}
    outputs = {}
    for line in path.read_text().split("\n"):
        if not line:
            continue
        sent, seen = line.split()
        for position in range(len(sent)):
            inputs.setdefault(position, []).append(sent[-1 - position])
            outputs.setdefault(position, []).append(seen[-1 - position])
    return ({key: "".join(value) for key, value in inputs.items()},
            {key: "".join(value) for key, value in outputs.items()})


def measure(sent, seen):
    """Return the smallest delay that turns the sent stream into the one seen."""
    for delay in range(0, len(sent) - COMPARED_BITS + 1):
        if seen[delay:] == sent[:len(sent) - delay]:
            return delay
    return None


def check_level(level, netlists, models, regen_flops, out):
    """Simulate one level and return what is broken in it."""
    folder = out / level
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    broken = []

    # Count the scan flops that the chains must hold
    module = module_text(netlists[level].read_text(), level)
    own_flops = len(scan_flops(module))
    partitions = sum(1 for cell, _ in instances(module) if cell == "ic_regen")
    total_flops = own_flops + partitions * regen_flops
    if partitions:
        say(f"{level}: {own_flops} scan flops of its own and {partitions} partitions of {regen_flops}")
    else:
        say(f"{level}: {own_flops} scan flops")
    cycles = total_flops + COMPARED_BITS

    # Generate and build the testbench
    sources = [*models, netlists["ic_regen"]]
    if level == "ic_top":
        sources.append(netlists["ic_top"])
    bench = folder / "scan_shift_tb.sv"
    write_bench(bench, level, ports(module), cycles)
    # Compile the model's code at -O1 to save build time. It halved the
    # partition's build against the default -Os, and -O0 shifted the top five
    # times slower.
    say(f"{level}: building the testbench with Verilator, {cycles} cycles a clock")
    build_start = time.time()
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--top-module", "scan_shift_tb", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--Mdir", str(folder / "obj"), "-o", "scan_shift_tb",
         *map(str, sources), str(bench)], folder / "build.log")
    say(f"{level}: built in {time.time() - build_start:.0f} s")

    # Shift the pattern through every chain
    simulation_start = time.time()
    with open(folder / "simulation.log", "w") as log:
        simulation = subprocess.Popen([str((folder / "obj" / "scan_shift_tb").resolve())], cwd=folder,
                                      stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in simulation.stdout:
            log.write(line)
            if "cycles shifted" in line:
                say(f"{level}: {line.strip()}")
    if simulation.wait() != 0:
        say(f"{level}: FAIL the simulation stopped with status {simulation.returncode}")
        return ["simulation"]
    say(f"{level}: shifted in {time.time() - simulation_start:.0f} s")

    # Compare each chain's output with its input
    streams = {}
    for clock, chains in (("core", [0, 1]), ("ring", [2])):
        sent, seen = read_log(folder / f"{clock}.log")
        for position, chain in enumerate(chains):
            streams[chain] = (sent.get(position, ""), seen.get(position, ""))
    measured = 0
    for chain, clock in CHAINS:
        sent, seen = streams[chain]
        if len(sent) != cycles:
            broken.append(f"chain {chain}")
            say(f"{level}: FAIL chain {chain} ({clock}) logged {len(sent)} of {cycles} cycles")
            continue
        length = measure(sent, seen)
        if length is None:
            tail = seen[-COMPARED_BITS:]
            broken.append(f"chain {chain}")
            say(f"{level}: FAIL chain {chain} ({clock}) is broken, no delay up to {cycles - COMPARED_BITS} "
                f"matches, and its last {COMPARED_BITS} bits out hold {tail.count('1')} ones")
            continue
        measured += length
        say(f"{level}: chain {chain} ({clock}) length {length}, {cycles - length} bits compared")

    # Account for every scan flop
    if not broken and measured != total_flops:
        broken.append("flop count")
        say(f"{level}: FAIL the chains hold {measured} of {total_flops} scan flops")
    elif not broken:
        say(f"{level}: the chains hold all {total_flops} scan flops")
    return broken


def main(arguments):
    started = time.time()

    # Require the netlists and the tools
    for netlist in (arguments.regen_netlist, arguments.top_netlist):
        if not netlist.is_file():
            say(f"FAIL netlist {netlist} is missing")
            return 1
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            say(f"FAIL {tool} is not installed")
            return 1
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Build the cell models from Liberty
    cells = arguments.out / "cells.v"
    srams = arguments.out / "srams.v"
    gates = arguments.out / "clock_gates.v"
    say(f"cell models from {CELL_LIBERTY.name}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
        arguments.out / "cells.log")
    run(["yosys", "-q", "-p", "read_liberty -lib " + " ".join(map(str, SRAM_LIBERTY))
         + f"; write_verilog -blackboxes -noattr {srams}"], arguments.out / "srams.log")
    gates.write_text(CLOCK_GATES)
    models = [cells, srams, gates]

    # Copy the netlists, cutting one chain if asked
    netlists = {}
    for level, source in (("ic_regen", arguments.regen_netlist), ("ic_top", arguments.top_netlist)):
        target = arguments.out / f"{level}.v"
        if arguments.cut == level:
            victim = cut_chain(source, target, level)
            say(f"cut: {level} copy has SCD of {victim} tied low")
        else:
            shutil.copyfile(source, target)
        netlists[level] = target

    regen_flops = len(scan_flops(module_text(netlists["ic_regen"].read_text(), "ic_regen")))

    # Check each level
    failures = []
    for level in arguments.levels.split(","):
        failures += [f"{level} {item}" for item in check_level(level, netlists, models, regen_flops, arguments.out)]
    if failures:
        say(f"FAIL {', '.join(failures)} in {time.time() - started:.0f} s")
        return 1
    say(f"PASS every chain of {arguments.levels.replace(',', ' and ')} in {time.time() - started:.0f} s")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("regen_netlist", type=Path)
parser.add_argument("top_netlist", type=Path)
parser.add_argument("--out", type=Path, default=Path("build/scan_shift"))
parser.add_argument("--cut", choices=["ic_regen", "ic_top"],
                    help="tie one scan flop's SCD low in a copy of that level's netlist")
parser.add_argument("--levels", default="ic_regen,ic_top")
arguments = parser.parse_args()
try:
    sys.exit(main(arguments))
except (RuntimeError, OSError) as error:
    say(f"FAIL {error}")
    sys.exit(1)
