from .arithmetic import CRYSTALS, SEED, Template

NEIGHBORS = (7, 11, 13, 17)


def from_weights(weights):
    """A template with g = round(2^26 / N) from a map of crystal to weight."""
    values = [0] * CRYSTALS
    for crystal, weight in weights.items():
        values[crystal] = weight
    norm = sum(value * value for value in values)
    return Template(tuple(values), ((1 << 26) + norm // 2) // norm)


def window(energies):
    values = [0] * CRYSTALS
    for crystal, energy in energies.items():
        values[crystal] = energy
    return tuple(values)


# NORM CASE
# Rounded weights sum to 2036 and 2058 instead of 2048. Dividing by the stored norm leaves the clean window a single
# residual of 1, where a fixed division by 2048 would leave about 298 and flag it.
NORM_SINGLE = from_weights({SEED: 44, 7: 5, 11: 5, 13: 5, 17: 5})
NORM_PAIR = from_weights({SEED: 44, 13: 6, 17: 6, 7: 5, 11: 5})
NORM_WINDOW = window({SEED: 220, 7: 25, 11: 25, 13: 25, 17: 25})

# MIRROR CASE
# A horizontal pair 2.0 crystals apart (t12), with the second photon on either side of the seed.
MIRROR_PAIR = from_weights({SEED: 34, 14: 30, 13: 4, 7: 2, 11: 2, 17: 2, 9: 2, 19: 2})
MIRROR_HYPOTHESIS = 16
MIRROR_WINDOWS = (window({SEED: 200, 14: 180}), window({SEED: 200, 10: 180}))

# SCALING CASE
# S of 17,284 is below 2^17, so the residual keeps every bit.
SCALING_WINDOW = window({SEED: 128, 7: 15, 11: 15, 13: 15, 17: 15})
