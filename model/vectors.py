from dataclasses import dataclass

from . import arithmetic
from .arithmetic import BASE, Config
from .words import CLUSTER_BITS, DECISION_BITS, LINE_BITS, split_memory_line, unpack_cluster, unpack_template

FILES = ("sizes.mem", "config.mem", "templates.mem", "clusters.mem", "decisions.mem")
DIGITS = {"sizes.mem": 8, "config.mem": 8, "templates.mem": LINE_BITS // 4, "clusters.mem": CLUSTER_BITS // 4,
          "decisions.mem": DECISION_BITS // 4}
HEX = set("0123456789abcdefABCDEF")


class FormatError(ValueError):
    pass


@dataclass
class StoredSet:
    config: Config
    memory: dict
    clusters: list
    decisions: list


def read_values(path):
    digits = DIGITS[path.name]
    values = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if len(line) != digits or not set(line) <= HEX:
            raise FormatError(f"{path}:{number}: expected {digits} hex digits, got {line!r}")
        values.append(int(line, 16))
    return values


def read_set(directory):
    values = {name: read_values(directory / name) for name in FILES}
    sizes = values["sizes.mem"]
    if len(sizes) != 3:
        raise FormatError(f"{directory}: sizes.mem has {len(sizes)} lines")
    counts = (len(values["templates.mem"]), len(values["clusters.mem"]), len(values["decisions.mem"]))
    if tuple(sizes) != counts or sizes[1] != sizes[2]:
        raise FormatError(f"{directory}: sizes {sizes} against {counts} lines")

    registers = values["config.mem"]
    if len(registers) != 12:
        raise FormatError(f"{directory}: config.mem has {len(registers)} lines")
    config = Config(registers[0], tuple(registers[1:10]), registers[10], registers[11])

    memory = {}
    for line in values["templates.mem"]:
        lane, word, value = split_memory_line(line)
        if (lane, word) in memory:
            raise FormatError(f"{directory}: lane {lane} word {word} written twice")
        memory[(lane, word)] = value
    clusters = [unpack_cluster(value) for value in values["clusters.mem"]]
    return StoredSet(config, memory, clusters, values["decisions.mem"])


def check_set(directory, lanes, tie_rule=BASE):
    """Mismatches between the stored decisions and the model run on the stored config, templates and clusters."""
    stored = read_set(directory)
    for lane, _ in stored.memory:
        if lane >= lanes:
            raise FormatError(f"{directory}: lane {lane} with {lanes} lanes")

    def lookup(lane, word):
        if (lane, word) not in stored.memory:
            raise FormatError(f"{directory}: no template at lane {lane} word {word}")
        return unpack_template(stored.memory[(lane, word)])

    mismatches = []
    for index, (cluster, expected) in enumerate(zip(stored.clusters, stored.decisions)):
        word = arithmetic.decide(cluster, lookup, stored.config, lanes, tie_rule).word
        if word != expected:
            mismatches.append(f"{directory.name} line {index + 1}: stored {expected:08x}, model {word:08x}")
    return mismatches
