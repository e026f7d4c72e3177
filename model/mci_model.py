# -----------------------------------------------------------------------------
# mci_model.py    Bit-exact reference model of the interpolator
# -----------------------------------------------------------------------------

"""Reference model of the interpolator's picture function.

Pictures are lists of lines, each a list of 16-bit pixels with luma in bits
7:0 and chroma in bits 15:8. Vector records use the link's 32-bit layout.
"""

OFFSET_X = (-120, 119)
OFFSET_Y = (-32, 31)


# -----------------------------------------------------------------------------
# Integer primitives
# -----------------------------------------------------------------------------

def clamp(value, low, high):
    return min(max(value, low), high)


def med3(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_record(record):
    vx = signed(record, 12)
    vy = signed(record >> 12, 12)
    confidence = (record >> 24) & 0x3F
    block_class = (record >> 30) & 0x3
    return vx, vy, confidence, block_class


def pack_record(vx, vy, confidence, block_class):
    return ((block_class & 3) << 30) | ((confidence & 0x3F) << 24) | \
           ((vy & 0xFFF) << 12) | (vx & 0xFFF)


# -----------------------------------------------------------------------------
# Vector conditioning
# -----------------------------------------------------------------------------

def condition_vectors(records, tiles, rows):
    """3x3 cascaded median of vx and vy with edge replication."""
    columns = 8 * tiles
    fields = [unpack_record(r) for r in records]

    def at(row, column):
        return fields[clamp(row, 0, rows - 1) * columns + clamp(column, 0, columns - 1)]

    result = []
    for row in range(rows):
        for column in range(columns):
            medians = []
            for axis in (0, 1):
                line_medians = []
                for line in (row - 1, row, row + 1):
                    line_medians.append(med3(at(line, column - 1)[axis],
                                             at(line, column)[axis],
                                             at(line, column + 1)[axis]))
                medians.append(med3(*line_medians))
            _, _, confidence, block_class = at(row, column)
            result.append(pack_record(medians[0], medians[1], confidence, block_class))
    return result


# -----------------------------------------------------------------------------
# Offsets and samples
# -----------------------------------------------------------------------------

def offsets(vector, phase):
    """Offsets toward the previous and next frame, eighth pixels, unclamped."""
    previous = -((phase * vector + 2) >> 2)
    return previous, previous + 2 * vector


def split(offset, limits):
    offset = clamp(offset, *limits)
    return offset >> 3, offset & 7


def sample(frame, x, y, dx, dy, width, height):
    """Bilinear sample at pixel (x, y) moved by (dx, dy) eighth pixels."""
    dxi, fx = split(dx, OFFSET_X)
    dyi, fy = split(dy, OFFSET_Y)
    sx = x + dxi
    sy = y + dyi

    l0 = clamp(sx, 0, width - 1)
    l1 = clamp(sx + 1, 0, width - 1)
    parity = x & 1
    odd = dxi & 1
    c0 = clamp(sx - odd, parity, width - 2 + parity)
    c1 = clamp(sx - odd + 2, parity, width - 2 + parity)
    wc = fx + 8 * odd
    t0 = clamp(sy, 0, height - 1)
    t1 = clamp(sy + 1, 0, height - 1)

    def luma(column, line):
        return frame[line][column] & 0xFF

    def chroma(column, line):
        return frame[line][column] >> 8

    hy0 = (8 - fx) * luma(l0, t0) + fx * luma(l1, t0)
    hy1 = (8 - fx) * luma(l0, t1) + fx * luma(l1, t1)
    y_value = ((8 - fy) * hy0 + fy * hy1 + 32) >> 6
    hc0 = (16 - wc) * chroma(c0, t0) + wc * chroma(c1, t0)
    hc1 = (16 - wc) * chroma(c0, t1) + wc * chroma(c1, t1)
    c_value = ((8 - fy) * hc0 + fy * hc1 + 64) >> 7
    return y_value, c_value


def blend(p, n, z_prev, z_next, phase, block_class, weight):
    """Blend, fallback and mix of one component."""
    z = (z_prev + z_next + 1) >> 1
    mean = ((8 - phase) * p + phase * n + 4) >> 3
    if block_class == 1:
        compensated = p
    elif block_class == 2:
        compensated = n
    else:
        compensated = mean
    fallback = med3(med3(p, n, z), mean, z)
    return (weight * compensated + (16 - weight) * fallback + 8) >> 4


def mix_weight(confidence, conf_low, conf_slope, block_class=0, class3_fallback=0):
    if class3_fallback and block_class == 3:
        return 0
    return min(16, max(0, confidence - conf_low) << conf_slope)


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def interpolate(previous, following, records, tiles, rows, phase, conf_low, conf_slope,
                class3_fallback=0):
    """Output beats (64-bit integers) of one frame, in stream order."""
    width = 64 * tiles
    height = 8 * rows
    conditioned = condition_vectors(records, tiles, rows)
    beats = []
    for block, record in enumerate(conditioned):
        bx = 8 * (block % (8 * tiles))
        by = 8 * (block // (8 * tiles))
        vx, vy, confidence, block_class = unpack_record(record)
        dpx, dnx = offsets(vx, phase)
        dpy, dny = offsets(vy, phase)
        weight = mix_weight(confidence, conf_low, conf_slope, block_class, class3_fallback)
        for row in range(8):
            for half in range(2):
                beat = 0
                for lane in range(4):
                    x = bx + 4 * half + lane
                    y = by + row
                    p = sample(previous, x, y, dpx, dpy, width, height)
                    n = sample(following, x, y, dnx, dny, width, height)
                    zp = previous[y][x]
                    zn = following[y][x]
                    out_y = blend(p[0], n[0], zp & 0xFF, zn & 0xFF, phase, block_class, weight)
                    out_c = blend(p[1], n[1], zp >> 8, zn >> 8, phase, block_class, weight)
                    beat |= ((out_c << 8) | out_y) << (16 * lane)
                beats.append(beat)
    return beats


# -----------------------------------------------------------------------------
# Window ring
# -----------------------------------------------------------------------------

def ring_base(tile_row, tiles):
    """First window column of a tile row's word -8."""
    return (16 * (tile_row * (2 * tiles + 1))) % 96


def window_location(word, line, tile_row, tiles):
    """Bank and address of picture word column and line in tile row's window."""
    column = (ring_base(tile_row, tiles) + 8 + word) % 96
    window_line = line - 8 * tile_row + 4
    return column % 6, 16 * window_line + column // 6
