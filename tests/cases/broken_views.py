#!/usr/bin/env python3
"""Bad views for the view checks: a copy of good views with one fault in each view."""

import re
import shutil
import sys
from pathlib import Path

TOP = "bbmux_chip"

good, bad, final = (Path(argument).resolve() for argument in sys.argv[1:4])
if bad.exists():
    shutil.rmtree(bad)
views = bad / "views"
views.mkdir(parents=True)

# The checks read the final layout beside the views
(bad / "final").mkdir()
for path in final.iterdir():
    (bad / "final" / path.name).symlink_to(path.resolve())

for path in good.glob(f"{TOP}*"):
    if path.suffix in (".spef", ".gds"):
        continue
    shutil.copy(path, views / path.name)

# GDS: a link to another file
(views / f"{TOP}.gds").symlink_to(final / f"{TOP}.def")

# LEF: the pin of spi_miso and its bond-pad port are gone
lef = views / f"{TOP}.lef"
lef.write_text(re.sub(r"  PIN spi_miso\n.*?  END spi_miso\n", "", lef.read_text(), flags=re.S))

# Liberty: the fast model is the slow one, as several corners in one session give, and in_sop of
# the typical model has lost its arcs
slow = (good / f"{TOP}_slow_1p08V_125C.lib").read_text()
(views / f"{TOP}_fast_1p32V_m40C.lib").write_text(
    slow.replace("library (bbmux_chip_slow_1p08V_125C)", "library (bbmux_chip_fast_1p32V_m40C)"))
typical = views / f"{TOP}_typ_1p20V_25C.lib"
text = typical.read_text()
start = text.index('    pin("in_sop") {')
end = text.index('    pin("in_valid") {')
typical.write_text(text[:start] + '    pin("in_sop") {\n      direction : input;\n    }\n' + text[end:])

# SPEF: the slow corner is cut short, the others are links to the good files
for path in good.glob(f"{TOP}_*.spef"):
    if "slow" in path.name:
        with open(path, "rb") as source, open(views / path.name, "wb") as target:
            target.write(source.read(path.stat().st_size // 4))
    else:
        (views / path.name).symlink_to(path.resolve())

# Netlists: the functional netlist is the physical one
shutil.copy(good / f"{TOP}_physical.v", views / f"{TOP}.v")

# SDC: the shift mode names a port that does not exist
with open(views / f"{TOP}_shift.sdc", "a") as sdc:
    sdc.write("set_input_delay 1.0 -clock clk [get_ports {no_such_port}]\n")
