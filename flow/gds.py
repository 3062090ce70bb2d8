#!/usr/bin/env python3
"""BBMUX GDS: the final DEF merged with the kit's layouts, a seal ring and metal fill."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
KIT_REF = KIT / "libs.ref"
KIT_KLAYOUT = KIT / "libs.tech" / "klayout"
SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

LEF_FILES = [
    KIT_REF / "sg13g2_stdcell/lef/sg13g2_tech.lef",
    KIT_REF / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    KIT_REF / "sg13g2_io/lef/sg13g2_io.lef",
    Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
] + [KIT_REF / f"sg13g2_sram/lef/{sram}.lef" for sram in SRAMS]

CELL_GDS = [
    KIT_REF / "sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    KIT_REF / "sg13g2_io/gds/sg13g2_io.gds",
] + [KIT_REF / f"sg13g2_sram/gds/{sram}.gds" for sram in SRAMS]

BONDPAD = "bondpad_70x70"
BONDPAD_SIZE = 70.0


def kit_script(name, work, **values):
    """Runs one of the kit's KLayout scripts in batch mode."""
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(KIT_KLAYOUT / "tech/scripts" / name)]
    for key, value in values.items():
        command += ["-rd", f"{key}={value}"]
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT_KLAYOUT))
    result = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not Path(values["output"]).exists():
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit(f"gds: {name} failed")


def bondpad_gds(work):
    """The kit's square bond pad, moved so that its origin is the LEF's lower-left corner."""
    # bondpad.py names its top cell after the file
    raw = work / "kit" / f"{BONDPAD}.gds"
    kit_script("bondpad.py", work, diameter=BONDPAD_SIZE, shape="square", output=raw)
    layout = db.Layout()
    layout.read(str(raw))
    cell = layout.cell(BONDPAD)
    half = int(round(BONDPAD_SIZE / 2 / layout.dbu))
    cell.transform(db.Trans(half, half))
    box = cell.bbox()
    if (box.left, box.bottom, box.width(), box.height()) != (0, 0, 2 * half, 2 * half):
        raise SystemExit(f"gds: the kit's bond pad spans {box}, not its LEF outline")
    path = work / f"{BONDPAD}.gds"
    layout.write(str(path))
    return path


def merge(def_file, macro_gds):
    """The routed DEF with every instance taken from its GDS."""
    technology = db.Technology()
    technology.load(str(KIT_KLAYOUT / "tech/sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = str(KIT_KLAYOUT / "tech/sg13g2.map")
    config.lef_files = [str(path) for path in LEF_FILES]
    config.macro_layout_files = [str(path) for path in macro_gds]
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False

    # Only the kit's layers: cell outlines would land on prBoundary, which the density deck
    # takes for the chip's area.
    config.read_all_layers = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False

    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def check_cells(layout, top):
    """Every placed cell has layout of its own."""
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() and not cell.name.startswith("VIA"):
            empty.add(cell.name)
    if empty:
        raise SystemExit(f"gds: no layout for {', '.join(sorted(empty))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--work", required=True, help="folder for the kit's scripts and the survey")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Merge
    layout = merge(args.def_file, CELL_GDS + [bondpad_gds(work)])
    top = layout.top_cell()
    check_cells(layout, top)
    print(f"gds: merged {args.def_file}, top cell {top.name}, {top.child_instances()} instances")

    layout.write(args.gds_file)


if __name__ == "__main__":
    main()
