#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

MODULE = re.compile(r"^module\s+(\w+).*?^endmodule", re.S | re.M)
STORAGE = re.compile(r"\baltos_(dff|latch)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), ", re.M)


# With path delays off, each buffer of a clock tree adds only a delta step,
# and a flop behind more buffers than its neighbour would take that
# neighbour's new output at the same edge. Flop and latch outputs therefore
# get DELAY ns; clock cells keep none.
def delay_storage_outputs(text, delay):
    def patch(match):
        body = match.group(0)
        if not STORAGE.search(body):
            return body
        patched, count = OUTPUT_BUFFER.subn(rf"\1buf #{delay} (\2, ", body)
        # a clock gate's latch drives its AND gate, which stays undelayed
        if match.group(1).startswith("ICG") and count == 0:
            return body
        if count != 1:
            sys.exit(f"cell_models: {match.group(1)} has {count} output buffers, expected 1")
        return patched

    return MODULE.sub(patch, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path, help="folder of the kit's Verilog models")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--flavors", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--delay", default="0.01")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    source = ""
    for name in KIT_FILES:
        path = args.kit / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        source += path.read_text() + "\n"
    source = delay_storage_outputs(source, args.delay)

    # the kit ships models of its RVT cells only, so the LVT and SLVT cells get
    # copies under their own names
    for flavor in args.flavors:
        text = source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
        (args.out / f"asap7_{flavor}.v").write_text(text)
    cells = len(MODULE.findall(source))
    print(f"cell_models: {cells} cells in {len(args.flavors)} flavors written to {args.out}")


if __name__ == "__main__":
    main()
