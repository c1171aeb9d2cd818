#!/usr/bin/env python3
"""Write one file of the kit's cell models for every threshold that the netlists use."""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's cell models, RVT only")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    files = sorted(glob.glob(os.path.join(arguments.models, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) != 5:
        print(f"cell models: expected 5 files of RVT models in {arguments.models}, found {len(files)}")
        return 1
    # taps, fillers and decaps
    files.append(os.path.join(arguments.models, "empty.v"))

    # the L and SL cells share the R cells' function, so their models are renamed copies;
    # the user-defined primitives are kept once
    modules = re.compile(r"^module\s.*?^endmodule\s*$", re.MULTILINE | re.DOTALL)
    primitives = re.compile(r"^primitive\s.*?^endprimitive\s*$", re.MULTILINE | re.DOTALL)
    written = 0
    primitive_names = set()
    with open(arguments.output, "w") as stream:
        stream.write("// copies of the kit's cell models for the R, L and SL thresholds, written by cell_models.py\n")
        stream.write("`timescale 1ns/10ps\n")
        for path in files:
            text = open(path).read()
            for primitive in primitives.findall(text):
                name = primitive.split()[1]
                if name not in primitive_names:
                    primitive_names.add(name)
                    stream.write(primitive + "\n")
            found = modules.findall(text)
            if not found:
                print(f"cell models: no module in {path}")
                return 1
            for threshold in ("R", "L", "SL"):
                for module in found:
                    stream.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") + "\n")
                    written += 1
    print(f"cell models: {written} modules in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
