#!/usr/bin/env python3
"""Write the correlator unit test vectors from the reference model."""

import argparse
import pathlib
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import homespun_cal_model as model  # noqa: E402

PASSES = 2


def random_pairs(random, count, bits):
    low = -(1 << (bits - 1))
    high = 1 << (bits - 1)
    values = random.randint(low, high, size=(count, 2))
    return [(int(i), int(q)) for i, q in values]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    random = numpy.random.RandomState(arguments.seed)
    codes = [random_pairs(random, model.CHIPS, 8) for _ in range(model.CODES)]

    # full-scale corners: the largest sum of a code, and the most negative chips
    codes[5] = [(-128, -128)] * model.CHIPS
    codes[30] = [(127, -128)] * model.CHIPS

    blocks = []
    for _ in range(PASSES):
        blocks.append([random_pairs(random, model.SUBBANDS * model.CHIPS, 16) for _ in range(model.PORTS)])
    blocks[0][1][:model.CHIPS] = [(-32768, -32768)] * model.CHIPS
    blocks[0][0][3 * model.CHIPS:4 * model.CHIPS] = [(32767, -32768)] * model.CHIPS

    arguments.out.mkdir(parents=True, exist_ok=True)
    header = f"// made by tests/unit/cal_correlator_vectors.py --seed {arguments.seed}\n"

    # CODE window image, word 64 code + chip / 2
    words = model.code_words(codes)
    with open(arguments.out / "codes.hex", "w") as image:
        image.write(header)
        for address in sorted(words):
            image.write(f"{words[address]:08x}\n")

    # samples by pass, then port
    with open(arguments.out / "blocks.hex", "w") as image:
        image.write(header)
        for ports in blocks:
            for block in ports:
                for sample in block:
                    image.write(f"{model.pack16(*sample):08x}\n")

    # estimates by pass, port, subband and code
    with open(arguments.out / "estimates.hex", "w") as image:
        image.write(header)
        for ports in blocks:
            for block in ports:
                for row in model.correlate(block, codes):
                    for total_i, total_q in row:
                        image.write(f"{total_i & 0xFFFFFFFF:08x}{total_q & 0xFFFFFFFF:08x}\n")


if __name__ == "__main__":
    main()
