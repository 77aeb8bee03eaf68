#!/usr/bin/env python3
"""Set the port arcs of a timing model to the block's flat timing with derates."""
import argparse
import pathlib
import re
import sys

from check_views import budgets, exempt, model_constraints, model_top, port_clocks, read_ports, time_model

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
ROUNDS = 4
CLOSE_PS = 0.02


def read_flat(path):
    """Mean clock arrivals, the late and early arrival of each clock's reference register and the worst slack
    of each port, edge and side, in ps."""
    means, references, slacks = {}, {}, {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "mean":
            means[words[1]] = float(words[2])
        elif len(words) == 5 and words[0] == "reference":
            references[words[1]] = (float(words[3]), float(words[4]))
        elif len(words) == 6 and words[0] == "slack":
            slacks[(words[2], words[3], words[4])] = (words[1], float(words[5]))
        else:
            sys.exit(f"model_arcs: {path}:{number}: unreadable line")
    if set(means) != set(references):
        sys.exit(f"model_arcs: {path} gives means of {sorted(means)} and references of {sorted(references)}")
    return means, references, slacks


def targets(means, references, flat, clock_of):
    """The slack that each port arc of the model must read: the lower of the flat slack and the slack of the
    block's own paths with the budget counted from the mean clock arrival."""
    # The flat timing counts each budget from the reference register's late arrival for setup and its early
    # arrival for hold. Against the mean arrival, inputs gain that offset and outputs lose it.
    found = {}
    for (port, edge, side), (direction, slack) in flat.items():
        if port not in clock_of:
            continue
        late, early = references[clock_of[port]]
        mean = means[clock_of[port]]
        offset = late - mean if side == "max" else mean - early
        found[(port, edge, side)] = slack + min(0.0, offset if direction == "input" else -offset)
    return found


def periods_of(sdc):
    found = dict(re.findall(r"create_clock -name (\w+) -period ([\d.]+)", pathlib.Path(sdc).read_text()))
    return {clock: float(period) for clock, period in found.items()}


# LIBERTY GROUPS

def timing_groups(lines):
    """{pin: [group]} with the line span, related pin, timing type, sdf_cond and table spans of each group."""
    found = {}
    pin = group = table = None
    depth = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            group = {"start": index, "related": None, "type": None, "early": False, "tables": {}}
            found.setdefault(pin, []).append(group)
            depth = 0
        if group is not None:
            match = re.match(r'\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;', line)
            if match and match.group(1) == "related_pin":
                group["related"] = match.group(2)
            elif match and match.group(1) == "timing_type":
                group["type"] = match.group(2).strip()
            elif match:
                group["early"] = True
            match = re.match(r"\s*(\w+)\(\w*\)\s*\{", line)
            if match and match.group(1) != "timing":
                table = match.group(1)
            if table and "values(" in line:
                group["tables"].setdefault(table, [index, index])
            if table and table in group["tables"]:
                group["tables"][table][1] = index
                if ");" in line:
                    table = None
            depth += line.count("{") - line.count("}")
            if depth == 0:
                group["end"] = index
                group = None
    return found


def shift_table(lines, span, delta):
    for index in range(span[0], span[1] + 1):
        head, _, tail = lines[index].partition("values(")
        text = tail if tail else head
        text = NUMBER.sub(lambda match: f"{float(match.group()) + delta:.4f}".rstrip("0").rstrip("."), text)
        lines[index] = f"{head}values({text}" if tail else text


def arc_groups(groups, pin, clock, direction, side):
    """The timing groups that carry a port's setup (max) or hold (min) arc."""
    if direction == "input":
        kind = "setup_rising" if side == "max" else "hold_rising"
        return [group for group in groups.get(pin, []) if group["related"] == clock and group["type"] == kind]
    # A timer takes the later of parallel clock-to-output arcs for setup and the earlier one for hold, so the
    # late groups carry setup and the early groups, marked by their sdf_cond, carry hold.
    return [group for group in groups.get(pin, []) if group["related"] == clock and group["type"] == "rising_edge"
            and group["early"] == (side == "min")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="model as the writer left it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat", required=True, help="port slack of the flat timing at this corner")
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="hand-off func SDC, for the clock and period of each port")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="kit Liberty of this corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--stamp", required=True, help="first line of the written model")
    args = parser.parse_args()

    means, references, flat = read_flat(args.flat)
    ports = read_ports(args.netlist, args.macro)
    clocks = port_clocks(args.sdc)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "model_top.v").write_text(model_top(ports, args.macro))
    sdc, budgeted, unclocked = model_constraints(ports, budgets(args.config, "func"), exempt(args.config), clocks,
                                                 periods_of(args.sdc), means)
    if unclocked:
        sys.exit(f"model_arcs: budgets without a clock: {', '.join(unclocked)}")
    tag = pathlib.Path(args.out).stem
    (work / f"model_{tag}.sdc").write_text("\n".join(sdc) + "\n")
    clock_of = {port: next(name for pattern, name in clocks if pattern.match(port)) for _, port in budgeted}
    direction_of = {port: direction for direction, port in budgeted}
    wanted = targets(means, references, flat, clock_of)

    # TIME, COMPARE AND SHIFT
    # Each round times the model as a chip would, with the budgets counted from the mean clock arrival, and
    # shifts every table of a port's arc by the slack that it reads beyond the flat timing or short of it.
    lines = pathlib.Path(args.raw).read_text().splitlines()
    for round_number in range(1, ROUNDS + 1):
        model = work / f"{tag}_round{round_number}.lib"
        model.write_text("\n".join(lines) + "\n")
        status, slacks, log = time_model(work, tag, args.libs, model, args.macro, budgeted, edges=True)
        if status != 0:
            sys.exit(f"model_arcs: the model session ended with {status} ({log})")
        problems, deltas = [], {}
        for (port, edge, side), slack in sorted(wanted.items()):
            model_slack = slacks.get((port, edge, side))
            if model_slack is None:
                problems.append(f"{port} {edge} {side}: flat timing has a path, the model no arc")
            elif abs(model_slack - slack) > CLOSE_PS:
                deltas[(port, edge, side)] = model_slack - slack
        if problems:
            sys.exit("model_arcs: " + "; ".join(problems[:10]))
        worst = max(deltas, key=lambda key: abs(deltas[key]), default=None)
        print(f"model_arcs {tag} round {round_number}: {len(deltas)} of {len(wanted)} port arcs off their target"
              + (f", largest {deltas[worst]:+.2f} ps ({' '.join(worst)})" if worst else ""))
        if not deltas:
            break
        if round_number == ROUNDS:
            sys.exit(f"model_arcs: {len(deltas)} port arcs still off their target after {ROUNDS} rounds")
        groups = timing_groups(lines)
        for (port, edge, side), delta in deltas.items():
            direction = direction_of[port]
            found = arc_groups(groups, port, clock_of[port], direction, side)
            table = f"{edge}_constraint" if direction == "input" else f"cell_{edge}"
            spans = [group["tables"][table] for group in found if table in group["tables"]]
            if not spans:
                sys.exit(f"model_arcs: {port} has no {table} group on {clock_of[port]} for {side}")
            # Setup and hold constraints grow to take slack away, a late arc grows and an early one shrinks.
            change = -delta if direction == "output" and side == "min" else delta
            for span in spans:
                shift_table(lines, span, change)

    if lines[0].startswith("/*"):
        lines = lines[1:]
    pathlib.Path(args.out).write_text("\n".join([args.stamp] + lines) + "\n")
    for clock in sorted(means):
        late, early = references[clock]
        print(f"model_arcs {tag} {clock}: mean arrival {means[clock]:.2f} ps, reference register late "
              f"{late - means[clock]:+.2f} ps and early {early - means[clock]:+.2f} ps from it")
    print(f"model_arcs {tag}: {len(wanted)} arcs of {len(budgeted)} budgeted ports within {CLOSE_PS} ps of their target")


if __name__ == "__main__":
    main()
