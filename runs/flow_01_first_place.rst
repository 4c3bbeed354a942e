Flow run 01: first placement of the RTL
=======================================

This was the first run of the RTL through synthesis, floorplan and placement at 943 ps, with four lanes. It was run
with ``make synth`` and then ``make place``, eight threads, on commit 0680c6b with the RTL not yet committed.

Synthesis is flat, with an empty adder map, ``SYNTH_ARGS = -noabc``, the ABC speed script and LVT, RVT and SLVT cells
(LVT first, so flops are LVT). It gave 77,533 cells, of which 4,686 are buffers and 7,570 are flops, and
21,649 um2 with the macros (9,711 um2 of cells). The outline script then sized the core to 218.16 um on a side for
46.0% utilization. The design plan (sections Budgets and Floorplan) expected about 46,000 cells, 6,400 flops and
a 197 um core.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis (Yosys and ABC)
     - 8:16
   * - floorplan (four steps)
     - 1:53
   * - global placement, timing and routability driven
     - 15:59
   * - repair of slew and capacitance
     - 1:19
   * - detailed placement
     - 1:48

Placed timing with ideal clocks, from ``flow/placed_reports.tcl``::

    slow  setup WNS     25.7 ps  TNS        0.0 ps  hold WNS -81334.1 ps
    fast  setup WNS    215.6 ps  TNS        0.0 ps  hold WNS -81393.5 ps
       25.7     13  u_core_reset_sync.u_sync.data_out$_DFF_P_/QN   u_fifo.ra_data[163]$_DFFE_PP_/D
    cells 81888, cell area 10650 um2, macro area 11938 um2, core 47594 um2, utilization 47.5%

The report first swapped the flow constraints for ``func`` in one session (``sta::clear_sta``), which showed 49.7 ps
but left the timing graph without most paths. The numbers above come from a fresh session that reads the flow
constraints, as every report does now. The worst path runs from the synchronized core reset to the FIFO read-ahead,
13 cells deep. The hold figure is not a design problem: the multicycle exception on ``scan_en`` in the flow
constraints put the hold edge of its paths into ``clk_reg`` 81 ns late (fixed in run 02). ``signoff run --early``
on this database passed lock, placement (taps), constrained, exceptions and sdc.

The floorplan and settings check failed on two items, and both were faults of the flow:

- ``u_decision`` has a register named ``meta_q``, which the scan swap took for a synchronizer first stage, so 104
  decision flops stayed plain. The swap now matches only ``meta_q`` inside a ``u_*sync`` instance.
- The FIFO channel between the macro columns had no rows. The rows were cut 1 um on each side of the macros, which
  left 13.95 um, and pieces under 14 um are removed. The row halo is now 0.5 um, which leaves 15 um.

The lane rows spread their three macro pairs over 168.7 um rather than the planned 147 um, so the pin channels are
17.1 um wide instead of about 10 um, and none needs a blockage. Hold at FF is repaired after the clock tree, which
this run did not reach.
