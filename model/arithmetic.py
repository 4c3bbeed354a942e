from dataclasses import dataclass, replace

# GEOMETRY
CRYSTALS = 25
SEED = 12
ENERGY_MAX = 4095
AXES = ((0, 1), (1, 0), (1, 1), (1, -1))

# HYPOTHESES
HYPOTHESES = 24
SINGLES = 4
SEPARATIONS = 5
SINGLE = 0
PAIR = 1
TRACKS = (SINGLE, PAIR)

# POSITION CLASSES
CENTER = 0
EDGE = 1
CORNER = 2
CLASSES = 3
BINS = 10

# DATAPATH WIDTHS
WINDOW_MAX = 255
CORRELATION_MAX = 65535
RESIDUAL_BITS = 17
WEIGHT_MAX = 63

# TIE RULES
BASE = "base"
ECO_A = "eco_a"
TIE_RULES = (BASE, ECO_A)


@dataclass(frozen=True)
class Config:
    ratio: int = 0x0200
    bin_edges: tuple = (1024, 2048, 3072, 4096, 6144, 8192, 12288, 16384, 24576)
    frac_center: int = 0xAE
    frac_edge: int = 0x6C

    def __post_init__(self):
        if not 0 <= self.ratio < 1 << 16:
            raise ValueError(f"RATIO {self.ratio:#x} does not fit 16 bits")
        if len(self.bin_edges) != BINS - 1:
            raise ValueError(f"{len(self.bin_edges)} bin edges, expected {BINS - 1}")
        for edge in self.bin_edges:
            if not 0 <= edge < 1 << 17:
                raise ValueError(f"bin edge {edge:#x} does not fit 17 bits")
        for fraction in (self.frac_center, self.frac_edge):
            if not 0 <= fraction < 1 << 8:
                raise ValueError(f"class fraction {fraction:#x} does not fit 8 bits")

    def registers(self):
        return [self.ratio, *self.bin_edges, self.frac_center, self.frac_edge]


@dataclass(frozen=True)
class Template:
    weights: tuple
    g: int

    def __post_init__(self):
        if len(self.weights) != CRYSTALS:
            raise ValueError(f"template has {len(self.weights)} weights")
        for weight in self.weights:
            if not 0 <= weight <= WEIGHT_MAX:
                raise ValueError(f"weight {weight} does not fit 6 bits")
        if not 0 <= self.g < 1 << 16:
            raise ValueError(f"g {self.g} does not fit 16 bits")

    @property
    def norm(self):
        return sum(weight * weight for weight in self.weights)


@dataclass(frozen=True)
class Cluster:
    energies: tuple
    bcid: int = 0
    seed_address: int = 0

    def __post_init__(self):
        if len(self.energies) != CRYSTALS:
            raise ValueError(f"cluster has {len(self.energies)} energies")
        for energy in self.energies:
            if not 0 <= energy <= ENERGY_MAX:
                raise ValueError(f"energy {energy} does not fit 12 bits")
        if not 0 <= self.bcid < 1 << 12:
            raise ValueError(f"bunch-crossing ID {self.bcid} does not fit 12 bits")
        if not 0 <= self.seed_address < 1 << 8:
            raise ValueError(f"seed address {self.seed_address} does not fit 8 bits")


# LANES AND SLOTS

def slot_count(lanes):
    if not 3 <= lanes <= 5:
        raise ValueError(f"LANES {lanes} outside 3 to 5")
    return -(-HYPOTHESES // lanes)


def hypothesis_at(slot, lane, lanes):
    number = slot * lanes + lane
    if number >= HYPOTHESES:
        return None
    return number


def lane_slot(hypothesis, lanes):
    slot, lane = divmod(hypothesis, lanes)
    return lane, slot


def word_address(energy_bin, position_class, slot, lanes):
    return (energy_bin * CLASSES + position_class) * slot_count(lanes) + slot


def track(hypothesis):
    return SINGLE if hypothesis < SINGLES else PAIR


def axis_of(hypothesis):
    if hypothesis < SINGLES:
        return hypothesis
    return (hypothesis - SINGLES) % 4


def separation_of(hypothesis):
    if hypothesis < SINGLES:
        raise ValueError(f"hypothesis {hypothesis} is a single shower")
    return (hypothesis - SINGLES) // 4


def pair_hypothesis(separation, axis):
    return SINGLES + 4 * separation + axis


# NORMALIZATION

@dataclass(frozen=True)
class Window:
    values: tuple
    shift: int
    sum_squares: int
    residual_shift: int
    energy_sum: int
    energy_3x3: int
    energy_bin: int
    position_class: int
    flips: tuple


def side(crystal, axis):
    row, column = divmod(crystal, 5)
    step_row, step_column = AXES[axis]
    projection = step_row * (row - 2) + step_column * (column - 2)
    return (projection > 0) - (projection < 0)


def flip(values, axis):
    positive = 0
    negative = 0
    for crystal, value in enumerate(values):
        where = side(crystal, axis)
        if where > 0:
            positive += value
        elif where < 0:
            negative += value
    return negative > positive


def turned(values):
    return tuple(values[CRYSTALS - 1 - crystal] for crystal in range(CRYSTALS))


def oriented(values, flipped):
    return turned(values) if flipped else tuple(values)


def energy_bin(energy_sum, config):
    return sum(1 for edge in config.bin_edges if energy_sum >= edge)


def position_class(seed, energy_3x3, config):
    if 256 * seed >= config.frac_center * energy_3x3:
        return CENTER
    if 256 * seed >= config.frac_edge * energy_3x3:
        return EDGE
    return CORNER


def normalize(energies, config):
    seed = energies[SEED]
    shift = max(seed.bit_length() - 8, 0)
    values = tuple(min(energy >> shift, WINDOW_MAX) for energy in energies)
    sum_squares = sum(value * value for value in values)
    residual_shift = max(sum_squares.bit_length() - RESIDUAL_BITS, 0)

    energy_sum = sum(energies)
    energy_3x3 = sum(energies[row * 5 + column] for row in (1, 2, 3) for column in (1, 2, 3))

    return Window(
        values=values,
        shift=shift,
        sum_squares=sum_squares,
        residual_shift=residual_shift,
        energy_sum=energy_sum,
        energy_3x3=energy_3x3,
        energy_bin=energy_bin(energy_sum, config),
        position_class=position_class(seed, energy_3x3, config),
        flips=tuple(flip(values, axis) for axis in range(4)),
    )


# FIT

def correlation(values, weights):
    total = sum(value * weight for value, weight in zip(values, weights))
    return min(total, CORRELATION_MAX)


def fitted_energy(window, template, axis):
    """T, the squared correlation over the template's norm, which may exceed S for a template whose g rounds up."""
    values = oriented(window.values, window.flips[axis])
    c = correlation(values, template.weights)
    q = (c * c) >> 11
    return (q * template.g) >> 15


def residual(window, template, axis):
    return max(window.sum_squares - fitted_energy(window, template, axis), 0) >> window.residual_shift


# MINIMA

@dataclass(frozen=True)
class Candidate:
    residual: int
    hypothesis: int


def precedes(first, second, tie_rule=BASE):
    if first.residual != second.residual:
        return first.residual < second.residual
    if tie_rule == ECO_A and track(first.hypothesis) == PAIR and track(second.hypothesis) == PAIR:
        first_separation = separation_of(first.hypothesis)
        second_separation = separation_of(second.hypothesis)
        if first_separation != second_separation:
            return first_separation > second_separation
        return axis_of(first.hypothesis) < axis_of(second.hypothesis)
    return first.hypothesis < second.hypothesis


def select(residuals, lanes, tie_rule=BASE):
    if tie_rule not in TIE_RULES:
        raise ValueError(f"unknown tie rule {tie_rule}")
    kept = [None, None]

    for slot in range(slot_count(lanes)):
        stage = [None, None]
        for lane in range(lanes):
            hypothesis = hypothesis_at(slot, lane, lanes)
            if hypothesis is None:
                continue
            candidate = Candidate(residuals[hypothesis], hypothesis)
            which = track(hypothesis)
            if stage[which] is None or precedes(candidate, stage[which], tie_rule):
                stage[which] = candidate

        # A later slot replaces the kept value only when it strictly precedes it.
        for which in TRACKS:
            if stage[which] is None:
                continue
            if kept[which] is None or precedes(stage[which], kept[which], tie_rule):
                kept[which] = stage[which]

    return kept[SINGLE], kept[PAIR]


# DECISION

def pi0_flag(single_residual, pair_residual, ratio):
    return 256 * single_residual > ratio * pair_residual


def decision_word(flag, bcid, seed_address, pair, energy_bin, position_class):
    word = int(flag) << 31
    word |= bcid << 19
    word |= seed_address << 11
    word |= axis_of(pair) << 9
    word |= separation_of(pair) << 6
    word |= energy_bin << 2
    word |= position_class
    return word


@dataclass(frozen=True)
class Decision:
    window: Window
    residuals: tuple
    single: Candidate
    pair: Candidate
    flag: bool
    word: int


def decide(cluster, templates, config, lanes=3, tie_rule=BASE, flips=None):
    """Fits one cluster. The call templates(lane, word) returns the Template stored at that lane and word.

    flips, when given, replaces the orientation that the window's side sums choose.
    """
    window = normalize(cluster.energies, config)
    if flips is not None:
        window = replace(window, flips=tuple(flips))
    residuals = [None] * HYPOTHESES

    for slot in range(slot_count(lanes)):
        address = word_address(window.energy_bin, window.position_class, slot, lanes)
        for lane in range(lanes):
            hypothesis = hypothesis_at(slot, lane, lanes)
            if hypothesis is None:
                continue
            template = templates(lane, address)
            residuals[hypothesis] = residual(window, template, axis_of(hypothesis))

    single, pair = select(residuals, lanes, tie_rule)
    flag = pi0_flag(single.residual, pair.residual, config.ratio)
    word = decision_word(
        flag, cluster.bcid, cluster.seed_address, pair.hypothesis, window.energy_bin, window.position_class
    )
    return Decision(window, tuple(residuals), single, pair, flag, word)
