#!/usr/bin/env python3
import re
import subprocess
import sys
import time
from fnmatch import fnmatch
from pathlib import Path

level = sys.argv[1]
work = Path("build/dft_work")
report = Path(f"build/checks/reset_xprop_{level}.txt")
lines = []
misses = []

# SETTINGS
# Every reset is held for its minimum length (40 ns in the specification's
# Resets section) from an unknown start, then the block runs idle.
RESET_NS = 40.0
IDLE_CYCLES = 400
CORE_NS = 0.889

# Input values by port name, first match wins. Data inputs are unknown while
# their valid is low, so that an unknown never reaches a control output
# through them.
INPUTS = {
    "ltc_port": [
        ("core_clk", "clock 0.889 0.30"), ("pclk", "clock 1.000 0.10"),
        ("*_rst_n", "reset"), ("scan_*", "0"),
        ("pcs_valid", "0"), ("pcs_*", "x"),
        ("reg_port_enable", "1"), ("reg_fold_enable", "1"), ("reg_req", "0"), ("reg_*", "x"),
        ("win_read_data", "x"), ("ack_in_valid", "0"), ("ack_in_seq", "0"),
        ("ts_value", "0"), ("rec_drop_number", "0"),
    ],
    "ltc_top": [
        ("core_clk", "clock 0.889 0.30"), ("mem_clk", "clock 1.000 0.55"),
        *[(f"pclk{port}", f"clock 1.000 {0.10 + 0.07 * port:.2f}") for port in range(8)],
        ("*_rst_n", "reset"), ("scan_*", "0"),
        ("pcs*_valid", "0"), ("pcs*", "x"),
        ("cfg_in_valid", "0"), ("cfg_in_data", "x"), ("cfg_out_ready", "1"),
        ("axi_awready", "1"), ("axi_wready", "1"), ("axi_bvalid", "0"), ("axi_b*", "x"),
    ],
}

# Buses that carry data only while their valid is high. A window write's
# sequence number goes with its entry.
DATA_OUTPUTS = {
    "ltc_port": ["rec_data", "win_write_data", "win_write_seq"],
    "ltc_top": ["axi_wdata", "axi_awaddr"],
}


def note(text):
    lines.append(text)
    print(text)


def miss(text):
    misses.append(text)
    note(f"FAIL  {text}")


def ports(netlist, module):
    text = Path(netlist).read_text()
    body = re.search(rf"^module {module}\s*\(.*?^endmodule", text, re.S | re.M)
    if not body:
        raise RuntimeError(f"{netlist} holds no module {module}")
    found = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body.group(0), re.M):
        found[name] = (direction, int(msb) + 1 if msb else 1)
    return found


def run(command, log):
    start = time.time()
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"{command[0]} failed with status {status}, see {log}")
    return time.time() - start


try:
    # PORTS
    # Other netlists may be named after the level, for trials of a change.
    netlist = Path(sys.argv[2] if len(sys.argv) > 2 else f"build/{level}/1_synth.v")
    dut_ports = ports(netlist, level)
    files = [netlist]
    note(f"reset and X check {level}: {netlist}")
    if level == "ltc_top":
        # Each u_port is modelled by the partition's own synthesized netlist.
        partition = Path(sys.argv[3] if len(sys.argv) > 3 else "build/ltc_port/1_synth.v")
        files += [partition] + sorted(Path("rtl/macro").glob("*.sv"))
        note(f"every u_port modelled by {partition}")
        inside = ports(files[1], "ltc_port")
        outside = re.search(r"^\s*ltc_port\s+u_port0\s*\((.*?)\);", netlist.read_text(), re.S | re.M)
        if not outside:
            raise RuntimeError(f"{netlist} has no u_port0")
        for name, (direction, width) in inside.items():
            if f".{name}(" not in outside.group(1):
                miss(f"u_port0 leaves partition port {name} unconnected")
        if dut_ports.get("scan_in_port0", ("", 0))[1] != inside["scan_in"][1]:
            miss(f"the top connects {dut_ports.get('scan_in_port0', ('', 0))[1]} scan chains of "
                 f"u_port0, the partition netlist has {inside['scan_in'][1]}")

    # TESTBENCH
    declarations = []
    drivers = []
    connections = []
    resets = []
    for name, (direction, width) in sorted(dut_ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        connections.append(f".{name}({name})")
        if direction == "output":
            declarations.append(f"wire {vector}{name};")
            continue
        declarations.append(f"logic {vector}{name};")
        value = next((value for pattern, value in INPUTS[level] if fnmatch(name, pattern)), None)
        if value is None:
            raise RuntimeError(f"input {name} has no idle value in checks/reset_xprop.py")
        if value.startswith("clock"):
            period, first = (float(figure) for figure in value.split()[1:])
            high = round(period / 2, 3)
            drivers.append(f"initial begin {name} = 1'b0; #{first}; "
                           f"forever begin {name} = 1'b1; #{high}; {name} = 1'b0; #{period - high:.3f}; end end")
        elif value == "reset":
            resets.append(name)
            drivers.append(f"initial begin {name} = 1'b0; #{RESET_NS}; {name} = 1'b1; end")
        else:
            drivers.append(f"initial {name} = {{{width}{{1'b{value}}}}};")
    outputs = sorted(name for name, (direction, width) in dut_ports.items() if direction == "output")
    for name in DATA_OUTPUTS[level]:
        if name not in outputs:
            raise RuntimeError(f"data output {name} is not a port of {level}")
    checks = "\n".join(f"    if ((^{name}) === 1'bx) $fwrite(file, \"unknown %s {name} %b\\n\", label, {name});"
                       for name in outputs)
    bench = work / f"{level}_xprop_tb.sv"
    bench.write_text(f"""`timescale 1ns/1ps
module reset_xprop_tb;
  {(chr(10) + "  ").join(declarations)}
  int file;

  {(chr(10) + "  ").join(drivers)}

  {level} dut (
    {("," + chr(10) + "    ").join(connections)}
  );

  task automatic sample(string label);
{checks}
  endtask

  initial begin
    file = $fopen("{work}/{level}_xprop_out.txt", "w");
    #{RESET_NS - 0.001};
    sample("reset");
    #0.002;
    for (int cycle = 1; cycle <= {IDLE_CYCLES}; cycle++) begin
      #{CORE_NS};
      if (cycle == {IDLE_CYCLES})
        sample("idle");
      else
        sample($sformatf("cycle%0d", cycle));
    end
    $fwrite(file, "done\\n");
    $fclose(file);
    $finish;
  end
endmodule
""")

    # SIMULATION
    models = Path(work / "cells.f").read_text().split()
    if not models:
        raise RuntimeError("no cell models listed in build/dft_work/cells.f")
    out_file = work / f"{level}_xprop_out.txt"
    out_file.unlink(missing_ok=True)
    compile_time = run(["iverilog", "-g2012", "-s", "reset_xprop_tb", "-o", str(work / f"{level}_xprop.vvp"),
                        str(bench)] + [str(path) for path in files] + models, work / f"{level}_xprop_compile.log")
    # Before version 13, Icarus leaves the delayed nets of the cells' timing
    # checks undriven, so no flop ever clocks.
    if "will not be driven" in (work / f"{level}_xprop_compile.log").read_text():
        raise RuntimeError("iverilog leaves the cell models' delayed nets undriven; Icarus 13 or later is needed")
    simulate_time = run(["vvp", "-n", str(work / f"{level}_xprop.vvp")], work / f"{level}_xprop_sim.log")
    (work / f"{level}_xprop.vvp").unlink()

    # RESULTS
    # Outputs are sampled just before the resets are released, then once a
    # core cycle through the idle run.
    rows = out_file.read_text().splitlines()
    if not rows or rows[-1] != "done":
        raise RuntimeError(f"{out_file} is incomplete")
    unknown = {}
    for row in rows[:-1]:
        match = re.fullmatch(r"unknown (reset|idle|cycle\d+) (\w+) ([01xz]+)", row)
        if not match or match.group(2) not in outputs:
            raise RuntimeError(f"{out_file}: cannot read '{row[:80]}'")
        unknown.setdefault(match.group(2), []).append(match.group(1))
    note(f"resets {', '.join(resets)} low from time 0 for {RESET_NS:.0f} ns, released together, "
         f"then {IDLE_CYCLES} core cycles idle; unknown start state")
    note(f"compile {compile_time:.0f} s, simulation {simulate_time:.0f} s")
    note("")
    note(f"{'output':18} {'bits':>4}  {'kind':8} {'at reset':9} {'idle run':24} result")
    for name in outputs:
        samples = unknown.get(name, [])
        kind = "data" if name in DATA_OUTPUTS[level] else "control"
        at_reset = "X" if "reset" in samples else "known"
        later = [sample for sample in samples if sample != "reset"]
        during = f"X in {len(later)} of {IDLE_CYCLES} samples" if later else "known"
        result = "PASS" if kind == "data" or not samples else "FAIL"
        if result == "FAIL":
            misses.append(name)
        note(f"{name:18} {dut_ports[name][1]:>4}  {kind:8} {at_reset:9} {during:24} {result}")
except (OSError, KeyError, ValueError, RuntimeError) as error:
    miss(f"check could not run: {error}")

# VERDICT
note("")
note(f"reset and X check {level}: " + (f"FAIL, {len(misses)} misses" if misses else "PASS"))
report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
