import functools
import math

from .floats import ordered_sum

# Lateral profile of L0/L1 trigger generation by the ALICE PHOS detector (PhD thesis), section 4.2, equation 4.1.
PITCH_CM = 2.2
CORE_WIDTH = 2.32
TAIL_AMPLITUDE = 1.97
TAIL_LENGTH = 0.385
CORE_RADIUS = 0.5

# Gauss-Legendre rule, 8 x 8 points per crystal
NODES = (-0.9602898564975363, -0.7966664774136267, -0.5255324099163290, -0.1834346424956498,
         0.1834346424956498, 0.5255324099163290, 0.7966664774136267, 0.9602898564975363)
WEIGHTS = (0.1012285362903763, 0.2223810344533745, 0.3137066458778873, 0.3626837833783620,
           0.3626837833783620, 0.3137066458778873, 0.2223810344533745, 0.1012285362903763)


def profile(radius_cm):
    core = math.exp(-radius_cm**4 / CORE_WIDTH)
    if radius_cm < CORE_RADIUS:
        return core
    return max(core, TAIL_AMPLITUDE * math.exp(-(radius_cm**0.6) / TAIL_LENGTH))


@functools.lru_cache(maxsize=None)
def integrated(row, column):
    energies = []
    for crystal in range(25):
        crystal_row, crystal_column = divmod(crystal, 5)
        total = 0.0
        for node_y, weight_y in zip(NODES, WEIGHTS):
            y = crystal_row - 2 + 0.5 * node_y - row
            for node_x, weight_x in zip(NODES, WEIGHTS):
                x = crystal_column - 2 + 0.5 * node_x - column
                total += weight_y * weight_x * profile(PITCH_CM * math.hypot(x, y))
        energies.append(total / 4)
    return tuple(energies)


def canonical(row, column):
    """A grid symmetry that takes the hit point to 0 <= row <= column, and the point it gives."""
    for swap in (False, True):
        for row_sign in (1, -1):
            for column_sign in (1, -1):
                new_row = row_sign * (column if swap else row)
                new_column = column_sign * (row if swap else column)
                if 0 <= new_row <= new_column:
                    return (swap, row_sign, column_sign), (new_row, new_column)
    raise ValueError(f"no canonical image of ({row}, {column})")


def deposit(row, column):
    """Energy of each window crystal for a photon hitting at (row, column) crystals from the seed center.

    The profile is integrated over each crystal. The scale gives a window sum of 1 for a photon at the seed center,
    so a photon near the border of the window loses the energy that falls outside it. Every hit point is integrated
    in one canonical image, so mirrored hit points give exactly mirrored energies.
    """
    (swap, row_sign, column_sign), point = canonical(row, column)
    base = integrated(round(point[0], 9) + 0.0, round(point[1], 9) + 0.0)
    scale = ordered_sum(integrated(0.0, 0.0))
    energies = []
    for crystal in range(25):
        crystal_row, crystal_column = divmod(crystal, 5)
        crystal_row -= 2
        crystal_column -= 2
        new_row = row_sign * (crystal_column if swap else crystal_row)
        new_column = column_sign * (crystal_row if swap else crystal_column)
        energies.append(base[(new_row + 2) * 5 + new_column + 2] / scale)
    return tuple(energies)


def shower(photons):
    """Sum of deposits for photons given as (row, column, share)."""
    energies = [0.0] * 25
    for row, column, share in photons:
        for crystal, energy in enumerate(deposit(row, column)):
            energies[crystal] += share * energy
    return energies
