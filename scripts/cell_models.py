#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--suffixes", default="L SL")
    args = parser.parse_args()

    sources = sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    sources.append(args.model_dir / "empty.v")
    missing = [path for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        sys.exit(f"cell models: expected five RVT model files and empty.v in {args.model_dir}")

    # The kit models only its RVT cells. A cell's function does not depend on
    # its Vt, so every module is repeated under the LVT and SLVT names.
    text = []
    copies = []
    count = 0
    for path in sources:
        body = path.read_text()
        text.append(f"// {path.name}\n{body}\n")
        for match in MODULE.finditer(body):
            count += 1
            for suffix in args.suffixes.split():
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", match.group(0), count=1)
                copies.append(f"`celldefine\n{renamed}\n`endcelldefine\n")

    if count == 0:
        sys.exit("cell models: no module found")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(text) + "\n`timescale 1ns/10ps\n" + "\n".join(copies))
    print(f"cell models: {count} cells, repeated for {args.suffixes}")


if __name__ == "__main__":
    main()
