#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# SETTINGS
# The top-level testbench runs on the top RTL, and a probe beside it stamps,
# for every window lookup of every port, the core_clk edge at which the
# partition's lookup address register loads it and the edge at which the
# matcher's compare register takes the entry that the lookup read. The entry
# is known from the window writes seen at the same partition pins. RTL may
# name another folder that holds a changed copy of rtl/.
rtl = Path(os.environ.get("LOOKUP_RTL", "rtl"))
runs = os.environ.get("LOOKUP_RUNS", "+test=model_cases +seed=12,+test=resync +seed=5").split(",")
work = Path(os.environ.get("LOOKUP_WORK", "build/checks/lookup_work"))
report = Path(os.environ.get("LOOKUP_REPORT", "build/checks/lookup_round_trip.txt"))
threads = os.environ.get("LOOKUP_THREADS", "2")
ROUND_TRIP_MAX = 6
PORTS = 8
SEARCH = 12
TIME_OUT_S = 1800

lines = []
misses = []


def note(text):
    lines.append(text)
    print(text, flush=True)


def run(command, log):
    start = time.time()
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=TIME_OUT_S).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{command[0]} timed out after {TIME_OUT_S} s, see {log}")
    if status != 0:
        raise RuntimeError(f"{Path(command[0]).name} failed with status {status}, see {log}")
    return time.time() - start


# PROBE
# Sampled on the falling edge of the free core_clk, so each value is the one
# loaded at the rising edge just counted. The compare stage is read from the
# matcher itself.
def probe_source():
    body = []
    for port in range(PORTS):
        pins = f"u_bench.dut.u_port{port}"
        matcher = f"{pins}.u_matcher"
        body.append(f"""
    if ({pins}.win_write_valid)
      $display("PROBE W {port} %0d %0d %h", cycle, {pins}.win_write_seq, {pins}.win_write_data);
    if ({pins}.win_lookup_valid) begin
      $display("PROBE L {port} %0d %0d", cycle, {pins}.win_lookup_seq);
      left[{port}] = {SEARCH + 1};
    end
    if (left[{port}] > 0) begin
      $display("PROBE R {port} %0d %h %0d %0d %0d", cycle, {matcher}.read_q,
               {matcher}.control_q[{matcher}.READ].lookup, {matcher}.data_q[{matcher}.READ].start_seq[7:0],
               {matcher}.READ);
      left[{port}] = left[{port}] - 1;
    end""")
    return f"""module lookup_probe;
  ltc_tb u_bench ();

  longint cycle = 0;
  int left [{PORTS}] = '{{default: 0}};

  always @(posedge u_bench.bus.core_clk)
    cycle <= cycle + 1;

  always @(negedge u_bench.bus.core_clk) begin{''.join(body)}
  end
endmodule
"""


def measure(events):
    writes = {port: {} for port in range(PORTS)}
    reads = {port: {} for port in range(PORTS)}
    lookups = []
    stage = None
    for kind, port, cycle, fields in events:
        if kind == "W":
            writes[port].setdefault(cycle, []).append((int(fields[0]), int(fields[1], 16)))
        elif kind == "L":
            lookups.append((port, cycle, int(fields[0])))
        else:
            if "x" in fields[0].lower():
                continue
            reads[port][cycle] = (int(fields[0], 16), int(fields[1]), int(fields[2]))
            stage = int(fields[3])
    if stage is None:
        raise RuntimeError("the probe saw no compare stage")

    # Window contents from the writes at the pins. A lookup in the cycle of a
    # write of its entry reads the old entry, so writes apply after lookups.
    results = {port: {"trips": [], "unknown": 0, "ambiguous": 0, "misaligned": []} for port in range(PORTS)}
    window = {port: {} for port in range(PORTS)}
    written_until = {port: -1 for port in range(PORTS)}
    ordered_writes = {port: sorted(writes[port].items()) for port in range(PORTS)}
    position = {port: 0 for port in range(PORTS)}
    for port, cycle, seq in sorted(lookups, key=lambda item: (item[1], item[0])):
        while position[port] < len(ordered_writes[port]) and ordered_writes[port][position[port]][0] < cycle:
            for write_seq, data in ordered_writes[port][position[port]][1]:
                window[port][write_seq] = data
            position[port] += 1
        result = results[port]
        if seq not in window[port]:
            result["unknown"] += 1
            continue
        entry = window[port][seq]
        found = None
        for offset in range(1, SEARCH + 1):
            now = reads[port].get(cycle + offset)
            before = reads[port].get(cycle + offset - 1)
            if now is None or before is None:
                break
            if now[0] == entry and before[0] != entry:
                found = offset
                break
        if found is None:
            result["ambiguous"] += 1
            continue
        trip = found + 1
        result["trips"].append((cycle, seq, trip))
        read, looked_up, stage_seq = reads[port][cycle + found]
        if not looked_up or stage_seq != seq:
            result["misaligned"].append((cycle, seq, trip))
    return results, stage


try:
    # SOURCES
    design = json.loads(Path("design.json").read_text())
    sources = []
    for name in design["files"]:
        path = rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else Path(name)
        sources.append(path)
    macro_folder = rtl / "macro" if (rtl / "macro").is_dir() else Path("rtl/macro")
    sources += sorted(macro_folder.glob("*.sv")) + [Path("tb/cells/ICGx2_ASAP7_75t_R.v")]
    sources += [Path(name) for name in design["bench"]["files"]]
    for path in sources:
        if not path.is_file():
            raise RuntimeError(f"no source {path}")
    work.mkdir(parents=True, exist_ok=True)
    probe = work / "lookup_probe.sv"
    probe.write_text(probe_source())
    note(f"lookup round trip from the top RTL in {rtl}/, with the top-level testbench and a probe")
    binary = work / "obj" / "Vlookup_probe"
    compile_time = run(["verilator", "--binary", "--timing", "-j", threads, "-Wno-fatal", "-Wno-lint",
                        "-Wno-style", "--top-module", "lookup_probe", "-Mdir", str(work / "obj")] +
                       [str(path) for path in sources + [probe]], work / "compile.log")
    note(f"compiled in {compile_time:.0f} s")

    # SIMULATION
    period = design["clocks"][0]["period_ns"]
    events = []
    for index, plusargs in enumerate(runs):
        log = work / f"run{index}.log"
        seconds = run([str(binary)] + plusargs.split() + [f"+period_ns={period}"], log)
        text = log.read_text()
        verdict = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.M) else "no BENCH PASS"
        count = 0
        for row in text.splitlines():
            if not row.startswith("PROBE"):
                continue
            match = re.fullmatch(r"PROBE ([WLR]) (\d) (\d+) (.*)", row)
            if not match:
                raise RuntimeError(f"{log}: cannot read '{row[:80]}'")
            offset = index * 10**12
            events.append((match.group(1), int(match.group(2)), offset + int(match.group(3)), match.group(4).split()))
            count += 1
        note(f"run {plusargs.strip()}: {seconds:.0f} s, {count} probe lines, testbench says {verdict}")

    # ROUND TRIP
    results, stage = measure(events)
    note(f"the matcher compares at stage {stage} of its holding buffer")
    note("")
    note(f"{'port':5} {'lookups':>8} {'measured':>9} {'round trip':>11} {'unknown entry':>14} {'ambiguous':>10} "
         f"{'misaligned':>11}")
    worst = 0
    for port in range(PORTS):
        result = results[port]
        trips = sorted({trip for cycle, seq, trip in result["trips"]})
        total = len(result["trips"]) + result["unknown"] + result["ambiguous"]
        span = "-" if not trips else (f"{trips[0]}" if len(trips) == 1 else f"{trips[0]} to {trips[-1]}")
        note(f"{port:5d} {total:8d} {len(result['trips']):9d} {span:>11} {result['unknown']:14d} "
             f"{result['ambiguous']:10d} {len(result['misaligned']):11d}")
        if not trips:
            misses.append(f"port {port}: no lookup measured")
            continue
        worst = max(worst, trips[-1])
        if trips[-1] > ROUND_TRIP_MAX:
            misses.append(f"port {port}: round trip {trips[-1]} cycles")
        if len(trips) > 1:
            misses.append(f"port {port}: round trip varies from {trips[0]} to {trips[-1]} cycles")
        if result["misaligned"]:
            cycle, seq, trip = result["misaligned"][0]
            misses.append(f"port {port}: {len(result['misaligned'])} entries reach the compare register while the "
                          f"matcher compares another beat, first the lookup of {seq} at edge {cycle % 10**12} "
                          f"of run {cycle // 10**12}")
    note("")
    for text in misses:
        note(f"MISS  {text}")
    port7 = sorted({trip for cycle, seq, trip in results[7]["trips"]})
    summary = (f"{'FAIL' if misses else 'PASS'}  lookup-round-trip: {worst} core_clk cycles at most over "
               f"{sum(len(results[port]['trips']) for port in range(PORTS))} lookups on 8 ports, port 7 at "
               f"{port7[-1] if port7 else 'none'} (at most {ROUND_TRIP_MAX})")
except (OSError, RuntimeError, ValueError, KeyError) as error:
    misses.append(str(error))
    summary = f"FAIL  lookup-round-trip: check could not run: {error}"
note(summary)
report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
