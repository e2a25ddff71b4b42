#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

# SETTINGS
# The arrivals come from the flat timing session of mode func at SS, one line
# per register clock pin with its early and late arrival in ps from the
# clock's source pin. Skew is judged on the mean of the two, the arrival that
# the clock budgets count, and insertion on the late arrival.
level = os.environ.get("CLOCK_LEVEL", "ltc_top")
arrivals = Path(os.environ.get("CLOCK_ARRIVALS", "build/checks/flat_timing_func_SS.arrivals.txt"))
report = Path(os.environ.get("CLOCK_REPORT", "build/checks/clock_tree.txt"))
CORE_INSERTION_MAX = 590.0
BLOCK_SKEW_MAX = 100.0
PARTITION_SKEW_MAX = 80.0
PORT_CLOCK_INSERTION_MAX = 350.0
PORT_CLOCK_SKEW_MAX = 80.0

lines = []
misses = []


def note(text):
    lines.append(text)
    print(text)


def judge(ok, text):
    note(f"{'ok  ' if ok else 'MISS'}  {text}")
    if not ok:
        misses.append(text)


def spread(sinks):
    means = [(early + late) / 2 for early, late in sinks]
    return min(means), max(means), max(late for early, late in sinks)


try:
    # ARRIVALS
    rows = arrivals.read_text().splitlines()
    header = re.fullmatch(r"# pin clock early_ps late_ps, flat (\w+), mode (\w+), corner (\w+)", rows[0] if rows else "")
    if not header:
        raise RuntimeError(f"{arrivals} has no header line")
    if header.group(1) != level or header.group(2) != "func" or header.group(3) != "SS":
        raise RuntimeError(f"{arrivals} is from {header.group(1)}, mode {header.group(2)}, corner "
                           f"{header.group(3)}; wanted {level}, func, SS")
    inputs = rows[1][len("# from "):] if len(rows) > 1 and rows[1].startswith("# from ") else None
    if inputs is None:
        raise RuntimeError(f"{arrivals} does not name its inputs")
    clocks = {}
    partitions = {}
    for row in rows[2:]:
        fields = re.fullmatch(r"(\S+) (\S+) (-?[\d.]+) (-?[\d.]+)", row)
        if not fields:
            raise RuntimeError(f"{arrivals}: cannot read '{row[:80]}'")
        pin, clock, early, late = fields.group(1), fields.group(2), float(fields.group(3)), float(fields.group(4))
        clocks.setdefault(clock, []).append((early, late))
        inside = re.match(r"u_port(\d)/", pin)
        if clock == "core_clk" and (inside or level == "ltc_port"):
            partitions.setdefault(inside.group(1) if inside else "alone", []).append((early, late))

    note(f"clock tree at SS, flat {level}, from {arrivals}")
    note(f"flat session inputs: {inputs}")
    note("")
    note(f"{'clock':12} {'sinks':>6} {'min mean':>9} {'max mean':>9} {'skew':>7} {'latest':>8}  (ps)")
    for clock in sorted(clocks):
        low, high, latest = spread(clocks[clock])
        note(f"{clock:12} {len(clocks[clock]):6d} {low:9.1f} {high:9.1f} {high - low:7.1f} {latest:8.1f}")
    for name in sorted(partitions):
        low, high, latest = spread(partitions[name])
        label = f"u_port{name}" if name != "alone" else "partition"
        note(f"{'  ' + label:12} {len(partitions[name]):6d} {low:9.1f} {high:9.1f} {high - low:7.1f} {latest:8.1f}")
    note("")

    # TARGETS
    if level == "ltc_top":
        wanted = ["core_clk", "mem_clk"] + [f"pclk{port}" for port in range(8)]
        if len(partitions) != 8:
            raise RuntimeError(f"core_clk reaches registers in {len(partitions)} partitions, not 8")
    else:
        wanted = ["core_clk", "pclk"]
    for clock in wanted:
        if clock not in clocks:
            raise RuntimeError(f"{arrivals} has no register of {clock}")
    figures = []
    low, high, latest = spread(clocks["core_clk"])
    if level == "ltc_top":
        judge(latest <= CORE_INSERTION_MAX, f"core_clk insertion {latest:.1f} ps, at most {CORE_INSERTION_MAX:.0f}")
        judge(high - low <= BLOCK_SKEW_MAX, f"core_clk skew over the block {high - low:.1f} ps, at most "
                                            f"{BLOCK_SKEW_MAX:.0f}")
        figures += [f"core_clk insertion {latest:.1f} ps", f"block skew {high - low:.1f} ps"]
    else:
        note(f"      core_clk insertion {latest:.1f} ps from the partition pin, not judged: the trunk is not included")
    worst_partition = max(spread(sinks)[1] - spread(sinks)[0] for sinks in partitions.values())
    for name, sinks in sorted(partitions.items()):
        low, high, latest = spread(sinks)
        label = f"u_port{name}" if name != "alone" else "the partition"
        judge(high - low <= PARTITION_SKEW_MAX, f"core_clk skew within {label} {high - low:.1f} ps, at most "
                                                f"{PARTITION_SKEW_MAX:.0f}")
    figures.append(f"partition skew {worst_partition:.1f} ps")
    port_clocks = [clock for clock in wanted if clock != "core_clk"]
    worst_insertion = 0.0
    worst_skew = 0.0
    for clock in port_clocks:
        low, high, latest = spread(clocks[clock])
        worst_insertion = max(worst_insertion, latest)
        worst_skew = max(worst_skew, high - low)
        if level == "ltc_top":
            judge(latest <= PORT_CLOCK_INSERTION_MAX, f"{clock} insertion {latest:.1f} ps, at most "
                                                      f"{PORT_CLOCK_INSERTION_MAX:.0f}")
        else:
            note(f"      {clock} insertion {latest:.1f} ps from the partition pin, not judged")
        judge(high - low <= PORT_CLOCK_SKEW_MAX, f"{clock} skew {high - low:.1f} ps, at most {PORT_CLOCK_SKEW_MAX:.0f}")
    if level == "ltc_top":
        figures.append(f"pclk and mem_clk insertion {worst_insertion:.1f} ps")
    figures.append(f"pclk and mem_clk skew {worst_skew:.1f} ps" if level == "ltc_top" else f"pclk skew {worst_skew:.1f} ps")
    note("")
    summary = f"{'FAIL' if misses else 'PASS'}  clock-tree: {level}, " + ", ".join(figures) + \
        (f", {len(misses)} misses" if misses else "")
except (OSError, RuntimeError, ValueError) as error:
    misses.append(str(error))
    summary = f"FAIL  clock-tree: check could not run: {error}"
note(summary)
report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
