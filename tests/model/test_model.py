"""Hand-computed checks of the reference model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import wrp_model as model  # noqa: E402


def test_bilinear_rounds_half_up():
    # top = bottom = 1023 * 32 = 32736, v = 32736 * 64 = 2095104, which is 511.5 after the shift
    assert model.bilinear_channel(1023, 0, 0, 1023, 32, 32) == 512
    # v = 64 * 32 = 2048 is exactly one half
    assert model.bilinear_channel(1, 0, 0, 0, 0, 32) == 1
    assert model.bilinear_channel(1, 0, 0, 0, 0, 33) == 0


def test_bilinear_keeps_channels_apart():
    corners = [model.pack(100, 0, 1023), model.pack(200, 0, 1023),
               model.pack(300, 0, 1023), model.pack(400, 0, 1023)]
    # red: top = 100 * 48 + 200 * 16 = 8000, bottom = 20800, v = 921600 = 225 * 4096
    assert model.bilinear(corners, 16, 32) == model.pack(225, 0, 1023)


def test_falloff_interpolates_down_with_floor():
    table = [256] * 3 + [200, 100] + [0] * 59
    # q = 1664: seg = 3, frac = 832 & 255 = 64, step = (-100 * 64 + 128) >>> 8 = floor(-24.5) = -25
    assert model.falloff_weight(1664, 9, table) == 175
    # a shift below 8 is taken as 8: seg = 6, frac = 128, both entries 0
    assert model.falloff_weight(1664, 3, table) == model.falloff_weight(1664, 8, table) == 0


def test_falloff_holds_last_entry():
    table = list(range(64))
    assert model.falloff_weight(63 << 9, 9, table) == 63
    assert model.falloff_weight((62 << 9) + 511, 9, table) == 62 + ((255 + 128) >> 8)


def test_blend_rounds_negative_half_up():
    weights = model.pupil_weights(128, 0)
    assert weights == (32768, 32768, 0, 0)
    # (-3 + -2) / 2 = -2.5 rounds to -2
    assert model.blend((-3, -2, 7, 7), weights) == -2
    # -0.5 rounds to 0
    assert model.blend((-1, 0, 7, 7), weights) == 0


def test_clamp_uses_clamped_neighbour():
    # column 1 is held to 0 + 128, so column 2 is held to 128 - 128, not to 300 - 128
    row, changed = model.clamp_row([0, 300, 0], 2)
    assert row == [0, 128, 0]
    assert changed


def test_clamp_range_before_step():
    row, changed = model.clamp_row([400, 300, 100], 2)
    assert row == [256, 256, 128]
    assert changed


def test_clamp_flag_only_on_used_columns():
    assert model.clamp_row([-256, -128, 0, 128, 256], 4) == ([-256, -128, 0, 128, 256], False)
    row, changed = model.clamp_row([0, 0, 500], 1)
    assert row == [0, 0, 128]
    assert not changed


def test_interpolate_one_pixel():
    # 16 (one pixel in 12.4) everywhere is 64 in 1/64 pixel
    assert model.interpolate(16, 16, 16, 16, 17, 9) == 64
    # halfway along x between 0 and 32: d = 16 * 32 * 32 = 16384, d64 = 64
    assert model.interpolate(0, 32, 0, 32, 16, 0) == 64


def test_periphery_halves_and_clamps():
    assert model.periph_sample(10, 0, 0, -1) == model.Sample(5, 0, 0, 0)
    assert model.periph_sample(11, 3, 0, 0) == model.Sample(5, 1, 32, 32)


def test_texel_address():
    # tile (1, 2) of a 10-tile-wide image, row 3 and column 5 inside it
    assert model.texel_address(0x2000_0000, 10, 13, 19) == 0x2000_0000 + 256 * 21 + 32 * 3 + 4 * 5


def test_footprint_banks():
    assert model.footprint_banks(model.Sample(1, 0, 0, 0)) == {0, 2}
    assert model.footprint_banks(model.Sample(3, 1, 0, 0)) == {0, 1, 2, 3}
    assert model.footprint_banks(model.Sample(4, 1, 0, 0)) == {1, 3}
