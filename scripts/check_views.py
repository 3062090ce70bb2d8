#!/usr/bin/env python3
"""Checks the BBMUX hand-off views against the final DEF."""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter
from pathlib import Path

TOP = "bbmux_chip"
BONDPAD = "bondpad_bbmux"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PIN_LAYER = "Metal5"
PAD_SIZE = {(70.0, 77.0), (77.0, 70.0)}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "PAD SPACER", "COVER"}
RC_SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}

failures = 0


def report(ok, name, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures += 1


def unescape(name):
    return name.replace("\\", "")


# Final DEF
def read_def(path):
    die = None
    pins = {}
    components = Counter()
    routed_nets = set()
    section = None
    pin = None
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = numbers
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[2]] += 1
            elif section == "PINS":
                if words[0] == "-":
                    pin = unescape(words[1])
                    pins[pin] = "SIGNAL"
                if "USE" in words:
                    pins[pin] = words[words.index("USE") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                if "ROUTED" in words:
                    routed_nets.add(net)
    return die, pins, components, routed_nets


def lef_classes(paths):
    classes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return classes


def is_physical(cell_class):
    return cell_class in PHYSICAL_CLASSES or cell_class.startswith("ENDCAP")


# LEF abstract
def read_abstract(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\n", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pins[name] = shapes(pin)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obs": shapes(obstruction.group(1)) if obstruction else [],
    }


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(word) for word in words[1:5])))
    return found


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def check_lef(path, die_um, pins, pads):
    lef = read_abstract(path)
    if lef is None:
        report(False, "lef", f"no MACRO {TOP} in {path}")
        return
    report(lef["size"] == die_um, "lef_size", f"{lef['size']} um against the die's {die_um}")
    report(set(lef["pins"]) == set(pins), "lef_pins",
           f"{len(lef['pins'])} pins, {len(pins)} ports in the DEF"
           + "".join(f", missing {name}" for name in sorted(set(pins) - set(lef["pins"])))
           + "".join(f", extra {name}" for name in sorted(set(lef["pins"]) - set(pins))))
    ports = [rect for shapes_ in lef["pins"].values() for layer, rect in shapes_]
    off_pad = [(name, layer, rect) for name, shapes_ in lef["pins"].items() for layer, rect in shapes_
               if layer != PIN_LAYER or (rect[2] - rect[0], rect[3] - rect[1]) not in PAD_SIZE]
    report(len(ports) == pads and len(set(ports)) == len(ports) and not off_pad, "lef_pad_ports",
           f"{len(ports)} port shapes ({len(set(ports))} distinct) for {pads} bond pads"
           + (f", {len(off_pad)} not a bond pad on {PIN_LAYER}, first {off_pad[0]}" if off_pad else ""))
    die_area = die_um[0] * die_um[1]
    for layer in ROUTING_LAYERS:
        rects = [rect for obs_layer, rect in lef["obs"] if obs_layer == layer]
        covered = sum(area(rect) for rect in rects)
        if layer == PIN_LAYER:
            under = [rect for rect in rects for port in ports if overlap(rect, port)]
            covered += sum(area(port) for port in ports)
            report(not under and abs(covered - die_area) < 1.0, f"lef_obs_{layer}",
                   f"{len(rects)} rectangles and the pads cover {covered:.0f} of {die_area:.0f} um2, "
                   f"{len(under)} over a pin")
        else:
            report(abs(covered - die_area) < 1.0, f"lef_obs_{layer}",
                   f"{len(rects)} rectangles cover {covered:.0f} of {die_area:.0f} um2")


# Liberty
def liberty_groups(path):
    """The groups of a Liberty file as (kind, name, attributes, children)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^;{]*)\)\s*;)')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty at offset {position}: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1][2].setdefault(match.group(6), []).append(match.group(7))
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root[3]


def first_value(group, table):
    for child in group[3]:
        if child[0] == table:
            values = child[2].get("values", [""])[0]
            return float(re.findall(r"[-0-9.eE+]+", values)[0])
    return None


def corner_conditions(corner):
    match = re.match(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        return None
    volts = float(f"{match.group(1)}.{match.group(2)}")
    celsius = -float(match.group(4)) if match.group(3) else float(match.group(4))
    return volts, celsius


def check_liberty(path, corner, signal_pins, straps):
    try:
        libraries = liberty_groups(path)
    except (OSError, ValueError) as error:
        report(False, f"liberty_{corner}", f"{path} not read: {error}")
        return None
    library = libraries[0] if libraries else None
    cells = [group for group in library[3] if group[0] == "cell"] if library else []
    if len(cells) != 1 or cells[0][1] != TOP:
        report(False, f"liberty_{corner}", f"{path} has cells {[cell[1] for cell in cells]}, not {TOP} alone")
        return None
    conditions = corner_conditions(corner)
    found = (float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan")))
    report(conditions == found, f"liberty_{corner}_conditions", f"{found[0]} V and {found[1]} C, expected {conditions}")

    pins = {}
    for group in cells[0][3]:
        members = group[3] if group[0] == "bus" else [group]
        for pin in members:
            if pin[0] == "pin":
                pins[pin[1]] = pin
    report(set(pins) == set(signal_pins), f"liberty_{corner}_pins",
           f"{len(pins)} pins, {len(signal_pins)} signal ports"
           + "".join(f", missing {name}" for name in sorted(set(signal_pins) - set(pins))))
    bare = sorted(name for name, pin in pins.items()
                  if name not in straps and not any(child[0] == "timing" for child in pin[3]))
    arcs = sum(1 for pin in pins.values() for child in pin[3] if child[0] == "timing")
    report(not bare, f"liberty_{corner}_arcs",
           f"{arcs} arcs, every pin but the straps {', '.join(sorted(straps))} has one"
           if not bare else f"no arc on {', '.join(bare)}")

    # The latest clock-to-output delay, to order the corners
    latest = None
    for pin in pins.values():
        for child in pin[3]:
            if child[0] == "timing" and child[2].get("timing_type") == "rising_edge":
                value = first_value(child, "cell_rise")
                if value is not None and (latest is None or value > latest):
                    latest = value
    return latest


# SPEF
def check_spef(path, corner, role, routed_nets):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        report(False, f"spef_{corner}", f"{path} is missing or empty")
        return None
    digest = hashlib.sha256()
    names = {}
    nets = set()
    unit = None
    design = None
    with open(path, "rb") as lines:
        for line in lines:
            if line.startswith(b"*D_NET"):
                key = line.split()[1].decode()
                nets.add(unescape(names.get(key, key)))
            elif line.startswith(b"*") and line[1:2].isdigit():
                key, name = line.decode().split(maxsplit=1)
                names[key] = name.strip()
            if line.startswith(b"*C_UNIT"):
                unit = float(line.split()[1])
                continue
            if line.startswith(b"*DESIGN "):
                design = line.split()[1].decode().strip('"')
            if not line.startswith((b"*DATE", b"*C_UNIT")):
                digest.update(line)
    expected = RC_SCALE.get(role)
    report(design == TOP and unit is not None and expected is not None and abs(unit - expected) < 1e-9,
           f"spef_{corner}", f"design {design}, capacitance unit {unit} pF for the {role} corner (expected {expected})")
    missing = sorted(routed_nets - nets)
    report(nets and not missing, f"spef_{corner}_nets",
           f"{len(nets)} nets, every one of the {len(routed_nets)} routed nets of the DEF among them"
           if not missing else f"{len(missing)} of the {len(routed_nets)} routed nets of the DEF missing, first {missing[0]}")
    return digest.hexdigest()


# Netlists
def netlist_cells(path):
    cells = Counter()
    supplies = False
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                cells[match.group(1)] += 1
            if not supplies and re.search(r"\.(VDD|VSS)\s*\(", line):
                supplies = True
    return cells, supplies


def check_netlists(logical, physical, components, classes):
    physical_only = {name for name in components if is_physical(classes.get(name, ""))}
    try:
        logical_cells, _ = netlist_cells(logical)
        physical_cells, supplies = netlist_cells(physical)
    except OSError as error:
        report(False, "netlists", str(error))
        return
    report(physical_cells == components and supplies, "netlist_physical",
           f"{sum(physical_cells.values())} instances against {sum(components.values())} in the DEF, "
           f"supply connections {'written' if supplies else 'missing'}")
    functional = Counter({name: count for name, count in components.items() if name not in physical_only})
    left = sorted(name for name in logical_cells if name in physical_only)
    report(logical_cells == functional and not left, "netlist_functional",
           f"{sum(logical_cells.values())} instances against {sum(functional.values())} functional ones in the DEF"
           + (f", physical-only cells left in: {', '.join(left)}" if left else ""))
    difference = physical_cells - logical_cells
    report(set(difference) == physical_only and difference == Counter({name: components[name] for name in physical_only}),
           "netlist_difference",
           f"{sum(difference.values())} physical-only instances of {len(difference)} cells: "
           + ", ".join(f"{difference[name]} {name}" for name in sorted(difference)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--gds", help="the GDS that sign-off reads; default the one beside the DEF")
    parser.add_argument("--lef", nargs="+", help="LEF files of every cell in the design; default the kit's and the bond pad's")
    parser.add_argument("--corners", nargs="+", default=[], help="NAME=ROLE of each sign-off corner")
    parser.add_argument("--modes", nargs="+", default=[], help="NAME=SDC of each sign-off mode")
    args = parser.parse_args()
    views = Path(args.views)
    if args.gds is None:
        args.gds = str(Path(args.def_file).with_suffix(".gds"))
    if args.lef is None:
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        args.lef = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef"]
        args.lef += sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
        args.lef.append(Path(__file__).resolve().parent.parent / "flow" / "bondpad_bbmux.lef")

    if not args.corners or not args.modes:
        report(False, "configuration", f"corners {args.corners}, modes {args.modes}: none may be empty")
    if not Path(args.def_file).is_file():
        report(False, "def", f"{args.def_file} does not exist")
        return 1
    die, pins, components, routed_nets = read_def(args.def_file)
    dbu = 1000.0
    die_um = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    signal_pins = sorted(name for name, use in pins.items() if use == "SIGNAL")
    classes = lef_classes(args.lef)
    missing = sorted(name for name in components if name not in classes)
    report(not missing, "lef_classes", f"{len(classes)} cells in the LEF files"
           + (f", no LEF for {', '.join(missing)}" if missing else ""))

    # GDS
    gds = views / f"{TOP}.gds"
    same = gds.exists() and Path(args.gds).exists() and os.path.samefile(gds, args.gds)
    header = gds.open("rb").read(4) if gds.exists() else b""
    report(same and header == b"\x00\x06\x00\x02", "gds",
           f"{gds} is {'' if same else 'not '}the GDS that sign-off reads ({args.gds}), header {header.hex()}")

    check_lef(views / f"{TOP}.lef", die_um, pins, components[BONDPAD])
    check_netlists(views / f"{TOP}.v", views / f"{TOP}_physical.v", components, classes)

    # SDC views and the straps that the functional one holds
    modes = [entry.split("=")[0] for entry in args.modes]
    for mode in modes:
        path = views / f"{TOP}_{mode}.sdc"
        text = path.read_text() if path.is_file() else ""
        clocks = len(re.findall(r"^create_clock ", text, re.M))
        report(clocks > 0, f"sdc_{mode}", f"{path.name}, {clocks} clocks")
    func = views / f"{TOP}_func.sdc"
    straps = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^}\]]+)\}?\]", func.read_text(), re.M)) if func.is_file() else set()

    # Liberty and SPEF by corner
    latest = {}
    digests = set()
    for entry in args.corners:
        corner, role = entry.split("=")
        latest[role] = check_liberty(views / f"{TOP}_{corner}.lib", corner, signal_pins, straps)
        digests.add(check_spef(views / f"{TOP}_{corner}.spef", corner, role, routed_nets))
    report(len(digests) == 1 and None not in digests, "spef_corners",
           "the corners differ only in their capacitance unit" if len(digests) == 1 else "the corners' parasitics differ beyond the capacitance unit")
    order = [latest.get(role) for role in ("slow", "typical", "fast")]
    report(None not in order and order[0] > order[1] > order[2], "liberty_order",
           "latest clock-to-output at slow, typical and fast: " + ", ".join(f"{value} ns" for value in order))

    print(f"check_views: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
