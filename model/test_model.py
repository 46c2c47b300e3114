# ------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import warp_model as wm

ONE_U = 1 << 16
ONE_W = 1 << 30


def view(**fields):
    base = dict(enable=1, tw_log2=3, th_log2=3, x0=0, y0=0, width=8, height=8,
                src_base=0x1000, src_stride=256, src_w=64, src_h=64,
                h00=ONE_U, h11=ONE_U, h22=ONE_W)
    base.update(fields)
    return wm.View(**base)


# ------------------------------------------------------------------
# Reciprocal
# ------------------------------------------------------------------

def test_seed_table():
    assert wm.SEED[0] == 65028
    assert wm.SEED[32] == 43464
    assert wm.SEED[63] == 32897


def test_newton_steps_at_one():
    # m = 2^15: E = 33022 then 32770, and the second result saturates
    assert wm.newton_step(32768, 65028) == 65532
    assert wm.newton_step(32768, 65532) == 65535
    assert wm.reciprocal(ONE_W) == (30, 32768, 65028, 65532, 65535)


def test_newton_steps_at_one_and_a_half():
    assert wm.newton_step(49152, 43464) == 43689
    assert wm.reciprocal(3 << 29) == (30, 49152, 43464, 43689, 43690)


# ------------------------------------------------------------------
# Footprint
# ------------------------------------------------------------------

def test_pure_scale_gives_one_probe():
    scaled = view(h00=3 * ONE_U // 2, h11=3 * ONE_U // 2, h02=5 * ONE_U, h12=7 * ONE_U,
                  h22=3 << 29)
    fp = wm.footprint(scaled, 10, 20)
    assert fp["visible"] and fp["N"] == 1
    assert (fp["a_u"], fp["a_v"], fp["b_u"], fp["b_v"]) == (255, 0, 0, 255)
    assert (fp["u"], fp["v"]) == (3413, 6314)
    assert (fp["p0_u"], fp["p0_v"]) == (fp["u"], fp["v"])


def test_eight_to_one_gives_eight_probes():
    stretched = view(h00=8 * ONE_U, h11=ONE_U)
    fp = wm.footprint(stretched, 4, 4)
    assert (fp["a_u"], fp["b_v"]) == (2047, 255)
    assert fp["N"] == 8
    assert (fp["step_u"], fp["step_v"]) == (255, 0)
    assert fp["p0_u"] == fp["u"] - ((7 * 255) >> 1)


def test_probe_count_boundary():
    assert wm.probe_count(4 * 100, 100) == 2
    assert wm.probe_count(4 * 100 + 1, 100) == 3
    assert wm.probe_count(100, 100) == 1
    assert wm.probe_count(50 * 100, 100) == 8
    assert wm.probe_count(0, 0) == 1


def test_saturation():
    # W just above the 2^18 floor makes position and Jacobian overflow
    far = view(h00=1 << 30, h02=1 << 30, h11=0, h22=1 << 18)
    fp = wm.footprint(far, 1000, 0)
    assert fp["visible"]
    assert fp["u"] == (1 << 23) - 1
    assert fp["a_u"] == (1 << 15) - 1
    assert wm.sat(-(1 << 40), 16) == -(1 << 15)


def test_visibility_thresholds():
    flat = view(h22=(1 << 18) - 1, w_min=-ONE_W)
    assert not wm.footprint(flat, 0, 0)["visible"]
    flat.h22 = 1 << 18
    assert wm.footprint(flat, 0, 0)["visible"]
    flat.w_min = 1 << 18
    assert not wm.footprint(flat, 0, 0)["visible"]


# ------------------------------------------------------------------
# Window placement
# ------------------------------------------------------------------

def horizon_view():
    # u = 500 + (x + 4) / (y - 4), visible for y - 4 > 2, with U, V and W
    # divided by 4 so that H22 fits
    return view(tw_log2=3, th_log2=4, x0=56, width=8, height=16, src_w=544, src_h=32,
                h00=ONE_U // 4, h01=125 * ONE_U, h02=-499 * ONE_U,
                h10=0, h11=2 * ONE_U, h12=-3 * ONE_U,
                h20=0, h21=ONE_W // 4, h22=-ONE_W, w_min=ONE_W // 2)


def test_horizon_last_visible_pixel():
    horizon = horizon_view()
    assert not wm.is_visible(horizon, 60, 6)
    assert wm.is_visible(horizon, 60, 7)
    detail = wm.window_detail(horizon, 56, 0)
    assert sorted(detail["points"]) == [(56, 7), (56, 15), (63, 7), (63, 15)]

    # X = 67 at W = 3 gives u = 522.33
    assert wm.footprint(horizon, 63, 7)["u"] >> 8 == 522
    assert (detail["umin"], detail["umax"]) == (505, 526)
    assert detail["origin"] == (500, 0)


def test_invisible_tile_has_no_window():
    horizon = horizon_view()
    horizon.h22 = -2 * ONE_W + 1
    horizon.h21 = ONE_W // 16
    assert wm.window_points(horizon, 56, 0) == []
    assert wm.window(horizon, 56, 0) is None


def test_window_clamped_at_image_edges():
    shifted = view(tw_log2=4, th_log2=4, h02=-3 * ONE_U, h12=-3 * ONE_U)
    detail = wm.window_detail(shifted, 0, 0)
    assert detail["umin"] < 0 and detail["vmin"] < 0
    assert detail["origin"] == (0, 0)
    shifted.h02 = shifted.h12 = 50 * ONE_U
    assert wm.window(shifted, 0, 0) == (32, 32)


def test_twenty_six_columns_from_seven_mod_eight():
    # Columns 7 to 32: u0 = 7 - 3 = 4, window 4 to 35
    assert wm._place(7, 32, 64) == 4
    for umin in range(8, 16):
        for span in range(31):
            u0 = wm._place(umin, umin + span, 4096)
            assert u0 % 2 == 0 and u0 <= umin and umin + span <= u0 + 31


# ------------------------------------------------------------------
# Probes, filter and frame
# ------------------------------------------------------------------

def test_probe_clamps():
    # Second clamp counts, the image clamp alone does not
    columns, rows, fu, fv, clamped = wm.probe_texels(-300, 10 << 8 | 77, 64, 64, 0, 0)
    assert columns == [0, 0] and rows == [10, 11] and fv == 77 and not clamped
    columns, rows, _, _, clamped = wm.probe_texels(31 << 8, 0, 64, 64, 0, 0)
    assert columns == [31, 31] and clamped


def test_constant_texture_passes_through():
    for n in range(1, 9):
        for colour in (0, 1, 128, 255):
            acc = [sum(wm.GAUSS[n]) * (colour << 8)] * 4
            assert wm.normalize(acc, n) == colour * 0x01010101


def test_bilinear_midpoint():
    assert wm.bilinear(0, 200, 0, 200, 128, 0) == [100 << 8, 0, 0, 0]
    assert wm.bilinear(0, 0, 255, 255, 0, 64) == [(255 * 256 * 64) >> 8, 0, 0, 0]


def test_narrow_tile_pixel_addresses():
    frame = wm.Frame(canvas_base=0x4000, canvas_stride=64)
    frame.views[1] = view(tw_log2=1, th_log2=1, x0=8, y0=2, width=6, height=4,
                          src_base=0x10000, background=0x12345678, h22=-ONE_W)
    result = wm.render(frame, {})
    expected = {0x4000 + y * 64 + 4 * x for y in range(2, 6) for x in range(8, 14)}
    assert set(result.canvas) == expected
    assert set(result.canvas.values()) == {0x12345678}
    assert result.pixel_count == 24 and len(result.tiles) == 6


def test_register_round_trip():
    frame = wm.Frame(canvas_base=0x07_4000_0020, canvas_stride=0x1FE0)
    frame.views[2] = view(src_base=0x0A_0030_0000, w_min=-5, h01=-7, tw_log2=5, th_log2=4)
    decoded = wm.decode_registers(wm.frame_registers(frame))
    assert decoded.canvas_base == frame.canvas_base
    assert decoded.canvas_stride == frame.canvas_stride
    assert decoded.views[2] == frame.views[2]
    assert decoded.views[0].enable == 0
    assert wm.decode_registers({0x10C: 0xFFFFFFFF}).views[0].src_base == 0xFFFFFFE0
