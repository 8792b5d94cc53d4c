#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Run-time copy of the PDK cell models for the netlist
# ============================================================================

import argparse
import pathlib
import re
import sys

KIT_FLAVOR = "_ASAP7_75t_R"
KIT_MODULE = re.compile(r"^\s*module\s+(\w+)" + KIT_FLAVOR + r"\b", re.MULTILINE)
NETLIST_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s", re.MULTILINE)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the PDK cell models under the netlist's cell names.")
    parser.add_argument("--kit", required=True, help="folder of the PDK's RVT verilog models")
    parser.add_argument("--flavor", action="append", required=True, help="name suffix to make, such as L or SL")
    parser.add_argument("--netlist", help="netlist whose cells must all have a model")
    parser.add_argument("--out", required=True, help="model file to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    kit = pathlib.Path(arguments.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    if len(sources) == 1:
        sys.exit(f"cell models: no model files in {kit}")

    # The UDPs in the kit's files are guarded by ifdef, so each flavor's
    # copy can repeat them.
    pieces = []
    names = set()
    for flavor in arguments.flavor:
        suffix = "_ASAP7_75t_" + flavor
        for source in sources:
            text = source.read_text()
            names.update(found.group(1) + suffix for found in KIT_MODULE.finditer(text))
            pieces.append(text.replace(KIT_FLAVOR, suffix))

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(pieces))
    print(f"cell models: {len(names)} cells from {len(sources)} files written to {out}")

    if arguments.netlist:
        used = set(NETLIST_CELL.findall(pathlib.Path(arguments.netlist).read_text()))
        missing = sorted(used - names)
        print(f"cell models: the netlist uses {len(used)} cell types, {len(missing)} without a model")
        if missing:
            sys.exit("cell models: no model for " + " ".join(missing))


if __name__ == "__main__":
    main()
