#!/usr/bin/env python3
"""Placement picture of a BBMUX DEF with the standard cells coloured by unit."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit, instance prefixes, colour; the order is the data flow, west to east
UNITS = [
    ("input port and FIFO", ("u_core.u_in_port", "u_core.u_in_fifo"), 0x1F77B4),
    ("adapter", ("u_core.u_adapter",), 0x17BECF),
    ("buffer capture and read chain", ("u_core.u_buffer",), 0x2CA02C),
    ("metadata", ("u_core.u_meta",), 0xBCBD22),
    ("scheduler and lanes", ("u_core.u_sched",), 0xFF7F0E),
    ("frame builder", ("u_core.u_framer",), 0xD62728),
    ("output port", ("u_core.u_out_port", "u_core.g_scan_out", "out_hold"), 0x9467BD),
]
OTHER = len(UNITS)
OTHER_COLOUR = 0xB4B4B4

# fill, decap, tap and antenna cells are not drawn; the clock tree, spares and lockups stay grey
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAP|PHY|ANTENNA|IO_FILL|IO_BOND|IO_CORNER)")
FIXED_OTHER = re.compile(r"^(clkbuf|clk_|spare_|scan_lockup|u_pad_)")

# Nets with more pins than this (clocks, resets, scan enable) give no vote
VOTE_FANOUT = 24
ROUNDS = 30

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def pad_unit(name):
    if name.startswith("u_pad_in_"):
        return 0
    if name.startswith("u_pad_out_"):
        return len(UNITS) - 1
    return None


def read_def(path):
    units_per_um = 1000.0
    die = None
    rows = []
    components = []
    nets = []
    section = None
    pending = ""
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units_per_um = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                    die = tuple(value / units_per_um for value in numbers[:4])
                elif text.startswith("ROW "):
                    words = text.split()
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    rows.append((x / units_per_um, y / units_per_um, (x + count * step) / units_per_um))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue

            if section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += " " + text
                if not pending.rstrip().endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    x = float(words[at + 2]) / units_per_um
                    y = float(words[at + 3]) / units_per_um
                    components.append((words[1].replace("\\", ""), words[2], x, y, words[at + 5]))
                continue

            if section == "nets":
                if text.startswith("END NETS"):
                    break
                if text.startswith("- "):
                    net = [text.split()[1]]
                    nets.append(net)
                    header = text.split(" + ")[0]
                elif net is not None and text.startswith("("):
                    header = text.split(" + ")[0]
                else:
                    net = None if text.startswith(("+", "NEW")) else net
                    continue
                net.extend(instance.replace("\\", "") for instance, pin in CONNECTION.findall(header)
                           if instance != "PIN")
                if " + " in text or text.endswith(";"):
                    net = None
    return die, rows, components, nets


def unit_of_name(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def label_cells(components, nets, classes):
    label = {}
    free = set()
    for name, cell, *_ in components:
        if classes.get(cell) != "CORE" or PHYSICAL.match(name):
            continue
        unit = unit_of_name(name)
        if unit is not None:
            label[name] = unit
        elif name.startswith("u_core.") or FIXED_OTHER.match(name):
            label[name] = OTHER
        else:
            free.add(name)

    # net votes: the unit its name carries, else the labelled cells on it
    cell_nets = collections.defaultdict(list)
    voting = []
    for net in nets:
        members = [name for name in net[1:] if name in label or name in free]
        if len(members) < 2 or len(members) > VOTE_FANOUT:
            continue
        voting.append((unit_of_name(net[0].replace("\\", "")), members))
        for name in members:
            if name in free:
                cell_nets[name].append(len(voting) - 1)

    # Unnamed logic takes the unit most of its neighbours have, spreading
    # outward from the registers, which keep their hierarchical names.
    for _ in range(ROUNDS):
        changes = {}
        for name in free:
            if name in label:
                continue
            votes = collections.Counter()
            for index in cell_nets[name]:
                named_unit, members = voting[index]
                if named_unit is not None:
                    votes[named_unit] += 2
                for other in members:
                    if other != name and other in label:
                        votes[label[other]] += 1
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        label.update(changes)
    for name in free:
        label.setdefault(name, OTHER)
    return label


def placed_box(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def text_region(layout, text, x, y, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / generator.dheight())
    return region.moved(db.Point(round(x / layout.dbu), round(y / layout.dbu)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png")
    parser.add_argument("--title", default="", help="line above the legend, such as the run")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        print("FAIL unit_picture: PDK_ROOT is not set, so the kit's LEF files cannot be found")
        return 1
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "bondpad_bbmux.lef"),
    ]
    sizes, classes = read_lef_sizes(lefs)
    die, rows, components, nets = read_def(args.def_file)
    if die is None or not rows or not components:
        print(f"FAIL unit_picture: no die area or no placed components in {args.def_file}")
        return 1
    missing = sorted({cell for _, cell, *_ in components if cell not in sizes})
    if missing:
        print(f"FAIL unit_picture: no LEF size for {', '.join(missing[:5])}")
        return 1

    label = label_cells(components, nets, classes)
    counts = collections.Counter(label.values())
    empty = [UNITS[index][0] for index in range(len(UNITS)) if counts[index] == 0]
    if empty:
        print(f"FAIL unit_picture: no cell found for {', '.join(empty)}")
        return 1

    # layout with one layer a unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("unit_placement")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]
    die_layer = layout.layer(100, 0)
    pad_layer = layout.layer(101, 0)
    macro_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    core_layer = layout.layer(104, 0)
    port_pad_layers = {unit: layout.layer(110 + unit, 0) for unit in (0, len(UNITS) - 1)}

    x1, y1, x2, y2 = die
    top.shapes(die_layer).insert(db.DBox(x1, y1, x2, y2))
    pitch = min(abs(b[1] - a[1]) for a, b in zip(sorted(rows), sorted(rows)[1:]) if b[1] != a[1])
    core = db.DBox(min(row[0] for row in rows), min(row[1] for row in rows),
                   max(row[2] for row in rows), max(row[1] for row in rows) + pitch)
    top.shapes(core_layer).insert(core)

    # Signal pads of the two ports take their unit's colour
    for name, cell, x, y, orient in components:
        cell_class = classes.get(cell)
        box = placed_box(x, y, sizes[cell], orient)
        if cell_class == "BLOCK":
            top.shapes(macro_layer).insert(box)
        elif cell_class == "PAD" and not name.startswith("IO_FILL"):
            unit = pad_unit(name)
            top.shapes(pad_layer if unit is None else port_pad_layers[unit]).insert(box)
        elif name in label:
            top.shapes(unit_layers[label[name]]).insert(box)

    # legend east of the die
    entries = [(name, colour) for name, _, colour in UNITS] + [("other logic and clock tree", OTHER_COLOUR)]
    line = 150.0
    left = x2 + 120.0
    y = y2 - line
    if args.title:
        top.shapes(text_layer).insert(text_region(layout, args.title, left, y, 80.0))
        y -= 1.5 * line
    for index, (name, _) in enumerate(entries):
        top.shapes(unit_layers[index]).insert(db.DBox(left, y, left + 100.0, y + 90.0))
        top.shapes(text_layer).insert(text_region(layout, f"{name} ({counts[index]})", left + 150.0, y + 5.0, 80.0))
        y -= line
    top.shapes(macro_layer).insert(db.DBox(left, y, left + 100.0, y + 90.0))
    top.shapes(text_layer).insert(text_region(layout, "SRAM macro", left + 150.0, y + 5.0, 80.0))
    notes = ["port pads in their unit's colour",
             "logic without a unit in its name",
             "takes the unit of its neighbours",
             "data flow west to east"]
    y -= 0.3 * line
    for note in notes:
        y -= 0.6 * line
        top.shapes(text_layer).insert(text_region(layout, note, left, y, 55.0))

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    def style(layer, fill, frame, dither, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    style(die_layer, 0xFFFFFF, 0x000000, 1, 1)
    style(core_layer, 0xFFFFFF, 0x808080, 1, 1)
    style(pad_layer, 0xE8E8E8, 0xFFFFFF, 0, 1)
    for unit, layer in port_pad_layers.items():
        style(layer, entries[unit][1], 0xFFFFFF, 0, 1)
    for index, (_, colour) in enumerate(entries):
        style(unit_layers[index], colour, colour, 0, 0)
    style(macro_layer, 0xFFFFFF, 0x000000, 1, 2)
    style(text_layer, 0x000000, 0x000000, 0, 0)

    extent = top.dbbox().enlarged(60.0, 60.0)
    height = round(args.width * extent.height() / extent.width())
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, extent, False)
    if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        print(f"FAIL unit_picture: no picture written to {args.png}")
        return 1

    print("INFO unit_picture: " + ", ".join(f"{entries[index][0]} {counts[index]}" for index in range(len(entries))))
    print(f"PASS unit_picture: {sum(counts.values())} cells by unit written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
