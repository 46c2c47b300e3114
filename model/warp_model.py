# ------------------------------------------------------------------
# warp_model.py
# Bit-exact reference model of the warp engine
# ------------------------------------------------------------------

from dataclasses import dataclass, field

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

WINDOW = 32
W_FLOOR = 1 << 18

K = [65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192]

GAUSS = {
    1: [255],
    2: [204, 204],
    3: [155, 255, 155],
    4: [124, 235, 235, 124],
    5: [105, 204, 255, 204, 105],
    6: [92, 177, 245, 245, 177, 92],
    7: [83, 155, 225, 255, 225, 155, 83],
    8: [76, 138, 204, 249, 249, 204, 138, 76],
}

NORM = {1: 65793, 2: 41121, 3: 29694, 4: 23367, 5: 19218, 6: 16320, 7: 14206, 8: 12577}

CANVAS_BASE_LO = 0x010
CANVAS_BASE_HI = 0x014
CANVAS_STRIDE = 0x018
VIEW_BASE = [0x100, 0x180, 0x200, 0x280]

VIEW_CTRL = 0x00
OUT_ORIGIN = 0x04
OUT_SIZE = 0x08
SRC_BASE_LO = 0x0C
SRC_BASE_HI = 0x10
SRC_STRIDE = 0x14
SRC_SIZE = 0x18
W_MIN = 0x1C
BACKGROUND = 0x20
H_OFFSETS = {
    "h00": 0x24, "h01": 0x28, "h02": 0x2C,
    "h10": 0x30, "h11": 0x34, "h12": 0x38,
    "h20": 0x3C, "h21": 0x40, "h22": 0x44,
}


# ------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------

def sat(a, n):
    top = (1 << (n - 1)) - 1
    return max(-top - 1, min(a, top))


def signed32(word):
    word &= 0xFFFFFFFF
    return word - (1 << 32) if word & 0x80000000 else word


def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# 2^22 / (64.5 + i), taken as 2^23 / (129 + 2i) to stay in integers
SEED = [round_half_up(1 << 23, 129 + 2 * i) for i in range(64)]


# ------------------------------------------------------------------
# Views and frame
# ------------------------------------------------------------------

@dataclass
class View:
    enable: int = 0
    tw_log2: int = 3
    th_log2: int = 3
    x0: int = 0
    y0: int = 0
    width: int = 8
    height: int = 8
    src_base: int = 0
    src_stride: int = 0
    src_w: int = 32
    src_h: int = 32
    w_min: int = 0
    background: int = 0
    h00: int = 0
    h01: int = 0
    h02: int = 0
    h10: int = 0
    h11: int = 0
    h12: int = 0
    h20: int = 0
    h21: int = 0
    h22: int = 0

    @property
    def tw(self):
        return 1 << self.tw_log2

    @property
    def th(self):
        return 1 << self.th_log2

    def tiles(self):
        for tile_y in range(self.y0, self.y0 + self.height, self.th):
            for tile_x in range(self.x0, self.x0 + self.width, self.tw):
                yield tile_x, tile_y


@dataclass
class Frame:
    canvas_base: int = 0
    canvas_stride: int = 0
    views: list = field(default_factory=lambda: [View() for _ in range(4)])


def _get(view, name):
    if isinstance(view, dict):
        return view[name]
    return getattr(view, name)


def view_registers(view, index):
    """Register writes (address, data) that program one view descriptor."""
    base = VIEW_BASE[index]
    writes = [
        (base + VIEW_CTRL, (view.enable & 1) | (view.tw_log2 << 4) | (view.th_log2 << 8)),
        (base + OUT_ORIGIN, view.x0 | (view.y0 << 16)),
        (base + OUT_SIZE, view.width | (view.height << 16)),
        (base + SRC_BASE_LO, view.src_base & 0xFFFFFFE0),
        (base + SRC_BASE_HI, (view.src_base >> 32) & 0xFF),
        (base + SRC_STRIDE, view.src_stride & 0xFFFE0),
        (base + SRC_SIZE, view.src_w | (view.src_h << 16)),
        (base + W_MIN, view.w_min & 0xFFFFFFFF),
        (base + BACKGROUND, view.background & 0xFFFFFFFF),
    ]
    for name, offset in H_OFFSETS.items():
        writes.append((base + offset, getattr(view, name) & 0xFFFFFFFF))
    return writes


def frame_registers(frame):
    writes = [
        (CANVAS_BASE_LO, frame.canvas_base & 0xFFFFFFE0),
        (CANVAS_BASE_HI, (frame.canvas_base >> 32) & 0xFF),
        (CANVAS_STRIDE, frame.canvas_stride & 0xFFFE0),
    ]
    for index, view in enumerate(frame.views):
        writes += view_registers(view, index)
    return writes


def decode_registers(writes):
    """Frame seen by the core after the given register writes.

    writes is a dict {address: data} or a sequence of (address, data) pairs
    applied in order, all with full strobes. Reserved bits are dropped.
    """
    items = writes.items() if isinstance(writes, dict) else writes
    regs = {}
    for address, data in items:
        regs[address & 0xFFC] = data & 0xFFFFFFFF

    def reg(address):
        return regs.get(address, 0)

    frame = Frame()
    frame.canvas_base = (reg(CANVAS_BASE_LO) & 0xFFFFFFE0) | ((reg(CANVAS_BASE_HI) & 0xFF) << 32)
    frame.canvas_stride = reg(CANVAS_STRIDE) & 0xFFFE0

    for index, base in enumerate(VIEW_BASE):
        ctrl = reg(base + VIEW_CTRL)
        origin = reg(base + OUT_ORIGIN)
        size = reg(base + OUT_SIZE)
        src_size = reg(base + SRC_SIZE)
        view = View(
            enable=ctrl & 1,
            tw_log2=(ctrl >> 4) & 7,
            th_log2=(ctrl >> 8) & 7,
            x0=origin & 0xFFF,
            y0=(origin >> 16) & 0xFFF,
            width=size & 0x1FFF,
            height=(size >> 16) & 0x1FFF,
            src_base=(reg(base + SRC_BASE_LO) & 0xFFFFFFE0) | ((reg(base + SRC_BASE_HI) & 0xFF) << 32),
            src_stride=reg(base + SRC_STRIDE) & 0xFFFE0,
            src_w=src_size & 0x1FFF,
            src_h=(src_size >> 16) & 0x1FFF,
            w_min=signed32(reg(base + W_MIN)),
            background=reg(base + BACKGROUND),
        )
        for name, offset in H_OFFSETS.items():
            setattr(view, name, signed32(reg(base + offset)))
        frame.views[index] = view
    return frame


# ------------------------------------------------------------------
# Homogeneous coordinates and reciprocal
# ------------------------------------------------------------------

def homogeneous(view, x, y):
    g = lambda name: _get(view, name)
    big_u = g("h00") * x + g("h01") * y + g("h02")
    big_v = g("h10") * x + g("h11") * y + g("h12")
    big_w = g("h20") * x + g("h21") * y + g("h22")
    return big_u, big_v, big_w


def is_visible(view, x, y):
    big_w = _get(view, "h20") * x + _get(view, "h21") * y + _get(view, "h22")
    return big_w > _get(view, "w_min") and big_w >= W_FLOOR


def newton_step(m, r):
    product = m * r
    assert product < (1 << 32)
    error = ((1 << 32) - product) >> 16
    assert 0 <= error < (1 << 16)
    return min((r * error) >> 15, 65535)


def reciprocal(big_w):
    """Return (p, m, R0, R1, R2) for a visible W."""
    p = big_w.bit_length() - 1
    assert 18 <= p <= 46
    m = big_w >> (p - 15)
    r0 = SEED[(m >> 9) & 63]
    r1 = newton_step(m, r0)
    r2 = newton_step(m, r1)
    return p, m, r0, r1, r2


# ------------------------------------------------------------------
# Footprint of one pixel
# ------------------------------------------------------------------

FOOTPRINT_KEYS = ("visible", "U", "V", "W", "u", "v", "p", "R2",
                  "a_u", "a_v", "b_u", "b_v", "N",
                  "step_u", "step_v", "p0_u", "p0_v")


def probe_count(lmaj, lmin):
    for n in range(1, 8):
        if lmaj <= n * n * lmin:
            return n
    return 8


def footprint(view, x, y):
    """Footprint of canvas pixel (x, y). Fields are 0 for an invisible pixel."""
    g = lambda name: _get(view, name)
    big_u, big_v, big_w = homogeneous(view, x, y)
    result = dict.fromkeys(FOOTPRINT_KEYS, 0)
    result.update(U=big_u, V=big_v, W=big_w, visible=False)
    if not (big_w > g("w_min") and big_w >= W_FLOOR):
        return result

    p, _, _, _, r2 = reciprocal(big_w)
    shift = p - 6
    u = sat((big_u * r2) >> shift, 24)
    v = sat((big_v * r2) >> shift, 24)

    a_u = sat(((g("h00") - ((u * g("h20")) >> 22)) * r2) >> shift, 16)
    a_v = sat(((g("h10") - ((v * g("h20")) >> 22)) * r2) >> shift, 16)
    b_u = sat(((g("h01") - ((u * g("h21")) >> 22)) * r2) >> shift, 16)
    b_v = sat(((g("h11") - ((v * g("h21")) >> 22)) * r2) >> shift, 16)

    length_a = a_u * a_u + a_v * a_v
    length_b = b_u * b_u + b_v * b_v
    if length_a >= length_b:
        major_u, major_v, lmaj, lmin = a_u, a_v, length_a, length_b
    else:
        major_u, major_v, lmaj, lmin = b_u, b_v, length_b, length_a
    n = probe_count(lmaj, lmin)

    step_u = (major_u * K[n - 1]) >> 16
    step_v = (major_v * K[n - 1]) >> 16
    p0_u = u - (((n - 1) * step_u) >> 1)
    p0_v = v - (((n - 1) * step_v) >> 1)

    result.update(visible=True, u=u, v=v, p=p, R2=r2,
                  a_u=a_u, a_v=a_v, b_u=b_u, b_v=b_v, N=n,
                  step_u=step_u, step_v=step_v, p0_u=p0_u, p0_v=p0_v)
    return result


def probes(fp):
    """Probe positions (pu, pv) of a visible footprint, in order."""
    return [(fp["p0_u"] + k * fp["step_u"], fp["p0_v"] + k * fp["step_v"])
            for k in range(fp["N"])]


# ------------------------------------------------------------------
# Window placement
# ------------------------------------------------------------------

def _last_visible(view, start, end):
    (xs, ys), (xe, ye) = start, end
    dx = (xe > xs) - (xe < xs)
    dy = (ye > ys) - (ye < ys)
    x, y = xs, ys
    while (x, y) != (xe, ye) and is_visible(view, x + dx, y + dy):
        x, y = x + dx, y + dy
    return x, y


def window_points(view, tile_x0, tile_y0):
    """Canvas pixels whose footprints place the tile's window."""
    x1 = tile_x0 + (1 << _get(view, "tw_log2")) - 1
    y1 = tile_y0 + (1 << _get(view, "th_log2")) - 1
    top_left, top_right = (tile_x0, tile_y0), (x1, tile_y0)
    bottom_left, bottom_right = (tile_x0, y1), (x1, y1)
    corners = [top_left, top_right, bottom_left, bottom_right]
    seen = {corner: is_visible(view, *corner) for corner in corners}

    points = [corner for corner in corners if seen[corner]]
    edges = [(top_left, top_right), (bottom_left, bottom_right),
             (top_left, bottom_left), (top_right, bottom_right)]
    for first, second in edges:
        if seen[first] == seen[second]:
            continue
        start, end = (first, second) if seen[first] else (second, first)
        points.append(_last_visible(view, start, end))
    return points


def _place(low, high, size):
    span = high - low
    origin = low - (WINDOW - 1 - span) // 2
    origin -= origin % 2
    return max(0, min(origin, size - WINDOW))


def window_detail(view, tile_x0, tile_y0):
    """Window points, their footprint bounds and the origin, or None."""
    points = window_points(view, tile_x0, tile_y0)
    if not points:
        return None
    bounds = []
    for x, y in points:
        fp = footprint(view, x, y)
        last_u = fp["p0_u"] + (fp["N"] - 1) * fp["step_u"]
        last_v = fp["p0_v"] + (fp["N"] - 1) * fp["step_v"]
        bounds.append((min(fp["p0_u"], last_u) >> 8, (max(fp["p0_u"], last_u) >> 8) + 1,
                       min(fp["p0_v"], last_v) >> 8, (max(fp["p0_v"], last_v) >> 8) + 1))
    umin = min(b[0] for b in bounds)
    umax = max(b[1] for b in bounds)
    vmin = min(b[2] for b in bounds)
    vmax = max(b[3] for b in bounds)
    u0 = _place(umin, umax, _get(view, "src_w"))
    v0 = _place(vmin, vmax, _get(view, "src_h"))
    return {"points": points, "umin": umin, "umax": umax,
            "vmin": vmin, "vmax": vmax, "origin": (u0, v0)}


def window(view, tile_x0, tile_y0):
    """Window origin (u0, v0) of the tile, or None when it has no visible corner."""
    detail = window_detail(view, tile_x0, tile_y0)
    return None if detail is None else detail["origin"]


# ------------------------------------------------------------------
# Probes and filter
# ------------------------------------------------------------------

def probe_texels(pu, pv, src_w, src_h, u0, v0):
    """Clamped columns, rows and fractions of one probe, and its clamp flag."""
    c0 = pu >> 8
    r0 = pv >> 8
    columns = [max(0, min(c, src_w - 1)) for c in (c0, c0 + 1)]
    rows = [max(0, min(r, src_h - 1)) for r in (r0, r0 + 1)]
    window_columns = [max(u0, min(c, u0 + WINDOW - 1)) for c in columns]
    window_rows = [max(v0, min(r, v0 + WINDOW - 1)) for r in rows]
    clamped = window_columns != columns or window_rows != rows
    return window_columns, window_rows, pu & 255, pv & 255, clamped


def bilinear(t00, t10, t01, t11, fu, fv):
    """Q8.8 blend of each channel of four RGBA8 texels."""
    blended = []
    for shift in (0, 8, 16, 24):
        c00 = (t00 >> shift) & 255
        c10 = (t10 >> shift) & 255
        c01 = (t01 >> shift) & 255
        c11 = (t11 >> shift) & 255
        top = c00 * (256 - fu) + c10 * fu
        bottom = c01 * (256 - fu) + c11 * fu
        blended.append((top * (256 - fv) + bottom * fv) >> 8)
    return blended


def probe(texel, pu, pv, src_w, src_h, u0, v0):
    """One probe: returns (four Q8.8 channel values, clamped)."""
    (c0, c1), (r0, r1), fu, fv, clamped = probe_texels(pu, pv, src_w, src_h, u0, v0)
    values = bilinear(texel(c0, r0), texel(c1, r0), texel(c0, r1), texel(c1, r1), fu, fv)
    return values, clamped


def normalize(accumulators, n):
    word = 0
    for index, acc in enumerate(accumulators):
        assert acc < (1 << 27)
        word |= min(255, (acc * NORM[n] + (1 << 31)) >> 32) << (8 * index)
    return word


def shade(view, fp, texel, origin):
    """RGBA8 word of a pixel and its count of clamped probes."""
    if not fp["visible"]:
        return _get(view, "background") & 0xFFFFFFFF, 0
    n = fp["N"]
    u0, v0 = origin
    accumulators = [0, 0, 0, 0]
    clamps = 0
    for k, (pu, pv) in enumerate(probes(fp)):
        values, clamped = probe(texel, pu, pv, _get(view, "src_w"), _get(view, "src_h"), u0, v0)
        clamps += clamped
        for channel in range(4):
            accumulators[channel] += GAUSS[n][k] * values[channel]
    return normalize(accumulators, n), clamps


def pixel(view, x, y, texel, origin):
    return shade(view, footprint(view, x, y), texel, origin)


# ------------------------------------------------------------------
# Frame rendering
# ------------------------------------------------------------------

@dataclass
class Tile:
    view: int
    x0: int
    y0: int
    origin: tuple
    pixels: int = 0
    probes: int = 0
    clamps: int = 0


@dataclass
class Result:
    canvas: dict = field(default_factory=dict)
    clamp_count: int = 0
    pixel_count: int = 0
    tiles: list = field(default_factory=list)


def source_reader(view, memory):
    base, stride = view.src_base, view.src_stride
    return lambda u, v: memory[base + v * stride + 4 * u]


def render(frame, memory):
    """Render a frame. memory maps byte address to RGBA8 word."""
    result = Result()
    for index, view in enumerate(frame.views):
        if not view.enable:
            continue
        texel = source_reader(view, memory)
        for tile_x0, tile_y0 in view.tiles():
            origin = window(view, tile_x0, tile_y0)
            tile = Tile(index, tile_x0, tile_y0, origin)
            for y in range(tile_y0, tile_y0 + view.th):
                for x in range(tile_x0, tile_x0 + view.tw):
                    fp = footprint(view, x, y)
                    if fp["visible"]:
                        assert origin is not None
                        tile.probes += fp["N"]
                    word, clamps = shade(view, fp, texel, origin)
                    tile.clamps += clamps
                    tile.pixels += 1
                    result.canvas[frame.canvas_base + y * frame.canvas_stride + 4 * x] = word
            result.tiles.append(tile)
            result.clamp_count += tile.clamps
            result.pixel_count += tile.pixels
    return result
