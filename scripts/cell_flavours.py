#!/usr/bin/env python3
"""Write renamed copies of the kit's RVT cell models for the other threshold flavours that netlists use."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_bench import flavour_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="the Verilog file to write")
    args = parser.parse_args()

    missing = [path for path in args.netlists + args.cell_models if not os.path.isfile(path)]
    if missing:
        sys.exit("cannot read " + ", ".join(missing))
    copies = flavour_models(args.netlists, args.cell_models)
    with open(args.out, "w") as model_file:
        model_file.write("\n\n".join(copies) + "\n")
    print(f"cell flavours: {len(copies)} models for {' '.join(args.netlists)}")


if __name__ == "__main__":
    main()
