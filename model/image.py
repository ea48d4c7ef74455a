"""Cluster scenes and defocus blur for the generated cases."""

import numpy as np

CELL = 4
PRESENT = 205
BACKGROUND = 600
TEXTURE = 63
AMPLITUDE_MIN = 9000
AMPLITUDE_SPAN = 32000
NOISE = 15
MAX_LEVEL = 12
PIXEL_MAX = 65535

SPOT = [(-1, -1, 1), (-1, 0, 2), (-1, 1, 1),
        (0, -1, 2), (0, 0, 4), (0, 1, 2),
        (1, -1, 1), (1, 0, 2), (1, 1, 1)]


def mix64(x):
    with np.errstate(over="ignore"):
        x = x ^ (x >> np.uint64(30))
        x = x * np.uint64(0xBF58476D1CE4E5B9)
        x = x ^ (x >> np.uint64(27))
        x = x * np.uint64(0x94D049BB133111EB)
        return x ^ (x >> np.uint64(31))


def hash3(seed, a, b):
    """Counter-based hash, the same on every platform and numpy version."""
    a = np.asarray(a, dtype=np.int64).astype(np.uint64)
    b = np.asarray(b, dtype=np.int64).astype(np.uint64)
    with np.errstate(over="ignore"):
        key = mix64(np.uint64(seed) * np.uint64(0x9E3779B97F4A7C15) + a)
        return mix64(key ^ (b * np.uint64(0xD6E8FEB86659FD93)))


class Scene:
    """Sharp cluster image of one flow-cell surface, rows first to last - 1."""

    def __init__(self, seed, width, first, last, dark_rows=()):
        self.seed = seed
        self.width = width
        self.first = first - MAX_LEVEL - 2
        self.last = last + MAX_LEVEL + 2
        height = self.last - self.first

        rows = np.arange(self.first, self.last)[:, None]
        columns = np.arange(width)[None, :]
        texture = hash3(seed, rows, columns) & np.uint64(TEXTURE)
        image = BACKGROUND + texture.astype(np.int64)

        # cluster grid, one candidate spot per cell
        cell_rows = np.arange(self.first // CELL - 1, self.last // CELL + 2)
        cell_columns = np.arange(width // CELL)
        grid_row, grid_column = np.meshgrid(cell_rows, cell_columns, indexing="ij")
        key = hash3(seed + 1, grid_row, grid_column)
        present = (key & np.uint64(255)) < PRESENT
        centre_row = grid_row * CELL + ((key >> np.uint64(8)) & np.uint64(3)).astype(np.int64)
        centre_column = grid_column * CELL + ((key >> np.uint64(10)) & np.uint64(3)).astype(np.int64)
        amplitude = AMPLITUDE_MIN + ((key >> np.uint64(16)) % np.uint64(AMPLITUDE_SPAN)).astype(np.int64)

        centre_row = centre_row[present]
        centre_column = centre_column[present]
        amplitude = amplitude[present]
        spots = np.zeros((height, width), np.int64)
        for dy, dx, weight in SPOT:
            y = centre_row + dy - self.first
            x = centre_column + dx
            inside = (y >= 0) & (y < height) & (x >= 0) & (x < width)
            np.add.at(spots, (y[inside], x[inside]), (amplitude[inside] * weight) >> 2)

        # dark rows keep only the background
        for row in dark_rows:
            if self.first <= row < self.last:
                spots[row - self.first] = 0
        self.image = np.minimum(image + spots, PIXEL_MAX)
        self.cache = {}

    def row(self, row):
        return self.image[row - self.first]

    def blurred(self, row, level):
        """Row blurred by a binomial kernel of order 2*level in both directions."""
        key = (row, level)
        if key in self.cache:
            return self.cache[key]
        if level == 0:
            result = self.row(row).copy()
        else:
            weights = binomial(level)
            shift = 2 * level
            half = 1 << (shift - 1)
            vertical = sum(int(w) * self.row(row - level + k) for k, w in enumerate(weights))
            vertical = (vertical + half) >> shift
            padded = np.pad(vertical, level, mode="edge")
            horizontal = sum(int(w) * padded[k:k + self.width] for k, w in enumerate(weights))
            result = (horizontal + half) >> shift
        self.cache[key] = result
        return result


def binomial(level):
    weights = [1]
    for _ in range(2 * level):
        weights = [a + b for a, b in zip([0] + weights, weights + [0])]
    return weights


def blur_level(defocus, plane_step, gain):
    """Blur in 1/256 kernel orders, growing with the square of the defocus."""
    level = gain * defocus * defocus // (plane_step * plane_step)
    return min(level, MAX_LEVEL * 256 - 1)


def plane_row(scene, row, level256, noise_seed, plane):
    level = level256 >> 8
    fraction = level256 & 255
    sharp = scene.blurred(row, level)
    soft = scene.blurred(row, level + 1)
    image = (sharp * (256 - fraction) + soft * fraction + 128) >> 8
    noise = hash3(noise_seed, row * 4 + plane, np.arange(scene.width)) & np.uint64(NOISE)
    image = image + noise.astype(np.int64) - NOISE // 2
    return np.clip(image, 0, PIXEL_MAX)
