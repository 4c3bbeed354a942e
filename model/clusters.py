import math

from .arithmetic import CRYSTALS, ENERGY_MAX, SEED, normalize
from .floats import ordered_sum
from .templates import unit

# Rotations and reflections of the crystal grid, as maps of (row, column)
SYMMETRIES = (
    lambda row, column: (row, column),
    lambda row, column: (row, -column),
    lambda row, column: (-row, column),
    lambda row, column: (-row, -column),
    lambda row, column: (column, row),
    lambda row, column: (column, -row),
    lambda row, column: (-column, row),
    lambda row, column: (-column, -row),
)


def quantized(shape, energy):
    return tuple(min(ENERGY_MAX, max(0, math.floor(energy * value + 0.5))) for value in shape)


def pair_photons(row, column, separation, axis, side, share):
    """First photon at (row, column), the second at the separation along the axis, on the given side (+1 or -1)."""
    step_row, step_column = unit(axis)
    return [
        (row, column, 1.0 - share),
        (row + side * separation * step_row, column + side * separation * step_column, share),
    ]


def images(row, column):
    """Distinct images of a hit point under the symmetries of the grid."""
    seen = []
    for symmetry in SYMMETRIES:
        point = tuple(round(value, 9) + 0.0 for value in symmetry(row, column))
        if point not in seen:
            seen.append(point)
    return seen


def turned_photons(photons):
    return [(-row, -column, share) for row, column, share in photons]


def fits(energies):
    return max(energies) < ENERGY_MAX


def energy_in_bin(shape, energy_bin, config):
    """Scale that puts the shape in the middle of the bin with no crystal at full scale, or None if none does."""
    edges = (0, *config.bin_edges, 2 * config.bin_edges[-1])
    low = edges[energy_bin]
    high = edges[energy_bin + 1]
    ceiling = (ENERGY_MAX - 1) / max(shape)
    window_sum = ordered_sum(shape)
    high = min(high, ceiling * window_sum)
    if high <= low + 4:
        return None
    target_sum = (low + high) / 2
    return target_sum / window_sum


def group_of(energies, config):
    window = normalize(energies, config)
    return window.energy_bin, window.position_class


# ENERGY SCALING

def scaled_to_sum(shape, target):
    """Quantized energies whose sum comes nearest to the target from below, with crystals clipped at full scale."""
    low = 0.0
    high = 1.0
    while sum(quantized(shape, high)) < target:
        if all(energy == ENERGY_MAX for value, energy in zip(shape, quantized(shape, high)) if value > 0):
            return quantized(shape, high)
        high *= 2.0
    for _ in range(60):
        middle = (low + high) / 2
        if sum(quantized(shape, middle)) <= target:
            low = middle
        else:
            high = middle
    return quantized(shape, low)


OUTER = tuple(crystal for crystal in range(CRYSTALS) if max(abs(crystal // 5 - 2), abs(crystal % 5 - 2)) == 2)
RING = tuple(crystal for crystal in range(CRYSTALS) if max(abs(crystal // 5 - 2), abs(crystal % 5 - 2)) == 1)


def with_sum(energies, target):
    """Adds energy to the outer ring, evenly, until the window sums to the target exactly."""
    values = list(energies)
    missing = target - sum(values)
    if missing < 0:
        raise ValueError(f"window already sums to {sum(values)}, above {target}")
    while missing > 0:
        room = [crystal for crystal in OUTER if values[crystal] < ENERGY_MAX]
        if not room:
            raise ValueError(f"outer ring is full, {missing} short of {target}")
        share = max(missing // len(room), 1)
        for crystal in room:
            step = min(share, missing, ENERGY_MAX - values[crystal])
            values[crystal] += step
            missing -= step
            if missing == 0:
                break
    return tuple(values)


# SYMMETRIC WINDOWS

def grid_symmetric(energies):
    """Copies the value of one canonical crystal to all its images, so the window has every symmetry of the grid."""
    values = []
    for crystal in range(CRYSTALS):
        row, column = divmod(crystal, 5)
        low, high = sorted((abs(row - 2), abs(column - 2)))
        values.append(energies[(low + 2) * 5 + high + 2])
    return tuple(values)


# Seed share of the 3x3 sum for synthetic windows of each class
SYNTHETIC_SHARES = (0.75, 0.55, 0.33)


def synthetic_window(energy_bin, position_class, config):
    """A centrally symmetric window of the given bin and class (every axis sees equal sides, so no window is turned).

    The 3x3 ring holds 70% of its energy next to the seed and 30% in the corners. The rest of the bin's energy
    is spread evenly over the outer ring.
    """
    edges = (0, *config.bin_edges)
    low = edges[energy_bin]
    high = edges[energy_bin + 1] if energy_bin + 1 < len(edges) else low + 8192
    total = (low + high) // 2
    share = SYNTHETIC_SHARES[position_class]

    energy_3x3 = min(total, math.floor(4000 / share))
    seed = round(share * energy_3x3)
    ring = energy_3x3 - seed
    values = [0] * CRYSTALS
    values[SEED] = seed
    for crystal in RING:
        row, column = divmod(crystal, 5)
        beside = row == 2 or column == 2
        values[crystal] = math.floor(ring * (0.175 if beside else 0.075))

    outer = (total - sum(values)) // len(OUTER)
    for crystal in OUTER:
        values[crystal] = min(outer, ENERGY_MAX)
    return tuple(values)
