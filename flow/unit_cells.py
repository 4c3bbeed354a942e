import re
import sys
from collections import defaultdict

UNITS = [
    (r"g_lane\[(\d+)\]", "lane {}"),
    (r"u_normalizer", "normalizer"),
    (r"u_fifo", "cluster FIFO"),
    (r"u_min_tree|u_decision", "minimum tree and decision"),
    (r"u_reg_port|u_reg_file", "register port and file"),
]


def unit_of(path):
    for pattern, name in UNITS:
        match = re.match(pattern, path)
        if match:
            return name.format(*match.groups())
    return "top (clock gates, synchronizers, glue)"


cells = defaultdict(int)
flops = defaultdict(int)
buffers = defaultdict(int)
module = None
with open(sys.argv[1]) as report:
    for line in report:
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            path = name.split("$pi0_rejector.", 1)[1] if "$pi0_rejector." in name else ""
            module = None if name.startswith("sram_256x64") or "design hierarchy" in line else unit_of(path)
            continue
        count = re.match(r"\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\w+)$", line)
        if module and count:
            number, cell = int(count.group(1)), count.group(2)
            cells[module] += number
            if cell.startswith(("DFF", "SDF")):
                flops[module] += number
            if cell.startswith("BUF"):
                buffers[module] += number

print(f"{'unit':42} {'cells':>8} {'flops':>7} {'buffers':>8}")
for unit in sorted(cells, key=lambda name: (name.startswith("top"), name)):
    print(f"{unit:42} {cells[unit]:8d} {flops[unit]:7d} {buffers[unit]:8d}")
print(f"{'total':42} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(buffers.values()):8d}")
