#!/usr/bin/env python3
"""Steady windows, cell pin activity and the load ratios of scripts/power_ratios.sh."""

import argparse
import json
import re
import sys

# Edges skipped at the start of a window while the pipeline fills
FILL_EDGES = 24

MODES = ("full", "half", "idle")


def control_bits(path):
    bits = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                bits.append(int(line, 16))
    return bits


def steady(bits, e, mode):
    valid = bits[e] & 1
    reset_released = bits[e] & 2
    waiting = bits[e] & 8
    if not reset_released or waiting:
        return False
    if mode == "full":
        return valid == 1
    if mode == "half":
        return e > 0 and bits[e - 1] & 2 and valid != bits[e - 1] & 1
    return valid == 0 and bits[e] & 0x10


def window(bits, mode):
    """Longest stretch of edges in the mode, less the fill; half load keeps whole pairs."""
    best = (0, 0)
    start = None
    for e in range(len(bits) + 1):
        if e < len(bits) and steady(bits, e, mode):
            if start is None:
                start = e
            continue
        if start is not None and e - start > best[1] - best[0]:
            best = (start, e)
        start = None
    first = best[0] + FILL_EDGES
    last = best[1]
    if mode == "half" and (last - first) % 2:
        last -= 1
    return first, last


def command_window(args):
    try:
        bits = control_bits(args.control)
    except (OSError, ValueError) as error:
        print(f"unreadable vectors: {error}", file=sys.stderr)
        return 1
    first, last = window(bits, args.mode)
    if last - first < 100:
        print(f"no steady {args.mode} window of 100 edges in {args.control}", file=sys.stderr)
        return 1
    valid = sum(bits[e] & 1 for e in range(first, last))
    print(first, last, valid)
    return 0


# Net-level SAIF as Verilator writes it, one net or scope per line
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")


def read_saif(path):
    """{scope path: {net: (t0, t1, tc)}} and the duration."""
    scopes = {}
    stack = []
    duration = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = SAIF_NET.match(line)
            if match:
                name, t0, t1, tc = match.groups()
                scopes.setdefault("/".join(item for item in stack if item), {})[name] = (int(t0), int(t1), int(tc))
            elif text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):].strip())
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE") and "1ps" not in text.replace(" ", ""):
                raise ValueError(f"{path}: timescale other than 1 ps: {text}")
    if duration is None:
        raise ValueError(f"{path}: no DURATION")
    return scopes, duration


# Structural Verilog as OpenROAD writes it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def statements(items):
    statement = []
    for item in items:
        if item == ";":
            yield statement
            statement = []
        elif item == "endmodule":
            yield [item]
            statement = []
        else:
            statement.append(item)


def read_netlist(paths):
    """{module: [(cell, instance, {pin: net})]}; nets are named as the SAIF names them."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            items = tokens(handle.read())
        module = None
        vectors = set()
        for statement in statements(items):
            head = statement[0]
            if head == "module":
                module = statement[1]
                modules[module] = []
                vectors = set()
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                if statement[1] == "[":
                    vectors.update(name for name in statement[6:] if name != ",")
            elif head == "assign":
                continue
            else:
                cell, instance = head, statement[1]
                pins = {}
                position = 2
                assert statement[position] == "(", f"{path}: {cell} {instance}"
                while position < len(statement):
                    if statement[position] != ".":
                        position += 1
                        continue
                    pin = statement[position + 1]
                    assert statement[position + 2] == "("
                    depth = 1
                    end = position + 3
                    while depth:
                        depth += {"(": 1, ")": -1}.get(statement[end], 0)
                        end += 1
                    expression = statement[position + 3:end - 1]
                    pins[pin] = net_name(expression, vectors)
                    position = end
                modules[module].append((cell, plain(instance), pins))
    return modules


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_name(expression, vectors):
    """The SAIF name of a one-bit connection, or None for a constant, a bus or no net."""
    if not expression or expression[0] == "{" or "'" in expression[0]:
        return None
    name = plain(expression[0])
    if len(expression) == 4 and expression[1] == "[":
        return f"{name}\\[{expression[2]}\\]"
    if len(expression) == 1 and name not in vectors:
        return name
    return None


def command_saif(args):
    try:
        start_scopes, start_duration = read_saif(args.start)
        end_scopes, end_duration = read_saif(args.end)
    except (OSError, ValueError) as error:
        print(f"unreadable SAIF: {error}", file=sys.stderr)
        return 1
    duration = end_duration - start_duration
    if duration <= 0:
        print(f"window of {duration} ps", file=sys.stderr)
        return 1
    try:
        modules = read_netlist(args.netlist)
    except (OSError, AssertionError, IndexError) as error:
        print(f"unreadable netlist: {error}", file=sys.stderr)
        return 1
    if args.top not in modules:
        print(f"module {args.top} not in {args.netlist}", file=sys.stderr)
        return 1

    pins = 0
    annotated = 0
    missing = {}
    inconsistent = []
    out = open(args.out, "w")
    out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "power_ratios.py")\n')
    out.write(f"(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {duration})\n")

    def scope(module, path, depth):
        nonlocal pins, annotated
        nets_end = end_scopes.get(path, {})
        nets_start = start_scopes.get(path, {})
        indent = " " * depth
        for cell, instance, connections in modules[module]:
            if cell in modules:
                out.write(f"{indent}(INSTANCE {instance}\n")
                scope(cell, f"{path}/{instance}", depth + 1)
                out.write(f"{indent})\n")
                continue
            entries = []
            for pin, net in connections.items():
                if net is None:
                    continue
                pins += 1
                if net not in nets_end:
                    missing.setdefault(path, []).append(net)
                    continue
                t0, t1, tc = (end - start for end, start in zip(nets_end[net], nets_start.get(net, (0, 0, 0))))
                if min(t0, t1, tc) < 0 or t0 + t1 != duration:
                    inconsistent.append(f"{path}/{net}")
                entries.append(f"{indent}  ({pin} (T0 {t0}) (T1 {t1}) (TX 0) (TC {tc}))\n")
                annotated += 1
            if entries:
                out.write(f"{indent}(INSTANCE {instance}\n{indent} (NET\n")
                out.writelines(entries)
                out.write(f"{indent} )\n{indent})\n")

    out.write(f" (INSTANCE {args.scope}\n")
    scope(args.top, args.sim_scope, 2)
    out.write(" )\n)\n")
    out.close()

    share = annotated / pins if pins else 0.0
    print(f"window {duration} ps, {annotated} of {pins} cell pins annotated ({100 * share:.2f}%)")
    for path, nets in list(missing.items())[:4]:
        print(f"  no activity in {path or '(root)'} for {len(nets)} nets, e.g. {' '.join(nets[:4])}")
    # The two runs must agree up to the window's start
    if inconsistent:
        print(f"{len(inconsistent)} nets differ between the runs, e.g. {inconsistent[0]}", file=sys.stderr)
        return 1
    if share < args.min_share:
        print(f"fewer than {100 * args.min_share:.0f}% of the cell pins have activity", file=sys.stderr)
        return 1
    return 0


GROUPS = ("Clock", "Sequential", "Combinational")
LOADS = (("idle", "idle"), ("half", "half load"), ("full", "full load"))


def read_power(path):
    """Groups of report_power -format json, in W."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("{")
    if start < 0:
        raise ValueError(f"{path}: no JSON power report")
    power = json.loads(text[start:text.rfind("}") + 1])
    for group in GROUPS + ("Total",):
        for kind in ("internal", "switching", "leakage", "total"):
            value = power[group][kind]
            if not isinstance(value, (int, float)) or value != value or value < 0:
                raise ValueError(f"{path}: {group} {kind} is {value}")
    if power["Total"]["total"] <= 0:
        raise ValueError(f"{path}: no power")
    return power


def command_report(args):
    powers = {}
    for key, path in zip(("idle", "half", "full"), (args.idle, args.half, args.full)):
        try:
            powers[key] = read_power(path)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"POWER_RATIOS FAIL: unreadable power report: {error}")
            return 2

    print(f"{'load':<10} {'clock':>9} {'sequential':>11} {'combinational':>14} {'leakage':>9} {'total':>9}  (mW)")
    for key, label in LOADS:
        power = powers[key]
        row = [power[group]["total"] * 1e3 for group in GROUPS]
        row += [power["Total"]["leakage"] * 1e3, power["Total"]["total"] * 1e3]
        print(f"{label:<10} " + " ".join(f"{value:>{width}.3f}" for value, width in zip(row, (9, 11, 14, 9, 9))))

    full = powers["full"]["Total"]["total"]
    verdict = "PASS"
    for key, limit in (("idle", args.idle_limit), ("half", args.half_limit)):
        ratio = powers[key]["Total"]["total"] / full
        label = dict(LOADS)[key]
        met = ratio <= limit
        if not met:
            verdict = "FAIL"
        print(f"{label} / full load = {100 * ratio:.1f}% (limit {100 * limit:.0f}%) {'met' if met else 'MISSED'}")
        print(f"FIGURE power_{key}_ratio_pct {100 * ratio:.2f}")
    for key, _ in LOADS:
        print(f"FIGURE power_{key}_mw {powers[key]['Total']['total'] * 1e3:.4f}")
    print(f"POWER_RATIOS {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    window_parser = commands.add_parser("window", help="first and last edge of the steady window, and valid groups")
    window_parser.add_argument("control", help="the run's .ctl vector file")
    window_parser.add_argument("mode", choices=MODES)

    saif_parser = commands.add_parser("saif", help="cell pin SAIF of the window between two net-level SAIFs")
    saif_parser.add_argument("--start", required=True, help="SAIF of a run stopped at the window's start")
    saif_parser.add_argument("--end", required=True, help="SAIF of the same run stopped at its end")
    saif_parser.add_argument("--netlist", required=True, nargs="+")
    saif_parser.add_argument("--top", required=True, help="top module of the netlists")
    saif_parser.add_argument("--sim-scope", required=True, help="SAIF scope of the top in the simulation")
    saif_parser.add_argument("--scope", required=True, help="scope name to write for the top")
    saif_parser.add_argument("--min-share", type=float, default=0.95)
    saif_parser.add_argument("--out", required=True)

    report_parser = commands.add_parser("report", help="power by group at each load, the ratios and the verdict")
    report_parser.add_argument("--idle", required=True, help="power JSON of the idle run")
    report_parser.add_argument("--half", required=True, help="power JSON of the half-load run")
    report_parser.add_argument("--full", required=True, help="power JSON of the full-load run")
    report_parser.add_argument("--idle-limit", type=float, required=True, help="largest idle / full load")
    report_parser.add_argument("--half-limit", type=float, required=True, help="largest half / full load")

    args = parser.parse_args()
    if args.command == "window":
        return command_window(args)
    if args.command == "saif":
        return command_saif(args)
    return command_report(args)


if __name__ == "__main__":
    sys.exit(main())
