#!/usr/bin/env python3
"""Writes the send-order tiles of the top-level testbench into tests/cases/.

Every quadrant holds three exact planes and a last block of a narrow width
class, so the last block is sent last and is still being packed when the
lane reaches it.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, os.pardir, os.pardir, "model"))

import make_vectors as vectors
import zsr_format as fmt

SEED = 20261
WIDTHS = (2, 4, 6, 8)


def send_order_tiles(rng):
    tiles = []
    for t in range(len(WIDTHS)):
        kinds = [[(0, False), (0, False), (0, False), (WIDTHS[(q + t) % len(WIDTHS)], False)]
                 for q in range(4)]
        tiles.append(vectors.build_tile(rng, kinds))
    return tiles


def main():
    rng = random.Random(SEED)
    tiles = send_order_tiles(rng)
    images = [fmt.encode_tile(tile) for tile in tiles]
    for tile, image in zip(tiles, images):
        assert fmt.decode_tile(image) == tile
        for quadrant in tile:
            headers = [fmt.block_header(block) for block in quadrant]
            assert fmt.send_order(headers)[3] == 3

    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    os.makedirs(folder, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("// written by tests/cases/make_send_order.py\n")
            handle.write("\n".join(lines) + "\n")

    write("send_order_tiles.hex", [vectors.hex_line(beat, 64) for tile in tiles
                                   for quadrant in tile for beat in fmt.quadrant_beats(quadrant)])
    write("send_order_images.hex", [vectors.hex_line(image[j] if j < len(image) else 0, 64)
                                    for image in images for j in range(129)])
    write("send_order_beats.hex", [vectors.hex_line(len(image), 4) for image in images])
    write("send_order_lanes.hex", ["".join(vectors.hex_line(n, 2) for n in reversed(fmt.image_lane_counts(image)))
                                   for image in images])
    return 0


if __name__ == "__main__":
    sys.exit(main())
