from .arithmetic import CRYSTALS, Cluster, Template

TEMPLATE_BITS = 192
LINE_BITS = 208
CLUSTER_BITS = 320
DECISION_BITS = 32

# Weight ranges of the three 64-bit parts: (first crystal, last crystal, bit offset).
PARTS = ((0, 8, 0), (9, 16, 64), (17, 24, 128))
G_OFFSET = 112


# TEMPLATE WORD

def weight_offset(crystal):
    for first, last, offset in PARTS:
        if first <= crystal <= last:
            return offset + 6 * (crystal - first)
    raise ValueError(f"crystal {crystal} outside the window")


def pack_template(template):
    word = template.g << G_OFFSET
    for crystal, weight in enumerate(template.weights):
        word |= weight << weight_offset(crystal)
    return word


def unpack_template(word):
    if not 0 <= word < 1 << TEMPLATE_BITS:
        raise ValueError("template word wider than 192 bits")
    weights = tuple((word >> weight_offset(crystal)) & 0x3F for crystal in range(CRYSTALS))
    g = (word >> G_OFFSET) & 0xFFFF
    return Template(weights, g)


def memory_line(lane, word, value):
    return (lane << 200) | (word << 192) | value


def split_memory_line(line):
    return (line >> 200) & 0xFF, (line >> 192) & 0xFF, line & ((1 << TEMPLATE_BITS) - 1)


# CLUSTER WORD

def pack_cluster(cluster):
    value = (cluster.seed_address << 312) | (cluster.bcid << 300)
    for crystal, energy in enumerate(cluster.energies):
        value |= energy << (12 * crystal)
    return value


def unpack_cluster(value):
    energies = tuple((value >> (12 * crystal)) & 0xFFF for crystal in range(CRYSTALS))
    return Cluster(energies, (value >> 300) & 0xFFF, (value >> 312) & 0xFF)


# DECISION WORD

def decision_fields(word):
    return {
        "flag": word >> 31,
        "bcid": (word >> 19) & 0xFFF,
        "seed_address": (word >> 11) & 0xFF,
        "axis": (word >> 9) & 0x3,
        "separation": (word >> 6) & 0x7,
        "energy_bin": (word >> 2) & 0xF,
        "position_class": word & 0x3,
    }


# MEM FILES

def hex_line(value, bits):
    return f"{value:0{bits // 4}x}"
