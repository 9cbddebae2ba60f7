#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

RUNS = ("idle", "workload")
COMPONENTS = ("internal", "switching", "leakage", "total")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SECTIONS = ("PARASITIC ANNOTATION", "VCD", "ACTIVITY ANNOTATION", "POWER REPORT", "END OF REPORT")
SIGNED_OFF_PERIOD_PS = 888.9
PERIOD_TOLERANCE = 0.001
MIN_DRIVERS_WITH_PARASITICS = 0.95


class CheckError(Exception):
    pass


def read_log(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text(errors="replace")


def elapsed(text):
    times = re.findall(r"^elapsed ([0-9.]+ s)", text, re.M)
    return times[-1] if times else "not recorded"


# SIMULATION LOGS
def bench_window(run, text, source):
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise CheckError(f"{run} run did not pass the bench ({source})")
    start = re.findall(rf"^FIGURE {run}_start_ns (-?\d+)$", text, re.M)
    end = re.findall(rf"^FIGURE {run}_end_ns (-?\d+)$", text, re.M)
    if len(start) != 1 or len(end) != 1:
        raise CheckError(f"{run} window missing in {source}")
    start, end = int(start[0]), int(end[0])
    if end <= start:
        raise CheckError(f"{run} window is empty ({start} ns to {end} ns)")
    return start, end


def traced_period(run, text, window, source):
    found = re.findall(r"^power window (\d+) ps to (\d+) ps, (\d+) core_clk rising edges, mean period ([0-9.]+) ps$",
                       text, re.M)
    if len(found) != 1:
        raise CheckError(f"{run} trace did not cover its window ({source})")
    start_ps, end_ps, edges, period = found[0]
    if (int(start_ps), int(end_ps)) != (window[0] * 1000, window[1] * 1000):
        raise CheckError(f"{run} trace covers {start_ps} ps to {end_ps} ps, not the window")
    if int(edges) < 2:
        raise CheckError(f"{run} trace holds {edges} core_clk edges")
    return float(period)


# ANALYSIS LOG
def power_report(run, text, source):
    for line in text.splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            raise CheckError(f"{run} analysis: {line.strip()}")
        if re.match(r"^Warning:? ?145[0-3]\b", line):
            raise CheckError(f"{run} activity: {line.strip()}")

    sections = {}
    name = None
    for line in text.splitlines():
        if line in SECTIONS:
            name = line
            sections[name] = []
        elif name and line.strip():
            sections[name].append(line)
    for name in SECTIONS:
        if name not in sections:
            raise CheckError(f"{run} analysis stopped before {name.lower()} ({source})")

    result = {"warnings": len(re.findall(r"^Warning", text, re.M))}

    drivers = unannotated = None
    for line in sections["PARASITIC ANNOTATION"]:
        if match := re.fullmatch(r"drivers (\d+)", line):
            drivers = int(match.group(1))
        elif match := re.fullmatch(r"Found (\d+) unannotated drivers\.", line):
            unannotated = int(match.group(1))
        elif re.fullmatch(r"Found \d+ partially unannotated drivers\.", line) or line.startswith("Warning"):
            pass
        else:
            raise CheckError(f"{run} parasitics: unparsed line '{line.strip()}'")
    if not drivers or unannotated is None:
        raise CheckError(f"{run} parasitics: driver counts missing")
    result["drivers_with_parasitics"] = 1.0 - unannotated / drivers

    annotated = None
    for line in sections["VCD"]:
        if match := re.fullmatch(r"Annotated (\d+) pin activities\.", line):
            annotated = int(match.group(1))
        elif not line.startswith("Warning"):
            raise CheckError(f"{run} VCD: unparsed line '{line.strip()}'")
    if annotated is None:
        raise CheckError(f"{run} VCD: no count of annotated pins")

    origins = {}
    for line in sections["ACTIVITY ANNOTATION"]:
        match = re.fullmatch(r"(vcd|saif|input|unannotated)\s+(\d+)", line)
        if not match:
            raise CheckError(f"{run} activity annotation: unparsed line '{line.strip()}'")
        origins[match.group(1)] = int(match.group(2))
    pins = sum(origins.values())
    if not pins or "unannotated" not in origins:
        raise CheckError(f"{run} activity annotation: pin counts missing")
    result["pins"] = pins
    result["vcd_fraction"] = origins.get("vcd", 0) / pins

    groups = {}
    for line in sections["POWER REPORT"]:
        words = line.split()
        if words[0] in GROUPS:
            if len(words) != 6 or not words[5].endswith("%"):
                raise CheckError(f"{run} power: unparsed line '{line.strip()}'")
            try:
                values = [float(word) for word in words[1:5]]
            except ValueError:
                raise CheckError(f"{run} power: unparsed line '{line.strip()}'") from None
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                raise CheckError(f"{run} power: unusable figures in '{line.strip()}'")
            groups[words[0]] = dict(zip(COMPONENTS, values))
        elif not (re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", line)
                  or re.fullmatch(r"\s+Power\s+Power\s+Power\s+Power \(Watts\)", line)
                  or re.fullmatch(r"-+", line)
                  or re.fullmatch(r"(\s+-?(\d+\.\d|nan)%){3}", line)):
            raise CheckError(f"{run} power: unparsed line '{line.strip()}'")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{run} power: no {', '.join(missing)} row")

    total, macro = groups["Total"], groups["Macro"]
    result["cells"] = {part: (total[part] - macro[part]) * 1e3 for part in COMPONENTS}
    result["macros"] = macro["total"] * 1e3
    return result


# RATIO
def judge(folder, build_log, limit, min_vcd_fraction, names):
    folder = Path(folder)
    print(f"POWER RATIO: {names}")
    problems = []
    results = {}
    times = {"compile": elapsed(read_log(build_log))}
    for run in RUNS:
        window_log = read_log(folder / f"{run}_window.log")
        trace_log = read_log(folder / f"{run}_trace.log")
        power_log = read_log(folder / f"{run}_power.log")
        window = bench_window(run, window_log, folder / f"{run}_window.log")
        if bench_window(run, trace_log, folder / f"{run}_trace.log") != window:
            raise CheckError(f"{run} traced run gave another window than its first run")
        period = traced_period(run, trace_log, window, folder / f"{run}_trace.log")
        result = power_report(run, power_log, folder / f"{run}_power.log")
        result["window"] = window
        result["period"] = period
        results[run] = result
        times[run] = (elapsed(window_log), elapsed(trace_log), elapsed(power_log))

    print(f"{'run':<9} {'window (ns)':>16} {'length':>9} {'period':>10} {'pins from VCD':>14} "
          f"{'internal':>9} {'switching':>9} {'leakage':>9} {'cells':>9} {'macros':>9}")
    for run, result in results.items():
        start, end = result["window"]
        cells = result["cells"]
        print(f"{run:<9} {start:>7} to {end:<5} {end - start:>6} ns {result['period']:>7.2f} ps "
              f"{100 * result['vcd_fraction']:>13.1f}% "
              f"{cells['internal']:>9.4f} {cells['switching']:>9.4f} {cells['leakage']:>9.4f} "
              f"{cells['total']:>9.4f} {result['macros']:>9.4f}")
    print("Powers in mW at TT. Cells are the total less the macros.")
    for run, result in results.items():
        print(f"{run}: {100 * result['drivers_with_parasitics']:.1f}% of drivers have parasitics, "
              f"{result['warnings']} analysis warnings")
    for run in RUNS:
        first, traced, analysis = times[run]
        print(f"{run} times: simulation {first}, traced simulation {traced}, analysis {analysis}")
    print(f"compile time: {times['compile']}")

    for run, result in results.items():
        if abs(result["period"] / SIGNED_OFF_PERIOD_PS - 1.0) > PERIOD_TOLERANCE:
            problems.append(f"{run} core_clk period {result['period']:.2f} ps, signed off at {SIGNED_OFF_PERIOD_PS} ps")
        if result["vcd_fraction"] < min_vcd_fraction / 100.0:
            problems.append(f"{run} VCD annotates {100 * result['vcd_fraction']:.1f}% of pins, "
                            f"below {min_vcd_fraction:g}%")
        if result["drivers_with_parasitics"] < MIN_DRIVERS_WITH_PARASITICS:
            problems.append(f"{run} parasitics cover {100 * result['drivers_with_parasitics']:.1f}% of drivers")
    full = results["workload"]["cells"]["total"]
    idle = results["idle"]["cells"]["total"]
    if full <= 0.0:
        raise CheckError(f"workload cell power is {full} mW")
    ratio = 100.0 * idle / full
    if ratio > limit:
        problems.insert(0, f"ratio {ratio:.2f}% exceeds {limit:g}%")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"POWER_RATIO FAIL {'; '.join(problems)}")
        return 1
    print(f"POWER_RATIO PASS ratio {ratio:.2f}% (limit {limit:g}%)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window")
    window.add_argument("run", choices=RUNS)
    window.add_argument("log")
    ratio = commands.add_parser("judge")
    ratio.add_argument("folder")
    ratio.add_argument("--build-log", required=True)
    ratio.add_argument("--limit", type=float, required=True)
    ratio.add_argument("--min-vcd-pins", type=float, required=True)
    ratio.add_argument("--names", default="")
    arguments = parser.parse_args()
    try:
        if arguments.command == "window":
            start, end = bench_window(arguments.run, read_log(arguments.log), arguments.log)
            print(start, end)
            return 0
        return judge(arguments.folder, arguments.build_log, arguments.limit, arguments.min_vcd_pins, arguments.names)
    except CheckError as error:
        print(f"POWER_RATIO FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
