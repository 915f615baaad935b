"""Reference model of the Yorkton-ZSR compressed tile format.

A block is a list of 64 samples indexed y*8 + x. A quadrant is a list of four
blocks, a tile a list of four quadrants. A sample holds depth in bits 23:0 and
stencil in bits 31:24. Beats and words are Python integers.
"""

DEPTH_BITS = 24
DEPTH_MASK = (1 << DEPTH_BITS) - 1
MAX_WIDTH = 16
RAW_CODE = 24
WORD_BITS = 128
BEAT_BITS = 256
BEAT_BYTES = 32
BURST_BOUNDARY = 512
PLANE_BITS = 72


def depth_of(sample):
    return sample & DEPTH_MASK


def stencil_of(sample):
    return (sample >> 24) & 0xFF


def make_sample(depth, stencil):
    return ((stencil & 0xFF) << 24) | (depth & DEPTH_MASK)


def to_signed24(value):
    value &= DEPTH_MASK
    return value - (1 << DEPTH_BITS) if value & (1 << 23) else value


# block coding

def plane_of(block):
    anchor = depth_of(block[0])
    slope_x = (depth_of(block[1]) - anchor) & DEPTH_MASK
    slope_y = (depth_of(block[8]) - anchor) & DEPTH_MASK
    return anchor, slope_x, slope_y


def predict(anchor, slope_x, slope_y, x, y):
    return (anchor + x * slope_x + y * slope_y) & DEPTH_MASK


def residuals(block):
    anchor, slope_x, slope_y = plane_of(block)
    return [to_signed24(depth_of(block[8 * y + x]) - predict(anchor, slope_x, slope_y, x, y))
            for y in range(8) for x in range(8)]


def width_class(values):
    """Smallest w in 0..16 that holds every value, or None."""
    for width in range(MAX_WIDTH + 1):
        if width == 0:
            if all(v == 0 for v in values):
                return 0
            continue
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        if all(low <= v <= high for v in values):
            return width
    return None


def prediction_leaves_range(block):
    """True when the plane, with signed slopes, predicts a depth outside 0 to 2^24-1."""
    anchor, slope_x, slope_y = plane_of(block)
    slope_x = to_signed24(slope_x)
    slope_y = to_signed24(slope_y)
    corners = [anchor + x * slope_x + y * slope_y for x in (0, 7) for y in (0, 7)]
    return min(corners) < 0 or max(corners) > DEPTH_MASK


def encode_header(depth_code, stencil_raw, stencil):
    return (depth_code & 0x1F) | (int(stencil_raw) << 5) | ((0 if stencil_raw else stencil & 0xFF) << 8)


def decode_header(header):
    code = header & 0x1F
    stencil_raw = (header >> 5) & 1
    stencil = (header >> 8) & 0xFF
    width = code if code <= MAX_WIDTH else None
    return width, stencil_raw, stencil


def block_header(block):
    width = width_class(residuals(block))
    stencils = [stencil_of(s) for s in block]
    stencil_raw = any(s != stencils[0] for s in stencils)
    return encode_header(RAW_CODE if width is None else width, stencil_raw, stencils[0])


def payload_bits(header):
    width, stencil_raw, _ = decode_header(header)
    field = 24 if width is None else width
    row = 8 * field + (64 if stencil_raw else 0)
    return (0 if width is None else PLANE_BITS) + 8 * row


def block_words(header):
    return (payload_bits(header) + WORD_BITS - 1) // WORD_BITS


def encode_block(block):
    """Returns (header, payload words)."""
    header = block_header(block)
    width, stencil_raw, _ = decode_header(header)
    bits = 0
    position = 0

    def put(value, count):
        nonlocal bits, position
        bits |= (value & ((1 << count) - 1)) << position
        position += count

    if width is None:
        field = 24
        fields = [depth_of(s) for s in block]
    else:
        field = width
        anchor, slope_x, slope_y = plane_of(block)
        put(anchor, 24)
        put(slope_x, 24)
        put(slope_y, 24)
        fields = residuals(block)

    for y in range(8):
        for x in range(8):
            put(fields[8 * y + x], field)
        if stencil_raw:
            for x in range(8):
                put(stencil_of(block[8 * y + x]), 8)

    assert position == payload_bits(header)
    count = block_words(header)
    words = [(bits >> (WORD_BITS * i)) & ((1 << WORD_BITS) - 1) for i in range(count)]
    return header, words


def decode_block(header, words):
    width, stencil_raw, stencil = decode_header(header)
    bits = 0
    for i, word in enumerate(words):
        bits |= word << (WORD_BITS * i)
    position = 0

    def take(count):
        nonlocal position
        value = (bits >> position) & ((1 << count) - 1)
        position += count
        return value

    if width is not None:
        anchor = take(24)
        slope_x = take(24)
        slope_y = take(24)
    field = 24 if width is None else width

    block = [0] * 64
    for y in range(8):
        depths = [take(field) for _ in range(8)]
        stencils = [take(8) for _ in range(8)] if stencil_raw else [stencil] * 8
        for x in range(8):
            if width is None:
                depth = depths[x]
            elif width == 0:
                depth = predict(anchor, slope_x, slope_y, x, y)
            else:
                residual = depths[x]
                if residual & (1 << (width - 1)):
                    residual -= 1 << width
                depth = predict(anchor, slope_x, slope_y, x, y) + residual
            block[8 * y + x] = make_sample(depth, stencils[x])
    return block


# quadrant payload

def send_order(headers):
    return sorted(range(4), key=lambda k: (block_words(headers[k]), k))


def encode_quadrant(quadrant):
    """Returns (four headers in block order, payload words in send order)."""
    coded = [encode_block(block) for block in quadrant]
    headers = [header for header, _ in coded]
    words = []
    for k in send_order(headers):
        words.extend(coded[k][1])
    return headers, words


def quadrant_words(headers):
    return sum(block_words(h) for h in headers)


def lane_beat_count(headers):
    return (quadrant_words(headers) + 1) // 2


def words_to_beats(words):
    beats = []
    for j in range(0, len(words), 2):
        high = words[j + 1] if j + 1 < len(words) else 0
        beats.append(words[j] | (high << WORD_BITS))
    return beats


def beats_to_words(beats, count):
    words = []
    for beat in beats:
        words.append(beat & ((1 << WORD_BITS) - 1))
        words.append(beat >> WORD_BITS)
    return words[:count]


def decode_quadrant(headers, words):
    quadrant = [None] * 4
    position = 0
    for k in send_order(headers):
        count = block_words(headers[k])
        quadrant[k] = decode_block(headers[k], words[position:position + count])
        position += count
    return quadrant


# tile layout

def header_beat(lane_headers):
    beat = 0
    for q in range(4):
        for k in range(4):
            beat |= (lane_headers[q][k] & 0xFFFF) << (16 * (4 * q + k))
    return beat


def split_header_beat(beat):
    return [[(beat >> (16 * (4 * q + k))) & 0xFFFF for k in range(4)] for q in range(4)]


def interleave(lengths):
    """Lane picked at each payload beat, by smooth weighted round robin."""
    total = sum(lengths)
    current = [0] * len(lengths)
    picks = []
    for _ in range(total):
        for q, length in enumerate(lengths):
            current[q] += length
        pick = max(range(len(lengths)), key=lambda q: (current[q], -q))
        current[pick] -= total
        picks.append(pick)
    return picks


def encode_tile(tile):
    """Memory image of a tile: the header beat followed by N payload beats."""
    lane_headers = []
    lane_beats = []
    for quadrant in tile:
        headers, words = encode_quadrant(quadrant)
        lane_headers.append(headers)
        lane_beats.append(words_to_beats(words))
    image = [header_beat(lane_headers)]
    position = [0] * 4
    for q in interleave([len(b) for b in lane_beats]):
        image.append(lane_beats[q][position[q]])
        position[q] += 1
    return image


def image_lane_counts(image):
    return [lane_beat_count(h) for h in split_header_beat(image[0])]


def decode_tile(image):
    lane_headers = split_header_beat(image[0])
    counts = [lane_beat_count(h) for h in lane_headers]
    lane_beats = [[] for _ in range(4)]
    for t, q in enumerate(interleave(counts)):
        lane_beats[q].append(image[1 + t])
    return [decode_quadrant(lane_headers[q], beats_to_words(lane_beats[q], quadrant_words(lane_headers[q])))
            for q in range(4)]


# tile-buffer views

def quadrant_beats(quadrant):
    """The 32 tile-buffer beats of a quadrant, beat b = row b mod 8 of block b div 8."""
    beats = []
    for b in range(32):
        row = quadrant[b // 8][8 * (b % 8):8 * (b % 8) + 8]
        beats.append(sum((s & 0xFFFFFFFF) << (32 * x) for x, s in enumerate(row)))
    return beats


def tile_from_array(array):
    """Quadrant and block lists from a 32x32 array indexed [y][x]."""
    tile = []
    for q in range(4):
        quadrant = []
        for k in range(4):
            x0 = 16 * (q % 2) + 8 * (k % 2)
            y0 = 16 * (q // 2) + 8 * (k // 2)
            quadrant.append([array[y0 + y][x0 + x] for y in range(8) for x in range(8)])
        tile.append(quadrant)
    return tile


def array_from_tile(tile):
    array = [[0] * 32 for _ in range(32)]
    for q in range(4):
        for k in range(4):
            x0 = 16 * (q % 2) + 8 * (k % 2)
            y0 = 16 * (q // 2) + 8 * (k // 2)
            for y in range(8):
                for x in range(8):
                    array[y0 + y][x0 + x] = tile[q][k][8 * y + x]
    return array


# bursts

def split_bursts(address, beats):
    """INCR bursts (address, beat count) for beats from a 32-byte aligned byte address."""
    assert address % BEAT_BYTES == 0
    bursts = []
    while beats > 0:
        room = (BURST_BOUNDARY - address % BURST_BOUNDARY) // BEAT_BYTES
        count = min(room, beats)
        bursts.append((address, count))
        address += count * BEAT_BYTES
        beats -= count
    return bursts


def write_bursts(address, image_beats):
    return split_bursts(address, image_beats)


def read_bursts(address, image_beats):
    """The one-beat header read, then the payload reads."""
    return [(address, 1)] + split_bursts(address + BEAT_BYTES, image_beats - 1)
