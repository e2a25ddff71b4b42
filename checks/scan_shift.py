#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
from pathlib import Path

level = sys.argv[1]
# The mutant run shifts the partition with the head of its first chain
# moved onto another clock port (checks/scan_shift.tcl), and passes only
# when that chain fails.
mutant_run = len(sys.argv) > 2 and sys.argv[2] == "mutant"
tag = f"{level}_mutant" if mutant_run else level
work = Path("build/dft_work")
report = Path(f"build/checks/scan_shift_{tag}.txt")
lines = []
misses = []


def note(text):
    lines.append(text)
    print(text)


def miss(text):
    misses.append(text)
    note(f"FAIL  {text}")


def settings(name):
    text = Path(f"flow/{name}/settings.tcl").read_text()
    values = dict(re.findall(r"^set (scan_\w+) (\S+)$", text, re.M))
    return values["scan_in_bus"], values["scan_out_bus"], int(values["scan_chains"])


def ports(netlist, module):
    if not Path(netlist).exists():
        raise RuntimeError(f"no netlist {netlist}, see its log {str(netlist)[:-2]}.log")
    text = Path(netlist).read_text()
    body = re.search(rf"^module {module} \(.*?^endmodule", text, re.S | re.M)
    if not body:
        raise RuntimeError(f"{netlist} holds no module {module}")
    found = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body.group(0), re.M):
        found[name] = (direction, int(msb) + 1 if msb else 0)
    return found


def chain_report(name):
    path = Path(f"build/{name}/reports/3_gpl.chains.txt")
    database = Path(f"build/{name}/{os.environ.get('SCAN_STAGE', '6_final')}.odb")
    if database.exists() and path.stat().st_mtime > database.stat().st_mtime:
        note(f"note  {path} is newer than {database}, so they come from different runs")
    chains = []
    for row in path.read_text().splitlines():
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s+(\d+)\s*", row)
        if not match or int(match.group(1)) != len(chains):
            raise RuntimeError(f"chain report of {name}: cannot read '{row}'")
        chains.append((match.group(2), int(match.group(3))))
    if not chains:
        raise RuntimeError(f"chain report of {name} is empty")
    return chains


def run(command, log):
    start = time.time()
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"{command[0]} failed with status {status}, see {log}")
    return time.time() - start


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# The crossing list that checks/scan_shift.tcl writes beside each netlist
def crossings(path):
    if not Path(path).exists():
        raise RuntimeError(f"no crossing list {path}")
    firsts, ends, mutant = [], [], None
    for row in Path(path).read_text().splitlines():
        fields = row.split()
        if len(fields) == 2 and fields[0] == "first":
            firsts.append(fields[1])
        elif len(fields) == 4 and fields[0] == "end":
            ends.append((fields[1], fields[2], fields[3]))
        elif len(fields) == 4 and fields[0] == "mutant":
            mutant = (fields[1], fields[2])
        else:
            raise RuntimeError(f"{path}: cannot read '{row}'")
    if not firsts:
        raise RuntimeError(f"{path} lists no synchronizer first stage")
    return firsts, ends, mutant


def prbs23(count):
    state = 1
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


try:
    # CHAINS
    # Each chain: its scan input and output bits and the length and clock
    # domain that the flow's chain report gives.
    netlist = work / f"{tag}_scan.v"
    note(f"scan shift {tag}: {netlist}, lengths from build/{level}/reports/3_gpl.chains.txt")
    top_ports = ports(netlist, level)
    buses = [(*settings(level), chain_report(level))]
    if level == "ltc_top":
        port_netlist = work / "ltc_port_scan.v"
        note(f"every u_port modelled by {port_netlist}, lengths from build/ltc_port/reports/3_gpl.chains.txt")
        port_in, _, port_count = settings("ltc_port")
        port_chains = chain_report("ltc_port")
        for port in range(8):
            buses.append((f"scan_in_port{port}", f"scan_out_port{port}", port_count, port_chains))
        inside = ports(port_netlist, "ltc_port").get(port_in, ("", 0))[1]
        outside = top_ports.get("scan_in_port0", ("", 0))[1]
        if inside != outside:
            miss(f"the partition netlist has {inside} chains, the top connects {outside}")

    chains = []
    for in_name, out_name, count, reported in buses:
        width = top_ports.get(in_name, ("", 0))[1]
        if width == 0 or top_ports.get(out_name, ("", 0))[1] != width:
            raise RuntimeError(f"{in_name} or {out_name} is missing or not a bus in {netlist}")
        if width != count or len(reported) != count:
            miss(f"{in_name}: {width} chains in the netlist, {len(reported)} in the chain report, "
                 f"{count} in the flow settings")
        for index in range(width):
            domain, length = reported[index] if index < len(reported) else ("unknown", None)
            chains.append((f"{in_name}[{index}]", domain, length))

    # CROSSINGS
    # Every synchronizer first stage holds X, and every crossing endpoint
    # pin reads X inside its cell, for the whole shift. A scan flop whose D
    # pin ends a crossing must still take SI.
    firsts, ends, mutant = crossings(work / f"{tag}_crossings.txt")
    places = [("", firsts, ends)]
    if level == "ltc_top":
        port_firsts, port_ends, _ = crossings(work / "ltc_port_crossings.txt")
        places += [(f"u_port{port}.", port_firsts, port_ends) for port in range(8)]
    forces = []
    first_paths = []
    for prefix, stages, endpoints in places:
        held = set(stages)
        for name in stages:
            path = f"dut.{prefix}{verilog_name(name)}"
            forces.append(f"force {path}.int_fwire_IQN = 1'bx;")
            first_paths.append(path)
        for name, pin, cell in endpoints:
            if name in held:
                continue
            if not re.match(r"(SDF|DFF)", cell):
                raise RuntimeError(f"crossing endpoint {prefix}{name}/{pin} is a {cell}, which the bench cannot drive")
            forces.append(f"force dut.{prefix}{verilog_name(name)}.delayed_{pin} = 1'bx;")
    note(f"X held on {len(first_paths)} synchronizer first stages and on "
         f"{len(forces) - len(first_paths)} other crossing endpoints for the whole shift")
    if mutant_run:
        if not mutant:
            raise RuntimeError("the mutant run's crossing list names no mutant")
        note(f"mutant: head {mutant[1]} of chain {mutant[0]} moved onto another clock port; that chain must fail")
    force_lines = "\n    ".join(forces)
    x_count = " +\n      ".join(f"(({path}.QN === 1'bx) ? 1 : 0)" for path in first_paths)

    # PATTERN
    # Every chain gets its own stretch of one PRBS-23 sequence. Any 23 bits in
    # a row occur once in the whole sequence, so a shifted, dropped, doubled or
    # borrowed bit from another chain shows up as a mismatch.
    lengths = [length for name, domain, length in chains if length is not None]
    if not lengths:
        raise RuntimeError("no chain has a reported length")
    longest = max(lengths)
    search = longest + 64
    cycles = search + longest + 64
    sequence = prbs23(cycles * len(chains))
    streams = [sequence[k * cycles:(k + 1) * cycles] for k in range(len(chains))]
    with open(work / f"{tag}_shift_in.txt", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[k][cycle]) for k in reversed(range(len(chains)))) + "\n")

    # TESTBENCH
    # Shift clock of 10 ns. Inputs change 4 ns before the rising edge, and
    # the outputs are sampled just before it.
    if level == "ltc_port":
        clocks = {"core_clk", "pclk"}
    else:
        clocks = {"scan_clk"}
    connections = []
    offset = 0
    widths = {}
    for in_name, out_name, count, reported in buses:
        width = top_ports[in_name][1]
        connections.append(f".{in_name}(shift_in[{offset + width - 1}:{offset}])")
        connections.append(f".{out_name}(shift_out[{offset + width - 1}:{offset}])")
        widths[in_name] = width
        offset += width
    for name, (direction, width) in sorted(top_ports.items()):
        if direction != "input" or name in widths:
            continue
        if name in clocks:
            value = "clock"
        elif name in ("scan_en", "scan_mode") or name.endswith("_rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f".{name}({value})")
    total = len(chains)
    port_list = ",\n    ".join(connections)
    bench = work / f"{tag}_shift_tb.sv"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{total - 1}:0] shift_in;
  wire [{total - 1}:0] shift_out;
  logic [{total - 1}:0] pattern [{cycles}];
  int file;

  {level} dut (
    {port_list}
  );

  initial begin
    {force_lines}
  end

  initial begin
    $readmemb("{work}/{tag}_shift_in.txt", pattern);
    file = $fopen("{work}/{tag}_shift_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      shift_in = pattern[cycle];
      #4 $fwrite(file, "%b\\n", shift_out);
      clock = 1'b1;
      #5 clock = 1'b0;
      #1;
    end
    $fwrite(file, "x_held %0d\\n", {x_count});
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
    files = [str(bench), str(netlist)] + models
    if level == "ltc_top":
        files += [str(port_netlist)] + sorted(str(path) for path in Path("rtl/macro").glob("*.sv"))
    out_file = work / f"{tag}_shift_out.txt"
    out_file.unlink(missing_ok=True)
    compile_time = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / f"{tag}_shift.vvp")]
                       + files, work / f"{tag}_shift_compile.log")
    # Before version 13, Icarus leaves the delayed nets of the cells' timing
    # checks undriven, so no flop ever clocks.
    if "will not be driven" in (work / f"{tag}_shift_compile.log").read_text():
        raise RuntimeError("iverilog leaves the cell models' delayed nets undriven; Icarus 13 or later is needed")
    simulate_time = run(["vvp", "-n", str(work / f"{tag}_shift.vvp")], work / f"{tag}_shift_sim.log")
    (work / f"{tag}_shift.vvp").unlink()

    # COMPARISON
    # A chain of N inverting SDFH flops returns the pattern N cycles later,
    # inverted when N is odd. Every delay up to the longest reported chain
    # plus 64 is tried with both polarities, and exactly one must match.
    rows = Path(out_file).read_text().split("\n")
    if len(rows) < cycles + 2 or rows[cycles + 1] != "done":
        raise RuntimeError(f"{out_file} is incomplete")
    held = re.fullmatch(r"x_held (\d+)", rows[cycles])
    if not held:
        raise RuntimeError(f"{out_file}: cannot read '{rows[cycles]}'")
    if int(held.group(1)) != len(first_paths):
        miss(f"only {held.group(1)} of {len(first_paths)} synchronizer first stages read X at the end")
    for row in rows[:cycles]:
        if not re.fullmatch(rf"[01xz]{{{total}}}", row):
            raise RuntimeError(f"{out_file}: cannot read '{row[:60]}'")
    note(f"{total} chains, shift clock 10 ns, {cycles} cycles, scan_en and scan_mode high, "
         f"clock pins {', '.join(sorted(clocks))} from the shift clock")
    note(f"compile {compile_time:.0f} s, simulation {simulate_time:.0f} s")
    note("")
    note(f"{'chain':20} {'domain':12} {'report':>6} {'measured':>8}  polarity  result")
    for k, (name, domain, length) in enumerate(chains):
        observed = "".join(row[total - 1 - k] for row in rows[:cycles])
        sent = "".join(str(bit) for bit in streams[k])
        flipped = "".join(str(1 - bit) for bit in streams[k])
        found = []
        for delay in range(search + 1):
            if observed[delay:] == sent[:cycles - delay]:
                found.append((delay, "true"))
            if observed[delay:] == flipped[:cycles - delay]:
                found.append((delay, "inverted"))
        if len(found) == 1:
            measured, polarity = found[0]
            expected = "inverted" if measured % 2 else "true"
            if measured != length:
                result = f"FAIL (the chain report gives {length})"
            elif polarity != expected:
                result = f"FAIL ({expected} polarity expected)"
            else:
                result = "PASS"
        else:
            measured, polarity = "none", "-"
            result = f"FAIL ({len(found)} matches within {search} cycles)"
        if not result.startswith("PASS"):
            misses.append(name)
        note(f"{name:20} {domain:12} {str(length):>6} {str(measured):>8}  {polarity:8}  {result}")
except (OSError, KeyError, ValueError, RuntimeError) as error:
    miss(f"check could not run: {error}")
    mutant = None

# VERDICT
note("")
if not mutant_run:
    passed = not misses
    note(f"scan shift {tag}: " + (f"FAIL, {len(misses)} misses" if misses else "PASS"))
else:
    ran = not any(text.startswith("check could not run") for text in misses)
    passed = ran and mutant is not None and mutant[0] in misses
    if passed:
        note(f"scan shift {tag}: PASS, the X at the crossing broke chain {mutant[0]}, "
             f"{len(misses)} chains failed in all")
    elif ran and mutant is not None:
        note(f"scan shift {tag}: FAIL, chain {mutant[0]} crosses domains and still shifted intact")
    else:
        note(f"scan shift {tag}: FAIL, the mutant run did not complete")
report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("\n".join(lines) + "\n")
sys.exit(0 if passed else 1)
