Synthesis: cells per unit at three lanes
========================================

Flat synthesis leaves names only on flops, so cells per unit were counted from a second synthesis of the same RTL
with the flow's settings and the hierarchy kept (``make cells``, which writes ``synth_unit_cells.txt``, summed by
``flow/unit_cells.py``). It ran on the tree of flow run 03 (commit e320676 with open RTL edits). The hierarchical
netlist has 93,618 cells against the flat netlist's 64,466, because flattening lets constants and shared logic cross
module boundaries, but its split is the best guide to where the cells are. Flops are also counted by name in the flat
netlist. The four-lane split is in the record of the trial synthesis and the choice of ``LANES``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, hierarchical
     - of which buffers
     - flops, hierarchical
     - flops, flat
   * - each lane (0 to 2)
     - 17,322 to 17,437
     - 583 or 584
     - 1,090
     - 983 to 995
   * - normalizer
     - 25,922
     - 774
     - 1,255
     - 1,140
   * - cluster FIFO
     - 5,530
     - 395
     - 1,323
     - 1,323
   * - minimum tree and decision
     - 4,924
     - 181
     - 478
     - 476
   * - register port and file
     - 4,150
     - 381
     - 679
     - 679
   * - clock gates, synchronizers, glue
     - 910
     - 297
     - 4
     - 6
   * - total
     - 93,618
     - 3,778
     - 7,009
     - 6,585

The flat netlist has 64,466 cells (3,958 buffers and ties) and 8,161 um2 of cells. Against the design plan's budgets
(section Budgets), each lane is about 2.5 times and the normalizer about 3.7 times its estimate. Both are mostly
compressor trees mapped to plain gates, since the adder map is empty and ABC maps for delay.
