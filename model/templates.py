import math

from . import arithmetic
from .arithmetic import AXES, BINS, CLASSES, CORNER, HYPOTHESES, SEED, SINGLES, Template
from .floats import ordered_sum
from .shower import shower
from .words import pack_template

TARGET_NORM = 2048
NORM_MIN = 1792
NORM_MAX = 2304

# A single-shower template s_j moves its photon 0.10 crystal along axis j, to the positive side. Larger offsets
# push a center hit across the default center fraction (0.68 of the 3x3 sum is reached at about 0.15).
SINGLE_OFFSET = 0.10

# The second photon sits 0.5 to 2.5 crystals from the first along the axis (Euclidean distance).
SEPARATIONS = (0.5, 1.0, 1.5, 2.0, 2.5)

# Seed share aimed at for a center, edge and corner hit, after L0/L1 trigger generation by the ALICE PHOS detector
# (PhD thesis), section 4.2
CLASS_SHARES = (0.80, 0.50, 0.30)

# Hit points tried along the class direction, in crystals. The photon stays 0.05 crystal inside the seed crystal.
HIT_STEPS = tuple(0.05 * step for step in range(10))
HIT_LIMIT = 0.45


class TemplateError(ValueError):
    pass


def unit(axis):
    step_row, step_column = AXES[axis]
    length = math.hypot(step_row, step_column)
    return step_row / length, step_column / length


def hit_direction(position_class, axis):
    """Direction from the seed center toward the edge or corner that a hit of the class lies near."""
    if position_class == CORNER:
        return (1, -1) if axis == 3 else (1, 1)
    return (0, 1) if axis in (0, 2) else (1, 0)


def seed_share(shape):
    energy_3x3 = ordered_sum(shape[row * 5 + column] for row in (1, 2, 3) for column in (1, 2, 3))
    return shape[SEED] / energy_3x3


def pair_share(energy_bin):
    """Energy share of the second photon: 0.45 in bin 0, 0.02 less per bin, 0.27 in bin 9."""
    return 0.45 - 0.02 * energy_bin


def placed(energy_bin, hypothesis, row, column):
    axis = arithmetic.axis_of(hypothesis)
    step_row, step_column = unit(axis)
    if hypothesis < SINGLES:
        return [(row + SINGLE_OFFSET * step_row, column + SINGLE_OFFSET * step_column, 1.0)]
    separation = SEPARATIONS[arithmetic.separation_of(hypothesis)]
    share = pair_share(energy_bin)
    return [
        (row, column, 1.0 - share),
        (row + separation * step_row, column + separation * step_column, share),
    ]


def photons(energy_bin, position_class, hypothesis):
    """Photons of a template as (row, column, share).

    The hit point moves from the seed center toward the class's edge or corner and stops where the seed's share
    of the 3x3 sum comes nearest to the class's share, so that a cluster shaped like the template falls in its class.
    """
    axis = arithmetic.axis_of(hypothesis)
    direction_row, direction_column = hit_direction(position_class, axis)
    best = None
    for step in HIT_STEPS:
        candidate = placed(energy_bin, hypothesis, step * direction_row, step * direction_column)
        row, column, _ = candidate[0]
        if max(abs(row), abs(column)) > HIT_LIMIT + 1e-9:
            continue
        distance = abs(seed_share(shower(candidate)) - CLASS_SHARES[position_class])
        if best is None or distance < best[0] - 1e-9:
            best = (distance, candidate)
    return best[1]


def quantize(shape, target=TARGET_NORM, name="template"):
    scale = math.sqrt(target / ordered_sum(value * value for value in shape))
    weights = tuple(math.floor(value * scale + 0.5) for value in shape)
    for crystal, weight in enumerate(weights):
        if weight > arithmetic.WEIGHT_MAX:
            raise TemplateError(f"{name}: weight {weight} at crystal {crystal} does not fit 6 bits")
    norm = sum(weight * weight for weight in weights)
    if not NORM_MIN <= norm <= NORM_MAX:
        raise TemplateError(f"{name}: norm {norm} outside {NORM_MIN} to {NORM_MAX}")
    g = ((1 << 26) + norm // 2) // norm
    return Template(weights, g)


def name_of(energy_bin, position_class, hypothesis):
    if hypothesis < SINGLES:
        label = f"s{hypothesis}"
    else:
        label = f"t{hypothesis - SINGLES}"
    return f"bin {energy_bin} class {position_class} {label}"


def check_side(shape, axis, name):
    positive = ordered_sum(value for crystal, value in enumerate(shape) if arithmetic.side(crystal, axis) > 0)
    negative = ordered_sum(value for crystal, value in enumerate(shape) if arithmetic.side(crystal, axis) < 0)
    if not positive > negative:
        raise TemplateError(f"{name}: not heavier on the positive side of axis {axis}")


def build(energy_bin, position_class, hypothesis):
    name = name_of(energy_bin, position_class, hypothesis)
    shape = shower(photons(energy_bin, position_class, hypothesis))
    check_side(shape, arithmetic.axis_of(hypothesis), name)
    return quantize(shape, name=name)


def library():
    """Every template, keyed by (bin, class, hypothesis)."""
    return {
        (energy_bin, position_class, hypothesis): build(energy_bin, position_class, hypothesis)
        for energy_bin in range(BINS)
        for position_class in range(CLASSES)
        for hypothesis in range(HYPOTHESES)
    }


def memory_image(templates, lanes, groups=None):
    """Template words keyed by (lane, word) for the (bin, class) groups given, or all of them."""
    if groups is None:
        groups = [(energy_bin, position_class) for energy_bin in range(BINS) for position_class in range(CLASSES)]
    image = {}
    for energy_bin, position_class in groups:
        for slot in range(arithmetic.slot_count(lanes)):
            word = arithmetic.word_address(energy_bin, position_class, slot, lanes)
            for lane in range(lanes):
                hypothesis = arithmetic.hypothesis_at(slot, lane, lanes)
                if hypothesis is None:
                    continue
                image[(lane, word)] = pack_template(templates[(energy_bin, position_class, hypothesis)])
    return image


def report(templates):
    lines = []
    for key in sorted(templates):
        template = templates[key]
        lines.append(f"{name_of(*key)}: N {template.norm} g {template.g}")
    return lines
