#!/usr/bin/env python3
"""Board load against the delay tables of the kit's output, tri-state and bidirectional pads."""

import argparse
import glob
import os
import re
import sys

CORNERS = ["slow_1p08V_3p0V_125C", "typ_1p2V_3p3V_25C", "fast_1p32V_3p6V_m40C"]
LOAD_INDEX = "total_output_net_capacitance"

TOKEN = re.compile(
    r'\s*(?:(?P<close>\})'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*(?P<end>\{|;)?'
    r'|(?P<key>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;]*);)',
    re.S)


def parse_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "", "name": "", "attrs": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                sys.exit(f"{path}: cannot parse near: {text[position:position + 80]!r}")
            break
        position = match.end()
        if match["close"]:
            stack.pop()
            if not stack:
                sys.exit(f"{path}: unbalanced braces")
        elif match["group"] and match["end"] == "{":
            group = {"type": match["group"], "name": match["args"].strip().strip('"'),
                     "attrs": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match["group"]:
            stack[-1]["complex"].setdefault(match["group"], []).append(match["args"])
        else:
            stack[-1]["attrs"][match["key"]] = match["value"].strip().strip('"')
    if len(stack) != 1 or len(root["groups"]) != 1:
        sys.exit(f"{path}: not one library group")
    return root["groups"][0]


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


def load_ends(pin, templates):
    ends = set()
    for timing in (group for group in pin["groups"] if group["type"] == "timing"):
        for table in timing["groups"]:
            template = templates.get(table["name"])
            if template is None:
                continue
            for variable, index in (("variable_1", "index_1"), ("variable_2", "index_2")):
                if template["attrs"].get(variable) != LOAD_INDEX:
                    continue
                values = table["complex"].get(index) or template["complex"].get(index)
                if not values:
                    sys.exit(f"table {table['type']} of {pin['name']} has no {index}")
                ends.add(numbers(values[0])[-1])
    return ends


def own_capacitance(pin):
    # The timer takes the upper end of a range where the view gives one.
    values = [float(pin["attrs"][key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
              if key in pin["attrs"]]
    for key in ("rise_capacitance_range", "fall_capacitance_range"):
        for text in pin["complex"].get(key, []):
            values += numbers(text)
    return max(values, default=0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_io/lib"))
    parser.add_argument("--board-pf", type=float, default=10.0)
    args = parser.parse_args()

    print(f"{'corner':22} {'cell':24} {'kind':10} {'own pF':>7} {'load pF':>8} {'last pF':>8} "
          f"{'max_cap':>8}  inside")
    rows = 0
    for corner in CORNERS:
        paths = glob.glob(os.path.join(args.lib_dir, f"sg13g2_io_{corner}.lib"))
        if len(paths) != 1:
            sys.exit(f"no Liberty for {corner} in {args.lib_dir}")
        library = parse_liberty(paths[0])
        if "1,pf" not in library["complex"].get("capacitive_load_unit", [""])[0].replace(" ", "").lower():
            sys.exit(f"{paths[0]}: capacitive load unit is not 1 pF")
        templates = {group["name"]: group for group in library["groups"] if group["type"] == "lu_table_template"}
        for cell in (group for group in library["groups"] if group["type"] == "cell"):
            pads = [pin for pin in cell["groups"] if pin["type"] == "pin" and pin["name"] == "pad"
                    and pin["attrs"].get("direction") in ("output", "inout")]
            drivers = [pin for pin in cell["groups"] if pin["type"] == "pin" and pin["name"] == "c2p"]
            for pin in pads:
                if not drivers:
                    kind = "no driver"
                elif pin["attrs"]["direction"] == "inout":
                    kind = "bidirect"
                elif "three_state" in pin["attrs"]:
                    kind = "tristate"
                else:
                    kind = "push-pull"
                ends = load_ends(pin, templates)
                if not ends:
                    sys.exit(f"{corner} {cell['name']}: no delay table on a load index")
                # A push-pull pad pin is no load of its own net, so the timer adds nothing.
                own = own_capacitance(pin) if kind != "push-pull" else 0.0
                load = args.board_pf + own
                last = min(ends)
                limit = float(pin["attrs"].get("max_capacitance", "nan"))
                inside = "yes" if load <= last else f"no, {100 * (load / last - 1):.1f}% beyond"
                if not drivers:
                    inside = "n/a, no output driver"
                print(f"{corner:22} {cell['name']:24} {kind:10} {own:7.4f} {load:8.4f} {last:8.2f} "
                      f"{limit:8.3f}  {inside}")
                rows += 1
    if not rows:
        sys.exit("no output pad found")


if __name__ == "__main__":
    main()
