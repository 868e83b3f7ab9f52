"""Known-answer checks of the reference model, for pytest or as a plain script."""

import math
import random
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dre_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
IDENTITY = (0x4000, 0, 0, 0x4000)


def frame_with(points, background=0):
    pixels = [background] * (model.SIZE * model.SIZE)
    for x, y, value in points:
        pixels[y * model.SIZE + x] = value
    return pixels


def constant_grad(value):
    return [[value] * model.SIZE for _ in range(model.SIZE)]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


# Gradient
def test_single_pixel_gradient():
    # A bright pixel P gives |gx| + |gy| = 2P at all eight neighbours and 0 at itself.
    grad = model.gradient(frame_with([(100, 50, 1000)]), 4)
    for y in range(49, 52):
        for x in range(99, 102):
            expected = 0 if (x, y) == (100, 50) else 2000 >> 4
            assert grad[y][x] == expected, (x, y, grad[y][x])
    assert sum(map(sum, grad)) == 8 * 125


def test_gradient_saturation_and_border():
    grad = model.gradient(frame_with([(1, 1, 4095)]), 0)
    assert grad[2][2] == 255 and grad[1][2] == 255 and grad[2][1] == 255
    assert grad[0][0] == grad[0][1] == grad[1][0] == grad[0][2] == grad[2][0] == 0
    assert sum(map(sum, grad)) == 3 * 255


def test_step_edge_gradient():
    pixels = [200 if x >= 100 else 0 for y in range(model.SIZE) for x in range(model.SIZE)]
    grad = model.gradient(pixels, 4)
    assert grad[10][99] == grad[10][100] == (4 * 200) >> 4
    assert grad[10][98] == grad[10][101] == 0
    assert grad[0][99] == grad[255][100] == 0


# Ring score
def test_chord_table():
    table = {1: [1, 0], 2: [2, 1, 0], 3: [3, 2, 2, 0], 4: [4, 3, 3, 2, 0],
             5: [5, 4, 4, 4, 3, 0], 6: [6, 5, 5, 5, 4, 3, 0]}
    pixels = {1: 5, 2: 13, 3: 29, 4: 49, 5: 81, 6: 113}
    for radius, widths in table.items():
        assert [model.chord_half_width(radius, dy) for dy in range(radius + 1)] == widths
        assert model.disk_pixels(radius) == pixels[radius]


def test_uniform_annulus_score():
    scores = model.ring_scores(constant_grad(10), 5, 3)
    assert scores[6][6] == scores[128][128] == scores[249][249] == 10 * (81 - 29)
    assert scores[5][128] == scores[128][250] == 0
    scores = model.ring_scores(constant_grad(255), 6, 1)
    assert scores[100][100] == 255 * (113 - 5) == 27540


def test_scores_match_direct_disk_sums():
    rng = random.Random(3)
    grad = [[rng.randrange(256) for _ in range(model.SIZE)] for _ in range(model.SIZE)]
    for outer, inner in ((6, 5), (3, 1), (5, 3)):
        scores = model.ring_scores(grad, outer, inner)
        centers = [(6, 6), (249, 249), (6, 249), (249, 6)]
        centers += [(rng.randint(6, 249), rng.randint(6, 249)) for _ in range(50)]
        for x, y in centers:
            total = 0
            for dy in range(-6, 7):
                for dx in range(-6, 7):
                    distance2 = dx * dx + dy * dy
                    in_outer = abs(dy) <= outer and abs(dx) <= math.isqrt(outer * outer - dy * dy)
                    in_inner = abs(dy) <= inner and abs(dx) <= math.isqrt(inner * inner - dy * dy)
                    if in_outer and not in_inner:
                        total += grad[y + dy][x + dx]
                    assert in_outer == (distance2 <= outer * outer)
            assert scores[y][x] == total, (outer, inner, x, y)


def test_ring_template_peaks_at_its_center():
    grad = [[0] * model.SIZE for _ in range(model.SIZE)]
    for dy, width in model.chords(5):
        for dx in range(-width, width + 1):
            inner = abs(dy) <= 3 and abs(dx) <= model.chord_half_width(3, abs(dy))
            if not inner:
                grad[100 + dy][120 + dx] = 1
    scores = model.ring_scores(grad, 5, 3)
    assert scores[100][120] == 52
    neighbours = [scores[100 + j][120 + i] for j in range(-3, 4) for i in range(-3, 4)
                  if (i, j) != (0, 0)]
    assert max(neighbours) < 52


# Tracker
def test_peak_keeps_first_of_equals():
    scores = [[0] * model.SIZE for _ in range(model.SIZE)]
    assert model.window_peak(scores, 40, 30) == (0, 40, 30)
    scores[33][50] = 7
    scores[33][51] = 7
    scores[34][41] = 7
    assert model.window_peak(scores, 40, 30) == (7, 50, 33)
    scores[45][55] = 8
    assert model.window_peak(scores, 40, 30) == (8, 55, 45)
    assert model.window_peak(scores, 56, 30) == (0, 56, 30)


def test_patch_words():
    grad = [[(x + 16 * y) & 0xFF for x in range(model.SIZE)] for y in range(model.SIZE)]
    words = model.patch_words(model.window_patch(grad, 0, 0))
    assert words[0] == 0x0706050403020100
    assert words[1] == 0x0F0E0D0C0B0A0908
    assert words[2] == 0x1716151413121110
    assert len(words) == 32


# Settings
def test_register_decoding():
    settings = model.Settings.from_writes([
        (model.ADDR_RADIUS, 0xFFFFF804),
        (model.ADDR_MATRIX0, 0xFFFF4000),
        (model.ADDR_MATRIX1, 0x8000_0001),
        (model.ADDR_WIN_ENABLE0, 0x8000_0001),
        (model.ADDR_WIN_ENABLE1, 0xFFFFFFFF),
        (model.ADDR_WIN_ORIGIN + 3, 0x1234_5678),
    ])
    assert (settings.outer, settings.inner) == (4, 0)
    assert settings.matrix == (16384, -1, 1, -32768)
    assert settings.enable == 0x8000_0001
    assert settings.origins[3] == (0x78, 0x56)
    assert settings.grad_shift == 4 and settings.origins[0] == (6, 6)


def test_load_clamps():
    cases = [((7, 0), (6, 1)), ((2, 6), (3, 2)), ((4, 6), (4, 3)), ((5, 3), (5, 3)),
             ((0, 0), (3, 1))]
    for (outer, inner), expected in cases:
        bank = model.Settings(outer=outer, inner=inner).loaded()
        assert (bank.outer, bank.inner) == expected, (outer, inner)
    raw = model.Settings(origins=[(2, 250), (0, 255), (100, 6), (234, 5)] + [(6, 6)] * 28)
    bank = raw.loaded()
    assert bank.origins[:4] == [(6, 234), (6, 234), (100, 6), (234, 6)]
    assert raw.origins[0] == (2, 250)


# Lane
def test_matrix_inverse():
    assert model.matrix_inverse(IDENTITY) == IDENTITY
    assert model.matrix_inverse((0x2000, 0, 0, 0x4000)) == (32767, 0, 0, 16384)
    assert model.matrix_inverse((0x4000, -32768, 0, 0x4000)) == (16384, 32767, 0, 16384)
    assert model.matrix_inverse((0x4000, 0x2000, 0x8000 - 0x10000, 0x4000)) is not None
    assert model.matrix_inverse((0x4000, 0x4000, 0x4000, 0x4000)) is None
    assert model.matrix_inverse((0, 0x4000, 0x4000, 0)) is None


def test_one_pass_by_hand():
    # Four pixels of 255 around (107.5, 107.5), start at (107, 107) with r = 2 px. The first
    # pass moves to the middle and halves r (normalize by 4 and 2048, det 530,595,840,
    # t = 64, 64, -127), and the second takes r below 1 px.
    patch = [[0] * 16 for _ in range(16)]
    for i, j in ((7, 7), (8, 7), (7, 8), (8, 8)):
        patch[j][i] = 255
    inverse = model.matrix_inverse(IDENTITY)
    first = model.fit_disk(patch, 100, 100, 107, 107, 128, IDENTITY, inverse, passes=1)
    assert first == (6880, 6880, 64, model.STATUS_FITTED)
    full = model.fit_disk(patch, 100, 100, 107, 107, 128, IDENTITY, inverse)
    assert full == (6848, 6848, 128, model.STATUS_RANGE)


def test_fit_of_a_clean_ring():
    patch = [[0] * 16 for _ in range(16)]
    for j in range(16):
        for i in range(16):
            distance = math.hypot(i - 7.5, j - 7.25)
            patch[j][i] = max(0, int(200 - 200 * abs(distance - 4.0)))
    inverse = model.matrix_inverse(IDENTITY)
    cx, cy, r, status = model.fit_disk(patch, 100, 100, 107, 107, 256, IDENTITY, inverse)
    assert status == model.STATUS_FITTED
    assert abs(cx / 64 - 107.5) < 0.1 and abs(cy / 64 - 107.25) < 0.1 and abs(r / 64 - 4) < 0.1


def test_disk_beyond_window_edge_is_outside():
    pixels = [100] * (model.SIZE * model.SIZE)
    for y in range(50, 71):
        for x in range(87, 108):
            if (x - 97.0) ** 2 + (y - 60.3) ** 2 <= 4.2 ** 2:
                pixels[y * model.SIZE + x] = 1600
    settings = model.Settings(outer=4, inner=2, enable=1, origins=[(100, 53)] * 32)
    record = model.unpack_record(model.records(pixels, settings)[0])
    assert record["status"] == model.STATUS_OUTSIDE
    assert (record["center_x"], record["center_y"], record["radius"]) == (6400, 3840, 192)


def test_flat_frame_is_singular():
    settings = model.Settings(enable=0b101, origins=[(6, 6), (50, 60), (234, 234)] + [(6, 6)] * 29)
    result = [model.unpack_record(record) for record in model.records([1000] * 65536, settings, 1)]
    assert [record["window"] for record in result] == [0, 2]
    for record, (ox, oy) in zip(result, [(6, 6), (234, 234)]):
        assert record["status"] == model.STATUS_SINGULAR and record["score"] == 0
        assert (record["center_x"], record["center_y"]) == (64 * ox, 64 * oy)
        assert record["radius"] == 256 and record["frame_lsb"] == 1


# Records
def test_record_packing():
    record = model.pack_record(5, 6432, 12816, 288, 12345, 1, model.STATUS_FITTED)
    assert record == 0x15920C8412060731
    fields = model.unpack_record(record)
    assert fields == {"window": 5, "center_x": 6432, "center_y": 12816, "radius": 288,
                      "score": 12345, "frame_lsb": 1, "status": 1}


def test_committed_cases_match_model():
    for frame, settings_name in (("work0", "work"), ("clip", "clip"), ("lattice", "overlap")):
        pixels = read_hex(os.path.join(CASES, "frames", frame + ".hex"))
        lines = read_hex(os.path.join(CASES, "settings", settings_name + ".hex"))
        assert len(pixels) == 65536 and max(pixels) < 4096 and lines[-1] == 0xFFFFFFFFFF
        writes = [(line >> 32, line & 0xFFFFFFFF) for line in lines[:-1]]
        expected = read_hex(os.path.join(CASES, "records", "%s.%s.hex" % (frame, settings_name)))
        settings = model.Settings.from_writes(writes)
        assert model.records(pixels, settings) + [(1 << 64) - 1] == expected


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
