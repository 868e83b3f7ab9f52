"""Bit-exact reference model of the disk registration engine, one frame at a time."""

from dataclasses import dataclass, field
import math

SIZE = 256
WINDOWS = 32
WINDOW_SIZE = 16
PASSES = 6
SCORE_FIRST = 6
SCORE_LAST = 249

STATUS_FITTED = 1 << 0
STATUS_SINGULAR = 1 << 1
STATUS_OUTSIDE = 1 << 2
STATUS_RANGE = 1 << 3
STATUS_NAMES = {
    STATUS_FITTED: "fitted",
    STATUS_SINGULAR: "singular",
    STATUS_OUTSIDE: "outside",
    STATUS_RANGE: "range",
}

# Register addresses
ADDR_RADIUS = 0x10
ADDR_GRAD_SHIFT = 0x11
ADDR_MATRIX0 = 0x12
ADDR_MATRIX1 = 0x13
ADDR_WIN_ENABLE0 = 0x14
ADDR_WIN_ENABLE1 = 0x15
ADDR_WIN_ORIGIN = 0x40


# Integer helpers
def clamp(value, low, high):
    return low if value < low else high if value > high else value


def divide(numerator, denominator):
    """Division truncated toward zero."""
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def normalize_shift(values, bits):
    """Smallest s >= 0 with every value >> s inside the signed range of bits."""
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    shift = 0
    while any(not low <= (value >> shift) <= high for value in values):
        shift += 1
    return shift


# Settings
@dataclass
class Settings:
    outer: int = 5
    inner: int = 3
    grad_shift: int = 4
    matrix: tuple = (0x4000, 0, 0, 0x4000)
    enable: int = 0
    origins: list = field(default_factory=lambda: [(6, 6)] * WINDOWS)

    @classmethod
    def from_writes(cls, writes):
        """Programmed settings after register writes [(address, data), ...] from reset."""
        settings = cls()
        for address, data in writes:
            if address == ADDR_RADIUS:
                settings.outer = data & 7
                settings.inner = (data >> 8) & 7
            elif address == ADDR_GRAD_SHIFT:
                settings.grad_shift = data & 7
            elif address == ADDR_MATRIX0:
                m00, m01 = signed16(data), signed16(data >> 16)
                settings.matrix = (m00, m01) + settings.matrix[2:]
            elif address == ADDR_MATRIX1:
                m10, m11 = signed16(data), signed16(data >> 16)
                settings.matrix = settings.matrix[:2] + (m10, m11)
            elif address == ADDR_WIN_ENABLE0:
                settings.enable = (settings.enable & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
            elif address == ADDR_WIN_ENABLE1:
                settings.enable = (settings.enable & 0xFFFFFFFF) | ((data & 0xFFFFFFFF) << 32)
            elif ADDR_WIN_ORIGIN <= address < ADDR_WIN_ORIGIN + WINDOWS:
                origins = list(settings.origins)
                origins[address - ADDR_WIN_ORIGIN] = (data & 0xFF, (data >> 8) & 0xFF)
                settings.origins = origins
        settings.enable &= (1 << WINDOWS) - 1
        return settings

    def loaded(self):
        """The bank's copy as taken at the load point, clamped into the legal ranges."""
        outer = clamp(self.outer, 3, 6)
        inner = clamp(self.inner, 1, outer - 1)
        origins = [(clamp(ox, 6, 234), clamp(oy, 6, 234)) for ox, oy in self.origins]
        return Settings(outer, inner, self.grad_shift, tuple(self.matrix), self.enable, origins)


# Sobel gradient
def gradient(pixels, grad_shift):
    """G[y][x] from pixels in raster order, zero on the border rows and columns."""
    rows = [pixels[y * SIZE:(y + 1) * SIZE] for y in range(SIZE)]
    grad = [[0] * SIZE for _ in range(SIZE)]
    for y in range(1, SIZE - 1):
        above, here, below = rows[y - 1], rows[y], rows[y + 1]
        out = grad[y]
        for x in range(1, SIZE - 1):
            gx = (above[x + 1] + 2 * here[x + 1] + below[x + 1]
                  - above[x - 1] - 2 * here[x - 1] - below[x - 1])
            gy = (below[x - 1] + 2 * below[x] + below[x + 1]
                  - above[x - 1] - 2 * above[x] - above[x + 1])
            out[x] = min(255, (abs(gx) + abs(gy)) >> grad_shift)
    return grad


# Ring correlator
def chord_half_width(radius, dy):
    return math.isqrt(radius * radius - dy * dy)


def chords(radius):
    return [(dy, chord_half_width(radius, dy)) for dy in range(-radius, radius + 1)]


def disk_pixels(radius):
    return sum(2 * width + 1 for _, width in chords(radius))


def ring_scores(grad, outer, inner):
    """S[y][x] = disk(OUTER) - disk(INNER) for 6 <= x, y <= 249, zero elsewhere."""
    # Row prefix sums make every chord sum two look-ups.
    prefix = []
    for row in grad:
        running = [0]
        for value in row:
            running.append(running[-1] + value)
        prefix.append(running)

    columns = range(SCORE_FIRST, SCORE_LAST + 1)
    scores = [[0] * SIZE for _ in range(SIZE)]
    for y in range(SCORE_FIRST, SCORE_LAST + 1):
        row_scores = [0] * len(columns)
        for radius, sign in ((outer, 1), (inner, -1)):
            for dy, width in chords(radius):
                sums = prefix[y + dy]
                chord = [sums[x + width + 1] - sums[x - width] for x in columns]
                row_scores = [total + sign * part for total, part in zip(row_scores, chord)]
        scores[y][SCORE_FIRST:SCORE_LAST + 1] = row_scores
    return scores


# Tracker
def window_peak(scores, ox, oy):
    """Peak score and its position, the earliest in raster order among equals."""
    peak, peak_x, peak_y = -1, ox, oy
    for y in range(oy, oy + WINDOW_SIZE):
        for x in range(ox, ox + WINDOW_SIZE):
            if scores[y][x] > peak:
                peak, peak_x, peak_y = scores[y][x], x, y
    return peak, peak_x, peak_y


def window_patch(grad, ox, oy):
    return [grad[oy + j][ox:ox + WINDOW_SIZE] for j in range(WINDOW_SIZE)]


def patch_words(patch):
    """The 32 patch store words of one window, word 2j + h for row j and half h."""
    words = []
    for row in patch:
        for half in range(2):
            word = 0
            for byte in range(8):
                word |= row[8 * half + byte] << (8 * byte)
            words.append(word)
    return words


# Refinement lane
def matrix_inverse(matrix):
    """Q2.14 inverse N of M, or None when det M <= 0."""
    m00, m01, m10, m11 = matrix
    det = m00 * m11 - m01 * m10
    if det <= 0:
        return None
    return tuple(clamp(divide(entry << 28, det), -32768, 32767)
                 for entry in (m11, -m01, -m10, m00))


def fit_disk(patch, ox, oy, peak_x, peak_y, r0, matrix, inverse, passes=PASSES):
    """Gauss-Newton fit of a circle to one patch, returns (cx, cy, r, status)."""
    coarse = (64 * peak_x, 64 * peak_y, r0)
    if inverse is None:
        return coarse + (STATUS_SINGULAR,)

    m00, m01, m10, m11 = matrix
    n00, n01, n10, n11 = inverse
    cx, cy, r = coarse
    for _ in range(passes):

        # Accumulate moments
        acc = [0] * 9
        for j in range(WINDOW_SIZE):
            for i in range(WINDOW_SIZE):
                weight = patch[j][i]
                if weight == 0:
                    continue
                dx = 64 * (ox + i) - cx
                dy = 64 * (oy + j) - cy
                u = (m00 * dx + m01 * dy) >> 14
                v = (m10 * dx + m11 * dy) >> 14
                e = (u * u + v * v - r * r) >> 6
                if abs(e) > 4 * r:
                    continue
                acc[0] += weight
                acc[1] += weight * u
                acc[2] += weight * v
                acc[3] += weight * ((u * u) >> 6)
                acc[4] += weight * ((u * v) >> 6)
                acc[5] += weight * ((v * v) >> 6)
                acc[6] += weight * e
                acc[7] += weight * ((u * e) >> 6)
                acc[8] += weight * ((v * e) >> 6)

        # Normal equations
        system = [acc[3], acc[4], (r * acc[1]) >> 6,
                  acc[5], (r * acc[2]) >> 6, ((r * r) >> 6) * acc[0],
                  acc[7], acc[8], (r * acc[6]) >> 6]
        shift = normalize_shift(system, 18)
        s00, s01, s02, s11, s12, s22, g0, g1, g2 = [value >> shift for value in system]

        # Cofactors and determinant
        cofactors = [s11 * s22 - s12 * s12, s02 * s12 - s01 * s22, s01 * s12 - s02 * s11,
                     s00 * s22 - s02 * s02, s01 * s02 - s00 * s12, s00 * s11 - s01 * s01]
        shift = normalize_shift(cofactors, 18)
        c00, c01, c02, c11, c12, c22 = [value >> shift for value in cofactors]
        det = s00 * c00 + s01 * c01 + s02 * c02
        if det <= 0:
            return coarse + (STATUS_SINGULAR,)

        # Step in (u, v, r), back through the inverse matrix
        n0 = c00 * g0 + c01 * g1 + c02 * g2
        n1 = c01 * g0 + c11 * g1 + c12 * g2
        n2 = c02 * g0 + c12 * g1 + c22 * g2
        t0, t1, t2 = [clamp(divide(64 * n, det), -2047, 2047) for n in (n0, n1, n2)]
        cx += clamp((n00 * t0 + n01 * t1) >> 15, -64, 64)
        cy += clamp((n10 * t0 + n11 * t1) >> 15, -64, 64)
        r += clamp(t2 >> 1, -64, 64)

        # Early stops, outside before range
        if not (64 * ox <= cx <= 64 * (ox + 15) and 64 * oy <= cy <= 64 * (oy + 15)):
            return coarse + (STATUS_OUTSIDE,)
        if not 64 <= r <= 512:
            return coarse + (STATUS_RANGE,)

    return cx, cy, r, STATUS_FITTED


# Result records
def pack_record(window, cx, cy, r, score, frame_lsb, status):
    assert 0 <= window < 64 and 0 <= cx < 1 << 14 and 0 <= cy < 1 << 14
    assert 0 <= r < 1 << 10 and 0 <= score < 1 << 15 and status in STATUS_NAMES
    return ((window << 58) | (cx << 44) | (cy << 30) | (r << 20) | (score << 5)
            | ((frame_lsb & 1) << 4) | status)


def unpack_record(record):
    return {
        "window": record >> 58,
        "center_x": (record >> 44) & 0x3FFF,
        "center_y": (record >> 30) & 0x3FFF,
        "radius": (record >> 20) & 0x3FF,
        "score": (record >> 5) & 0x7FFF,
        "frame_lsb": (record >> 4) & 1,
        "status": record & 0xF,
    }


# One frame
def records(pixels, settings, frame_lsb=0):
    """Records of every enabled window, in window order, for one captured frame."""
    assert len(pixels) == SIZE * SIZE
    bank = settings.loaded()
    grad = gradient(pixels, bank.grad_shift)
    scores = ring_scores(grad, bank.outer, bank.inner)
    inverse = matrix_inverse(bank.matrix)
    r0 = 32 * (bank.outer + bank.inner)

    result = []
    for window in range(WINDOWS):
        if not bank.enable >> window & 1:
            continue
        ox, oy = bank.origins[window]
        score, peak_x, peak_y = window_peak(scores, ox, oy)
        patch = window_patch(grad, ox, oy)
        cx, cy, r, status = fit_disk(patch, ox, oy, peak_x, peak_y, r0, bank.matrix, inverse)
        result.append(pack_record(window, cx, cy, r, score, frame_lsb, status))
    return result
