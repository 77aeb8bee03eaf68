#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys

# Sign-off figures that each session's worst slack must reproduce
SIGNOFF_FIGURES = {
    ("func", "SS", "setup"): "setup_slack_func_SS_ns",
    ("func", "SS", "hold"): "hold_slack_func_SS_ns",
    ("func", "FF", "setup"): "setup_slack_func_FF_ns",
    ("func", "FF", "hold"): "hold_slack_func_FF_ns",
    ("shift", "FF", "setup"): "setup_slack_shift_FF_ns",
    ("shift", "FF", "hold"): "hold_slack_shift_FF_ns",
}
AGREEMENT_PS = 2.0


def read_rows(pattern):
    rows = []
    for path in sorted(glob.glob(pattern)):
        with open(path) as handle:
            rows.extend(line.rstrip("\n").split("\t") for line in handle if line.strip())
    return rows


def text_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def rst_table(title, headers, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def unit_span(start, end):
    return start if start == end else f"{start} to {end}"


def path_rows(rows, mode, corner, side):
    selected = [row for row in rows if row[0] == mode and row[1] == corner and row[2] == side]
    table = []
    for number, row in enumerate(selected, 1):
        _, _, _, slack, start, end, start_unit, end_unit, levels, buffers, _ = row
        table.append([number, slack, f"{levels} ({buffers})", unit_span(start_unit, end_unit), start, end])
    return table


# Setup at the slow corner and hold at the fast one, risks in the order that the timing script lists them
def risk_rows(rows):
    table = []
    risks = []
    for mode, corner, risk, side, slack, start, end, _, _, levels, buffers, _ in rows:
        if (side, corner) not in (("setup", "SS"), ("hold", "FF")):
            continue
        if risk not in risks:
            risks.append(risk)
        table.append([risk, f"{side}, {corner}", slack, f"{levels} ({buffers})", start, end])
    return sorted(table, key=lambda row: (risks.index(row[0]), row[1].startswith("hold")))


def tree_rows(rows):
    branches = {}
    for mode, corner, branch, sinks, macros, mean, high, skew, units in rows:
        if mode != "func":
            continue
        entry = branches.setdefault(branch, {"sinks": sinks, "macros": macros, "units": units})
        entry[corner] = (mean, high, skew)
    missing = [branch for branch, entry in branches.items() if "SS" not in entry or "FF" not in entry]
    if missing:
        sys.exit(f"worst_paths_tables: no SS or FF clock figures for {', '.join(missing)}")

    # Gated branches by sink count, then the free branches of both clocks
    def order(item):
        branch, entry = item
        return (branch in ("clk", "ring_clk"), -int(entry["sinks"]), branch)

    table = []
    for branch, entry in sorted(branches.items(), key=order):
        units = " ".join(sorted(entry["units"].split(), key=lambda word: -int(word.rsplit(":", 1)[1])))
        name = {"clk": "clk, free branch", "ring_clk": "ring_clk"}.get(branch, branch)
        table.append([name, entry["sinks"], entry["macros"], *entry["SS"], *entry["FF"], units])
    return table


def agreement(worst_rows, report):
    lines = []
    figures = {}
    if report and os.path.exists(report):
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
    for mode, corner, side, worst in worst_rows:
        key = SIGNOFF_FIGURES.get((mode, corner, side))
        if key is None:
            continue
        if key not in figures:
            lines.append(f"{side} {mode} {corner}: {float(worst):.3f} ps here, no {key} in the sign-off report")
            continue
        signoff = figures[key] * 1000.0
        difference = float(worst) - signoff
        verdict = "agrees" if abs(difference) <= AGREEMENT_PS else "DIFFERS"
        lines.append(f"{side} {mode} {corner}: {float(worst):.3f} ps here, {signoff:.3f} ps in sign-off, "
                     f"difference {difference:+.3f} ps, {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--report")
    parser.add_argument("--run", default="")
    parser.add_argument("--text", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    paths = read_rows(os.path.join(arguments.sessions, "paths_*.tsv"))
    trees = read_rows(os.path.join(arguments.sessions, "tree_*.tsv"))
    worst = read_rows(os.path.join(arguments.sessions, "worst_*.tsv"))
    risks = read_rows(os.path.join(arguments.sessions, "risks_*.tsv"))
    if not paths or not trees or not worst or not risks:
        sys.exit(f"worst_paths_tables: session results are missing in {arguments.sessions}")

    path_headers = ["#", "slack (ps)", "levels (buffers)", "unit", "startpoint", "endpoint"]
    tree_headers = ["branch", "sinks", "macros", "SS mean", "SS max", "SS skew", "FF mean", "FF max", "FF skew",
                    "sinks by unit"]
    sections = [
        ("Setup, func at SS, ten worst endpoints", path_rows(paths, "func", "SS", "setup"), path_headers),
        ("Hold, func at FF, five worst endpoints", path_rows(paths, "func", "FF", "hold"), path_headers),
        ("Hold, shift at FF, five worst endpoints", path_rows(paths, "shift", "FF", "hold"), path_headers),
        ("Worst path of each plan risk, func", risk_rows(risks),
         ["risk", "check", "slack (ps)", "levels (buffers)", "startpoint", "endpoint"]),
        ("Clock tree by gated branch, func, late clock arrival at the sinks (ps)", tree_rows(trees), tree_headers),
    ]
    for title, rows, _ in sections:
        if not rows:
            sys.exit(f"worst_paths_tables: no rows for {title}")
    checks = agreement(worst, arguments.report)

    text = [f"Sign-off run: {arguments.run}", ""]
    for title, rows, headers in sections:
        text += [title, "", text_table(headers, rows), ""]
    text += ["Worst slack against the sign-off report", ""] + checks
    with open(arguments.text, "w") as handle:
        handle.write("\n".join(text) + "\n")

    rst = []
    for title, rows, headers in sections:
        if headers[-2:] == ["startpoint", "endpoint"]:
            rows = [row[:4] + [literal(row[4]), literal(row[5])] for row in rows]
        else:
            rows = [[literal(row[0]) if not row[0].startswith(("clk", "ring")) else row[0]] + row[1:] for row in rows]
        rst += [rst_table(title, headers, rows), ""]
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(rst))


if __name__ == "__main__":
    main()
