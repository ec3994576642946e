#!/usr/bin/env python3
# ----------------------------------------------------------------------
# strip_lef.py: run-time 2048x39 abstract for rotated strips
# ----------------------------------------------------------------------
"""Writes a copy of the kit's fakeram7_2048x39 LEF whose M4 obstruction and
supply rails start 96 nm behind the signal-pin edge.

The strips lie rotated, where M4 runs along the pin edge and a pin can only be
reached by a via up to M5. That via's M4 pad lands on the obstruction, which in
the kit's abstract covers the pins' edge, and on the rails, which start 24 nm
behind the pins, so the router finds no access point (DRT-0073). Signal pins,
size and name stay as the kit gives them.
"""
import os
import re
import sys

EDGE_UM = "0.096"
RAILS   = 434

if len(sys.argv) != 2:
    sys.exit("usage: strip_lef.py OUTPUT_LEF")

kit_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/fakeram7_2048x39.lef")
with open(kit_lef) as handle:
    text = handle.read()

# ---- M4 obstruction --------------------------------------------------

text, count = re.subn(r"(OBS.*?LAYER M4 ;\s*)RECT 0 0 ", r"\g<1>RECT %s 0 " % EDGE_UM, text, flags=re.S)
if count != 1:
    sys.exit("strip_lef: M4 obstruction not found")

# ---- supply rails ----------------------------------------------------

text, count = re.subn(r"RECT 0\.048 ([\d.]+) 20\.282 ([\d.]+) ;", r"RECT %s \1 20.282 \2 ;" % EDGE_UM, text)
if count != RAILS:
    sys.exit("strip_lef: %d supply rails changed, %d expected" % (count, RAILS))

os.makedirs(os.path.dirname(sys.argv[1]) or ".", exist_ok=True)
with open(sys.argv[1], "w") as handle:
    handle.write(text)
print("strip_lef: wrote", sys.argv[1])
