#!/usr/bin/env python3
"""Flat timing of the engine over both levels: one sta session for each mode and corner."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("flat_timing.tcl")
SESSION_LIMIT_S = 3 * 3600
WORKERS = 4

FATAL = [
    re.compile(r"^Error\b"),
    re.compile(r"^Warning\b.* not found"),
    re.compile(r"^Warning\b.*no valid objects"),
    re.compile(r"^Warning\b.*black box"),
]


def session(options, mode, corner, folder, case=None, sdc=None):
    """Run one session and return its log's text, its summary and its faults."""
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.txt"
    summary.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_TOP": options.top,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBS": options.libs_slow if corner == "slow" else options.libs_fast,
        "FLAT_NETLISTS": " ".join(options.netlists),
        "FLAT_SPEF": options.spef,
        "FLAT_SLICE_SPEF": options.slice_spef or "",
        "FLAT_SDC": sdc or options.sdc.format(mode=mode),
        "FLAT_OUT": str(folder),
        "FLAT_PATHS": str(options.paths),
        "FLAT_CASE": case or "",
    })
    log = folder / "session.log"
    faults = []
    for name in [*options.netlists, options.spef, options.slice_spef, environment["FLAT_SDC"],
                 *environment["FLAT_LIBS"].split()]:
        if name and not pathlib.Path(name).is_file():
            faults.append(f"missing input {name}")
    if not environment["FLAT_LIBS"].split():
        faults.append(f"no Liberty files for the {corner} corner")
    if faults:
        log.write_text("\n".join(faults) + "\n")
        return "", {}, faults
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        return log.read_text(errors="replace"), {}, [f"timed out after {SESSION_LIMIT_S} s"]
    text = log.read_text(errors="replace")
    lines = summary.read_text().splitlines() if summary.exists() else []
    if status != 0:
        faults.append(f"sta exited with {status}")
    if "complete" not in lines:
        faults.append("the session ended before its summary was complete")
    for line in text.splitlines():
        if any(pattern.search(line) for pattern in FATAL):
            faults.append(f"log: {line.strip()}")
    faults += [line.rstrip() for line in failed_rules(text)]
    if any(line.startswith("fail ") for line in lines) and not failed_rules(text):
        faults.append("the summary lists failed rules that the log does not show")
    found = parse(lines)
    if options.top == "pqe_engine" and mode == "func" and "complete" in lines:
        if not found["group"]:
            faults.append("the summary has no path group figures")
        if not found["lookup_count"] and not any(line.startswith("fail parent lookup") for line in lines):
            faults.append("the summary has no parent lookup figures")
    return text, found, faults


LISTED = ("clock", "insertion", "group", "lookup_stage", "lookup_count")


def parse(lines):
    found = {key: [] for key in LISTED}
    for line in lines:
        key, _, value = line.partition(" ")
        if key in LISTED:
            found[key].append(value)
        else:
            found[key] = value
    return found


def failed_rules(text):
    """The FAIL lines of a log with the faults listed under each."""
    found, inside = [], False
    for line in text.splitlines():
        if line.startswith("FAIL  "):
            found.append(line)
            inside = True
        elif inside and line.startswith("        "):
            found.append(line)
        else:
            inside = False
    return found


def first_path(report):
    text = report.read_text(errors="replace") if report.exists() else ""
    start = text.find("Startpoint:")
    end = text.find("slack", start)
    if start < 0 or end < 0:
        return ""
    return text[start:text.find("\n", end) + 1]


def layouts(options):
    return f", {options.layouts}" if options.layouts else ""


def write_groups(options, results, record):
    """Path groups in func mode: setup at SS, hold at SS and FF, and each group's worst setup path."""
    figures = {}
    labels = {}
    for corner in ("slow", "fast"):
        for row in results.get(("func", corner), ("", {}, []))[1].get("group", []):
            key, check, endpoints, worst, failing, label = row.split(" ", 5)
            labels[key] = label
            figures[key, check, corner] = (endpoints, worst, failing)
    if not labels:
        return
    rows = [f"Path groups of {options.top} in func mode{layouts(options)}.",
            "Worst slack in ps, and the endpoints with negative slack. Endpoints are counted for setup at SS.",
            "",
            f"{'group':38} {'endpoints':>9} {'setup SS':>9} {'fails':>5} {'hold SS':>8} {'fails':>5} "
            f"{'hold FF':>8} {'fails':>5}"]
    for key, label in labels.items():
        cells = []
        for check, corner in (("setup", "slow"), ("hold", "slow"), ("hold", "fast")):
            endpoints, worst, failing = figures.get((key, check, corner), ("-", "-", "-"))
            cells.append(f"{worst:>{9 if check == 'setup' else 8}} {failing:>5}")
        endpoints = figures.get((key, "setup", "slow"), ("-",))[0]
        name = f"  {label.removeprefix('crossbar, ')}" if key.startswith("crossbar_") else label
        rows.append(f"{name:38} {endpoints:>9} {' '.join(cells)}")
    rows += ["",
             "Spine to slice runs through the slice input pins named xbar_in_, xbar_out_, lookup_ and ctrl_,",
             "slice to spine through the slice output pins with the same prefixes and stat_. The crossbar",
             "stages run from the slices' xbar_out pins to u_crossbar.entry_*, from there to the input queues",
             "(u_crossbar.g_input*, head_target), from the queues to u_crossbar.xbar_in_*, and from there",
             "through the slices' xbar_in pins. Fetch ports runs from the fetch_ inputs through the slices'",
             "fetch_ pins and from those pins to the fetch_ outputs. Register port is every path launched or",
             "captured by reg_clk, reg_ ports included. A group with no path fails the run."]
    (record / "groups.txt").write_text("\n".join(rows) + "\n")

    folder = pathlib.Path(options.out) / "func_slow"
    for key, label in labels.items():
        if key.startswith("crossbar_"):
            continue
        report = folder / f"path_{key}_setup.rpt"
        text = report.read_text(errors="replace").strip() if report.exists() else "no report"
        (record / f"path_{key}.txt").write_text(
            f"Worst setup path at SS of group {label}, mode func{layouts(options)}\n\n{text}\n")


def write_lookup(options, results, record):
    """The parent lookup's register stages in every slice, setup slack at SS and hold slack at FF."""
    stages, counts, slack, limit = {}, {}, {}, "-"
    for corner, column in (("slow", 0), ("fast", 1)):
        summary = results.get(("func", corner), ("", {}, []))[1]
        for row in summary.get("lookup_stage", []):
            index, step, setup, hold, label = row.split(" ", 4)
            stages.setdefault(int(step), label)
            slack[int(index), int(step), corner] = (setup, hold)[column]
        if corner == "slow":
            counts = dict(tuple(map(int, row.split())) for row in summary.get("lookup_count", []))
            limit = summary.get("lookup_limit", limit)
    if not stages:
        return
    slices = sorted({index for index, step, corner in slack} | set(counts))
    steps = sorted(stages)
    rows = [f"Parent lookup of {options.top} in func mode{layouts(options)}.",
            "Each slice's path is traced register to register from the walker's issue registers to its",
            f"capture register. The figures are each stage's worst slack in ps. The limit is {limit} stages,",
            "the same in every slice.",
            "", "Stages:"]
    rows += [f"  {step}  {stages[step]}" for step in steps]
    header = f"{'slice':5} {'stages':>6} " + "".join(f"{step:>8}" for step in steps)
    for title, corner in (("Setup slack at SS", "slow"), ("Hold slack at FF", "fast")):
        rows += ["", title, header]
        for index in slices:
            cells = "".join(f"{slack.get((index, step, corner), '-'):>8}" for step in steps)
            rows.append(f"{index:<5} {counts.get(index, '-'):>6} {cells}")
    (record / "lookup.txt").write_text("\n".join(rows) + "\n")


def write_record(options, results, record):
    record.mkdir(parents=True, exist_ok=True)
    rows = [f"Flat timing of {options.top}{layouts(options)}: {' '.join(options.netlists)}",
            f"Parasitics: {options.spef}" + (f", and {options.slice_spef} in each slice" if options.slice_spef else ""),
            "",
            f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'fails':>6} {'hold WNS':>10} {'TNS':>10} "
            f"{'fails':>6} {'unconstr.':>9}"]
    for (mode, corner), (text, summary, faults) in results.items():
        if "setup_wns" not in summary:
            rows.append(f"{mode:6} {corner:6} did not complete")
            continue
        rows.append(f"{mode:6} {corner:6} {summary.get('setup_wns', '-'):>10} {summary.get('setup_tns', '-'):>10} "
                    f"{summary.get('setup_violations', '-'):>6} {summary.get('hold_wns', '-'):>10} "
                    f"{summary.get('hold_tns', '-'):>10} {summary.get('hold_violations', '-'):>6} "
                    f"{summary.get('unconstrained', '-'):>9}")
    rows.append("")
    rows.append("Times in ps. Slack includes the SDC's uncertainty and the 5% derates (10% on the SRAMs).")
    rows.append("")
    for (mode, corner), (text, summary, faults) in results.items():
        if faults:
            rows.append(f"{mode} {corner}:")
            rows += [f"  {fault}" for fault in faults[:16]]
            if len(faults) > 16:
                rows.append(f"  ... {len(faults) - 16} more lines")
        else:
            rows.append(f"{mode} {corner}: passed")
    (record / "summary.txt").write_text("\n".join(rows) + "\n")

    # setup at slow and hold at fast, the paths that bind
    for (mode, corner), (text, summary, faults) in results.items():
        for check, home in (("setup", "slow"), ("hold", "fast")):
            if corner != home:
                continue
            folder = pathlib.Path(options.out) / f"{mode}_{corner}"
            endpoints = folder / f"{check}_endpoints.txt"
            if not endpoints.exists():
                continue
            slack = re.compile(r"(-?\d+\.\d+) \((?:MET|VIOLATED)\)\s*$")
            ends = [line for line in endpoints.read_text().splitlines() if slack.search(line)]
            ends.sort(key=lambda line: float(slack.search(line).group(1)))
            text = [f"{check.capitalize()} at {corner}, mode {mode}: the {options.paths} worst endpoints, one path each",
                    "", *ends[:options.paths], "", "Worst path:", "", first_path(folder / f"{check}.rpt")]
            (record / f"{check}_{mode}_{corner}.txt").write_text("\n".join(text).rstrip() + "\n")

    # clock arrival at the port registers
    rows = ["Late arrival of the active clock edge at the clock pins, derates included, in ps.",
            "Slice ports are the registers inside a slice next to its pins, and spine at slice pins the",
            "registers on the other side. Fetch insertion counts from the spine's driver of the slice's core_clk.",
            "", f"{'clock':9} {'mode':6} {'corner':6} {'group':20} {'registers':>9} {'mean':>7} {'min':>7} "
            f"{'max':>7} {'spread':>7}"]
    for (mode, corner), (text, summary, faults) in results.items():
        rows += [row for row in summary.get("clock", []) if not re.search(r"\sslice \d+ ports\s", row)]
    rows.append("")
    insertion = re.compile(r"^(.*?)\s+\S+\s+\S+\s+(\d+) registers, mean\s+(\S+), max\s+(\S+) ps")
    for (mode, corner), (text, summary, faults) in results.items():
        entries = [insertion.match(row).groups() for row in summary.get("insertion", [])]
        if not entries:
            continue
        worst = max(entries, key=lambda entry: float(entry[3]))
        rows.append(f"fetch insertion {mode} {corner}: worst {worst[0]}, max {worst[3]} ps; "
                    f"means {' '.join(entry[2] for entry in entries)}")
    rows.append("The limit is 350 ps at slow.")
    (record / "clock.txt").write_text("\n".join(rows) + "\n")

    write_groups(options, results, record)
    write_lookup(options, results, record)


def run(options):
    jobs = {(mode, corner): pathlib.Path(options.out) / f"{mode}_{corner}"
            for mode in options.modes for corner in options.corners}
    with concurrent.futures.ThreadPoolExecutor(WORKERS) as pool:
        futures = {key: pool.submit(session, options, *key, folder) for key, folder in jobs.items()}
        results = {key: future.result() for key, future in futures.items()}
    failed = 0
    for (mode, corner), (text, summary, faults) in results.items():
        print(f"{mode} {corner}: setup WNS {summary.get('setup_wns', '-')} ps, hold WNS {summary.get('hold_wns', '-')} ps, "
              f"unconstrained {summary.get('unconstrained', '-')}")
        for fault in faults:
            print(f"  {fault}")
        failed += bool(faults)
    if options.record:
        write_record(options, results, pathlib.Path(options.record))
        print(f"record in {options.record}")
    if failed:
        sys.exit(f"flat timing: {failed} of {len(results)} sessions failed; logs in {options.out}")
    print(f"flat timing: {len(results)} sessions passed")


def selftest(options):
    """Every case must fail for the reason on its '# expect:' line, in words that the clean run does not give."""
    cases = sorted(pathlib.Path().glob(options.cases))
    if not cases:
        sys.exit(f"selftest: no cases match {options.cases}")
    jobs = {"clean": (None, None)}
    expected = {}
    wrong_top = []
    for case in cases:
        text = case.read_text()
        kind = re.search(r"^# kind: (\S+)$", text, re.M)
        expect = re.search(r"^# expect: (.+)$", text, re.M)
        sdc = re.search(r"^# sdc: (\S+)$", text, re.M)
        top = re.search(r"^# top: (\S+)$", text, re.M)
        if not kind or not expect:
            sys.exit(f"selftest: {case} needs '# kind:' and '# expect:' lines")
        if top and top.group(1) != options.top:
            wrong_top.append(f"{case.stem}: needs {top.group(1)} as the top, not run")
            continue
        jobs[case.stem] = (str(case), sdc.group(1) if sdc else None)
        expected[case.stem] = expect.group(1).strip()
    mode, corner = "func", "slow"
    with concurrent.futures.ThreadPoolExecutor(WORKERS) as pool:
        futures = {name: pool.submit(session, options, mode, corner, pathlib.Path(options.out) / name, case, sdc)
                   for name, (case, sdc) in jobs.items()}
        results = {name: future.result() for name, future in futures.items()}

    clean = results["clean"][2]
    if "setup_wns" not in results["clean"][1] or any(line.startswith(("missing", "sta exited", "the session", "timed out"))
                                                      for line in clean):
        sys.exit("flat timing selftest: the clean session did not complete:\n" + "\n".join(clean[:8]))
    bad = 0
    for name, expect in expected.items():
        found = results[name][2]
        hits = [line for line in found if expect in line]
        if not found:
            print(f"{name}: the check passed a bad input")
            bad += 1
        elif not hits:
            print(f"{name}: failed, but not on '{expect}':")
            print("\n".join(f"  {line}" for line in found[:8]))
            bad += 1
        elif not [line for line in hits if line not in clean]:
            print(f"{name}: the clean run fails on '{expect}' in the same words, so the case shows nothing")
            bad += 1
        else:
            fresh = [line for line in hits if line not in clean]
            print(f"{name}: failed as expected ({fresh[0].strip()})")
            if any(expect in line for line in clean):
                print(f"  note: the clean run fails on '{expect}' too, with other figures")
    for line in wrong_top:
        print(line)
    bad += len(wrong_top)
    if bad:
        sys.exit(f"flat timing selftest: {bad} of {len(expected) + len(wrong_top)} cases wrong; logs in {options.out}")
    print(f"flat timing selftest: {len(expected)} cases failed as expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["run", "selftest"])
    parser.add_argument("--top", default="pqe_engine")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slice-spef")
    parser.add_argument("--sdc", required=True, help="with {mode} for the mode's name")
    parser.add_argument("--libs-slow", required=True)
    parser.add_argument("--libs-fast", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record")
    parser.add_argument("--layouts", help="the layouts' names for the record")
    parser.add_argument("--cases", default="tests/cases/flat_*.tcl")
    options = parser.parse_args()
    if options.top == "pqe_engine" and not options.slice_spef:
        parser.error("the engine needs --slice-spef")
    run(options) if options.action == "run" else selftest(options)


if __name__ == "__main__":
    main()
