#!/usr/bin/env python3
"""Writes the top-level testbench vectors into tb/vectors/."""

import os
import random
import sys
import textwrap

import zsr_format as fmt

SEED = 20260
UNEVEN_SEED = 20262
TILES = 69
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tb", "vectors")

RAW = "raw"
FIXED = ((0, 0), (1, 0), (0, 1))

def kind_words(kind):
    width, stencil_raw = kind
    code = fmt.RAW_CODE if width == RAW else width
    return fmt.block_words(fmt.encode_header(code, stencil_raw, 0))


# block generators

MAX_NOISE_RAW = 12


def random_plane(rng, steep=False):
    anchor = rng.randrange(1 << 20, (1 << 24) - (1 << 20))
    limit = 40000 if steep else 3000
    return anchor, rng.randint(-limit, limit), rng.randint(-limit, limit)


def noise(rng, width):
    if width == 0:
        return 0
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    spread = max(1, (high - low) // 4)
    value = int(rng.gauss(0, spread))
    return min(high, max(low, value))


def make_block(rng, width, stencil_raw, plane=None, stencil=None, forced=None):
    """A block of the given class: a plane plus noise that reaches the class limit.

    forced is a list of residuals placed at random free positions. For RAW a
    residual one beyond width 16 is placed unless forced gives others.
    """
    anchor, slope_x, slope_y = plane if plane else random_plane(rng)
    free = [(x, y) for y in range(8) for x in range(8) if (x, y) not in FIXED]
    rng.shuffle(free)
    noise_width = MAX_NOISE_RAW if width == RAW else width
    residual = {(x, y): noise(rng, noise_width) for (x, y) in free}
    if forced is None:
        if width == RAW:
            forced = [rng.choice([1 << 15, -(1 << 15) - 1])]
        elif width == 1:
            forced = [-1]
        elif width >= 2:
            forced = [rng.choice([-(1 << (width - 1)), (1 << (width - 1)) - 1])]
        else:
            forced = []
    for value, position in zip(forced, free):
        residual[position] = value

    if stencil is None:
        stencil = rng.randrange(256)
    block = []
    for y in range(8):
        for x in range(8):
            depth = anchor + x * slope_x + y * slope_y + residual.get((x, y), 0)
            value = rng.randrange(256) if stencil_raw else stencil
            block.append(fmt.make_sample(depth, value))
    if stencil_raw and all(fmt.stencil_of(s) == fmt.stencil_of(block[0]) for s in block):
        block[63] ^= 1 << 24

    header = fmt.block_header(block)
    code = fmt.RAW_CODE if width == RAW else width
    assert header & 0x3F == code | (int(stencil_raw) << 5), (width, stencil_raw, hex(header))
    return block


def random_raw_block(rng, stencil_raw):
    block = [fmt.make_sample(rng.getrandbits(24), rng.randrange(256) if stencil_raw else 0x5A)
             for _ in range(64)]
    if stencil_raw and all(fmt.stencil_of(s) == fmt.stencil_of(block[0]) for s in block):
        block[63] ^= 1 << 24
    assert fmt.block_header(block) & 0x1F == fmt.RAW_CODE
    return block


def block_plane(tile_plane, q, k):
    anchor, slope_x, slope_y = tile_plane
    x0 = 16 * (q % 2) + 8 * (k % 2)
    y0 = 16 * (q // 2) + 8 * (k // 2)
    return anchor + x0 * slope_x + y0 * slope_y, slope_x, slope_y


def build_tile(rng, kinds, tile_plane=None, stencil=None):
    """kinds[q][k] = (width or RAW, raw stencil). Blocks follow one tile plane."""
    tile_plane = tile_plane or random_plane(rng)
    stencil = rng.randrange(256) if stencil is None else stencil
    return [[make_block(rng, kinds[q][k][0], kinds[q][k][1], block_plane(tile_plane, q, k), stencil)
             for k in range(4)] for q in range(4)]


# lane sizing

def kinds_for_words(rng, words_low, words_high, choices, count=4):
    """Block kinds from choices whose words sum to words_low..words_high."""
    by_words = {}
    for kind in choices:
        by_words.setdefault(kind_words(kind), []).append(kind)
    for _ in range(100000):
        picked = [rng.choice(choices) for _ in range(count - 1)]
        need = [n - sum(kind_words(k) for k in picked) for n in range(words_low, words_high + 1)]
        options = [k for n in need for k in by_words.get(n, [])]
        if options:
            picked.append(rng.choice(options))
            rng.shuffle(picked)
            return picked
    raise ValueError("no block mix for %d to %d words" % (words_low, words_high))


def kinds_for_lane(rng, beats, choices):
    return kinds_for_words(rng, 2 * beats - 1, 2 * beats, choices)


SUSTAINED_CHOICES = ([(w, False) for w in range(3, 17)] * 3 + [(RAW, False)] * 2
                     + [(w, True) for w in range(0, 9)] + [(RAW, True)])

SUSTAINED_LANES = [
    (22, 14, 14, 13), (13, 22, 14, 14), (18, 12, 17, 16), (32, 10, 10, 11),
    (20, 20, 12, 11), (9, 18, 18, 18), (16, 16, 16, 15), (24, 13, 13, 13),
    (14, 22, 13, 14), (12, 12, 20, 19), (21, 8, 17, 17), (10, 11, 32, 10),
    (15, 23, 10, 15), (17, 17, 15, 14), (26, 12, 12, 13), (11, 16, 16, 20),
]


def sustained_tile(rng, lanes):
    kinds = []
    for beats in lanes:
        if beats == 32:
            kinds.append([(RAW, True)] * 4)
        else:
            kinds.append(kinds_for_lane(rng, beats, SUSTAINED_CHOICES))
    return build_tile(rng, kinds)


def dense_tiles(rng):
    flat = [[(0, False)] * 4 for _ in range(4)]
    tiles = [
        build_tile(rng, flat, (0xFFFFFF, 0, 0), 0x00),
        build_tile(rng, flat, (0x000000, 0, 0), 0x80),
        build_tile(rng, flat, (0x7A1200, 37, -19)),
        build_tile(rng, flat, (0xFFF000, 211, 97)),
        None,
        None,
        build_tile(rng, flat, (0x3C0000, 0, 0), 0xFF),
        build_tile(rng, flat, (0x000400, -157, -64)),
    ]

    # one plane per quadrant
    tiles[4] = [[make_block(rng, 0, False, block_plane(plane, q, k), 0x11 * (q + 1)) for k in range(4)]
                for q, plane in enumerate(random_plane(rng, steep=True) for _ in range(4))]

    # one plane per block
    tiles[5] = [[make_block(rng, 0, False, random_plane(rng, steep=True), 0x42) for _ in range(4)]
                for _ in range(4)]
    return tiles


def latency_tiles(rng):
    tiles = []

    # raw blocks first in block order, exact planes sent first
    tiles.append(build_tile(rng, [[(RAW, False), (RAW, False), (0, False), (0, False)]] * 4))

    # 4:1 with a raw quadrant block sent last in lane 0
    kinds = [[(RAW, True), (0, False), (0, False), (0, False)]]
    kinds += [kinds_for_lane(rng, 7, [(w, False) for w in range(0, 9)]) for _ in range(3)]
    tiles.append(build_tile(rng, kinds))

    # a raw block sent last in every lane
    tiles.append(build_tile(rng, [[(0, False), (0, False), (RAW, True), (0, False)]] * 4))

    # 2:1, every lane ending in a raw block
    kinds = []
    for beats in (16, 16, 16, 15):
        rest = kinds_for_words(rng, 2 * beats - 17, 2 * beats - 16, [(w, False) for w in range(0, 13)], 3)
        kinds.append([(RAW, True)] + rest)
    tiles.append(build_tile(rng, kinds))

    # raw depth with constant stencil sent last
    tiles.append(build_tile(rng, [[(2, False), (RAW, False), (2, False), (2, False)]] * 4))

    # width 16 with raw stencil sent last
    tiles.append(build_tile(rng, [[(1, False), (0, False), (1, False), (16, True)]] * 4))

    # even moderate noise
    tiles.append(build_tile(rng, [[(rng.randint(6, 8), False) for _ in range(4)] for _ in range(4)]))

    # 4:1 with the long block in lane 3
    kinds = [kinds_for_lane(rng, beats, [(w, False) for w in range(0, 11)]) for beats in (8, 7, 6)]
    kinds.append([(0, False), (0, False), (0, False), (RAW, True)])
    tiles.append(build_tile(rng, kinds))
    return tiles


def boundary_blocks(rng, width):
    """Blocks whose residuals sit on the limits of class width and one beyond."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    beyond = width + 1 if width < 16 else RAW
    stencil_raw = rng.random() < 0.3
    return [
        make_block(rng, width, stencil_raw, forced=[low, high] if width > 1 else [low]),
        make_block(rng, width, False, forced=[high, high, low]),
        make_block(rng, beyond, stencil_raw, forced=[high + 1]),
        make_block(rng, beyond, False, forced=[low - 1]),
    ]


def wrapping_block(rng, width, stencil_raw):
    """A plane whose prediction leaves 0 to 2^24-1 inside the block."""
    if rng.random() < 0.5:
        plane = ((1 << 24) - rng.randrange(1, 3000), rng.randint(200, 3000), rng.randint(0, 3000))
    else:
        plane = (rng.randrange(0, 3000), rng.randint(-3000, -200), rng.randint(-3000, 0))
    block = make_block(rng, width, stencil_raw, plane)
    assert fmt.prediction_leaves_range(block)
    return block


def mixed_tiles(rng):
    tiles = []
    for i in range(32):
        tile = []
        for q in range(4):
            quadrant = []
            for k in range(4):
                stencil_raw = rng.random() < 0.3
                choice = rng.random()
                if choice < 0.1:
                    quadrant.append(make_block(rng, RAW, stencil_raw))
                elif choice < 0.15:
                    quadrant.append(random_raw_block(rng, stencil_raw))
                elif choice < 0.25:
                    quadrant.append(wrapping_block(rng, rng.randint(0, 16), stencil_raw))
                else:
                    quadrant.append(make_block(rng, rng.randint(0, 16), stencil_raw))
            tile.append(quadrant)
        tiles.append(tile)

    # class limits, widths 1 to 16 in tiles 32 to 47
    for width in range(1, 17):
        tiles[width - 1][rng.randrange(4)] = boundary_blocks(rng, width)

    # all raw, one as noisy planes and one as random bits
    tiles[30] = [[make_block(rng, RAW, True) for _ in range(4)] for _ in range(4)]
    tiles[31] = [[random_raw_block(rng, True) for _ in range(4)] for _ in range(4)]

    # raw depth with constant stencil everywhere
    tiles[29] = [[make_block(rng, RAW, False, stencil=0x07) for _ in range(4)] for _ in range(4)]
    return tiles


# 2:1 tiles with very uneven lanes, as the word counts of each quadrant's
# blocks in block order

UNEVEN_WORDS = [
    ((5, 4, 1, 1), (16, 16, 10, 16), (7, 9, 3, 3), (10, 2, 5, 16)),
    ((9, 16, 12, 12), (3, 1, 5, 3), (16, 16, 10, 16), (1, 2, 2, 1)),
    ((16, 16, 7, 12), (16, 8, 16, 12), (3, 2, 2, 1), (2, 3, 3, 5)),
    ((16, 16, 12, 12), (5, 1, 12, 11), (1, 3, 2, 1), (5, 5, 16, 5)),
    ((16, 7, 13, 16), (5, 4, 6, 3), (5, 6, 4, 9), (2, 11, 9, 9)),
]


def uneven_tiles(rng):
    choices = [(w, s) for w in list(range(17)) + [RAW] for s in (False, True)]
    tiles = []
    for words in UNEVEN_WORDS:
        kinds = [[rng.choice([k for k in choices if kind_words(k) == n]) for n in quadrant]
                 for quadrant in words]
        tiles.append(build_tile(rng, kinds))
    return tiles


def all_tiles():
    rng = random.Random(SEED)
    tiles = [sustained_tile(rng, lanes) for lanes in SUSTAINED_LANES]
    tiles += dense_tiles(rng)
    tiles += latency_tiles(rng)
    tiles += mixed_tiles(rng)
    tiles += uneven_tiles(random.Random(UNEVEN_SEED))
    assert len(tiles) == TILES
    return tiles


def hex_line(value, digits):
    return "%0*x" % (digits, value)


def write_lines(name, lines):
    with open(os.path.join(OUTPUT, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


README = """Testbench vectors
=================

The files in this folder are generated by ``model/make_vectors.py`` (seed
{seed}) from the reference model in ``model/zsr_format.py``. Run the script again
rather than editing them. Every line is one ``$readmemh`` word in lower-case
hex, and no file holds comments, so line numbers are word indices.

==============  ==========  ==================================================================
file            lines       line contents
==============  ==========  ==================================================================
``tiles.hex``   {tiles} x 128    line 128i + 32q + b: tile-buffer beat b of quadrant q of tile i,
                            64 digits, sample x in bits 32x+31:32x
``images.hex``  {tiles} x 129    line 129i + j: beat j of the memory image of tile i (j = 0 is the
                            header beat), 64 digits, zero past beat N
``beats.hex``   {tiles}          line i: N+1 of tile i, 4 digits
``lanes.hex``   {tiles}          line i: n_3, n_2, n_1, n_0 of tile i, two digits each
==============  ==========  ==================================================================

Tiles 0 to 15 are the sustained workload at exactly 2:1 with uneven lanes, and
tiles 3 and 11 each hold one raw quadrant. Tiles 16 to 23 are dense (cleared
tiles and exact planes). Tiles 24 to 31 lie between 2:1 and 4:1 for the
release latency. Tile 24 has raw depth in blocks 0 and 1 and exact planes in
blocks 2 and 3 of every quadrant. Tiles 32 to 63 are mixed, with residuals on
the limits of every width class, wrapping planes and raw blocks. Tiles 62 and
63 are raw throughout. Tiles 64 to 68 are 2:1 with very uneven lanes, drawn
from seed {uneven_seed} to set word counts for every block. Tile 64 has lanes of
6, 29, 11 and 17 beats.

{wrapping}

{table}
"""


def summary_rows(tiles, images):
    rows = []
    for i, (tile, image) in enumerate(zip(tiles, images)):
        counts = fmt.image_lane_counts(image)
        rows.append((i, len(image), counts, 4096 / (32 * len(image))))
    return rows


def main():
    global OUTPUT
    if len(sys.argv) > 1:
        OUTPUT = sys.argv[1]
    tiles = all_tiles()
    images = [fmt.encode_tile(tile) for tile in tiles]

    for tile, image in zip(tiles, images):
        assert fmt.decode_tile(image) == tile

    os.makedirs(OUTPUT, exist_ok=True)
    write_lines("tiles.hex", [hex_line(beat, 64) for tile in tiles
                              for quadrant in tile for beat in fmt.quadrant_beats(quadrant)])
    write_lines("images.hex", [hex_line(image[j] if j < len(image) else 0, 64)
                               for image in images for j in range(129)])
    write_lines("beats.hex", [hex_line(len(image), 4) for image in images])
    write_lines("lanes.hex", ["".join(hex_line(n, 2) for n in reversed(fmt.image_lane_counts(image)))
                              for image in images])

    rows = summary_rows(tiles, images)
    table = ["====  =====  ===============  =====", "tile  N+1    n_0 to n_3       ratio",
             "====  =====  ===============  ====="]
    for i, beats, counts, ratio in rows:
        table.append("%-4d  %-5d  %-15s  %.2f" % (i, beats, " ".join("%2d" % n for n in counts), ratio))
    table.append(table[0])

    wrapping = [i for i, tile in enumerate(tiles)
                if any(fmt.block_header(b) & 0x1F != fmt.RAW_CODE and fmt.prediction_leaves_range(b)
                       for quadrant in tile for b in quadrant)]
    note = ("Tiles %s hold a block whose plane prediction leaves the 24-bit range. Their "
            "images are those of the base revision, which codes such planes." % ", ".join(str(i) for i in wrapping))
    with open(os.path.join(OUTPUT, "README.rst"), "w") as handle:
        handle.write(README.format(seed=SEED, tiles=TILES, uneven_seed=UNEVEN_SEED, table="\n".join(table),
                                   wrapping=textwrap.fill(note, 79)))

    print("\n".join(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
