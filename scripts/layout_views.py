import pathlib
import re


class ViewError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

def read_lefs(paths):
    macros = {}
    tech = {"grid": None, "sites": {}, "layers": []}
    for path in paths:
        path = pathlib.Path(path)
        if not path.exists():
            raise ViewError(f"missing LEF {path}")
        macro = None
        layer = None
        site = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MANUFACTURINGGRID":
                tech["grid"] = float(words[1])
            elif key == "LAYER" and macro is None and len(words) == 2 and layer is None:
                layer = words[1]
            elif layer is not None and key == "TYPE":
                if words[1] == "ROUTING":
                    tech["layers"].append(layer)
            elif layer is not None and key == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site is not None and key == "SIZE":
                tech["sites"][site] = (float(words[1]), float(words[3]))
            elif site is not None and key == "END" and len(words) > 1 and words[1] == site:
                site = None
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": None}
                macros[words[1]] = macro
            elif macro is not None and key == "CLASS":
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif macro is not None and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
    return tech, macros


# DEF

def _statements(tokens, start, section):
    statement = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == section:
            if statement:
                yield statement
            return
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
        index += 1
    raise ViewError(f"DEF section {section} has no end")


def _points(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            points.append((x, y))
            index += 4
        else:
            index += 1
    return points


def read_def(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise ViewError(f"missing DEF {path}")
    text = re.sub(r"#[^\n]*", "", path.read_text())
    tokens = text.split()
    design = {
        "units": None, "die": None, "rows": [], "components": {}, "pins": {}, "regions": {},
        "groups": {}, "blockages": [], "special": {}, "nets": {}, "path": str(path),
    }
    index = 0
    sections = ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "BLOCKAGES", "SPECIALNETS", "NETS")
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS" and tokens[index + 1] == "DISTANCE":
            design["units"] = float(tokens[index + 3])
            index += 4
        elif token == "DIEAREA":
            end = tokens.index(";", index)
            points = [(float(x), float(y)) for x, y in _points(tokens[index + 1:end])]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            index = end + 1
        elif token == "ROW":
            end = tokens.index(";", index)
            words = tokens[index:end]
            row = {"site": words[2], "x": float(words[3]), "y": float(words[4]), "count_x": 1, "step_x": 0.0}
            if "DO" in words:
                at = words.index("DO")
                row["count_x"] = int(words[at + 1])
                if "STEP" in words:
                    row["step_x"] = float(words[words.index("STEP") + 1])
            design["rows"].append(row)
            index = end + 1
        elif token in sections and index + 2 < len(tokens) and tokens[index + 2] == ";" and (
                index == 0 or tokens[index - 1] != "END"):
            section = token
            body = list(_statements(tokens, index + 3, section))
            _read_section(design, section, body)
            while not (tokens[index] == "END" and tokens[index + 1] == section):
                index += 1
            index += 2
        else:
            index += 1
    if design["units"] is None or design["die"] is None:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    return design


def _read_section(design, section, body):
    for words in body:
        if not words or words[0] != "-":
            continue
        name = plain(words[1])
        if section == "COMPONENTS":
            component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                if "+" in words and status in words:
                    at = words.index(status)
                    component["status"] = status
                    if status != "UNPLACED":
                        component["x"] = float(words[at + 2])
                        component["y"] = float(words[at + 3])
                        component["orient"] = words[at + 5]
            design["components"][name] = component
        elif section == "PINS":
            pin = {"direction": None, "use": None, "layers": [], "x": None, "y": None, "status": None}
            for at, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif word == "USE":
                    pin["use"] = words[at + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[at + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["status"] = word
                    pin["x"] = float(words[at + 2])
                    pin["y"] = float(words[at + 3])
            design["pins"][name] = pin
        elif section == "REGIONS":
            boxes = []
            points = _points(words[2:])
            for first, second in zip(points[0::2], points[1::2]):
                boxes.append((float(first[0]), float(first[1]), float(second[0]), float(second[1])))
            kind = words[words.index("TYPE") + 1] if "TYPE" in words else None
            design["regions"][name] = {"boxes": boxes, "type": kind}
        elif section == "GROUPS":
            members = []
            region = None
            at = 2
            while at < len(words) and words[at] != "+":
                members.append(plain(words[at]))
                at += 1
            if "REGION" in words:
                region = plain(words[words.index("REGION") + 1])
            design["groups"][name] = {"members": members, "region": region}
        elif section == "BLOCKAGES":
            kind = words[1]
            points = _points(words)
            boxes = []
            for first, second in zip(points[0::2], points[1::2]):
                boxes.append((float(first[0]), float(first[1]), float(second[0]), float(second[1])))
            design["blockages"].append({"kind": kind, "boxes": boxes, "words": words})
        elif section in ("SPECIALNETS", "NETS"):
            connections = []
            at = 2
            while at < len(words) and words[at] == "(":
                connections.append((plain(words[at + 1]), words[at + 2]))
                at += 4
            layers = set()
            shapes = []
            markers = [at for at, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")]
            for first, following in zip(markers, markers[1:] + [len(words)]):
                segment = words[first + 1:following]
                if not segment:
                    continue
                layers.add(segment[0])
                if section == "SPECIALNETS" and len(segment) > 1:
                    shape = segment[segment.index("SHAPE") + 1] if "SHAPE" in segment else None
                    # A via is written with width 0 and the via's name after its point.
                    if segment[1] != "0":
                        shapes.append((segment[0], shape))
            net = {"connections": connections, "layers": layers, "shapes": shapes,
                   "use": words[words.index("USE") + 1] if "USE" in words else None}
            if section == "SPECIALNETS":
                design["special"][name] = net
            else:
                design["nets"][name] = net


# RTL HIERARCHY

def synchronizer_patterns(rtl_dir, top, modules=("reset_sync", "sync_2ff")):
    files = sorted(pathlib.Path(rtl_dir).glob("*.sv")) + sorted(pathlib.Path(rtl_dir).glob("*.v"))
    if not files:
        raise ViewError(f"no RTL in {rtl_dir}")
    bodies = {}
    for path in files:
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    for module in modules:
        if module not in bodies:
            raise ViewError(f"module {module} is not in {rtl_dir}")
    if top not in bodies:
        raise ViewError(f"top {top} is not in {rtl_dir}")
    instance = re.compile(
        r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(")
    children = {name: [(m, i) for m, i in instance.findall(body) if m in bodies] for name, body in bodies.items()}

    separator = r"\\?[./]"
    any_parts = r"(?:[^./]+\\?[./])*?"
    any_index = r"(?:\\?\[[0-9]+\\?\])?"
    paths = []
    patterns = []
    pending = [(top, [])]
    while pending:
        module, path = pending.pop()
        for child, name in children[module]:
            child_path = path + [name]
            if child in modules:
                paths.append(".".join(child_path))
                parts = [re.escape(part) + any_index for part in child_path]
                patterns.append(re.compile("^" + any_parts + (separator + any_parts).join(parts) + separator))
            else:
                pending.append((child, child_path))
    if not paths:
        raise ViewError(f"no synchronizer below {top}")
    return paths, patterns


def read_chains(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise ViewError(f"missing chain report {path}")
    chains = {}
    flops = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) % 2 == 0:
            fields = dict(zip(words[2::2], words[3::2]))
            try:
                chains[int(words[1])] = {"clock": fields["clock"], "length": int(fields["length"]),
                                         "inversions": int(fields["inversions"])}
            except (KeyError, ValueError):
                raise ViewError(f"{path}:{number}: unreadable chain line")
        elif len(words) == 4 and words[0].isdigit() and words[1].isdigit():
            flops.setdefault(int(words[0]), []).append(plain(words[2]))
        else:
            raise ViewError(f"{path}:{number}: unreadable line")
    return chains, flops
