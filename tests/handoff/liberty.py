#!/usr/bin/env python3
"""The engine's Liberty against flat timing over both levels, at the ports."""

import argparse
import bisect
import math
import os
import pathlib
import re
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("flat_ports.tcl")
SESSION_LIMIT_S = 3600

# sign-off rule for rebuilt views: Liberty figures agree within 1%
LIMIT_PERCENT = 1.0

GROUPS = ["fetch_req_", "fetch_rsp_", "reg_", "scan_"]
KINDS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
         "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
         "rising_edge": ("output", "rise"), "falling_edge": ("output", "fall")}
IGNORED = {"min_clock_tree_path", "max_clock_tree_path"}

FATAL = [
    re.compile(r"^Error\b"),
    re.compile(r"^Warning\b.* not found"),
    re.compile(r"^Warning\b.*no valid objects"),
    re.compile(r"^Warning\b.*black box"),
]


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    # write_timing_model leaves the semicolon off the cell's area
    text = re.sub(r"^(\s*\w+\s*:\s*[^;{}\n]*?)\s*$", r"\1;", text, flags=re.M)
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[{}();:,]', text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends early")
        token = tokens[position]
        if expected and token != expected:
            raise Unparsed(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                words = []
                while tokens[position] != ";":
                    words.append(value(take()))
                take(";")
                group.attributes[name] = " ".join(words)
            elif tokens[position] == "(":
                take("(")
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(value(token))
                take(")")
                if tokens[position] == "{":
                    take("{")
                    child = Group(name, args)
                    group_body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        take(";")
                    group.complex[name] = args
            else:
                raise Unparsed(f"{path}: unexpected '{tokens[position]}' after {name}")

    name = take()
    take("(")
    args = []
    while tokens[position] != ")":
        args.append(value(take()))
    take(")")
    take("{")
    library = Group(name, args)
    group_body(library)
    take("}")
    return library


def numbers(args):
    return [float(item) for arg in args for item in arg.replace(",", " ").split()]


def arcs(library, cell):
    """{(kind, port, clock, clock edge, edge): table} where a table is a list of (load, value)."""
    cells = [group for group in library.find("cell") if group.args == [cell]]
    if len(cells) != 1:
        raise Unparsed(f"no cell {cell} in the Liberty")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.find("pin")
    found, capacitance = {}, {}
    for pin in pins:
        name = pin.args[0]
        capacitance[name] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type in IGNORED:
                continue
            if timing_type not in KINDS or "related_pin" not in timing.attributes:
                raise Unparsed(f"pin {name}: timing_type {timing_type} is not compared by this check")
            kind, clock_edge = KINDS[timing_type]
            clock = timing.attributes["related_pin"]
            tables = ("rise_constraint", "fall_constraint") if kind != "output" else ("cell_rise", "cell_fall")
            for table, edge in zip(tables, ("rise", "fall")):
                for group in timing.find(table):
                    values = numbers(group.complex.get("values", []))
                    index = numbers(group.complex.get("index_1", [])) or [None]
                    if len(values) != len(index):
                        raise Unparsed(f"pin {name}: {table} has {len(values)} values for {len(index)} index points")
                    found[(kind, name, clock, clock_edge, edge)] = list(zip(index, values))
    return found, capacitance


def load_table(library_arcs, capacitance, path):
    rows = {}
    for (kind, port, clock, clock_edge, edge), table in library_arcs.items():
        if kind == "output":
            rows[port] = [load for load, value in table]
    lines = [f"{port} {capacitance[port]:.6g} {' '.join(f'{load:.6g}' for load in loads)}"
             for port, loads in sorted(rows.items())]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def fingerprint(options, loads):
    """The session's inputs: its files, its script and the load table it is given."""
    rows = []
    for name in [*options.netlists, options.spef, options.slice_spef, options.sdc, *options.libs.split(), str(SCRIPT)]:
        path = pathlib.Path(name)
        stat = path.stat() if path.is_file() else None
        rows.append(f"{path.resolve()} {stat.st_size if stat else '-'} {stat.st_mtime_ns if stat else '-'}")
    return "\n".join(rows) + "\n" + loads


def measure(options, out):
    """Run the flat session for one corner, unless its figures are there for the same inputs."""
    library_arcs, capacitance = arcs(read_liberty(options.liberty), options.top)
    out.parent.mkdir(parents=True, exist_ok=True)
    loads = out.with_suffix(".loads")
    load_table(library_arcs, capacitance, loads)
    stamp = out.with_suffix(".inputs")
    inputs = fingerprint(options, loads.read_text())
    if out.exists() and stamp.exists() and stamp.read_text() == inputs:
        print(f"flat figures at {options.corner} in {out}, from an earlier session on the same inputs")
        return
    out.unlink(missing_ok=True)
    stamp.unlink(missing_ok=True)
    partial = out.with_suffix(".partial")
    partial.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_TOP": options.top,
        "HANDOFF_CORNER": options.corner,
        "HANDOFF_LIBS": options.libs,
        "HANDOFF_NETLISTS": " ".join(options.netlists),
        "HANDOFF_SPEF": options.spef,
        "HANDOFF_SLICE_SPEF": options.slice_spef,
        "HANDOFF_SDC": options.sdc,
        "HANDOFF_LOADS": str(loads),
        "HANDOFF_OUT": str(partial),
    })
    faults = [f"missing input {name}" for name in [*options.netlists, options.spef, options.slice_spef,
                                                   options.sdc, *options.libs.split()]
              if not pathlib.Path(name).is_file()]
    if not options.libs.split():
        faults.append(f"no Liberty files for the {options.corner} corner")
    if faults:
        raise Unparsed("; ".join(faults))
    log = out.with_suffix(".log")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    print(f"flat session at {options.corner}, log in {log}")
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise Unparsed(f"the flat session timed out after {SESSION_LIMIT_S} s")
    text = log.read_text(errors="replace")
    faults = [line.strip() for line in text.splitlines() if any(pattern.search(line) for pattern in FATAL)]
    if status != 0:
        faults.append(f"sta exited with {status}")
    lines = partial.read_text().splitlines() if partial.exists() else []
    if not lines or lines[-1] != "complete":
        faults.append("the flat session ended before its figures were complete")
    if faults:
        raise Unparsed("; ".join(faults[:6]) + f" (log in {log})")
    partial.rename(out)
    stamp.write_text(inputs)


def read_measured(path):
    found, header = {}, {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise Unparsed(f"{path} is not complete")
    for line in lines[:-1]:
        words = line.split()
        if words[0] in ("corner", "unannotated"):
            header[words[0]] = words[1]
        elif words[0] == "output" and len(words) == 7:
            found[("output", words[1], words[2], words[3], words[4])] = (float(words[5]), float(words[6]))
        elif words[0] in ("setup", "hold") and len(words) == 6:
            found[tuple(words[:5])] = (float(words[5]), None)
        else:
            raise Unparsed(f"{path}: unparsed line '{line}'")
    return found, header


def at_point(table, load):
    loads = [entry[0] for entry in table]
    if load is None:
        if loads != [None]:
            raise Unparsed("a constraint with a load index")
        return table[0][1]
    position = bisect.bisect_left(loads, load - 1e-6)
    if position >= len(loads) or abs(loads[position] - load) > 1e-4:
        raise Unparsed(f"{load} fF is not a point of the table")
    return table[position][1]


def group_of(port):
    return next((prefix for prefix in GROUPS if port.startswith(prefix)), "other")


def compare(liberty, measured, corner, top):
    """The table and the FAIL lines for one corner."""
    library_arcs, capacitance = arcs(read_liberty(liberty), top)
    flat, header = read_measured(measured)
    if header.get("corner") != corner:
        raise Unparsed(f"{measured} holds the {header.get('corner')} corner, not {corner}")
    faults = []
    if header.get("unannotated") != "0":
        faults.append(f"{header.get('unannotated')} driven nets of the flat design have no parasitics")
    rows = []
    for key in sorted(set(library_arcs) | set(flat)):
        kind, port, clock, clock_edge, edge = key
        label = f"{kind} {edge}" + (f" {'after' if kind == 'output' else 'to'} {clock} {clock_edge}")
        if key not in flat:
            faults.append(f"{port}: {label} is in the Liberty but has no flat figure")
            continue
        figure, load = flat[key]
        if key not in library_arcs:
            faults.append(f"{port}: {label} of {figure:.1f} ps in the flat design has no Liberty arc")
            continue
        value = at_point(library_arcs[key], load)
        difference = value - figure
        percent = math.inf if figure == 0 and difference else (0.0 if figure == 0 else 100 * abs(difference) / abs(figure))
        rows.append((port, label, value, figure, difference, percent, load))
        if percent > LIMIT_PERCENT:
            point = f" at {load:g} fF" if load is not None else ""
            faults.append(f"{port}: {label}{point}, Liberty {value:.1f} ps, flat {figure:.1f} ps, "
                          f"{difference:+.1f} ps ({percent:.2f}%)")

    lines = [f"Liberty {liberty} against flat timing at {corner}",
             "Constraints at the input slew of the Liberty's scalar (0 ps, ideal); clock to output at the",
             "table point nearest each output's constrained load plus its pin capacitance.", "",
             f"{'group':12} {'ports':>5} {'figures':>7} {'worst ps':>9} {'port':22} {'worst %':>8} {'port':22} "
             f"{'over 1%':>7}"]
    for prefix in GROUPS + ["other"]:
        entries = [row for row in rows if group_of(row[0]) == prefix]
        if not entries:
            if prefix != "other":
                lines.append(f"{prefix + '*':12} {0:5d} {0:7d}  no figures")
                faults.append(f"{prefix}*: no port of this group compared")
            continue
        worst_ps = max(entries, key=lambda row: abs(row[4]))
        worst_percent = max(entries, key=lambda row: row[5])
        over = sum(1 for row in entries if row[5] > LIMIT_PERCENT)
        name = prefix + "*" if prefix != "other" else "other"
        lines.append(f"{name:12} {len({row[0] for row in entries}):5d} {len(entries):7d} "
                     f"{worst_ps[4]:+9.1f} {worst_ps[0]:22} {worst_percent[5]:8.2f} {worst_percent[0]:22} {over:7d}")
    lines.append("")
    lines.append("Worst figure of each group:")
    for prefix in GROUPS + ["other"]:
        entries = [row for row in rows if group_of(row[0]) == prefix]
        if entries:
            port, label, value, figure, difference, percent, load = max(entries, key=lambda row: row[5])
            point = f" at {load:g} fF" if load is not None else ""
            lines.append(f"  {port}: {label}{point}, Liberty {value:.1f} ps, flat {figure:.1f} ps")
    return lines, faults


def apply_case(source, recipe, target):
    """Scale one timing group's values in a copy of the Liberty, by a case's scale line."""
    text = pathlib.Path(source).read_text()
    steps = [line.split() for line in pathlib.Path(recipe).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    for step in steps:
        if step[0] != "scale" or len(step) != 5:
            raise Unparsed(f"{recipe}: unknown step {' '.join(step)}")
        pin, timing_type, clock, factor = step[1], step[2], step[3], float(step[4])
        start = text.find(f'pin("{pin}")')
        if start < 0:
            raise Unparsed(f"{recipe}: no pin {pin}")
        end = block_end(text, text.index("{", start))
        body = text[start:end]
        done = False
        for match in re.finditer(r"timing\(\)\s*\{", body):
            inside = body[match.start():block_end(body, match.end() - 1)]
            if (f"timing_type : {timing_type};" in inside and f'related_pin : "{clock}";' in inside):
                scaled = re.sub(r'values\("([^"]*)"\)',
                                lambda found: 'values("' + ",".join(f"{float(item) * factor:.5f}"
                                                                    for item in found.group(1).split(",")) + '")',
                                inside)
                body = body.replace(inside, scaled)
                done = True
                break
        if not done:
            raise Unparsed(f"{recipe}: pin {pin} has no {timing_type} arc from {clock}")
        text = text[:start] + body + text[end:]
    pathlib.Path(target).write_text(text)


def block_end(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Unparsed("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["check", "selftest"])
    parser.add_argument("--top", default="pqe_engine")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cases", nargs="*", default=[])
    options = parser.parse_args()
    work = pathlib.Path(options.work)
    measured = work / f"flat_{options.corner}.txt"

    try:
        if options.action == "selftest" and not options.cases:
            raise Unparsed("no bad-case recipes for the self-test")
        if not pathlib.Path(options.liberty).is_file():
            raise Unparsed(f"missing input {options.liberty}")
        measure(options, measured)
        lines, faults = compare(options.liberty, measured, options.corner, options.top)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"FAIL  liberty {options.corner}: the check could not run: {error}")
        sys.exit(1)
    shown = faults[:30] + ([f"... {len(faults) - 30} more, listed in {work}/liberty_{options.corner}.txt"]
                           if len(faults) > 30 else [])
    verdict = f"liberty {options.corner}: {'FAIL' if faults else 'PASS'}"
    (work / f"liberty_{options.corner}.txt").write_text(
        "\n".join(lines + [""] + [f"FAIL  {fault}" for fault in faults] + [verdict]) + "\n")
    if options.action == "check":
        print("\n".join(lines + [""] + [f"FAIL  {fault}" for fault in shown] + [verdict]))
        sys.exit(1 if faults else 0)

    # self-test: each case must fail on what its expect lines name, in words
    # that the clean Liberty does not give
    print(f"clean Liberty at {options.corner}: {len(faults)} faults")
    wrong = 0
    for case in options.cases:
        recipe = pathlib.Path(case)
        expects = re.findall(r"^# expect: (.+)$", recipe.read_text(), re.M)
        target = work / "selftest" / f"{recipe.stem}.lib"
        target.parent.mkdir(parents=True, exist_ok=True)
        try:
            if not expects:
                raise Unparsed(f"{case} has no '# expect:' line")
            apply_case(options.liberty, case, target)
            bad_lines, bad = compare(target, measured, options.corner, options.top)
            target.with_suffix(".txt").write_text("\n".join(bad_lines + [""] + [f"FAIL  {fault}" for fault in bad]) + "\n")
        except (Unparsed, OSError, ValueError, IndexError) as error:
            print(f"{recipe.stem}: could not run: {error}")
            wrong += 1
            continue
        fresh = [fault for fault in bad if fault not in faults]
        for expect in expects:
            hits = [fault for fault in fresh if expect in fault]
            if not bad:
                print(f"{recipe.stem}: the check passed a bad Liberty")
                wrong += 1
            elif not hits:
                print(f"{recipe.stem}: no new FAIL line with '{expect}'")
                print("\n".join(f"  {fault}" for fault in fresh[:6]))
                wrong += 1
            else:
                print(f"{recipe.stem}: failed as expected: FAIL  {hits[0]}")
                if any(expect in fault for fault in faults):
                    print(f"  note: the clean Liberty fails on '{expect}' too, with other figures")
    if wrong:
        print(f"FAIL  liberty self-test: {wrong} expectations not met")
        sys.exit(1)
    print(f"liberty self-test: {len(options.cases)} cases failed as expected")


if __name__ == "__main__":
    main()
