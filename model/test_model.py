import random

import pytest

import make_vectors as vectors
import zsr_format as fmt
from zsr_protocol import RELOAD, SAVE, TileProtocol


def random_tile(rng):
    return [[[fmt.make_sample(rng.getrandbits(24), rng.getrandbits(8)) for _ in range(64)]
             for _ in range(4)] for _ in range(4)]


def mixed_tile(rng):
    tile = []
    for _ in range(4):
        quadrant = []
        for _ in range(4):
            width = rng.choice(list(range(17)) + [vectors.RAW])
            quadrant.append(vectors.make_block(rng, width, rng.random() < 0.4))
        tile.append(quadrant)
    return tile


def round_trip(tile):
    image = fmt.encode_tile(tile)
    assert 9 <= len(image) <= 129
    assert all(0 <= beat < 1 << 256 for beat in image)
    assert fmt.decode_tile(image) == tile
    return image


# block coding

@pytest.mark.parametrize("width, stencil_raw, bits, words", [
    (0, False, 72, 1),
    (8, False, 584, 5),
    (16, False, 1096, 9),
    (vectors.RAW, False, 1536, 12),
    (vectors.RAW, True, 2048, 16),
])
def test_block_size_table(width, stencil_raw, bits, words):
    block = vectors.make_block(random.Random(width), width, stencil_raw)
    header, payload = fmt.encode_block(block)
    assert fmt.payload_bits(header) == bits
    assert len(payload) == words
    assert fmt.decode_block(header, payload) == block


def test_width_limits():
    for width in range(1, 17):
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        assert fmt.width_class([0, low, high]) == width
        beyond = fmt.width_class([high + 1])
        assert beyond == (width + 1 if width < 16 else None)
        assert fmt.width_class([low - 1]) == (width + 1 if width < 16 else None)
    assert fmt.width_class([0] * 64) == 0


def test_boundary_blocks_round_trip():
    rng = random.Random(7)
    for width in range(1, 17):
        for block in vectors.boundary_blocks(rng, width):
            header, words = fmt.encode_block(block)
            assert fmt.decode_block(header, words) == block


def test_packing_never_longer_than_raw():
    for width in range(17):
        for stencil_raw in (0, 1):
            plane = fmt.block_words(fmt.encode_header(width, stencil_raw, 0))
            raw = fmt.block_words(fmt.encode_header(fmt.RAW_CODE, stencil_raw, 0))
            assert 1 <= plane <= raw <= 16


def test_wrapping_plane_is_coded():
    rng = random.Random(3)
    for _ in range(50):
        block = vectors.wrapping_block(rng, rng.randint(0, 16), rng.random() < 0.5)
        header, words = fmt.encode_block(block)
        assert header & 0x1F != fmt.RAW_CODE
        assert fmt.decode_block(header, words) == block


def test_header_fields():
    block = [fmt.make_sample(0x123456, 0xA5)] * 64
    header, words = fmt.encode_block(block)
    assert header == 0xA500
    assert words == [0x123456]
    raw = vectors.random_raw_block(random.Random(1), True)
    header, _ = fmt.encode_block(raw)
    assert header == fmt.RAW_CODE | 1 << 5


@pytest.mark.parametrize("code", list(range(17, 24)) + list(range(25, 32)))
def test_unused_depth_codes_decode_as_raw(code):
    block = vectors.random_raw_block(random.Random(code), code % 2 == 1)
    header, words = fmt.encode_block(block)
    other = (header & ~0x1F) | code
    assert fmt.block_words(other) == len(words)
    assert fmt.decode_block(other, words) == block


def test_reserved_and_raw_stencil_fields_ignored():
    block = vectors.make_block(random.Random(5), 6, True)
    header, words = fmt.encode_block(block)
    assert fmt.decode_block(header | 0xC0 | 0x7700, words) == block


def test_payload_bit_positions():
    depths = [(3 * i) & 0xFFFFFF for i in range(64)]
    block = [fmt.make_sample(d, 9 + i) for i, d in enumerate(depths)]
    block[1] = fmt.make_sample(0x800000, 0)
    header, words = fmt.encode_block(block)
    assert header == fmt.RAW_CODE | 1 << 5
    bits = sum(w << (128 * i) for i, w in enumerate(words))
    row = 8 * 24 + 64
    for y in range(8):
        for x in range(8):
            sample = block[8 * y + x]
            assert (bits >> (y * row + 24 * x)) & 0xFFFFFF == fmt.depth_of(sample)
            assert (bits >> (y * row + 192 + 8 * x)) & 0xFF == fmt.stencil_of(sample)


def test_plane_bit_positions():
    width = 5
    block = vectors.make_block(random.Random(8), width, True)
    header, words = fmt.encode_block(block)
    assert header & 0x3F == width | 1 << 5
    bits = sum(w << (128 * i) for i, w in enumerate(words))
    anchor, slope_x, slope_y = fmt.plane_of(block)
    assert bits & 0xFFFFFF == anchor
    assert (bits >> 24) & 0xFFFFFF == slope_x
    assert (bits >> 48) & 0xFFFFFF == slope_y
    row = 8 * width + 64
    values = fmt.residuals(block)
    for y in range(8):
        for x in range(8):
            offset = 72 + y * row
            assert (bits >> (offset + width * x)) & 0x1F == values[8 * y + x] & 0x1F
            assert (bits >> (offset + 8 * width + 8 * x)) & 0xFF == fmt.stencil_of(block[8 * y + x])
    assert bits >> (72 + 8 * row) == 0


# send order and tiles

def test_send_order_shortest_first():
    headers = [fmt.RAW_CODE, fmt.RAW_CODE, 0, 0]
    assert fmt.send_order(headers) == [2, 3, 0, 1]
    assert fmt.send_order([8, 8, 8, 8]) == [0, 1, 2, 3]
    assert fmt.send_order([16, 15, 1, 2]) == [2, 3, 0, 1]


def test_round_trip_random_tiles():
    rng = random.Random(11)
    for _ in range(20):
        image = round_trip(random_tile(rng))
        assert len(image) == 129


def test_round_trip_mixed_tiles():
    rng = random.Random(12)
    for _ in range(150):
        round_trip(mixed_tile(rng))


def test_round_trip_edge_tiles():
    for depth, stencil in ((0, 0), (0xFFFFFF, 0xFF), (0x800000, 0x80), (0x7FFFFF, 0x7F)):
        image = round_trip([[[fmt.make_sample(depth, stencil)] * 64] * 4] * 4)
        assert len(image) == 9
    checker = [[fmt.make_sample(0xFFFFFF * ((x + y) % 2), 0) for y in range(8) for x in range(8)]] * 4
    round_trip([checker] * 4)
    array = [[fmt.make_sample(0xFFFFFF - 7 * x + 300 * y, x ^ y) for x in range(32)] for y in range(32)]
    tile = fmt.tile_from_array(array)
    assert fmt.array_from_tile(tile) == array
    round_trip(tile)


def test_raw_quadrant_and_odd_words():
    rng = random.Random(4)
    tile = mixed_tile(rng)
    tile[1] = [vectors.make_block(rng, vectors.RAW, True) for _ in range(4)]
    tile[2] = [vectors.make_block(rng, 0, False) for _ in range(3)] + [vectors.make_block(rng, 2, False)]
    image = round_trip(tile)
    counts = fmt.image_lane_counts(image)
    assert counts[1] == 32
    assert counts[2] == 3


def test_quadrant_beats_layout():
    quadrant = [[(k << 8) | i for i in range(64)] for k in range(4)]
    beats = fmt.quadrant_beats(quadrant)
    for b in range(32):
        for x in range(8):
            assert (beats[b] >> (32 * x)) & 0xFFFFFFFF == quadrant[b // 8][8 * (b % 8) + x]


def test_latency_tile_shape():
    rng = random.Random(2)
    kinds = [[(vectors.RAW, False), (vectors.RAW, False), (0, False), (0, False)]] * 4
    image = fmt.encode_tile(vectors.build_tile(rng, kinds))
    assert fmt.image_lane_counts(image) == [13, 13, 13, 13]
    assert len(image) == 53


# interleave

def check_interleave(lengths):
    picks = fmt.interleave(lengths)
    total = sum(lengths)
    assert len(picks) == total
    done = [0] * len(lengths)
    for step, pick in enumerate(picks, start=1):
        done[pick] += 1
        for q, length in enumerate(lengths):
            assert abs(done[q] - step * length / total) < 1
    assert done == list(lengths)


def test_interleave_examples():
    check_interleave([22, 14, 14, 13])
    check_interleave([32, 10, 10, 11])
    check_interleave([32, 32, 32, 32])
    check_interleave([2, 2, 2, 2])
    assert fmt.interleave([2, 2, 2, 2]) == [0, 1, 2, 3, 0, 1, 2, 3]


def test_interleave_random():
    rng = random.Random(9)
    for _ in range(2000):
        check_interleave([rng.randint(2, 32) for _ in range(4)])


def test_interleave_exhaustive_small():
    for a in range(2, 12):
        for b in range(2, 12):
            for c in range(2, 12):
                check_interleave([a, b, c, 2])


# bursts

def check_bursts(bursts, address, beats):
    position = address
    for start, count in bursts:
        assert start == position
        assert 1 <= count <= 16
        assert start // 512 == (start + 32 * count - 1) // 512
        assert start // 4096 == (start + 32 * count - 1) // 4096
        position += 32 * count
    assert position == address + 32 * beats


def test_bursts_random():
    rng = random.Random(6)
    for _ in range(3000):
        address = rng.randrange(0, 1 << 35) * 32
        beats = rng.randint(9, 129)
        check_bursts(fmt.write_bursts(address, beats), address, beats)
        reads = fmt.read_bursts(address, beats)
        assert reads[0] == (address, 1)
        check_bursts(reads[1:], address + 32, beats - 1)


def test_bursts_examples():
    assert fmt.write_bursts(0x1000, 64) == [(0x1000, 16), (0x1200, 16), (0x1400, 16), (0x1600, 16)]
    assert fmt.write_bursts(0x1FE0, 3) == [(0x1FE0, 1), (0x2000, 2)]
    assert fmt.read_bursts(0x11E0, 9) == [(0x11E0, 1), (0x1200, 8)]
    assert fmt.read_bursts(0x1000, 129)[1] == (0x1020, 15)


# generated vectors

def test_vector_tile_set():
    tiles = vectors.all_tiles()
    images = [fmt.encode_tile(tile) for tile in tiles]
    counts = [fmt.image_lane_counts(image) for image in images]
    for i in range(16):
        assert len(images[i]) == 64
    for i in (3, 11):
        assert 32 in counts[i]
    assert sum(1 for i in range(16) if max(counts[i]) - min(counts[i]) >= 4) >= 12
    for i in range(16, 24):
        assert len(images[i]) == 9
    for i in range(24, 32):
        assert 32 <= len(images[i]) <= 64
    assert counts[24] == [13, 13, 13, 13]
    assert sum(1 for i in range(32, 64) if len(images[i]) == 129) >= 2
    for tile, image in zip(tiles, images):
        assert fmt.decode_tile(image) == tile


# tile protocol

def finish_save(protocol, command, error=False):
    for lane in range(4):
        protocol.lane_done(command, lane)
    protocol.writes_done(command, error)


def finish_reload(protocol, command):
    protocol.reads_done(command)
    for lane in range(4):
        protocol.lane_done(command, lane)


def test_save_waits_for_drain():
    protocol = TileProtocol(slots=64)
    protocol.events(issue=5)
    protocol.accept(SAVE, 5, 0, 0x100)
    assert protocol.blockers() == ["count"]
    protocol.events(retire=5)
    command = protocol.start()
    assert command is not None and command.started


def test_h1_save_behind_reload_into_entry():
    protocol = TileProtocol()
    protocol.accept(RELOAD, 1, 7, 0x100)
    reload = protocol.start()
    protocol.accept(SAVE, 2, 7, 0x200)
    protocol.reads_done(reload)
    for lane in range(3):
        protocol.lane_done(reload, lane)
    assert protocol.blockers() == ["H1"]
    protocol.lane_done(reload, 3)
    assert protocol.blockers() == []
    assert protocol.done == [(RELOAD, 1, False)]


def test_h2_save_behind_reload_from_address():
    protocol = TileProtocol()
    protocol.accept(RELOAD, 1, 1, 0x300)
    reload = protocol.start()
    protocol.accept(SAVE, 2, 2, 0x300)
    assert protocol.blockers() == ["H2"]
    protocol.reads_done(reload)
    assert protocol.blockers() == []


def test_h3_save_behind_save_to_address():
    protocol = TileProtocol()
    protocol.accept(SAVE, 1, 1, 0x300)
    first = protocol.start()
    protocol.accept(SAVE, 2, 2, 0x300)
    for lane in range(4):
        protocol.lane_done(first, lane)
    assert protocol.blockers() == ["H3"]
    protocol.writes_done(first)
    assert protocol.blockers() == []


def test_h4_reload_behind_save_to_address():
    protocol = TileProtocol()
    protocol.accept(SAVE, 1, 1, 0x300)
    save = protocol.start()
    protocol.accept(RELOAD, 2, 2, 0x300)
    for lane in range(4):
        protocol.lane_done(save, lane)
    assert protocol.blockers() == ["H4"]
    protocol.writes_done(save)
    assert protocol.blockers() == []


def test_h5_reload_behind_save_of_entry():
    protocol = TileProtocol()
    protocol.accept(SAVE, 1, 7, 0x300)
    save = protocol.start()
    protocol.accept(RELOAD, 2, 7, 0x400)
    for lane in range(3):
        protocol.lane_done(save, lane)
    assert protocol.blockers() == ["H5"]
    protocol.lane_done(save, 3)
    assert protocol.blockers() == []


def test_h6_lane_limit_and_stream():
    protocol = TileProtocol()
    saves = []
    for i in range(3):
        protocol.accept(SAVE, i, i, 0x1000 * (i + 1))
    saves.append(protocol.start())
    saves.append(protocol.start())
    assert protocol.blockers() == ["H6"]
    protocol.lane_done(saves[0], 2)
    assert protocol.blockers() == ["H6"]
    for lane in (0, 1, 3):
        protocol.lane_done(saves[0], lane)
    assert protocol.blockers() == []
    protocol.stream_ready = False
    assert protocol.blockers() == ["H6"]


def test_unrelated_commands_overlap():
    protocol = TileProtocol()
    protocol.accept(SAVE, 1, 1, 0x1000)
    protocol.accept(RELOAD, 2, 2, 0x2000)
    assert protocol.start() is not None
    assert protocol.start() is not None


def test_queue_depth_and_order():
    protocol = TileProtocol()
    for i in range(8):
        assert protocol.accept(SAVE, i, 0, 0x100 * i) is not None
    assert protocol.accept(SAVE, 9, 0, 0x900) is None
    protocol.events(issue=0)
    assert protocol.start() is None


def test_slot_range_command():
    protocol = TileProtocol(slots=32)
    protocol.accept(RELOAD, 40, 0, 0x100)
    command = protocol.start()
    assert command.error and not command.started
    assert protocol.done == [(RELOAD, 40, True)]
    assert "slot_range" in protocol.errors


def test_counter_errors():
    protocol = TileProtocol(slots=32)
    protocol.events(retire=3)
    assert protocol.errors == {"retire_zero"} and protocol.counts[3] == 0
    protocol.counts[4] = 4095
    protocol.events(issue=4)
    assert "issue_max" in protocol.errors and protocol.counts[4] == 4095
    protocol.events(issue=33, retire=40)
    assert "slot_range" in protocol.errors
    protocol.events(issue=6, retire=6)
    assert protocol.counts[6] == 0
    protocol.accept(SAVE, 6, 0, 0x100)
    protocol.events(issue=6)
    assert "issue_held" in protocol.errors and protocol.counts[6] == 1
    assert protocol.error_word() == 0b100111


def test_reload_holds_slot_until_release():
    protocol = TileProtocol()
    protocol.accept(RELOAD, 3, 0, 0x100)
    reload = protocol.start()
    finish_reload(protocol, reload)
    protocol.events(issue=3)
    assert "issue_held" not in protocol.errors
    protocol.accept(SAVE, 3, 0, 0x100)
    save = protocol.start()
    assert save is None
    protocol.events(retire=3)
    save = protocol.start()
    finish_save(protocol, save, error=True)
    assert protocol.done[-1] == (SAVE, 3, True)
    assert "axi_write" in protocol.errors


def test_reload_passes_save_held_by_h6():
    protocol = TileProtocol()
    saves = []
    for i in range(3):
        protocol.accept(SAVE, i, i, 0x1000 * (i + 1))
    saves.append(protocol.start())
    saves.append(protocol.start())
    reload = protocol.accept(RELOAD, 9, 9, 0x9000)
    assert protocol.blockers(SAVE) == ["H6"]
    assert protocol.blockers(RELOAD) == []
    assert protocol.start() is reload
    assert protocol.blockers(SAVE) == ["H6"]


def test_reload_stays_behind_save_waiting_for_drain():
    protocol = TileProtocol()
    protocol.events(issue=5)
    protocol.accept(SAVE, 5, 0, 0x100)
    protocol.accept(RELOAD, 30, 2, 0x300)
    assert protocol.blockers(RELOAD) == ["order"]
    assert protocol.start() is None
    protocol.events(retire=5)
    assert protocol.start().op == SAVE
    assert protocol.start().op == RELOAD


def test_reload_stays_behind_held_save_it_meets():
    for slot, entry, address in ((1, 9, 0x9000), (9, 1, 0x9000), (9, 9, 0x2000)):
        protocol = TileProtocol()
        for i in range(2):
            protocol.accept(SAVE, i + 4, i + 4, 0x100 * (i + 4))
        protocol.start()
        protocol.start()
        protocol.accept(SAVE, 1, 1, 0x2000)
        protocol.accept(RELOAD, slot, entry, address)
        assert protocol.blockers(SAVE) == ["H6"]
        assert protocol.blockers(RELOAD) == ["order"]
        assert protocol.start() is None


def test_save_waits_for_four_saves_in_stream():
    protocol = TileProtocol()
    saves = []
    for i in range(5):
        protocol.accept(SAVE, i, i, 0x1000 * (i + 1))
    for i in range(4):
        saves.append(protocol.start())
        for lane in range(4):
            protocol.lane_done(saves[-1], lane)
    assert protocol.blockers() == ["H6"]
    protocol.writes_done(saves[0])
    assert protocol.blockers() == []
