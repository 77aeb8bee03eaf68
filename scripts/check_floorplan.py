#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from layout_views import ViewError, read_chains, read_def, read_lefs, synchronizer_patterns

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
PIN_SIDES = [
    (r"host_.*", "west"),
    (r"tx_.*", "east"),
    (r"ring_.*|clk|rst_n", "north"),
    (r"scan_.*", "south"),
]
EDGE_TOLERANCE_UM = 1.0
BANK_CHANNEL_UM = 39.0  # about 40 um
STAGE_CHANNEL_UM = 20.0
CHAINS = 8
RING_CHAIN = 7
CLOCK_BUFFERS = r"(BUF|HB|INV|CKINV)"
SIGNAL_LAYERS = ("M1", "M7")
STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
# Neither the constraints nor the libraries set a fanout limit, so repair
# buffers scan_en for slew and load alone. A net that it missed would carry
# thousands of scan enables.
SCAN_ENABLE_FANOUT = 100

results = []


def listing(names, count=4):
    shown = ", ".join(names[:count])
    return f"{len(names)}: {shown}" + (", ..." if len(names) > count else "")


def item(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*([^#]*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def inside(box, outer, slack=0.0):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def component_box(component, macro, units):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def core_box(design):
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        boxes.append((row["x"], row["y"], row["x"] + row["count_x"] * row["step_x"], row["y"]))
    if not boxes:
        raise ViewError(f"{design['path']}: no rows")
    return (min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
            max(b[2] for b in boxes) / units, max(b[3] for b in boxes) / units)


def is_physical(macro):
    return macro["class"].startswith("CORE") and any(word in macro["class"] for word in ("WELLTAP", "SPACER", "ENDCAP"))


def check_outline(design, macros, tech, settings):
    units = design["units"]
    die = [value / units for value in design["die"]]
    core = list(core_box(design))
    row_height = max(tech["sites"].values(), key=lambda size: size[1])[1] if tech["sites"] else 0.27
    core[3] += row_height

    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    item("die aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
         f"{width:.3f} x {height:.3f} um, {aspect:.4f} (3:2 is {ASPECT}, east-west)")

    # Scan flops are swapped in after the core is sized, so the starting
    # utilization counts each at the area of its plain twin.
    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or macro["size"] is None:
            raise ViewError(f"no LEF size for {component['master']} ({name})")
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macro_area += area
        elif not is_physical(macro):
            plain_master = re.sub(r"^SDFHx(\d)_", r"DFFHQNx\1_", component["master"])
            if plain_master not in macros or macros[plain_master]["size"] is None:
                raise ViewError(f"no LEF size for {plain_master}")
            cell_area += macros[plain_master]["size"][0] * macros[plain_master]["size"][1]
            scan_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    with_scan = 100.0 * (scan_area + macro_area) / core_area
    item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
         f"{utilization:.2f}% of synthesized cells ({cell_area:.1f} um2) and macros ({macro_area:.1f} um2) over the "
         f"core ({core_area:.1f} um2), target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}; "
         f"{with_scan:.2f}% with the scan flops")
    configured = settings.get("CORE_UTILIZATION")
    item("utilization setting", configured is not None and float(configured) == UTILIZATION_PCT,
         f"CORE_UTILIZATION = {configured}")
    configured = settings.get("DIE_ASPECT_RATIO")
    item("aspect setting", configured is not None and abs(float(configured) - ASPECT) < 1e-9,
         f"DIE_ASPECT_RATIO = {configured}")
    return core


def check_macros(design, macros, tech, core):
    units = design["units"]
    site_width, row_height = max(tech["sites"].values(), key=lambda size: size[1])
    grid = tech["grid"] or 0.001
    found = 0
    wrong_orient = []
    outside = []
    off_grid = []
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if not macro["class"].startswith("BLOCK"):
            continue
        found += 1
        if component["orient"] not in MACRO_ORIENTS:
            wrong_orient.append(f"{name} {component['orient']}")
        if component["x"] is None:
            outside.append(f"{name} unplaced")
            continue
        box = component_box(component, macro, units)
        if not inside(box, core, 1e-6):
            outside.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f})")
        x, y = box[0], box[1]
        on_manufacturing = abs(x / grid - round(x / grid)) < 1e-6 and abs(y / grid - round(y / grid)) < 1e-6
        on_sites = abs((x - core[0]) / site_width - round((x - core[0]) / site_width)) < 1e-6
        on_rows = abs((y - core[1]) / row_height - round((y - core[1]) / row_height)) < 1e-6
        if not (on_manufacturing and on_sites and on_rows):
            off_grid.append(f"{name} at ({x:.3f}, {y:.3f})")
    item("macro count", found == 16, f"{found} macros")
    item("macro orientation", found > 0 and not wrong_orient,
         "all R0, MY, MX or R180" if not wrong_orient else f"other orientations {listing(wrong_orient)}")
    item("macros in core", found > 0 and not outside, "all inside the core" if not outside else f"outside the core {listing(outside)}")
    item("macros on grid", found > 0 and not off_grid,
         f"all on the {site_width} x {row_height} um placement grid" if not off_grid
         else f"off the {site_width} x {row_height} um placement grid {listing(off_grid)}")


def bank_columns(design, macros, pattern, west, east):
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        match = re.search(pattern, name)
        if match and component["x"] is not None and macros[component["master"]]["class"].startswith("BLOCK"):
            boxes[int(match.group(1))] = component_box(component, macros[component["master"]], units)
    if not all(index in boxes for index in west + east):
        raise ViewError(f"banks {pattern} not all placed: found {sorted(boxes)}")
    west_edge = max(boxes[i][2] for i in west)
    east_edge = min(boxes[i][0] for i in east)
    # The channel lies between facing pin edges, where both columns stand.
    bottom = max(min(boxes[i][1] for i in west), min(boxes[i][1] for i in east))
    top = min(max(boxes[i][3] for i in west), max(boxes[i][3] for i in east))
    return west_edge, east_edge, bottom, top


def check_channel(label, design, macros, core, bank_pattern, west, east, units_wanted, full_height, min_width):
    units = design["units"]
    west_edge, east_edge, bottom, top = bank_columns(design, macros, bank_pattern, west, east)
    if full_height:
        bottom, top = core[1], core[3]
    channel = (west_edge, bottom, east_edge, top)
    span = "full core height" if full_height else f"y {bottom:.2f} to {top:.2f} um"
    region_name = None
    for name, region in design["regions"].items():
        for box in region["boxes"]:
            box = tuple(value / units for value in box)
            # The staging region reaches on to the transmit band at the east edge, so a region counts
            # when it covers the channel from the west column's edge.
            if abs(box[0] - channel[0]) < 0.5 and box[2] >= channel[2] - 0.5 \
                    and box[1] <= channel[1] + 0.5 and box[3] >= channel[3] - 0.5:
                region_name = name
    width = east_edge - west_edge
    item(f"{label} region", region_name is not None and width >= min_width,
         f"region {region_name} over x {channel[0]:.2f} to {channel[2]:.2f} um ({width:.2f} um wide, at least "
         f"{min_width} um), {span}" if region_name
         else f"no region over x {channel[0]:.2f} to {channel[2]:.2f} um, {span}")

    blocked = []
    for blockage in design["blockages"]:
        for box in blockage["boxes"]:
            box = tuple(value / units for value in box)
            if blockage["kind"] == "PLACEMENT" and overlap(box, channel):
                blocked.append(f"({box[0]:.1f}, {box[1]:.1f}, {box[2]:.1f}, {box[3]:.1f})")
    item(f"{label} keep-out", not blocked, "no placement blockage over it" if not blocked
         else f"placement blockages over it {listing(blocked)}")
    if region_name is None:
        return

    groups = [group for group in design["groups"].values() if group["region"] == region_name]
    members = {name for group in groups for name in group["members"]}
    unit_pattern = re.compile(r"^(?:" + "|".join(units_wanted) + r")[./]")
    # Repair adds buffers and splits tie cells. Either may stand on the
    # channel's edge, for a load on either side, so neither is judged.
    buffer_pattern = re.compile(r"^(BUF|INV|HB|CKINV|TIE)")
    strangers = []
    missing = []
    glue = 0
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro is None or macro["class"].startswith("BLOCK") or is_physical(macro):
            continue
        if buffer_pattern.match(component["master"]):
            continue
        in_unit = bool(unit_pattern.match(name))
        # Top-level cells carry no unit prefix; the floorplan may give one
        # to the channel whose units are all that it serves.
        in_other_unit = not in_unit and re.match(r"^u_\w+[./]", name) is not None
        if in_unit and name not in members:
            missing.append(name)
        elif in_other_unit and name in members:
            strangers.append(name)
        elif not in_unit and name in members:
            glue += 1
    passed = bool(members) and not strangers and not missing
    item(f"{label} units", passed,
         f"{len(members)} cells: all of {', '.join(units_wanted)}, {glue} top-level cells that serve them, buffers"
         if passed else "; ".join(f"{kind} {listing(names)}" for kind, names in
                                  (("cells of the units outside it", missing), ("cells of other units in it", strangers))
                                  if names))


def check_pins(design):
    units = design["units"]
    die = [value / units for value in design["die"]]
    wrong = []
    unplaced = []
    counts = {"west": 0, "east": 0, "north": 0, "south": 0}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        x = pin["x"] / units
        y = pin["y"] / units
        distance, side = min((abs(x - die[0]), "west"), (abs(die[2] - x), "east"),
                             (abs(y - die[1]), "south"), (abs(die[3] - y), "north"))
        if distance > EDGE_TOLERANCE_UM:
            side = "no edge"
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if wanted is None or side != wanted:
            wrong.append(f"{name} on {side}, wanted {wanted}")
        else:
            counts[wanted] += 1
    item("pins placed", design["pins"] and not unplaced,
         f"{len(design['pins'])} ports" if not unplaced else f"unplaced {listing(unplaced)}")
    item("pin sides", design["pins"] and not wrong,
         ", ".join(f"{side} {count}" for side, count in counts.items()) if not wrong else f"wrong side {listing(wrong)}")


def check_chains(design, chains_path, rtl_dir, top):
    chains, flops = read_chains(chains_path)
    item("chain count", sorted(chains) == list(range(CHAINS)),
         f"chains {sorted(chains)}, wanted 0 to {CHAINS - 1}")
    lengths = {chain: len(flops.get(chain, [])) for chain in range(CHAINS)}
    stated = [chain for chain in range(CHAINS) if chain in chains and chains[chain]["length"] != lengths[chain]]
    clocks = [chain for chain in range(CHAINS) if chain in chains
              and chains[chain]["clock"] != ("ring_clk" if chain == RING_CHAIN else "clk")]
    item("chain report", not stated and not clocks,
         "lengths and clocks agree with the flop lists" if not stated and not clocks
         else f"length differs in chains {stated}, clock differs in chains {clocks}")
    core_lengths = [lengths[chain] for chain in range(CHAINS) if chain != RING_CHAIN]
    item("chain balance", min(core_lengths) > 0 and max(core_lengths) - min(core_lengths) <= 1,
         f"clk chains {min(core_lengths)} to {max(core_lengths)} flops, ring_clk chain {lengths[RING_CHAIN]}")

    paths, patterns = synchronizer_patterns(rtl_dir, top)
    on_chain = {}
    twice = []
    for chain, names in flops.items():
        for name in names:
            if name in on_chain:
                twice.append(name)
            on_chain[name] = chain
    flop_names = {name for name, component in design["components"].items()
                  if re.match(r"(DFF|SDF)", component["master"])}
    synchronizers = {name for name in flop_names if any(pattern.match(name) for pattern in patterns)}
    off_chain = sorted(flop_names - synchronizers - set(on_chain))
    not_scan = sorted(name for name in on_chain
                      if name not in design["components"] or not design["components"][name]["master"].startswith("SDF"))
    sync_on_chain = sorted(synchronizers & set(on_chain))
    item("chain membership", not off_chain and not not_scan and not twice,
         f"{len(on_chain)} scan flops on chains, {len(synchronizers)} synchronizer flops off them"
         if not off_chain and not not_scan and not twice
         else "; ".join(f"{kind} {listing(names)}" for kind, names in
                        (("flops on no chain", off_chain), ("entries that are no scan flop", not_scan),
                         ("listed twice", twice)) if names))
    sources = clock_sources(design, on_chain)
    wrong_clock = sorted(f"{name} (chain {chain}, {sources[name]})" for name, chain in on_chain.items()
                         if sources.get(name) != ("ring_clk" if chain == RING_CHAIN else "clk"))
    item("chain clocks", bool(on_chain) and not wrong_clock,
         f"chains 0 to {RING_CHAIN - 1} on clk, chain {RING_CHAIN} on ring_clk, traced in the placed design"
         if not wrong_clock else f"flops on another clock {listing(wrong_clock)}")
    item("synchronizers off chains", bool(synchronizers) and not sync_on_chain,
         f"{len(synchronizers)} flops in {len(paths)} synchronizers, none on a chain" if not sync_on_chain
         else f"synchronizer flops on chains {listing(sync_on_chain)}")
    check_branch_hops(design, chains_path, flops)
    return on_chain


def stated_hops(chains_path):
    stated = {}
    for line in pathlib.Path(chains_path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            if "hops" in fields:
                stated[int(words[1])] = int(fields["hops"])
    return stated


# A shift path between two gated branches sees the difference of their insertion delays, which hold repair pads
# with buffers. Each branch therefore stays one run of its chain, and the hops that remain are the ones that
# the stitching states.
def check_branch_hops(design, chains_path, flops):
    branches = clock_branches(design, [name for names in flops.values() for name in names])
    stated = stated_hops(chains_path)
    summary = []
    broken = []
    for chain in sorted(flops):
        order = [branches.get(name) for name in flops[chain]]
        hops = sum(1 for previous, following in zip(order, order[1:]) if previous != following)
        distinct = len(set(order))
        stated_text = f"{stated[chain]} stated" if chain in stated else "none stated"
        summary.append(f"chain {chain} {hops} hops over {distinct} branches, {stated_text}")
        if chain not in stated or None in order or hops > distinct - 1 or hops > stated[chain]:
            broken.append(summary[-1])
    item("chain branches", bool(flops) and not broken,
         "each branch one run of its chain: " + "; ".join(summary) if not broken
         else f"a branch left and entered again or hops over the stated count in {len(broken)} chains: "
         + "; ".join(broken))


def clock_branches(design, flops):
    drivers = {}
    pins_by_component = {}
    for name, net in design["nets"].items():
        for component, pin in net["connections"]:
            pins_by_component.setdefault(component, {})[pin] = name
            if component == "PIN" or pin in ("Y", "GCLK"):
                drivers[name] = (component, pin)

    def trace(net):
        for _ in range(64):
            component, pin = drivers.get(net, (None, None))
            master = design["components"].get(component, {}).get("master", "")
            if component == "PIN":
                return pin
            if master.startswith("ICG"):
                return component
            if not re.match(CLOCK_BUFFERS, master):
                return None
            net = pins_by_component[component].get("A")
        return None

    branches = {}
    for flop in flops:
        net = pins_by_component.get(flop, {}).get("CLK")
        branches[flop] = trace(net) if net else None
    return branches


def clock_sources(design, flops):
    drivers = {}
    pins_by_component = {}
    for name, net in design["nets"].items():
        for component, pin in net["connections"]:
            pins_by_component.setdefault(component, {})[pin] = name
            if component == "PIN" or pin in ("Y", "GCLK"):
                drivers[name] = (component, pin)
    source_of_net = {}

    def trace(net):
        seen = []
        while net not in source_of_net:
            seen.append(net)
            component, pin = drivers.get(net, (None, None))
            master = design["components"].get(component, {}).get("master", "")
            if component == "PIN":
                source = pin
            elif master.startswith("ICG"):
                net = pins_by_component[component].get("CLK")
                source = None if net is None else ""
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = pins_by_component[component].get("A")
                source = None if net is None else ""
            else:
                source = None
            if source != "":
                break
        else:
            source = source_of_net[net]
        for visited in seen:
            source_of_net[visited] = source
        return source

    sources = {}
    for flop in flops:
        net = pins_by_component.get(flop, {}).get("CLK")
        sources[flop] = trace(net) if net else None
    return sources


def check_scan_enable(design, on_chain):
    nets = design["nets"]
    port_net = next((name for name, net in nets.items() if ("PIN", "scan_en") in net["connections"]), None)
    if port_net is None:
        item("scan_en tree", False, "no net on port scan_en")
        return
    pins_by_component = {}
    for name, net in nets.items():
        for component, pin in net["connections"]:
            pins_by_component.setdefault(component, []).append((pin, name))
    largest = 0
    buffers = 0
    depth = 0
    reached = set()
    inverted = set()
    level = [(port_net, 0)]
    while level:
        depth += 1
        following = []
        for name, inversions in level:
            loads = [(component, pin) for component, pin in nets[name]["connections"] if component != "PIN"]
            largest = max(largest, len(loads))
            for component, pin in loads:
                master = design["components"].get(component, {}).get("master", "")
                if pin == "SE" and master.startswith("SDF"):
                    (inverted if inversions % 2 else reached).add(component)
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    buffers += 1
                    step = 1 if re.match(r"(INV|CKINV)", master) else 0
                    following += [(net, inversions + step) for output, net in pins_by_component[component] if output == "Y"]
        level = following
    unreached = len(set(on_chain) - reached)
    item("scan_en tree", largest <= SCAN_ENABLE_FANOUT and unreached == 0 and not inverted,
         f"{buffers} buffers and inverters, {depth} levels, largest fanout {largest} (at most {SCAN_ENABLE_FANOUT}), "
         f"{len(reached)} scan enables reached, {unreached} not, {len(inverted)} inverted")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_layers(design, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    within = (low is not None and high is not None and layer_number(low) is not None and layer_number(high) is not None
              and layer_number(low) >= layer_number(SIGNAL_LAYERS[0]) and layer_number(high) <= layer_number(SIGNAL_LAYERS[1]))
    item("signal layer setting", within, f"MIN_ROUTING_LAYER = {low}, MAX_ROUTING_LAYER = {high}")

    high_wires = sorted({layer for net in design["nets"].values() for layer in net["layers"]
                         if layer_number(layer) and layer_number(layer) > layer_number(SIGNAL_LAYERS[1])})
    routed = sum(1 for net in design["nets"].values() if net["layers"])
    item("signal wires", not high_wires,
         f"{routed} routed nets, none above {SIGNAL_LAYERS[1]}" if not high_wires else f"wires on {', '.join(high_wires)}")

    supplies = {name: net for name, net in design["special"].items() if net["use"] in ("POWER", "GROUND")}
    problems = []
    summary = []
    for name, net in sorted(supplies.items()):
        straps = {layer for layer, shape in net["shapes"] if shape in ("STRIPE", "RING")}
        rails = {layer for layer, shape in net["shapes"] if shape == "FOLLOWPIN"}
        summary.append(f"{name} straps {'/'.join(sorted(straps)) or 'none'}, rails {'/'.join(sorted(rails)) or 'none'}")
        if straps != STRAP_LAYERS:
            problems.append(f"{name} straps on {sorted(straps)}")
        if not rails or not rails <= RAIL_LAYERS:
            problems.append(f"{name} rails on {sorted(rails)}")
    item("supply layers", len(supplies) >= 2 and not problems,
         "; ".join(summary) if supplies else "no supply nets")


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and placement to the floorplan and scan targets.")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed-def", required=True, help="DEF of the placement stage")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--chains", required=True, help="chain report of scan stitching")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--top", default="sortpack")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    # Each group runs on its own, so that one missing input still lets the others report.
    def run(label, step):
        try:
            return step()
        except (ViewError, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            item(label, False, f"could not run: {error}")
            return None

    settings = run("flow settings", lambda: read_config(args.config)) or {}
    views = run("LEF views", lambda: read_lefs(args.lef))
    floorplan = run("floorplan DEF", lambda: read_def(args.floorplan_def))
    placed = run("placed DEF", lambda: read_def(args.placed_def))
    print(f"floorplan {args.floorplan_def}, placement {args.placed_def}")
    if views is None or floorplan is None or placed is None:
        item("inputs", False, "the checks below need the LEF views and both DEFs")
    else:
        tech, macros = views
        core = run("outline", lambda: check_outline(floorplan, macros, tech, settings))
        if core is not None:
            run("macros", lambda: check_macros(placed, macros, tech, core))
            run("bank channel", lambda: check_channel(
                "bank channel", placed, macros, core, r"u_run_bank_(\d+)", [0, 1, 2, 3], [4, 5, 6, 7],
                ["u_xbar", "u_prefetch", "u_merge"], full_height=True, min_width=BANK_CHANNEL_UM))
            run("staging channel", lambda: check_channel(
                "staging channel", placed, macros, core, r"u_stage_bank_(\d+)", [0, 1], [2, 3], ["u_tx"],
                full_height=False, min_width=STAGE_CHANNEL_UM))
        run("pins", lambda: check_pins(placed))
        on_chain = run("chains", lambda: check_chains(placed, args.chains, args.rtl, args.top))
        if on_chain is not None:
            run("scan_en tree", lambda: check_scan_enable(placed, on_chain))
        run("layers", lambda: check_layers(placed, settings))

    passed = bool(results) and all(results)
    print(f"CHECK FLOORPLAN {'PASS' if passed else 'FAIL'}: {results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
