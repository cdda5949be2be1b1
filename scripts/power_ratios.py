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


# Structural Verilog as OpenROAD or Yosys writes it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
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
    with open(args.stats, "w") as handle:
        json.dump({"run": args.run, "first": args.first, "last": args.last, "groups": args.groups,
                   "window_ps": duration, "pins": pins, "annotated": annotated}, handle)
    return 0


CORNERS = ("TT", "SS")
JUDGED_CORNER = "TT"
LOADS = (("idle", "idle", "idle"), ("half", "half_load", "half load"), ("full", "workload", "full load"))
LABELS = {load: label for load, _, label in LOADS}
KINDS = ("internal", "switching", "leakage", "total")

# The level sums must agree with the block's report to within this share
AGREEMENT = 0.005

# Least share of the cell pins that STA must take from a run's SAIF
MIN_STA_SHARE = 0.95


def read_json(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("{")
    if start < 0:
        raise ValueError(f"{path}: no JSON")
    return json.loads(text[start:text.rfind("}") + 1])


def checked(value, what):
    if not isinstance(value, (int, float)) or value != value or value < 0:
        raise ValueError(f"{what} is {value}")
    return value


def read_design(path):
    """Groups of report_power -format json, in W."""
    power = read_json(path)
    for group in ("Clock", "Sequential", "Combinational", "Total"):
        for kind in KINDS:
            checked(power[group][kind], f"{path}: {group} {kind}")
    if power["Total"]["total"] <= 0:
        raise ValueError(f"{path}: no power")
    return power


def read_levels(path):
    """Power of each level, of its clock network and of its ungated registers, in W."""
    levels = read_json(path)
    power = {}
    for level in ("tile", "top"):
        for part in ("", "_clock", "_ungated"):
            values = levels[level + part]
            if len(values) != len(KINDS):
                raise ValueError(f"{path}: {level}{part} has {len(values)} values")
            power[level + part] = {kind: checked(value, f"{path}: {level}{part} {kind}")
                                   for kind, value in zip(KINDS, values)}
    annotation = levels["annotation"]
    share = annotation.get("saif", 0) / max(sum(annotation.values()), 1)
    if share < MIN_STA_SHARE:
        raise ValueError(f"{path}: sta takes the activity of only {100 * share:.1f}% of the pins from the SAIF "
                         f"({annotation})")
    return power, annotation


def rows_of(corner_power, load):
    """The three scopes' figures at one load: internal, switching, leakage, total, clock, ungated."""
    design, levels = corner_power[load]
    block = {kind: design["Total"][kind] for kind in KINDS}
    block["clock"] = design["Clock"]["total"]
    block["ungated"] = levels["tile_ungated"]["total"] + levels["top_ungated"]["total"]
    scopes = {"block": block}
    for level in ("top", "tile"):
        scopes[level] = dict(levels[level])
        scopes[level]["clock"] = levels[level + "_clock"]["total"]
        scopes[level]["ungated"] = levels[level + "_ungated"]["total"]
    return scopes


def agree(corner, load, design, levels):
    """The levels add up to the block, and the clock cells found to its clock group."""
    total = design["Total"]["total"]
    summed = levels["tile"]["total"] + levels["top"]["total"]
    if abs(summed - total) > AGREEMENT * total:
        raise ValueError(f"{corner} {load}: tile and top give {summed * 1e3:.4f} mW, the block {total * 1e3:.4f} mW")
    clock = design["Clock"]["total"]
    found = levels["tile_clock"]["total"] + levels["top_clock"]["total"]
    if abs(found - clock) > AGREEMENT * clock + 1e-9:
        raise ValueError(f"{corner} {load}: clock network cells give {found * 1e3:.4f} mW, "
                         f"the clock group {clock * 1e3:.4f} mW")


SCOPES = (("block", "Whole block (juliet_cpe with {tiles} tiles)"),
          ("top", "Top (juliet_cpe without its tiles)"),
          ("tile", "Tile (cpe_tile, the {tiles} copies together)"))


def table(scope, title, power):
    lines = [title,
             f"{'corner':<7}{'load':<10}{'internal':>9}{'switching':>10}{'leakage':>9}{'total':>10}"
             f"{'of full':>9}{'clock':>7}{'ungated':>9}",
             f"{'':<17}{'(mW)':>9}{'(mW)':>10}{'(mW)':>9}{'(mW)':>10}{'(%)':>9}{'(%)':>7}{'(%)':>9}"]
    for corner in CORNERS:
        full = rows_of(power[corner], "full")[scope]["total"]
        for load, _, label in LOADS:
            row = rows_of(power[corner], load)[scope]
            total = row["total"]
            lines.append(f"{corner:<7}{label:<10}" + "".join(
                f"{row[kind] * 1e3:>{width}.3f}" for kind, width in zip(KINDS, (9, 10, 9, 10)))
                + f"{100 * total / full:>9.1f}{100 * row['clock'] / total:>7.1f}{100 * row['ungated'] / total:>9.1f}")
    return lines


def command_report(args):
    power = {}
    activity = {}
    try:
        cells = read_json(f"{args.dir}/{JUDGED_CORNER}.cells.json")
        for load, run, _ in LOADS:
            activity[load] = read_json(f"{args.dir}/{run}.activity.json")
        for corner in CORNERS:
            power[corner] = {}
            for load, run, _ in LOADS:
                design = read_design(f"{args.dir}/{corner}.{run}.power.json")
                levels, annotation = read_levels(f"{args.dir}/{corner}.{run}.levels.json")
                agree(corner, load, design, levels)
                power[corner][load] = (design, levels)
                activity[load][f"sta_{corner}"] = annotation
        tiles = cells["tiles"]
        ungated = cells["ungated"]
        if not ungated["tile"] or not ungated["top"]:
            raise ValueError(f"no ungated port or return registers found: {ungated}")
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        print(f"POWER_RATIOS FAIL: unreadable or inconsistent power report: {error}")
        return 2

    # Activity
    runs = ["Activity from the testbench runs (gate-level simulation of both netlists)",
            f"{'load':<10}{'bench run':<18}{'window (edges)':>15}{'groups':>8}{'cell pins annotated':>29}"
            f"{'read by sta':>13}"]
    for load, run, label in LOADS:
        stats = activity[load]
        sta = stats[f"sta_{JUDGED_CORNER}"]
        sta_share = sta["saif"] / sum(sta.values())
        runs.append(f"{label:<10}{'+test=' + stats['run']:<18}{stats['first']:>7} to {stats['last']:<4}{stats['groups']:>8}"
                    f"{stats['annotated']:>11} of {stats['pins']:<7} ({100 * stats['annotated'] / stats['pins']:5.1f}%)"
                    f"{100 * sta_share:>12.1f}%")

    # Ratios
    verdict = "PASS"
    ratios = []
    figures = []
    for corner in CORNERS:
        judged = corner == JUDGED_CORNER
        ratios.append(f"Ratios of the whole block at {corner}" + (" (judged)" if judged else " (reported only)"))
        full = power[corner]["full"][0]["Total"]["total"]
        for load, limit in (("idle", args.idle_limit), ("half", args.half_limit)):
            ratio = power[corner][load][0]["Total"]["total"] / full
            outcome = ""
            if judged:
                met = ratio <= limit
                if not met:
                    verdict = "FAIL"
                outcome = f" (limit {100 * limit:.0f}%) " + ("met" if met else "MISSED")
            ratios.append(f"  {LABELS[load]} / full load = {100 * ratio:.1f}%{outcome}")
            suffix = "" if judged else f"_{corner.lower()}"
            figures.append(f"FIGURE power_{load}_ratio_pct{suffix} {100 * ratio:.2f}")
        for load, _, _ in LOADS:
            suffix = "" if judged else f"_{corner.lower()}"
            figures.append(f"FIGURE power_{load}_mw{suffix} {power[corner][load][0]['Total']['total'] * 1e3:.4f}")

    # Report
    header = [f"Standard-cell power of juliet_cpe with {tiles} tiles at TT (0.7 V, 25 C) and SS (0.63 V, 100 C)",
              f"Netlists: {args.netlists[0]}, {args.netlists[1]}",
              "Parasitics: " + ("none, pin loads only" if args.spef[0] == "none" else f"{args.spef[0]}, {args.spef[1]}"),
              "Clocks: " + ("ideal, 20 ps at every clock pin" if args.clocks == "ideal" else "propagated"),
              f"Cells: {cells['cells']}, flops {cells['flops']['tile'] + cells['flops']['top']} "
              f"(tiles {cells['flops']['tile']}, top {cells['flops']['top']})",
              f"Clock network: {cells['clock_cells']['tile']} cells in the tiles, {cells['clock_cells']['top']} in the top",
              f"Ungated port and return registers: {ungated['tile']} in the tiles, {ungated['top']} in the top"
              + (f", and {cells['gated_crossing']} such flops on gated clocks" if cells["gated_crossing"] else ""),
              *([f"Clock net loads other than clock cells and register clocks: {cells['stray_clock_loads']}"]
                if cells["stray_clock_loads"] else []),
              "",
              "Of full is the share of the same scope's full-load power at the same corner. Clock is the share",
              "of the clock network (buffers, inverters and clock gates on the clock nets), and ungated the",
              "share of the ungated port and return registers. Leakage is part of the total."]
    report = header + [""] + runs + [""]
    for scope, title in SCOPES:
        report += table(scope, title.format(tiles=tiles), power) + [""]
    report += ratios + [f"POWER_RATIOS {verdict}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")

    print("\n".join(runs + [""] + table("block", SCOPES[0][1].format(tiles=tiles), power) + [""] + ratios))
    print(f"tables of each level: {args.out}")
    print("\n".join(figures))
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
    saif_parser.add_argument("--stats", required=True, help="JSON of the run, its window and the pins annotated")
    saif_parser.add_argument("--run", required=True, help="the bench run that gave the activity")
    saif_parser.add_argument("--first", type=int, required=True, help="first edge of the window")
    saif_parser.add_argument("--last", type=int, required=True, help="last edge of the window")
    saif_parser.add_argument("--groups", type=int, required=True, help="valid groups in the window")

    report_parser = commands.add_parser("report", help="power tables of both corners, the ratios and the verdict")
    report_parser.add_argument("--dir", required=True, help="folder of the power and activity files")
    report_parser.add_argument("--idle-limit", type=float, required=True, help="largest idle / full load")
    report_parser.add_argument("--half-limit", type=float, required=True, help="largest half / full load")
    report_parser.add_argument("--netlists", nargs=2, required=True, help="top and tile netlists")
    report_parser.add_argument("--spef", nargs=2, required=True, help="top and tile SPEF, or none")
    report_parser.add_argument("--clocks", required=True, choices=("propagated", "ideal"))
    report_parser.add_argument("--out", required=True, help="report file")

    args = parser.parse_args()
    if args.command == "window":
        return command_window(args)
    if args.command == "saif":
        return command_saif(args)
    return command_report(args)


if __name__ == "__main__":
    sys.exit(main())
