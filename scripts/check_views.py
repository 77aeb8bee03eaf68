#!/usr/bin/env python3
"""Read the hand-off LEF against the final DEF, and time the Liberty models against the port budgets."""
import argparse
import csv
import fnmatch
import json
import pathlib
import re
import subprocess
import sys
import tomllib

from pin_order import edge_of, read_pins

failures = []


def fail(text):
    failures.append(text)
    print(f"check-views FAIL: {text}")


# LEF PINS

def read_lef_pins(path, macro):
    """Name, use, layer and centre in um of every pin of the macro, with its size."""
    pins = {}
    size = None
    inside = pin = layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            pin["shapes"].append((layer, (x1 + x2) / 2, (y1 + y2) / 2))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
    if size is None:
        raise SystemExit(f"check_views: no macro {macro} in {path}")
    return size, pins


def check_pins(args):
    size, lef = read_lef_pins(args.lef, args.macro)
    units, die, placed = read_pins(args.def_path)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        fail(f"LEF size {size[0]} x {size[1]} um, DEF die {width} x {height} um")
    signals = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) ^ set(placed)):
        fail(f"pin {name} is in the {'LEF' if name in signals else 'DEF'} only")
    checked = 0
    for name in sorted(set(signals) & set(placed)):
        shapes = signals[name]["shapes"]
        want = placed[name]
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes in the LEF")
            continue
        layer, x, y = shapes[0]
        lef_edge = edge_of({"x": x, "y": y}, (0, 0, size[0], size[1]))
        def_edge = edge_of(want, die)
        if (layer, lef_edge) != (want["layer"], def_edge) or abs(x - want["x"] / units) > 0.001 \
                or abs(y - want["y"] / units) > 0.001:
            fail(f"pin {name}: LEF {layer} {lef_edge} ({x:.3f}, {y:.3f}), "
                 f"DEF {want['layer']} {def_edge} ({want['x'] / units:.3f}, {want['y'] / units:.3f})")
            continue
        checked += 1
    supplies = sorted(name for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND"))
    print(f"check-views lef: {checked} of {len(signals)} signal pins agree with the DEF in name, layer, edge and centre; "
          f"supply pins {', '.join(supplies) or 'none'}")
    if not supplies:
        fail("the LEF has no supply pin")


# MODELS AGAINST THE PORT BUDGETS

def budgets(configurations, mode):
    """{pattern: (input_ns, output_ns)} of the mode's port entries, first match binding as in sign-off."""
    entries = []
    for path in configurations:
        data = tomllib.loads(pathlib.Path(path).read_text())
        for entry in data.get("timing", {}).get("port", []):
            if "modes" in entry and mode not in entry["modes"]:
                continue
            if "input_ns" in entry or "output_ns" in entry:
                entries.append(entry)
    return entries


def exempt(configurations):
    """Ports that carry no arc in a func model: unread inputs and the ones that case analysis holds."""
    names = {}
    for path in configurations:
        data = tomllib.loads(pathlib.Path(path).read_text())
        for entry in data.get("allow", []):
            if entry.get("what") == "unread_input":
                names.update((name, "unread") for name in entry.get("names", []))
        for entry in data.get("inserted", []):
            names.update((name, "held") for name in entry.get("hold", {}))
    return names


def glob(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def port_clocks(sdc):
    """[(pattern, clock)] of the external delays in an SDC file, in its order."""
    found = []
    for line in pathlib.Path(sdc).read_text().splitlines():
        match = re.match(r"set_(?:input|output)_delay .*-clock (\w+) .*\[get_ports (\{[^}]*\}|\S+)\]\s*$", line)
        if match:
            found.extend((glob(pattern), match.group(1)) for pattern in match.group(2).strip("{}").split())
    return found


def budget_of(entries, port, direction):
    # Brackets in a name are bus indices, not a character class.
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if glob(entry["name"]).match(port) and key in entry:
            return entry[key]
    return None


def read_ports(netlist, top):
    text = pathlib.Path(netlist).read_text()
    start = text.index(f"module {top} ")
    header = text[start:text.index(";\n", text.index(");", start)) + 2000]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header, re.M):
        bits = [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)] if msb else [name]
        ports.append((direction, name, msb, lsb, bits))
    return ports


def flat_slack(tsv, groups):
    """Worst setup and hold of each port group in a sign-off timing log."""
    worst = {}
    with open(tsv) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) < 7 or row[0] != "slack":
                continue
            side, value, end, start = row[1], float(row[4]) * 1000, row[5], row[6]
            for group, (patterns, direction) in groups.items():
                pin = start if direction == "input" else end
                if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    key = (group, side)
                    worst[key] = min(worst.get(key, value), value)
    return worst


GROUPS = {
    "host inputs": (["host_tdata*", "host_tuser*", "host_tlast", "host_tvalid"], "input"),
    "host_tready": (["host_tready"], "output"),
    "tx outputs": (["tx_tdata*", "tx_tuser*", "tx_tlast", "tx_tvalid"], "output"),
    "tx_tready": (["tx_tready"], "input"),
    "ring inputs": (["ring_in_*"], "input"),
    "ring outputs": (["ring_out_*"], "output"),
    "scan inputs": (["scan_in*"], "input"),
    "scan outputs": (["scan_out*"], "output"),
}


def model_top(ports, macro):
    """A wrapper that instantiates the model, so that its pins are the design's ports."""
    lines = [f"module {macro}_model ({', '.join(name for _, name, _, _, _ in ports)});"]
    for direction, name, msb, lsb, _ in ports:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
    lines.append(f"  {macro} u_block ({', '.join(f'.{name}({name})' for _, name, _, _, _ in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def model_constraints(ports, entries, skipped, clocks, periods, arrival):
    """The SDC lines that put the func budgets on a model's ports, the budgeted (direction, port) pairs and
    the ports that have a budget but no clock."""
    # The budgets count from the mean clock arrival at the registers. The model's arcs count from the block's
    # clock pin, so the external delays take that arrival in.
    sdc = [
        f"create_clock -name clk -period {periods['clk']:g} [get_ports clk]",
        f"create_clock -name ring_clk -period {periods['ring_clk']:g} [get_ports ring_clk]",
        "set_clock_uncertainty -setup 27 [all_clocks]",
        "set_clock_uncertainty -hold 8 [all_clocks]",
        "set_propagated_clock [all_clocks]",
        "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]",
        "set_load 4 [all_outputs]",
    ]
    budgeted, unclocked = [], []
    for direction, name, _, _, bits in ports:
        for bit in bits:
            window = budget_of(entries, bit, direction)
            if window is None or bit in skipped:
                continue
            clock = next((name for pattern, name in clocks if pattern.match(bit)), None)
            if clock is None:
                unclocked.append(bit)
                continue
            shift = arrival[clock]
            if direction == "input":
                sdc.append(f"set_input_delay -clock {clock} -max {window[1] * 1000 + shift:.3f} [get_ports {{{bit}}}]")
                sdc.append(f"set_input_delay -clock {clock} -min {window[0] * 1000 + shift:.3f} [get_ports {{{bit}}}]")
            else:
                sdc.append(f"set_output_delay -clock {clock} -max {window[1] * 1000 - shift:.3f} [get_ports {{{bit}}}]")
                sdc.append(f"set_output_delay -clock {clock} -min {window[0] * 1000 - shift:.3f} [get_ports {{{bit}}}]")
            budgeted.append((direction, bit))
    return sdc, budgeted, unclocked


def time_model(out, tag, libraries, model, macro, budgeted, edges=False):
    """Worst slack in ps of each budgeted port and delay side, or of each port, edge and side with edges, from
    an sta session on the model. Returns the exit status, the slacks (None where no path) and the log."""
    script = [f"read_liberty {library}" for library in libraries] + [
        f"read_liberty {model}",
        f"read_verilog {out / 'model_top.v'}",
        f"link_design {macro}_model",
        f"read_sdc {out / f'model_{tag}.sdc'}",
        "foreach {direction port} {" + " ".join(f"{d} {{{p}}}" for d, p in budgeted) + "} {",
        "  set way [expr {$direction eq \"input\" ? \"from\" : \"to\"}]",
        f"  foreach edge {{{'rise fall' if edges else 'any'}}} {{",
        "    set flag [expr {$edge eq \"any\" ? \"-$way\" : \"-${edge}_$way\"}]",
        "    foreach delay {max min} {",
        "      if {$edge eq \"any\"} {",
        "        set ends [find_timing_paths $flag [get_ports $port] -path_delay $delay]",
        "        set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : \"none\"}]",
        "      } else {",
        "        set slack [get_property [get_ports $port] slack_${delay}_$edge]",
        "        if {![string is double -strict $slack] || abs($slack) > 1e6} { set slack none }",
        "      }",
        "      puts \"model $delay $port $edge $slack\"",
        "    }",
        "  }",
        "}",
    ]
    (out / f"model_{tag}.tcl").write_text("\n".join(script) + "\n")
    log = out / f"model_{tag}.log"
    with log.open("w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(out / f"model_{tag}.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    slacks = {}
    for line in log.read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "model":
            key = (words[2], words[3], words[1]) if edges else (words[2], words[1])
            slacks[key] = None if words[4] == "none" else float(words[4])
    return status, slacks, log


def check_models(args):
    entries = budgets(args.config, "func")
    skipped = exempt(args.config)
    figures = json.loads(pathlib.Path(args.reference).read_text())["figures"]
    ports = read_ports(args.netlist, args.macro)
    clocks = port_clocks(args.sdc)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "model_top.v").write_text(model_top(ports, args.macro))
    periods = {clock: figures[f"period_{clock}_ns"] * 1000 for clock in ("clk", "ring_clk")}

    results = {}
    for corner, model, libraries in zip(args.corners, args.models, args.libs):
        # The budgets count from the mean clock arrival that sign-off measured at this corner.
        arrival = {clock: figures[f"clock_arrival_{clock}_func_{corner}_ns"] * 1000 for clock in ("clk", "ring_clk")}
        sdc, budgeted, unclocked = model_constraints(ports, entries, skipped, clocks, periods, arrival)
        for bit in unclocked:
            fail(f"{bit} has a budget but no external delay in {args.sdc}")
        (out / f"model_{corner}.sdc").write_text("\n".join(sdc) + "\n")

        status, slacks, log = time_model(out, corner, libraries, model, args.macro, budgeted)
        if status != 0 or len(slacks) != 2 * len(budgeted):
            fail(f"the {corner} model session ended with {status} and timed {len(slacks)} of {2 * len(budgeted)} port checks ({log})")
        missing = sorted({port for (port, _), slack in slacks.items() if slack is None})
        if missing:
            fail(f"{corner} model: no arc for {len(missing)} budgeted ports, {', '.join(missing[:5])}")
        results[corner] = slacks

    # REPORT
    kinds = sorted(set(skipped.values()))
    print(f"check-views models: {len(budgeted)} budgeted ports timed at {', '.join(args.corners)}; left out "
          + ", ".join(f"{sum(1 for kind in skipped.values() if kind == name)} {name}" for name in kinds))
    for corner in args.corners:
        tsv = pathlib.Path(args.signoff) / "timing" / "func" / corner / "sta.tsv"
        if not tsv.exists():
            fail(f"no flat sign-off timing at {corner} ({tsv})")
        flat = flat_slack(tsv, GROUPS) if tsv.exists() else {}
        for group, (patterns, direction) in GROUPS.items():
            row = []
            for side, check in (("max", "setup"), ("min", "hold")):
                values = [slack for (port, delay), slack in results[corner].items() if delay == side and slack is not None
                          and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
                model = min(values) if values else None
                if model is not None and model < 0:
                    fail(f"{corner} model misses the {check} budget of {group} by {-model:.1f} ps")
                flat_value = flat.get((group, side))
                # A chip times the block by its model, so the model may never read more slack than flat timing.
                if model is not None and flat_value is None:
                    fail(f"{corner}: the flat sign-off has no {check} path at {group}")
                elif model is not None and model > flat_value + args.tolerance:
                    fail(f"{corner} model reads {model - flat_value:.1f} ps more {check} slack than flat sign-off "
                         f"at {group} ({model:.1f} ps against {flat_value:.1f} ps)")
                row.append(f"{check} {'-' if model is None else f'{model:.1f}'} ps "
                           f"(flat sign-off {'-' if flat_value is None else f'{flat_value:.1f}'} ps)")
            print(f"check-views model {corner} {group}: {', '.join(row)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_path", required=True)
    pins.add_argument("--macro", required=True)
    models = commands.add_parser("models")
    models.add_argument("--macro", required=True)
    models.add_argument("--netlist", required=True)
    models.add_argument("--config", nargs="+", required=True)
    models.add_argument("--sdc", required=True, help="hand-off func SDC, for the clock of each port")
    models.add_argument("--reference", required=True, help="report.json of the sign-off run")
    models.add_argument("--signoff", required=True, help="folder of the sign-off run")
    models.add_argument("--out", required=True)
    models.add_argument("--corners", nargs="+", required=True)
    models.add_argument("--models", nargs="+", required=True)
    models.add_argument("--libs", nargs="+", action="append", required=True, help="kit Liberty of each corner")
    models.add_argument("--tolerance", type=float, default=1.0, help="ps of slack that a model may read above flat")
    args = parser.parse_args()
    if args.command == "pins":
        check_pins(args)
    else:
        check_models(args)
    if failures:
        print(f"check-views {args.command} FAIL: {len(failures)} findings")
        return 1
    print(f"check-views {args.command} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
