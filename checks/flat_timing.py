#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# SETTINGS
# Inputs come from the environment (mk/checks.mk sets the defaults). A path
# may hold CORNER, which each session replaces by its corner. A parasitics
# variable set to "none" leaves that level's wires ideal, for a trial on a
# database that is not extracted yet.
level = os.environ.get("FLAT_LEVEL", "ltc_top")
top_netlist = os.environ.get("FLAT_TOP_NETLIST", "build/ltc_top/handoff/ltc_top.v")
top_spef = os.environ.get("FLAT_TOP_SPEF", "build/ltc_top/handoff/ltc_top_CORNER.spef")
port_netlist = os.environ.get("FLAT_PORT_NETLIST", "build/ltc_port/handoff/ltc_port.v")
port_spef = os.environ.get("FLAT_PORT_SPEF", "build/ltc_port/handoff/ltc_port_CORNER.spef")
modes = os.environ.get("FLAT_MODES", "func shift").split()
corners = os.environ.get("FLAT_CORNERS", "SS FF").split()
threads = int(os.environ.get("FLAT_THREADS", "2"))
jobs = int(os.environ.get("FLAT_JOBS", "1"))
out = Path(os.environ.get("FLAT_OUT", "build/checks"))
TIME_OUT_S = 3600

lines = []


def note(text):
    lines.append(text)
    print(text, flush=True)


def inputs(mode, corner):
    if level == "ltc_top":
        netlists = [top_netlist, port_netlist]
        parasitics = [] if top_spef == "none" else [("top", top_spef)]
        if port_spef != "none":
            parasitics += [(f"u_port{port}", port_spef) for port in range(8)]
    elif level == "ltc_port":
        netlists = [port_netlist]
        parasitics = [] if port_spef == "none" else [("top", port_spef)]
    else:
        raise RuntimeError(f"FLAT_LEVEL {level} is neither ltc_top nor ltc_port")
    parasitics = [(instance, path.replace("CORNER", corner)) for instance, path in parasitics]
    sdc = f"constraints/{level}_{mode}.sdc"
    for path in netlists + [path for instance, path in parasitics] + [sdc]:
        if not Path(path).is_file():
            raise RuntimeError(f"no file {path}")
    return netlists, parasitics, sdc


def session(mode, corner):
    netlists, parasitics, sdc = inputs(mode, corner)
    report = out / f"flat_timing_{mode}_{corner}.txt"
    arrivals = out / f"flat_timing_{mode}_{corner}.arrivals.txt"
    log = out / f"flat_timing_{mode}_{corner}.log"
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=level,
                       FLAT_NETLISTS=" ".join(netlists), FLAT_SDC=sdc,
                       FLAT_SPEF=" ".join(f"{instance}={path}" for instance, path in parasitics),
                       FLAT_REPORT=str(report), FLAT_ARRIVALS=str(arrivals) if mode == "func" else "",
                       FLAT_INPUTS=" ".join(netlists + [f"{instance}={path}" for instance, path in parasitics]))
    start = time.time()
    with open(log, "w") as file:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(max(1, threads // jobs)), "-exit",
                                     "checks/flat_timing.tcl"], stdout=file, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TIME_OUT_S).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{mode} {corner} timed out after {TIME_OUT_S} s, see {log}")
    text = log.read_text()
    if status != 0 or "flat timing session done" not in text:
        raise RuntimeError(f"sta stopped in {mode} {corner} (status {status}), see {log}")
    for error in re.findall(r"^(?:Error|\[ERROR[^\]]*\]).*$", text, re.M):
        raise RuntimeError(f"{mode} {corner}: {error}")
    # A name in the constraints that matches nothing leaves an exception
    # wider than written, or none.
    for missing in re.findall(r"^Warning \d+: .* not found\.$", text, re.M):
        raise RuntimeError(f"{mode} {corner}: {missing}")
    # Warnings of the Verilog reader (2xx) and of the SPEF reader (16xx) mean
    # that the netlists or the parasitics do not belong together.
    disagreements = re.findall(r"^Warning (?:2\d\d|16\d\d):.*$", text, re.M)
    return report, time.time() - start, [path for instance, path in parasitics], disagreements


# The report's slack tables, each line checked against its format
def slack_tables(report, corner):
    text = report.read_text()
    tables = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^{check} at {corner} \(ps\)\n\s*clock\s+WNS\s+TNS\s+failing\s+endpoints\n(.*?)\n\n",
                          text, re.S | re.M)
        if not match:
            raise RuntimeError(f"{report} has no {check} table")
        rows = {}
        for row in match.group(1).splitlines():
            fields = re.fullmatch(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(\d+)", row.strip())
            if not fields:
                raise RuntimeError(f"{report}: cannot read '{row}'")
            rows[fields.group(1)] = (float(fields.group(2)), float(fields.group(3)), int(fields.group(4)),
                                     int(fields.group(5)))
        if not rows:
            raise RuntimeError(f"{report}: the {check} table is empty")
        tables[check] = rows
    annotation = re.search(r"Found (\d+) unannotated drivers", text)
    if not annotation:
        raise RuntimeError(f"{report} has no parasitic annotation count")
    return tables, int(annotation.group(1))


try:
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("flat_timing_*"):
        stale.unlink()
    note(f"flat timing {level}: modes {', '.join(modes)}, corners {', '.join(corners)}")
    if level == "ltc_top":
        note(f"top netlist {top_netlist}, parasitics {top_spef}")
        note(f"every u_port<i>: netlist {port_netlist}, parasitics {port_spef} read with -path u_port<i>")
    else:
        note(f"partition alone: netlist {port_netlist}, parasitics {port_spef}")
    sessions = [(mode, corner) for mode in modes for corner in corners]
    for mode, corner in sessions:
        inputs(mode, corner)

    # Most of a session is spent in Tcl on one thread, so sessions run side
    # by side and share the threads.
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: session(*item), sessions))
    note("")
    note(f"{'mode':6} {'corner':6} {'check':6} {'clock':10} {'WNS (ps)':>9} {'TNS (ps)':>11} {'failing':>8} "
         f"{'endpoints':>9}")
    failing = 0
    mismatched = 0
    worst = {}
    for (mode, corner), (report, seconds, parasitics, disagreements) in zip(sessions, results):
        tables, unannotated = slack_tables(report, corner)
        for check, rows in tables.items():
            for clock, (wns, tns, count, endpoints) in rows.items():
                note(f"{mode:6} {corner:6} {check:6} {clock:10} {wns:9.1f} {tns:11.1f} {count:8d} {endpoints:9d}")
                failing += count
                worst[check] = min(worst.get(check, wns), wns)
        note(f"{mode:6} {corner:6} {len(parasitics)} parasitics files, {unannotated} unannotated drivers, "
             f"{len(disagreements)} netlist or parasitics warnings, {seconds:.0f} s, {report}")
        if disagreements:
            note(f"{mode:6} {corner:6} first warning: {disagreements[0][:160]}")
            mismatched += len(disagreements)
    note("")
    verdict = "PASS" if failing == 0 and mismatched == 0 else "FAIL"
    summary = (f"{verdict}  flat-timing: {level}, worst setup {worst['setup']:.1f} ps, worst hold "
               f"{worst['hold']:.1f} ps, {failing} failing endpoints" +
               (f", {mismatched} netlist or parasitics warnings" if mismatched else ""))
except (OSError, RuntimeError, KeyError, ValueError) as error:
    verdict = "FAIL"
    summary = f"FAIL  flat-timing: check could not run: {error}"
note(summary)
(out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
sys.exit(0 if verdict == "PASS" else 1)
