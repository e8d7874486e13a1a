#!/usr/bin/env python3
"""Copy the kit's SRAM core model with a write that also drives A_DOUT."""
import argparse
import pathlib
import sys

READ_ON_WRITE = "\t\tif (REN_MUX==1'b1) begin\n"
ALWAYS_ON_WRITE = "\t\tif (1'b1) begin\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    options = parser.parse_args()

    text = options.model.read_text()
    if text.count(READ_ON_WRITE) != 1:
        print(f"FAIL  the write-through condition is not in {options.model} as expected")
        return 1
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text.replace(READ_ON_WRITE, ALWAYS_ON_WRITE))
    print(f"model in {options.out}: every write also loads A_DOUT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
