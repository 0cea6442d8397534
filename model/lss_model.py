"""Bit-exact reference model of the cody-lss datapath."""

import numpy as np

WIDTH = 360
HEIGHT = 232
BINS = 112
CHANNELS = 32
GROUPS = 8
WINDOW_ROWS = 8
CACHE_ROWS = 10

# camera of the feature map
FX = 180.0
FY = 180.0
CX = 180.0
CY = 116.0
BIN_DEPTH = 0.5

LOG2E_Q14 = 23637
EXP_TABLE = np.array([int(np.floor(2.0 ** (f / 256) * 2 ** 14 + 0.5)) for f in range(256)], dtype=np.int64)


def wrap32(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFFFFFFF
    return np.where(value >= 2 ** 31, value - 2 ** 32, value)


def sat16(value):
    return np.clip(value, -32768, 32767)


def signed8(value):
    value = int(value) & 0xFF
    return value - 256 if value >= 128 else value


# registers

def camera_matrix():
    return np.array([[FX, 0.0, CX], [0.0, FY, CY], [0.0, 0.0, 1.0]])


def yaw_matrix(degrees):
    angle = np.radians(degrees)
    return np.array([[np.cos(angle), 0.0, np.sin(angle)],
                     [0.0, 1.0, 0.0],
                     [-np.sin(angle), 0.0, np.cos(angle)]])


# point motion X_prev = rotation @ X_cur + translation, in metres
POSE_SETS = {
    "forward": (np.eye(3), [0.0, 0.0, 1.0]),
    "turn": (yaw_matrix(1.0), [0.0, 0.0, 0.5]),
    "lateral": (np.eye(3), [0.3, 0.0, 0.0]),
    "still": (np.eye(3), [0.0, 0.0, 0.0]),
}


def pose_coefficients(rotation, translation):
    """POSE0..POSE11 for a point moving as X_prev = rotation @ X_cur + translation (metres)."""
    camera = camera_matrix()
    homography = camera @ rotation @ np.linalg.inv(camera)
    offset = camera @ np.asarray(translation, dtype=float)
    coefficients = []
    for k in range(3):
        per_bin = homography[k] * BIN_DEPTH * 2 ** 16
        coefficients += [int(round(per_bin[0])), int(round(per_bin[1])), int(round(per_bin[2])),
                         int(round(offset[k] * 2 ** 16))]
    return coefficients


def register_values(pose, off, groups, prev_base, prev_stride):
    """The 17 words software writes: POSE0..POSE11, WINDOW, GROUP_LO, GROUP_HI, PREV_BASE, PREV_STRIDE."""
    words = [value & 0xFFFFFFFF for value in pose]
    words.append(off & 0xFF)
    for half in (groups[0:4], groups[4:8]):
        words.append(sum((g & 0xFF) << (8 * i) for i, g in enumerate(half)))
    words += [prev_base & 0xFFFFFF00, prev_stride & 0xFFFFFF00]
    return words


def decode_registers(words):
    pose = [int(wrap32(w)) for w in words[0:12]]
    off = signed8(words[12])
    groups = [signed8(words[13 + j // 4] >> (8 * (j % 4))) for j in range(GROUPS)]
    return pose, off, groups


# warp

def warp(pose, x, y, d):
    """Tap origin of samples (x, y, d), broadcast over numpy arrays."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    d = np.asarray(d, dtype=np.int64)
    p = []
    for k in range(3):
        a, b, c, t = pose[4 * k:4 * k + 4]
        s = wrap32(a * x + b * y + c)
        p.append(wrap32(t + (d + 1) * s))

    valid = p[2] >= 32768
    r = (1 << 38) // np.where(valid, p[2], 1 << 38)
    u_fix = (p[0] * r) >> 30
    v_fix = (p[1] * r) >> 30
    return valid, u_fix >> 8, u_fix & 255, v_fix >> 8, v_fix & 255


def taps(pose, off, x, y, d):
    """Column, row, bilinear weight and inside flag of the four taps (last axis, t = 2j + i)."""
    valid, u0, fu, v0, fv = warp(pose, x, y, d)
    i = np.array([0, 1, 0, 1])
    j = np.array([0, 0, 1, 1])
    column = u0[..., None] + i
    row = v0[..., None] + j
    a = np.where(i == 0, 256 - fu[..., None], fu[..., None])
    b = np.where(j == 0, 256 - fv[..., None], fv[..., None])
    weight = (a * b) >> 8

    first = np.asarray(y, dtype=np.int64)[..., None] + off
    inside = (valid[..., None]
              & (column >= 0) & (column < WIDTH)
              & (row >= 0) & (row < HEIGHT)
              & (row >= first) & (row < first + WINDOW_ROWS))
    return column, row, weight, inside


def best_offset(pose, first_row, rows):
    """OFF that puts the most taps of the rows inside the window, nearest zero on a tie."""
    x = np.arange(WIDTH)[:, None]
    d = np.arange(BINS)[None, :]
    counts = {}
    for off in range(-16, 16):
        counts[off] = sum(taps(pose, off, x, y, d)[3].sum() for y in range(first_row, first_row + rows))
    return max(counts, key=lambda off: (counts[off], -abs(off)))


# line cache

def cache_location(u, v):
    """Bank and word of previous-frame pixel (u, v)."""
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    slot = v % CACHE_ROWS
    return 4 * (v & 1) + (u & 3), (slot >> 1) * 90 + (u >> 2)


# correlation, blend and scores

def scores(pose, off, groups, prev_image, x, y, features, logits):
    """16-bit scores (n, 112) of pixels x[n], y[n]; prev_image is (rows, 360, 32) int8,
    rows beyond it read as zero."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    bins = np.arange(BINS, dtype=np.int64)
    column, row, weight, inside = taps(pose, off, x[:, None], y[:, None], bins[None, :])

    stored = inside & (row < prev_image.shape[0])
    g = prev_image[np.where(stored, row, 0), np.where(stored, column, 0)].astype(np.int64)
    g[~stored] = 0

    f = np.asarray(features, dtype=np.int64)[:, None, None, :]
    products = (f * g).reshape(g.shape[:3] + (GROUPS, 4))
    correlation = products.sum(axis=-1)
    tap_value = correlation @ np.asarray(groups, dtype=np.int64)

    acc = np.where(inside, weight * (tap_value >> 10), 0).sum(axis=-1)
    score = sat16((acc >> 8) + np.asarray(logits, dtype=np.int64) * 32)
    outside = (~inside).sum(axis=(1, 2))
    return score, outside


# softmax

def term(t, m):
    shift = m - (t >> 8)
    value = (EXP_TABLE[t & 255] * 256) >> np.minimum(shift, 63)
    return np.where(shift > 23, 0, value)


def shift_right(value, shift):
    return np.where(shift >= 31, 0, value >> np.minimum(shift, 31))


def softmax(score):
    """8-bit probabilities (n, 112) from 16-bit scores, in the order of the online pass."""
    score = np.asarray(score, dtype=np.int64)
    t = (score * LOG2E_Q14 + 8192) >> 14
    ti = t >> 8

    running_max = ti[:, 0:4].max(axis=1)
    running_sum = term(t[:, 0:4], running_max[:, None]).sum(axis=1)
    for n in range(1, BINS // 4):
        word = slice(4 * n, 4 * n + 4)
        new_max = np.maximum(running_max, ti[:, word].max(axis=1))
        running_sum = (shift_right(running_sum, new_max - running_max)
                       + term(t[:, word], new_max[:, None]).sum(axis=1))
        running_max = new_max

    reciprocal = (255 << 38) // running_sum
    probability = (term(t, running_max[:, None]) * reciprocal[:, None] + (1 << 37)) >> 38
    return np.minimum(255, probability).astype(np.uint8)


# frame

def run_pixels(registers, prev_image, features, logits, count):
    """Probabilities (count, 112) and cumulative outside count of the first pixels of a frame."""
    pose, off, groups = decode_registers(registers)
    index = np.arange(count)
    probabilities = np.zeros((count, BINS), dtype=np.uint8)
    outside = np.zeros(count, dtype=np.int64)
    for start in range(0, count, WIDTH):
        part = index[start:start + WIDTH]
        score, outside[part] = scores(pose, off, groups, prev_image, part % WIDTH, part // WIDTH,
                                      features[part], logits[part])
        probabilities[part] = softmax(score)
    return probabilities, np.cumsum(outside)
