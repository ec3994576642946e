#!/usr/bin/env python3
# ----------------------------------------------------------------------
# kit_models.py: renamed run-time copies of the kit's cell models
# ----------------------------------------------------------------------
"""Write one Verilog file with the kit's cell models for every Vt flavour.

The kit ships RVT models only. Each module is copied once per flavour with
the _R suffix replaced, and each user primitive is written once.

Register and latch outputs get a 10 ps delay. Without it, a register behind
more clock buffers or a clock gate is clocked a few delta cycles after its
neighbour in a zero-delay simulation and takes the neighbour's new value.
"""

import os
import re
import sys

STDCELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SUFFIXES = ["L", "R", "SL"]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_DELAY = "#0.01"

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: kit_models.py OUTPUT")
    output = sys.argv[1]
    model_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")

    primitives = {}
    modules = {}
    for name in STDCELL_FILES:
        path = os.path.join(model_dir, name)
        if not os.path.isfile(path):
            sys.exit(f"kit_models: {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            block = match.group(0)
            if kind == "module" and REGISTER.match(block_name):
                block = re.sub(r"\bbuf \((QN?),", rf"buf {OUTPUT_DELAY} (\1,", block)
            target = primitives if kind == "primitive" else modules
            target.setdefault(block_name, block)
    if not modules:
        sys.exit("kit_models: no modules found")

    lines = ["`timescale 1ns/10ps", ""]
    lines += [primitives[name] for name in sorted(primitives)]
    for suffix in SUFFIXES:
        for name in sorted(modules):
            if not name.endswith("_ASAP7_75t_R"):
                sys.exit(f"kit_models: unexpected module name {name}")
            lines.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", modules[name]))

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    print(f"kit_models: {len(modules)} cells x {len(SUFFIXES)} flavours, {len(primitives)} primitives in {output}")


if __name__ == "__main__":
    main()
