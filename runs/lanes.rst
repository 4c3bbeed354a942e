Trial synthesis and the choice of LANES
=======================================

The first synthesis of the full RTL (commit 3acdb56) ran with the flow's settings (``flow/config.mk``: slang front
end, ``-noabc`` with the flow's ABC mapping at 943 ps, empty adder map, LVT, RVT and SLVT, SS libraries). We ran it
flat at ``LANES`` = 3, 4 and 5, and once with the hierarchy kept at 4 lanes to split the count by unit.

Flat synthesis, as the flow uses it:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - of which buffers and ties
     - macros
     - flops
     - cell area (um2, macros aside)
   * - 3
     - 64,466
     - 3,958
     - 14
     - 6,585
     - 8,161
   * - 4
     - 77,137
     - 4,743
     - 17
     - 7,570
     - 9,700
   * - 5
     - 89,890
     - 5,507
     - 20
     - 8,554
     - 11,255

A lane costs about 12,700 cells flat. With the hierarchy kept (generic compressor trees are then not simplified
across module edges, so the total is 111,885), the split at 4 lanes was:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, hierarchical
   * - four lanes
     - 69,472 (17,368 each)
   * - normalizer
     - 26,041
   * - cluster FIFO
     - 5,535
   * - decision and queue
     - 3,814
   * - register file
     - 3,601
   * - minimum tree
     - 1,622
   * - top glue
     - 1,107
   * - register port
     - 676

The lanes and the normalizer are well above the plan's estimate (28,000 and 7,000 at 4 lanes). Most of it is the
full-adder count of the product and square trees, which the flow maps to XNOR and MAJ cells rather than the kit's
slower full-adder cells.

Choice
------

The specification asks for about 50,000 cells and accepts 3 to 5 lanes after trial synthesis. Three lanes come
nearest (64,466 cells, 29% over), so ``LANES`` is set to 3. This gives 8 slots, 8 cycles per cluster, a latency limit
of 27 cycles, and 14 macros (5 FIFO, 9 template). The locked throughput and latency goals (6.0 cycles per cluster and
25 cycles) were written for 4 lanes. They stay on the pending list with this reason.

Commands (``DONT_USE_CELLS`` as the Makefile sets it)::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/lanes/N NUM_CORES=1 DONT_USE_CELLS="..." \
        VERILOG_TOP_PARAMS="LANES N" FLOW_VARIANT=lanesN synth
