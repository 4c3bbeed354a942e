pi0_rejector: integration notes
===============================

The chip takes the pi0 rejector as a hard block of 201.96 x 201.96 um, eight copies in all, one per trigger
region. Each copy is flat, holds its 14 SRAM macros, and has one supply pair (``VDD``, ``VSS``, 0.7 V) and two
clocks (``clk_core`` at 943 ps, ``clk_reg`` at 10 ns, asynchronous to each other). Signals use M7 and below inside
the block. The supply pins are the block's M9 straps, which the chip feeds from its flip-chip bumps. The ports and
registers are specified in the interface specification, and the floorplan, grid and clocking in the design plan.

The layout figures below come from run 23, the base of release 1.3, whose database run 25 signed off again
(section Sign-off state), which carries neither change of the ECO revision. The tables of pins, supply pins, feed
points and clock arrivals are generated from a run's final database, clock reports and feed points, and every table
names its run::

    openroad -python -no_init -no_splash -exit scripts/integration_tables.py RESULTS REPORTS --run "run 23" \
        --sources FEED_POINTS.toml

``RESULTS`` holds ``6_final.odb``, and ``REPORTS`` holds ``final_skew_slow.txt`` and ``final_skew_fast.txt`` from
``make signoff``. ``--sources`` names the feed points that the run's drop analysis used, and can be left out when they
are those of ``signoff/pi0_rejector.sources.toml``. The script writes ``doc/integration_pins.rst``, and it stops if a
pin is off the die edge or a feed point misses the supply pins of its rail.

Views
-----

``make views`` writes the hand-off views of the signed-off base into ``build/views/base``, and ``make views-eco-a``
writes those of the ECO revision, which carries both ECOs, into ``build/views/eco_a``. Release 1.0's views of both
revisions were written by run 14 (``make signoff`` at 0ffcfe2, ``runs/flow_14_release.rst``), and release 1.1's by
runs 16 and 17 (``make signoff`` at 3352870), and release 1.3's by run 25 (``make signoff`` at 6381e04,
``runs/flow_25_release.rst``), each from its own final database, and each mode's SDC was read back on its own against
its netlist without a warning. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``pi0_rejector.gds``
     - merged GDS of the cells, with each SRAM as an empty cell ``fakeram_256x64``
   * - abstract
     - ``pi0_rejector.lef``
     - outline, pins, and M1 to M9 blocked over the whole block
   * - netlist
     - ``pi0_rejector.v``
     - final netlist with the scan chains
   * - parasitics
     - ``pi0_rejector.spef``
     - one extraction, which serves every corner because ASAP7 has one RC set
   * - functional constraints
     - ``pi0_rejector_func.sdc``
     - ``func`` as signed off, written flat
   * - shift constraints
     - ``pi0_rejector_shift.sdc``
     - ``shift`` as signed off, written flat
   * - timing models
     - ``pi0_rejector_slow.lib``, ``pi0_rejector_typical.lib``, ``pi0_rejector_fast.lib``
     - port arcs and clock tree paths in ``func`` at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)

Each SDC holds one mode's clocks, port budgets, exceptions and case analysis, with every object named as in the
netlist, and it reads no other file and no Tcl variable. The port budgets are referenced to the clock pin of one
register near the mean clock arrival at both SS and FF (section Port budgets). Before the target passes, each SDC is
read on its own in OpenSTA against ``pi0_rejector.v`` and the SS libraries, and any warning fails it, which covers
an unmatched name and a missing clock.

Note that OpenSTA passes no clock edge through a clock gate whose ``ENA`` or ``SE`` is held at 1. Read that way, the
``func`` file leaves the 201 register clock pins behind the two always-enabled gates untimed, and the ``shift`` file
leaves all 6,601 untimed. A chip-level run must therefore be checked for untimed registers of the block in both
modes.

Because the abstract blocks every routing layer over the block, the chip routes around it and reaches each pin
from outside the outline. The SRAM comes as an abstract and a typical Liberty view with no layout, so the chip's GDS
must fill the 14 empty SRAM cells.

Pins
----

Cluster pins sit on M6 in the middle 160 um of the west edge, because M6 crosses the outer FIFO column, which blocks
M1 to M4. The decision pins are on M4 in the middle of the east edge. The register, scan, clock and reset pins are on
M5 along the south edge, the register and scan pins below the FIFO and ``clk_core`` at the center. The north edge has
no pins. Positions are the pin's center along its edge, with the origin at the block's lower left corner.

.. include:: integration_pins.rst
   :start-after: .. begin ports
   :end-before: .. end ports

Every pin, by edge and position, is listed in section Pin list.

Supply and drop
---------------

The supply pins are vertical M9 straps, 2 um wide, across the whole height of the block. ``VDD`` and ``VSS``
alternate every 5 um, so each rail has a strap every 10 um. The grid beneath them is described in the design plan,
section Floorplan.

.. include:: integration_pins.rst
   :start-after: .. begin supply-pins
   :end-before: .. end supply-pins

The drop analysis assumes the chip's bump plan over the block.

- Bumps stand on a 40 um grid from (20, 20) um in block coordinates, ``VDD`` at (20, 20) um and the rails alternating
  like a checkerboard, so 13 ``VDD`` and 12 ``VSS`` bumps fall on the block.
- Each bump is a 16 um pad on M9 over two straps of each rail, 2.5 um and 7.5 um from its center. The block is fed
  on the two straps of the bump's rail, at the pad's center row and 6 um either side. That gives 6 points per bump,
  78 on ``VDD`` and 72 on ``VSS``.
- ``scripts/power_sources.py`` derives these points from a placed database and writes them into
  ``signoff/pi0_rejector.sources.toml``, which the sign-off reads.

The sign-off run on run 23 was fed at these points, each on a strap of its rail:

.. include:: integration_pins.rst
   :start-after: .. begin feed-points
   :end-before: .. end feed-points

The block is judged on its own at 2% static drop per rail (14 mV at 0.7 V), from these points to the cells, with every
macro counted at 1.2 mW as if read in every cycle. The chip's own drop down to the bumps is not part of that 2%, so
the chip must keep it within its remaining budget at 123 mA per rail (85.8 mW at full load in run 23's sign-off,
58.8 mW of it in the macros). Run 23 drops 1.58% on ``VDD`` (11.1 mV) and 1.60% on ``VSS`` (11.2 mV). The worst
points are two branch buffers of the FIFO's clock tree, at (31.9, 79.7) um on ``VDD`` and (32.3, 121.0) um on
``VSS``. Both sit in the channel between the two FIFO columns.

Clocks
------

``clk_core`` enters at the center of the south edge and a balanced top tree feeds one root clock gate per group.
``clk_reg`` feeds the register port alone. The macros are clocked ahead of their input registers on purpose, by 30
to 130 ps (design plan, section Macro clock lead), so their clock pins are listed apart from the registers.

The arrivals in the tables are measured from the clock port by ``scripts/targets/clock_skew.tcl`` on the extracted
parasitics, with the constraints' ``BUFx2_ASAP7_75t_R`` driving the port and the 5% derates. They are late arrivals.
The port budgets count from the clock arrival that the sign-off's constraints compute, which the chip balances its own
clock against:

.. list-table:: Mean clock arrival at the port registers, sign-off on run 23, ``func``
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 308.7 ps
     - 230.6 ps
     - 186.9 ps
   * - ``clk_reg``
     - 111.7 ps
     - 80.0 ps
     - 62.5 ps

These are the means that the sign-off's ``clocks`` check reports for the 533 ``clk_core`` and 76 ``clk_reg`` port
registers. The skew script's mean over all registers lies 24 ps above at SS (332.5 ps) and 14 ps above at FF
(201.1 ps). The two are taken over different registers, and the difference was not traced further.

.. include:: integration_pins.rst
   :start-after: .. begin clock-ports
   :end-before: .. end clock-ports

.. include:: integration_pins.rst
   :start-after: .. begin clock-groups
   :end-before: .. end clock-groups

The timing models carry clock tree paths of their own, which a chip-level timer reads. They are written without a
driving cell on the clock ports. In run 08's models these paths lay below the arrivals that the skew script measured on
the same run, and the difference was not traced. The models are written again from the final database by
``make views``. Run 23's were built, but their clock paths have not been compared with the table above.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers (section Clocks). An input budget is the
latest time after that edge at which the chip may change the pin, and an output budget is the time left to the chip
between the pin and its capturing register, setup included. Every minimum is 0 ps, which the block meets on its own
side of the pin, provided the chip's clock arrives with the block's mean. The constraints assume a
``BUFx2_ASAP7_75t_R`` driving every input, 5 fF on every output and 30 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget in ``func``
     - budget in ``shift``
   * - cluster
     - ``clu_valid``, ``clu_data`` in, ``clu_ready`` out
     - ``clk_core``
     - 380 ps
     - 4500 ps
   * - decision
     - ``dec_ready`` in, ``dec_valid``, ``dec_data`` out
     - ``clk_core``
     - 470 ps
     - 4500 ps
   * - register
     - ``rp_req``, ``rp_we``, ``rp_addr``, ``rp_wdata`` in, ``rp_ack``, ``rp_rdata`` out
     - ``clk_reg``
     - 4500 ps
     - 4500 ps
   * - scan chain 0 input
     - ``scan_in[0]``
     - ``clk_reg``
     - 5000 ps
     - 4500 ps
   * - other scan ports
     - ``scan_in[1]`` to ``scan_in[15]``, ``scan_out``
     - ``clk_core``
     - 471.5 ps
     - 4500 ps
   * - scan enable
     - ``scan_en``
     - both
     - held at 0
     - held at 1
   * - resets
     - ``rst_core_n``, ``rst_reg_n``
     - asynchronous
     - none at the chip
     - held at 1

Both clocks run at 10 ns in ``shift``. The reset pins are asynchronous, and inside the block each is bounded by one
core period to the first flop of its synchronizer, with no hold check.

Resets
------

Every flop has a synchronous reset or none, so both clocks must run while a reset pin is low. Each pin passes
through two flops of its own clock. The domain enters reset at the second rising edge after the pin is first sampled
low, and leaves it at the second edge after the pin is first sampled high (interface specification, section Resets).
The pins are asynchronous, so we hold each low for at least two cycles of its own clock, which gives at least one
clean sample. The testbench also applies core resets of one cycle. The specification defines each reset on its own,
so the two need not be released together.

At power-up the template macros hold no defined contents, and ``CTRL`` comes out of reset with admission enabled.
The chip therefore follows this order.

#. Run both clocks, hold both reset pins low for at least two cycles of their own clock, then release them.
#. Keep ``clu_valid`` low, or write ``CTRL`` to 0 before the first cluster is sent.
#. Load the templates. For each of the 3 lanes and each word from 0 to 239 (720 commits), write ``TPL_DATA0`` to
   ``TPL_DATA5`` and then ``TPL_CMD`` with the lane, the word and ``[16]`` set. A fetch (``[16]`` clear) reads a word
   back into staging for a check.
#. Write ``RATIO``, ``BIN_EDGE0`` to ``BIN_EDGE8``, ``FRAC_CENTER`` and ``FRAC_EDGE`` where the defaults do not serve.
#. Read ``STATUS``, which returns the core-reset flag set, and clear it with a write of 1 to ``[10]``.
#. Set ``CTRL`` enable if it was cleared, and start the cluster stream.

A later core reset alone keeps the templates and the staging register. It returns the thresholds and the ratio to
their defaults and clears the counters, so steps 4 and 5 are repeated, and a template command that was open across
the reset may run twice with the same result. A read that was open across it returns the word from before or after
the reset. A register-port reset alone drops an open access without acknowledging it, and the master repeats the
access. The pins may be released in any order at power-up: the core runs no register access before the reg side has
been reset.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 0 starts on the ``clk_reg`` flops and
crosses once into ``clk_core`` flops through the lockup latch ``scan_lockup``. The other chains hold ``clk_core``
flops only. The first flops of the synchronizers are not on any chain, and the test enable of every clock gate takes
``scan_en``.

- Shift: ``scan_en`` at 1, both reset pins held at 1, and both clocks at 10 ns in phase, as the ``shift`` constraints
  time them. The lockup latch also covers ``clk_core`` rising after ``clk_reg``.
- Capture: ``scan_en`` at 0, timed by the ``func`` constraints.

In run 23 chains 0 to 5 hold 412 flops and chains 6 to 15 hold 411, and chains 6 to 15 come out inverted at
``scan_out``. Every chain shifts its own pattern through the final netlist (``scripts/targets/scan_shift.py``). The
chains are stitched in placement order, so their order and polarity change with every run and must be read from the
final netlist. No test patterns or fault coverage exist for the block yet.

ECO revision
------------

The ECO revision starts from the routed database of runs 23 and 25 and changes the function only. It keeps every pin, macro and
grid shape of the layout it starts from, which ``scripts/eco_check.py`` checks, so the abstract, the supply pins and
the bump plan stay as they are. The GDS, netlist, parasitics and timing models must be taken again from the ECO's own
run.

.. list-table::
   :header-rows: 1

   * - change
     - at the ports and registers
   * - ECO B, ready threshold
     - ``clu_ready`` is high while more than 6 entries are free (4 before). It falls after 250 entries are used
       rather than 252, and the neighbor may go on sending for up to 6 cycles after it sees ready low (4 before).
       A turnaround of 7 cycles loses one cluster per fall when nothing leaves the FIFO meanwhile
   * - ECO B, high-water flag
     - ``STATUS[11]``, which read 0 before, is set at the edge at which ``clu_ready`` falls for want of free entries.
       It stays set until a write of 1 to ``STATUS[11]`` or a core reset clears it. A register-port reset leaves it.
       The reset value of ``STATUS`` stays 0x400
   * - ECO A, two-photon tie rule
     - Between equal two-photon residuals the wider separation wins, and at equal separation the lower axis. Before,
       the lower hypothesis number won. Only the axis (``dec_data[10:9]``) and separation (``dec_data[8:6]``) of a
       cluster whose best two-photon fits tie can change. The flag and the word format stay as they were

Software that clears the core-reset flag by writing back the ``STATUS`` word it read now also clears a set high-water
flag. The neighbor's turnaround must be 6 cycles or less once ECO B is in.

Estimates resting on the SRAM model
-----------------------------------

The SRAM has one Liberty view, typical at 0.7 V and 25 C, which every corner uses with a 10% derate in place of the
5% of the cells. Nothing that depends on it is measured at a real corner.

.. list-table::
   :header-rows: 1

   * - view or figure
     - corners
     - use of the SRAM view
   * - setup and hold on the 1,036 macro input pins and on the macro read data
     - SS, FF
     - typical clock-to-output, setup and hold, derated. Estimate
   * - upper edge of the macro clock lead window (130 ps)
     - SS, FF
     - typical clock-to-output of 218 ps. To be derived again with a corner view
   * - full-load power (85.7 mW) and the drop analysis
     - TT
     - typical Liberty power of the macros plus the 1.2 mW per macro of the limits. Estimate
   * - timing models (slow and fast)
     - SS, FF
     - none. Every port path starts or ends at a flop, so no port arc passes through a macro
   * - abstract, GDS, netlist, parasitics
     - all
     - none

Sign-off state
--------------

Releases 1.0 to 1.2 carry the register port's two faults that the sources from 124c4a8 mend (design review, DR-30
and DR-31), so their layouts are not to be integrated. Release 1.3 is the three-lane block and the derivative built
again from the mended RTL. Run 23 (``runs/flow_23_release.rst``) built the three-lane base from a clean clone of
124c4a8 and signed it off. Run 25 (``runs/flow_25_release.rst``), ``make signoff`` as one call at 6381e04 in the same
clone, beside the locked limits, signed the same base database off again, built ECO B and ECO A on it, and signed
both off: ``SIGNOFF PASS`` with 28 passed for the base and 29 for each revision, every project script passing. The
four-lane derivative of release 1.3 carries both ECOs and is signed off (section Four-lane derivative).

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO revision (ECO B and ECO A)
     - run
   * - function (bench 12 of 12, gate-level simulation 24 of 24, coverage 100%, mutants above the bars)
     - pass (mutants 28 of 30 and 18 of 20)
     - pass in ECO B and ECO A (mutants 29 of 30 and 18 of 20)
     - sign-off runs of run 25
   * - logic (equivalence, structure, crossings 9 items)
     - pass, with 3 of 6,981 registers against the RTL resting on random cycles
     - pass, with 3 of 6,982 registers resting on random cycles
     - sign-off runs of run 25
   * - clocks, constraints, exceptions, SDC, in both modes at SS, TT and FF
     - pass
     - pass
     - sign-off runs of run 25
   * - setup at SS in ``func``
     - pass, +39.0 ps
     - pass, +19.3 ps (ECO B and ECO A)
     - sign-off runs of run 25
   * - hold at FF
     - pass, +7.8 ps (``func``) and +8.0 ps (``shift``)
     - pass, +7.8 ps (``func``) and +8.1 ps (``shift``); ECO B +8.2 and +7.9 ps
     - sign-off runs of run 25
   * - slew, capacitance, port buffers
     - pass, worst slew 270 ps against 320 ps, every port behind a buffer
     - pass, the same worst slew
     - sign-off runs of run 25
   * - static drop
     - pass, 1.58% ``VDD``, 1.60% ``VSS``
     - pass, 1.58% ``VDD``, 1.60% ``VSS``
     - sign-off runs of run 25
   * - routing
     - pass, no marker, open or short, and no signal above M7
     - pass, the same
     - sign-off runs of run 25
   * - DRC
     - pass on 89 of 441 windows. The placed grid over the whole die has no marker outside the via array rules
       that stock grids also break
     - pass on 89 of 441 windows
     - sign-off runs of run 25; ``make grid-drc`` in run 25
   * - LVS (SRAM as black boxes), placement, macros, grid, power
     - pass
     - pass
     - sign-off runs of run 25
   * - frozen layout (ports, pins, pin order, outline, clock tree, grid-only layers)
     - n/a
     - pass, 0 changes; ECO B's new flop on a clock leaf is listed
     - sign-off runs and ``scripts/eco_check.py`` in run 25
   * - cycles per cluster and latency
     - 8 and 26 cycles, which meet the goals of 8 and 27
     - 8 and 26 cycles
     - bench ``workload`` in the sign-off runs of run 25
   * - clock skew and macro lead, scan shift, gated flops, idle power, clock gating, four-state, power-up
     - pass
     - pass in ECO B and ECO A
     - project scripts in run 25
   * - hand-off views
     - written, every SDC read back cleanly
     - written for ECO A, every SDC read back cleanly
     - ``make views`` and ``make views-eco-a`` in run 25
   * - release runs (``signoff run --release``)
     - pass, 29 passed, ``record`` 21 of 21
     - pass, 30 passed each (ECO B, ECO A), ``record`` 21 of 21
     - run 25's results

Note that the sign-off runs the DRC deck on a sample of windows, and 53,102 markers (base) and 53,191 (ECO A) in 16
rules that stock blocks also break are not judged. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
the cell pins and no device was extracted. The SRAM timing and power rest on a typical-only view (section Estimates
resting on the SRAM model).

Four-lane derivative
--------------------

``pi0_rejector_4lane`` is a separate hard block of 221.40 x 221.40 um with the ECO revision's function at four lanes
and 17 SRAM macros. Its ports, registers, clocks, modes, resets and scan ports are the block's (sections Pins to
Scan), and so are its supply pins, grid pitch and bump plan, and it carries the mended register port. The figures
below come from run 24 (``runs/flow_24_4lane.rst``), which built it from the mended RTL and signed it off beside its
own limits (``SIGNOFF PASS pi0_rejector_4lane``, 28 passed recorded and 29 with ``--release``). Its macro clock copies
are ICGx8DC cells (section Clocks below).

``make BLOCK=pi0_rejector_4lane views`` writes its views into ``build/views/pi0_rejector_4lane`` under the same file
names as the block's (section Views), from the derivative's timing-ECO results. Each Liberty model is written in an
OpenROAD session with only its own corner loaded, and each mode's SDC is read back on its own against the netlist.
Run 24 wrote all nine files.

Pins by edge. The cluster pins stay on M6 along the west edge, the decision pins on M4 along the east edge, and
the register, scan, clock and reset pins on M5 along the south edge. Positions are taken from the routed database:

.. include:: integration_pins_4lane.rst
   :start-after: .. begin ports
   :end-before: .. end ports

Supply. The supply pins are the M9 straps at the block's pitch, 44 in all. The drop analysis feeds the block from a 5 x
5 bump grid at 40 um from (20, 20) um, 13 ``VDD`` and 12 ``VSS`` bumps, three points on each strap of the bump's rail
under its 16 um pad (78 ``VDD`` and 72 ``VSS`` points, ``signoff/pi0_rejector_4lane.sources.toml``). Run 24 drops 1.07%
on ``VDD`` at the clock buffer of FIFO slice 1's macro (18.9, 131.5) um and 1.67% on ``VSS`` at lane 1's part 2 macro
(194.6, 199.5) um, at 103.3 mW on the workload. The derivative's grid adds an M5 stripe pair at each rail end beside a
macro.

.. include:: integration_pins_4lane.rst
   :start-after: .. begin supply-pins
   :end-before: .. end supply-pins

Clocks. The clock roots and groups are the block's with a gate for each of the four lanes, 11 root gates in
all. The macro clock copies are ICGx8DC cells, and a model of the block's netlist needs one for them. Arrivals on the
extracted wires:

.. include:: integration_pins_4lane.rst
   :start-after: .. begin clock-ports
   :end-before: .. end clock-ports

Scan. The 16 chains hold 493 or 494 flops (7,889), chain 0 starting on the ``clk_reg`` flops and crossing into
``clk_core`` through ``scan_lockup``. As in the block, the order and polarity change with every build and must be
read from the final netlist. From commit f5ef281 the derivative's chains are stitched again by clock leaf after the
clock tree, as in run 24.

Estimates on the SRAM's typical view. At four lanes the same estimates rest on the typical-only view as in the
block (section Estimates resting on the SRAM model): setup and hold on the macro pins, the macro clock lead window,
and the power and drop, of which 71.3 of 103.3 mW are the 17 macros (run 24).

Pin list
--------

.. include:: integration_pins.rst
   :start-after: .. begin pin-list
   :end-before: .. end pin-list
