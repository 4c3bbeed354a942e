pi0_rejector: design plan
=========================

The pi0 rejector is the cluster-shape filter of the Haramosh-L1T calorimeter Level-1 trigger ASIC. It takes 5x5
crystal clusters from the clustering neighbor, queues them, normalizes each window and fits it against 24 shower
hypotheses held as templates in SRAM. A cluster is flagged as a merged pi0 when the best single-shower fit is worse
than a programmable multiple of the best two-photon fit. One 32-bit decision word leaves the block for every cluster.
The block is hardened flat in ASAP7 at 1.06 GHz (943 ps), and the ASIC carries eight copies, one per trigger region.

The ports, the register map and the port protocols are specified in the interface specification (doc/interface.rst).
This plan gives the function, the pipeline, the memories, the clocking and the floorplan, with the budgets derived
from them.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module, level and sign-off configuration
     - ``pi0_rejector`` (``signoff/pi0_rejector.toml``)
   * - core clock
     - ``clk_core``, 943 ps in ``func``
   * - register clock
     - ``clk_reg``, 10 ns, asynchronous to ``clk_core``
   * - modes
     - ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` = 1)
   * - resets
     - ``rst_core_n``, ``rst_reg_n``, active low
   * - port prefixes
     - ``clu_`` cluster, ``dec_`` decision, ``rp_`` register port, ``scan_`` scan
   * - supply nets
     - ``VDD``, ``VSS``
   * - sizing parameter
     - ``LANES`` (3 to 5; 3 chosen after trial synthesis), ``SLOTS`` = ceil(24 / ``LANES``)

Crystal ``i`` of the window is ``row * 5 + column``, with the seed at ``i`` = 12. Rows and columns count from 0.

Function
--------

Every cluster goes through the same arithmetic. All of it is integer and bit exact, and the reference model in
``model/`` computes the same values.

Normalization
~~~~~~~~~~~~~

- ``L`` is the bit length of the seed energy (0 for a seed of 0, 12 for 2048 to 4095), and ``sh = max(L - 8, 0)``.
- Each energy is shifted by the same amount and saturated: ``n_i = min(e_i >> sh, 255)``. The seed then lies in
  128 to 255 (or below 128 when ``L`` < 8), and a neighbor above the seed saturates at 255.
- ``S`` is the sum of the 25 squares ``n_i^2`` (at most 1,625,625, 21 bits).
- ``rs = max(bitlen(S) - 17, 0)`` is the residual shift of the cluster (0 to 4). All residuals of a cluster are
  shifted by it, so that they fit 17 bits without losing the range in which good fits are compared.
- ``E`` is the raw sum of the 25 energies (17 bits), and ``E3`` the raw sum of the 3x3 crystals around the seed
  (16 bits).
- Energy bin: the number of the nine bin edges that ``E`` reaches (``E >= edge_j``), 0 to 9.
- Position class: center (0) if ``256 * e_12 >= f_center * E3``, else edge (1) if ``256 * e_12 >= f_edge * E3``,
  else corner (2). The fractions are unsigned 0.8 values. The reference thesis (L0/L1 trigger generation by the ALICE
  PHOS detector, section 4.2) gives about 80%, 50% and 30% of a photon's energy in the hit crystal for the three
  classes of hit position.

Orientation
~~~~~~~~~~~

A two-photon template places its second photon on one side of the seed, and a single-shower offset template moves the
shower to one side. Each hypothesis has an axis: ``h mod 4`` for two-photon hypothesis ``t_h`` and ``j`` for
single-shower hypothesis ``s_j``. The axes are horizontal (0), vertical (1), the main diagonal (2) and the
anti-diagonal (3), with the directions ``(drow, dcolumn)`` = (0, 1), (1, 0), (1, 1) and (1, -1).

- For axis ``a``, crystal ``i`` lies on the positive side when ``drow * (row - 2) + dcolumn * (column - 2)`` is above
  0, and on the negative side when it is below 0.
- ``flip_a`` is set when the sum of ``n_i`` on the negative side exceeds the sum on the positive side.
- Templates are generated with their second photon or offset on the positive side. When ``flip_a`` is set, every
  hypothesis of axis ``a`` is fitted to the window turned by 180 degrees (``n_i`` replaced by ``n_(24-i)``). A turn by
  180 degrees reverses the side for every axis, and ``S`` does not change.

The hardware turns the template instead of the window (``w_i`` replaced by ``w_(24-i)``), which gives the same
correlation and leaves each lane's window register the same for all of a cluster's slots.

Fit
~~~

Templates hold 25 unsigned 6-bit weights ``w_i``, scaled so that their squares sum to about 2048, and the reciprocal
norm ``g = round(2^26 / N)``, where ``N`` is the sum of the squares of the quantized weights. A template's ``N`` must
lie in 1792 to 2304, so ``g`` lies in 29,127 to 37,449. For each hypothesis:

- ``C = sum(n'_i * w_i)`` over the oriented window ``n'``, saturated to 65,535. With ``N`` at most 2304, a valid
  template never saturates (``C`` is at most 1275 * 48 = 61,200).
- ``Q = C^2 >> 11`` (21 bits).
- ``T = (Q * g) >> 15``, the squared correlation divided by the template's own norm.
- ``R = max(S - T, 0) >> rs``, the residual (17 bits).

Storing ``g`` avoids a residual floor on clean showers: a template whose rounded weights sum to 2036 instead of 2048
would otherwise leave a clean single photon with a residual of about 0.6% of ``S``, enough to flag it at any ratio.

The largest weight of a single-crystal template is 45, so no template needs a weight above 63. At a norm of 4096 a
center hit would need a weight of 64, which does not fit in 6 bits. The template generator rejects a weight above 63
and a norm outside 1792 to 2304, and reports each template's ``N`` and ``g``.

Hypotheses and decision
~~~~~~~~~~~~~~~~~~~~~~~

Single-shower hypotheses are ``s0`` to ``s3`` (hypothesis numbers 0 to 3). Two-photon hypotheses are ``t0`` to ``t19``
(numbers 4 to 23), with ``t = 4 * separation + axis``, separations 0.5, 1.0, 1.5, 2.0 and 2.5 crystals (codes 0 to 4)
and the four axes above. They are issued in number order, ``LANES`` per cycle: slot ``s``, lane ``l`` carries
hypothesis ``s * LANES + l``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - slots
     - single hypotheses in
     - latency limit (cycles)
     - unused lane-slots
   * - 3
     - 8
     - slot 0, and lane 0 of slot 1
     - 27
     - none
   * - 4
     - 6
     - slot 0
     - 25
     - none
   * - 5
     - 5
     - slot 0, lanes 0 to 3
     - 24
     - slot 4, lane 4 (masked)

- Each residual travels with its hypothesis number and its track (single or two-photon). ``R1`` is the least
  single-shower residual and ``R2`` the least two-photon residual. A masked lane-slot never wins.
- Ties: the lower hypothesis number wins, in the lane stage and across slots (a later residual replaces the kept one
  only when it is strictly less).
- The flag is ``256 * R1 > k * R2``, with ``k`` an unsigned 8.8 ratio.
- Decision word: ``[31]`` pi0 flag, ``[30:19]`` bunch-crossing ID, ``[18:11]`` seed address, ``[10:9]`` axis of the
  best two-photon hypothesis, ``[8:6]`` its separation code, ``[5:2]`` energy bin, ``[1:0]`` position class.

Templates and addressing
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane owns three 256x64 macros, which together hold one 192-bit template word per address.

.. list-table::
   :header-rows: 1

   * - word bits
     - macro
     - content
   * - ``[53:0]``
     - part 0
     - ``w_0`` to ``w_8``, weight ``i`` at ``[6i+5:6i]``
   * - ``[63:54]``
     - part 0
     - 0
   * - ``[111:64]``
     - part 1
     - ``w_9`` to ``w_16``, weight ``i`` at ``[64+6(i-9)+5 : 64+6(i-9)]``
   * - ``[127:112]``
     - part 1
     - ``g``
   * - ``[175:128]``
     - part 2
     - ``w_17`` to ``w_24``, weight ``i`` at ``[128+6(i-17)+5 : 128+6(i-17)]``
   * - ``[191:176]``
     - part 2
     - 0

The word of slot ``s`` for a cluster of bin ``b`` and class ``c`` is ``(b * 3 + c) * SLOTS + s``: at most 179 for 4
lanes and 239 for 3. Lane ``l`` at word ``(b * 3 + c) * SLOTS + s`` holds the template of hypothesis
``s * LANES + l`` for that bin and class. Bits marked 0 are stored as written and not used.

Pipeline
--------

The table counts cycles from the cycle in which a cluster sits in the cluster port register, for 3 lanes (8 slots),
for a cluster that waits behind no earlier cluster.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - unit
   * - 0
     - cluster port register
     - ``cluster_fifo``
   * - 1
     - read-ahead register, loaded through the bypass when nothing is stored
     - ``cluster_fifo``
   * - 2 to 5
     - leading one of the seed and shift, saturation, 25 squares and ``S``, ``rs``, ``E``, ``E3``, bin, class,
       orientation, template base address
     - ``normalizer``
   * - 6 to 7
     - template address of each slot at the macro pins, macro read, oriented template register; window copy in each
       lane
     - ``hyp_lane``
   * - 8 to 10
     - 25 products of 8 x 6 bits in two compressor stages, then the carry-propagate add and saturation of ``C``
     - ``hyp_lane``
   * - 11 to 14
     - ``C^2`` (tree, then add), ``Q * g`` tree, one subtraction that gives both the clamp and the residual, shift by
       ``rs``
     - ``hyp_lane``
   * - 15
     - least residual of each track across the lanes of one slot, all lanes compared in pairs at once
     - ``min_tree``
   * - 16 to 23
     - running minimum of each track, slot 0 to slot 7
     - ``min_track``
   * - 24 to 25
     - ``k * R2`` against ``256 * R1``, decision word
     - ``decision``
   * - 26
     - decision port register (head of the decision queue)
     - ``decision``

Slot ``s`` of a cluster follows slot 0 by ``s`` cycles through cycles 6 to 15. The normalizer issues the slot 0
command in cycle 5. A cluster is admitted to the normalizer at the end of cycle 1 and occupies the lanes for
``SLOTS`` cycles, so the lanes take one cluster every 8 cycles. The latency from port register to decision register is
``18 + SLOTS`` cycles: 26 against the limit of 27 for 3 lanes (24 against 25 at 4 lanes, 23 against 24 at 5). Time
that a cluster spends in the FIFO, read-ahead included, while an earlier cluster holds the lanes does not count, so a
cluster d cycles behind another leaves max(d, ``SLOTS``) cycles after it.

The running minimum is a one-cycle loop: a 17-bit compare and select plus the hypothesis number, for each track. At
slot 0 it loads the slot's result, and after that it replaces the kept value only on a strictly less residual.

Timing hazards handled in the RTL:

- The 200 normalized window bits fan out to 25 multipliers in each lane, so each lane keeps its own window register, loaded from
  the normalizer's output one cycle before its first product.
- 192 template bits converge from three macros in each lane, 576 in all. Each lane's template register sits at its own macro pins, and the
  orientation mux is on the macro output ahead of it.
- SRAM outputs arrive 218 ps after the macro clock (plus a 10% derate for the typical-only view), so the template
  register takes them with no logic but the orientation mux.
- SRAM inputs need 50 ps of hold at every corner, so every macro input is driven straight from a register.
- ``clu_valid`` arrives 380 ps into the cycle and feeds the port register's clock gate and the free-count update.
  Both are kept to a few gates.

Memories and flow control
-------------------------

Fourteen ``fakeram_256x64`` macros (5 for the FIFO and 3 for each lane) (16.72 x 42.0 um, all pins on one 42 um edge on M4, one typical Liberty view) are
used, each behind the wrapper ``sram_256x64``.

Cluster FIFO
~~~~~~~~~~~~

- Five macros hold one 64-bit slice of ``clu_data`` each, 256 entries deep. They are single-port: a write is never
  refused, and a read uses a cycle with no write.
- The port register takes ``clu_data`` in every cycle in which ``clu_valid`` is high, the block is out of reset and
  an entry is free. From there a cluster either enters the read-ahead directly (the bypass, when nothing is stored or
  being read and the read-ahead has room) or goes through a write stage into the macros. The order of clusters is kept.
- The read-ahead holds two clusters, and reads are issued so that it stays full while clusters are stored. A read
  takes two cycles from the read address register to the read-ahead, and the address register is loaded in the cycle
  after the last write of a burst. At 3 lanes (8 cycles per cluster) the two entries hide write bursts of up to 10
  cycles. In a longer burst the lanes wait for the first cycle without a write. Two entries would hide only 9 cycles
  at 4 lanes, so below 8 slots the read-ahead keeps a third entry behind the pair. Only a read fills it, and the
  bypass still stops at two entries.
- The free count is kept at the handshake: the port register, the write stage and the stored words all count as used,
  and a transfer on the pins counts in the cycle in which it happens. A cluster that reaches the read-ahead, through the
  bypass or from a read, frees its entry. There are 256 entries.
- ``clu_ready`` is a register loaded from the next-state free count. It is high when more than 4 entries are free
  after the cycle's transfers, so it is low in the cycle after the transfer that leaves 4 entries free. The neighbor
  may send for up to 4 cycles after it sees ready low, and exactly those 4 fit. A cluster that arrives with no free
  entry is dropped and counted.

Admission, credits and the decision queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A cluster leaves the read-ahead for the normalizer (admission) when the lanes are free for its ``SLOTS`` cycles,
  the control register's enable is set, no template access is waiting, and fewer than five clusters are in flight or
  queued. A cluster counts from its admission until its decision word leaves the decision port.
- The decision queue has five entries, and its head is the decision port register. It is bypassed when empty, so a
  decision word reaches the port register in the cycle after it is formed. With five credits nothing after the FIFO
  ever stalls, and under long back-pressure the FIFO fills and ``clu_ready`` falls. ``dec_ready`` drives only the
  queue's read pointer.

Template access
~~~~~~~~~~~~~~~

A template commit writes the staging register into the three macros of one lane at one word; a fetch reads them into
the staging register. A waiting access takes the place of one admission: admission holds for that one cycle, and the
access reaches the macros in the free lane cycle that the hold creates, which follows it by the same 5 cycles as a
cluster's first slot read. A cluster admitted before the access uses the old contents in all its slots, and one
admitted after it uses the new. The access therefore waits at most ``SLOTS`` + 4 core cycles for its macro cycle. Macro
contents survive ``rst_core_n``.

Register port
-------------

The register port runs on ``clk_reg``. A level request and a level acknowledge cross between the clocks through
two-flop synchronizers (a four-phase handshake). The reg side captures address, write enable and data into holding
registers when it takes a request, and the core copies them into its own registers in the cycle it first sees the
synchronized request. The read data returns through a core holding register that the reg side copies when it sees the
acknowledge. Holding and staging registers have no reset, so a reset of one domain never changes a value that the
other side is sampling. All configuration registers live in the core domain. Because the template command carries its
own lane and word, and staging has no reset, a command executed twice writes the same word with the same data.

Two rules keep the handshake whole across resets and power-up.

- The request flop has only the synchronous reset of the reg side, and powers up at random. Its level enters the
  core's synchronizer through a gate that holds it low while ``rst_reg_n`` is low and while the reg side's
  synchronized reset is asserted. The core therefore sees no request from the moment the pin falls until after the
  edge at which the reset clears the flop, whatever the order in which the two pins are released.
- A core reset does not clear the acknowledge, which falls only with its request. Once the core has raised it, the
  reg side may hold it in its synchronizer and copy the read holding register at a later edge, so the core must not
  run the access again and reload that register. A read answered before a core reset returns the word read before
  it. A write whose request is still open when the reset ends is run once more, because the reset has undone it, and
  the read holding register loads on reads only.

Resets
------

Each reset pin passes through two flops of its own clock before it reaches any logic, for assertion as well as
release. The one exception is the gate on the register port's request level (section Register port), which feeds the
core's request synchronizer and so is sampled through two flops as well. Every flop in the block has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one.
A reset that reached synchronous-reset logic or a clock-gate enable directly could switch some bits of a register and
not others at the edge it arrives, for example the write enable of a template macro and not its address.

- ``rst_core_n`` alone: the core domain returns to its reset state. Stored clusters, clusters in flight and queued
  decisions are lost, the counters read 0, the thresholds return to their defaults and the core-reset flag is set.
  Template macros and the staging register keep their contents. The reg side keeps its state. An access that is open
  across the reset is executed after it, possibly a second time, except a read that the core had already answered
  (section Register port).
- ``rst_reg_n`` alone: the reg side returns to its reset state and drops an open access without acknowledging it.
  The core keeps running, and may still execute the dropped access.

The exact cycles, and the first access that each port accepts after each reset, are given in the interface
specification, section Resets.

Clocks, gating and scan
-----------------------

There is one level of clock gating. ``clk_core`` enters at the south edge center, and a balanced top tree feeds one
root clock gate for each group, placed at the group's clock centroid. Every register and every macro clock sits below
exactly one gate, and enables inside a group are muxes. Two gates in series would add 57 to 75 ps (ICGx1 at SS) to
some registers of a group and not to others, so no further gating is inferred.

.. list-table::
   :header-rows: 1

   * - group
     - gate
     - contents
     - enable (each also with the synchronized core reset)
   * - port
     - ``u_gate_port``
     - cluster port register
     - ``clu_valid``
   * - FIFO
     - ``u_gate_fifo``
     - write stage, five macros, read stage, read-ahead
     - a cluster in the port register, write stage, macros or read-ahead
   * - normalizer
     - ``u_gate_norm``
     - normalizer stages
     - admission, or a cluster in a stage
   * - lane ``l``
     - ``g_lane[l].u_gate_lane``
     - window, template and arithmetic registers of the lane, its three macros
     - a cluster entering or inside the lane, or a template access to the lane
   * - minimum
     - ``u_gate_min``
     - lane stage, running minimum, decision, decision queue
     - a result entering or inside, or a queued decision
   * - registers
     - ``u_gate_regs``
     - configuration, staging, template command, counters
     - a register access, a template command, a counter event
   * - always
     - ``u_gate_always``
     - synchronizers, handshake with the core copy of the request and the read-data holding register, ready, FIFO
       pointers and valid bits, credits, status flags
     - functionally always (the inverted ``scan_en``)
   * - register port
     - ``u_gate_reg_port``
     - reg side of the register port (``clk_reg``)
     - functionally always (the inverted ``scan_en``)

- The always-enabled gates take the inverted ``scan_en`` as enable rather than a tie cell, because static timing
  treats an integrated clock gate with its enable tied high as a stopped clock.
- The reset term lets the synchronous reset reach every flop of an idle block. The port gate opens on ``clu_valid``,
  so the first cluster after idle is captured.
- Each group with macros has a second root gate, a copy of its own gate (ICGx4, an ICGx8DC in the four-lane
  derivative) with the same clock, enable and test
  enable, placed beside its macros. The copy is a sink of the top tree like the group's gate, so it sees the same
  edge, and the macro clock pins are taken off before clock tree synthesis and reattached on its output afterwards,
  each through a buffer of its own beside the pin (a clock pin loads 25 fF). The macros then skip the group's subtree
  and run about 35 ps ahead of their input registers at FF, so the 50 ps macro hold costs fewer buffers. On the
  group's own net, behind a long wire from the gate, the lane macros came 50 to 70 ps after their registers
  (``runs/flow_05_cts.rst``).
- The flow reports each group's mean clock latency at SS and FF in both modes from the clock tree on. A project
  script measures skew over all registers against the 80 ps target and checks every macro's lead against the window
  below.
- At least 85% of flops sit behind a gate with a functional enable (the two always-enabled groups do not count). Idle
  power, with templates loaded and no clusters, must stay within 15% of full-load standard-cell power.
- Scan: 16 chains, each of one clock or crossing once through a lockup latch, balanced to within one flop.
  Synchronizer first stages are not on the chains. Gate test-enable pins take ``scan_en``. Scan hold repair is
  budgeted on its own.

Macro clock lead
~~~~~~~~~~~~~~~~

A macro's lead is the mean clock arrival of the registers that drive its inputs, less the arrival at its own clock
pin. We plan for 35 ps at FF. Every macro must lead by 30 to 130 ps at both SS and FF, and the skew script fails a
macro outside this window. The lower edge is set by the macro's 50 ps hold on its inputs, which binds at FF where
the paths are fastest. The upper edge is set by hold on the macro's read data, because a macro clocked too early
delivers the new word to its output register before that register's hold has closed at the same edge. Setup into
the macros at SS leaves 443 ps at the pin (a 943 ps cycle less 30 ps of uncertainty, the 50 ps macro setup and the
slowest input path of 420 ps, from the staging register to a lane's write data), or about 420 ps on the measured
lead, so it does not bind.

The pin-level limits come from the macro and cell Liberty files and the constraints. The lead is measured on late
arrivals against the mean of the input registers, so the window also allows for the derates on the clock paths below
the top tree and for the one register that sits furthest from that mean. Those two allowances are taken from run 08
(final database, extracted parasitics).

.. list-table::
   :header-rows: 1

   * - step
     - lower edge (hold into the macro, FF)
     - upper edge (hold on the read data, SS)
   * - required after the edge
     - 50 ps macro hold, 8 ps uncertainty
     - 5 ps register hold (SDFHx1), 8 ps uncertainty
   * - fastest path
     - 49 ps, clock to QN of the FIFO write-data register and one inverter
     - 199 ps, 218 ps clock to ``rd_out`` less the 10% early derate, and 3 ps of wire to the template register
   * - lead at the pin
     - at least 9 ps
     - at most 186 ps
   * - early and late derates on the clock paths
     - 18 ps
     - 24 ps
   * - register furthest from the mean
     - 4 ps early (FIFO write data)
     - 22 ps late (lane 0 template register)
   * - limit on the measured lead
     - 31 ps
     - 140 ps
   * - window
     - 30 ps
     - 130 ps

At the lower edge the fastest inputs just meet hold without buffers, and a lead of 30 ps costs about a picosecond
on them, which the hold repair covers with a few buffers. The upper edge keeps 10 ps below the read-data limit. The
SRAM has only a typical view, so its real clock-to-output at FF would be shorter than 218 ps and the read-data limit
lower. The upper edge has to be derived again once a corner view of the SRAM is available.

In run 09, the signed-off base, the macros lead by 49 to 74 ps at SS and 40 to 58 ps at FF, inside the window at both
corners. The script also reports the spread over all clock sinks of ``clk_core`` with each macro moved 35 ps later.
It is 81.7 ps at SS and 61.1 ps at FF, against 59.5 and 54.2 ps over the registers alone (run 08: 71.2 and 50.3 ps,
against 43.6 and 40.5 ps).

Floorplan
---------

The outline is square at 46% starting utilization (cells and macros over the core). The RTL was frozen with the
sources of commit 025ab6f, and the outline was fixed then from that RTL's synthesized area:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells of the synthesized netlist (64,818 cells)
     - 8,371 um2
   * - 14 macros at 16.72 x 42.0 um
     - 9,831 um2
   * - cells and macros
     - 18,203 um2
   * - core area at 46%
     - 39,571 um2, a 198.9 um square
   * - core side, rounded up to 1.08 um (four rows, twenty sites)
     - 199.80 um (45.6% utilization)
   * - die side, with 1.08 um on every side
     - 201.96 um, 40,788 um2

Later RTL changes need a reason from a report, a review or a failing test, and keep this outline.

- West: the five FIFO macros in two columns (3 and 2) whose pin edges face a 16 um channel. The channel holds the
  cluster port register, the write path and the read-ahead. Cluster pins lie in the middle 160 um of the west edge and
  cross the outer column on M6, since the macros block M1 to M4 only.
- Between the FIFO and the lanes: the normalizer.
- Lanes 0 and 1 own six macros standing on the north edge, and lane 2 three on the south edge, each row running from
  the FIFO region to the east edge (about 150 um). The macros stand in back-to-back pairs (33.4 um) with pin channels
  between and beside the pairs, and each lane's logic lies directly inward of its macros, template
  register first. The north row is mirrored top to bottom, so that every macro's clock pin is at the end next to the
  logic rather than at the die edge. The normalized window runs east along the horizontal midline into the lane window registers.
- East: the minimum tree and the decision stage, with the decision pins in the middle of the east edge.
- South-west: the register port, synchronizers and register file, with the register and scan pins on the south edge
  below the FIFO. The clock and reset pins are on the south edge, ``clk_core`` at its center.
- Channels narrower than 14 um between macros get placement blockages, and every row keeps its taps.

Power grid: M1 and M2 rails, M5 and M6 stripes, M7 straps, and an M8 and M9 mesh whose straps are the block's supply
pins. Every via joins two neighbouring layers of the grid. Signals route on M7 and below. The static IR limit is 2%
per rail, with 1.2 mW counted for every macro as if read in every cycle.

The grid is sized from the current that each region draws at full load (run 08's sign-off power, 85.4 mW):

.. list-table::
   :header-rows: 1

   * - region
     - power
     - current at 0.7 V
     - grid
   * - logic, 40,000 um2
     - 26.7 mW
     - 38 mA, about 1 uA per um2
     - M5 (0.12 um) and M6 (0.288 um) every 5.4 um, M7 (0.544 um) every 20 um
   * - each of 14 macros, 702 um2
     - 4.2 mW
     - 6 mA, about 9 uA per um2
     - over the macro M5 (0.12 um) every 2.4 um across every M4 supply bar, M6 (0.608 um) every 2.69 um and M7
       (0.544 um) every 4 um
   * - mesh
     - 85.4 mW
     - 122 mA, 9.4 mA per VDD bump
     - M8 and M9, 2 um straps, VDD and VSS alternating every 5 um

All metal from M7 to M9 has 0.4 ohm per square, so the mesh is wide rather than thick: each rail covers 20% of M8 and
of M9, at the 2 um width limit of both. The M7 straps over the logic take 6% of the M7 tracks. The first grid (run
08) joined M5 to M8 by stacked vias, which left M6 pads of 1.6 um against the 640 nm width limit and short V7
enclosures, and fed each macro through three 0.12 um M5 stripes. It dropped 7.68% on VDD at a lane macro.

The M9 straps are fed in the chip from flip-chip bumps, and the drop analysis at sign-off is fed where those bumps
will be rather than over the whole length of every strap, which would hide the mesh's own drop:

- The bumps stand on a 40 um grid from (20, 20) um, VDD and VSS alternating like a checkerboard, so 13 VDD and 12 VSS
  bumps fall on the block and each rail has a bump every 57 um on the diagonal.
- The M9 straps are offset so that a 16 um bump pad covers two straps of each rail, 2.5 um and 7.5 um from its
  center. The rail of the bump is fed on each such strap at three points, the pad's center row and 6 um either side.
- ``scripts/power_sources.py`` writes the points into ``signoff/pi0_rejector.sources.toml`` from the placed database.
- ``make ir-estimate`` computes the drop on the placed block with these points and sign-off's layer resistances, and
  ``make ir-estimate-cts`` on the block with its clock tree. Both take sign-off's power split: the cells' power, its
  clock tree and register parts, each macro's Liberty power and the 1.2 mW rule.

The first estimate spread the cells' power by area. On run 08's grid it gave 7.57% and 4.62% against sign-off's
7.68% and 5.00%, but on the signed base it read 1.00% and 1.01% where sign-off read 1.76% (VDD, at
``clkbuf_leaf_35_clk_fifo``, 32.08, 79.65 um) and 1.75% (VSS, at the FIFO slice 3 macro clock buffer, 32.67,
100.98 um). Fed with sign-off's power of each instance, the estimate's solver gives 1.76% and 1.75% at the same two
instances, so the resistances, feed points and solver were right. The difference is the clock tree: 9.6 of the
cells' 26.9 mW is in about 500 buffers that placement does not have yet, at 10 to 40 times the density of the logic
around them. Both worst points are such buffers on rail ends beside FIFO column 2, where a row cut at the macro's halo
leaves its M1 and M2 rails 4.7 um past the last M5 stripe. ``flow/ir_estimate.tcl`` now puts the clock part on the
tree's buffers, by a model fitted to sign-off's figures, and on a placed block it makes up the tree as the tree builder
would. On the base it gives 1.66% and 1.73% after the clock tree at sign-off's own worst instances, and 1.75% and
1.86% at placement as the mean of five made-up trees (1.48% to 2.18% on VDD, since the worst point depends on which
buffers land on a rail end). The figure after the clock tree is the one to size a grid with.

Engineering change orders
-------------------------

The netlist is frozen at the routed base of run 09 (the flow at c1b8797, signed off in ``runs/signoff.rst``). Two
functional changes follow it as ECOs on the routed database, each a patch in ``eco/`` that carries the RTL, the
specification, the model and the testbench together:

.. list-table::
   :header-rows: 1

   * - ECO
     - change
     - patch
   * - B
     - ready falls at 6 free FIFO entries in place of 4, and a sticky high-water flag in ``STATUS[11]``
     - ``eco/eco_b.patch``
   * - A
     - an exact tie of two-photon residuals goes to the wider separation
     - ``eco/eco_a.patch``, on top of ECO B

ECO B goes first, because the clustering neighbour's next stepping needs the 6-cycle ready turnaround, while ECO A
waits for its approval. The second revision carries both. Each ECO's disturbance is counted against the routed
database that it starts from: ECO B against the base, ECO A against ECO B's result. The macros, pins, power grid and
clock tree cells stay as they are, and each ECO may add or move at most 300 cells. ``scripts/eco_check.py`` counts
the cells added and moved and fails if any frozen item changed. The touched nets are routed by the detailed router
on the routed database, which keeps every other wire unless a violation makes it move a neighbour; clock nets can
be among those, so ``scripts/eco_check.py`` counts the nets whose wires changed and names each clock net among them.

Budgets
-------

Cells are counted at synthesis, as the specification's size is. Repair, hold buffers and the clock tree come on top
in layout. The plan's first estimate was 46,000 cells and 6,400 flops at 4 lanes, with a lane at about 7,000 cells.
The trial synthesis with the flow's settings gave more (trial record in ``runs/lanes.rst``):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells at synthesis
     - flops
     - cell area (um2)
   * - 3
     - 64,466
     - 6,585
     - 8,161
   * - 4
     - 77,137
     - 7,570
     - 9,700
   * - 5
     - 89,890
     - 8,554
     - 11,255

A lane takes about 12,700 cells, mostly the full adders of its product, square and scaling trees, and the
normalizer's 25 squares take about as much again. Three lanes come nearest the specification's 50,000 cells, so
``LANES`` is 3, with 8 cycles per cluster and a latency limit of 27 cycles.

In layout we expect about 2,000 hold cells on the 1,036 SRAM input pins (two buffers each at FF with the macro clocked
with its registers, fewer with the early macro clock), about 1,700 for scan shift hold, and 8 to 24% growth from
repair. With the early macro clock, run 08 took 2,743 hold buffers in all through global routing, and its cells grew
from 64,818 at synthesis to 67,775 in the final database (``runs/flow_08_route.rst``).

Four-lane derivative
--------------------

``pi0_rejector_4lane`` runs the function of the delivered revision (ECO B and ECO A) at the planned four lanes: six
slots, one cluster every 6 cycles, four clusters per 25 ns crossing, and 17 macros. It is a block of its own beside
the released three-lane block, which stays as released. Its ports, clocks, modes, resets, scan chains, port edges and
constraints are the block's, from the same files.

.. list-table::
   :header-rows: 1

   * - item
     - derivative
   * - RTL and testbench
     - this checkout's sources with both ECO patches applied, in the sources copy of ``make sources-4lane``
   * - lane count
     - ``PI0_LANES`` = 4 in ``design_4lane.json``; the top and the bench take it, and the flow reads it from there
   * - vectors
     - ``tests/cases/lanes4``, from the delivered revision's model (``make vectors-4lane``)
   * - flow settings
     - ``flow/config_4lane.mk``, which adds to the block's; ``make BLOCK=pi0_rejector_4lane`` runs each stage
   * - sign-off
     - ``signoff/pi0_rejector_4lane.toml`` with the derivative's own limits
   * - goals
     - 6 cycles per cluster, latency at most 25 cycles

The RTL differs from the block's only where the lane count reaches it. The FIFO keeps a third read-ahead entry below 8
slots (section Cluster FIFO), and its depth follows from ``SLOTS``, which the top passes down. The block's, ECO B's and
ECO A's synthesized netlists stay the same byte for byte, since at 8 slots the same statements elaborate as before.

Size
~~~~

The first synthesis of the derivative has 79,641 cells, 74,731 of them logic and 7,892 registers, against a ceiling of
100,000 (twice the specification's 50,000 at its planned four lanes). The trial synthesis at four lanes gave 77,137
with the RTL of that time. The same RTL and settings, synthesized in steps, show what each addition costs:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells at synthesis
     - registers
   * - the block's RTL at four lanes with a two-entry read-ahead
     - 77,463
     - 7,570
   * - with the third read-ahead entry
     - 78,942 (+1,479)
     - 7,891 (+321)
   * - with ECO B and ECO A (the derivative)
     - 79,641 (+699)
     - 7,892 (+1)

With the hierarchy kept, the split by unit is:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - each lane (0 to 3)
     - 17,418 to 17,445
     - 1,090
   * - normalizer
     - 26,136
     - 1,257
   * - cluster FIFO
     - 7,713
     - 1,645
   * - minimum tree and decision
     - 5,711
     - 478
   * - register port and file
     - 3,985
     - 679
   * - clock gates, synchronizers, glue
     - 1,124
     - 4
   * - total (hierarchical)
     - 114,398
     - 8,423

Outline
~~~~~~~

The first full pass called for no RTL change, so the derivative's RTL was frozen at the sources of commit 380594c (the
RTL of the checkout and of both ECO patches). It has since taken the register port's mend of DR-30 and DR-31 with the
block. The outline was fixed from 380594c's synthesized area
(``scripts/targets/utilization.py --side``):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells of the synthesized netlist
     - 10,218.47 um2
   * - 17 macros at 16.72 x 42.0 um
     - 11,938.08 um2
   * - core area at 46%
     - 48,166 um2, a 219.47 um square
   * - core side, the nearest multiple of 1.08 um
     - 219.24 um (46.10% utilization)
   * - die side, with 1.08 um on every side
     - 221.40 um, 49,018 um2

Floorplan
~~~~~~~~~

The scripts that place the block's macros, pins, grid, taps and clock gates find their objects by query, so they
serve both blocks, with the core side (``OUTLINE_CORE_SIDE``) and the lane count as settings.

- West: the five FIFO macros in two columns, as in the block.
- North: lanes 0 and 1, six macros in three back-to-back pairs from x 67.89 to 202.95 um. South: lanes 2 and 3 in the
  same columns. The pin channels between and beside the pairs are 17.37 um wide, so they take cells and need no
  blockage. Lane 0's third macro and lane 1's first stand back to back in the middle pair.
- Each lane is to lie in one region inward of its own three macros, from the macros to a corridor along the midline
  that holds the normalizer's window bus, the minimum tree and the decision stage.
- East: the minimum tree and decision stage, with the decision pins in the middle of the east edge. South-west: the
  register port and file, with the register and scan pins on the south edge.

Without the fences, the placer pulls the back end of every lane (cycles 11 to 14 and the tag pipeline) toward the
minimum tree and the normalizer's shared nets (``sum_squares``, ``residual_shift``, the slot bits). In the released
three-lane placement 2,316 of lane 0's 11,887 cells stood east of the first macro of lane 1 for that reason. With the
fences each lane lies in its own region and the normalizer takes the corridor and the strip beside the FIFO.
``flow/lane_regions.tcl`` makes the fences and removes them before the clock tree; ``LANE_REGIONS=1`` turns it on.
Each lane's fence runs from its macros to a 21.6 um corridor and is as wide as the lane's own cells need at the
placement density, so the normalizer keeps the ground between the FIFO and the lanes. With it the lanes are whole at
the unfenced slack after the tree and global route, but with 2.8% more wire and 59.0 ps of register skew at SS
against 44.8, and the register file has no fence of its own, since one stops global placement (RSZ-2008). The
derivative is therefore placed without fences, and its lanes are not yet whole.

Clock tree
~~~~~~~~~~

The derivative's tree is built with two settings of its own (``flow/config_4lane.mk``). The tree builder places its
branch buffers without regard to the macros, and the detailed placer then moves them beside the macros. With the
macros as obstructions, the branch buffers of the FIFO's tree that fell on slices 3 and 4 were moved up to 36 um away,
and the top-left FIFO registers came 52 ps after the rest of their group (86 ps of register skew at SS after the
tree). The macro clock copies are ICGx8DC, because a lane's three macros spread over 50 um, and an ICGx4 took 37 ps at
FF to drive that wire, which left the lane macros 20 to 29 ps ahead of their registers against the window's 30. On
run 24's placement (``runs/flow_24_4lane.rst``) the two settings gave 38.2 ps of register skew at SS and leads of 51.3
to 64.5 ps at FF.

Power grid
~~~~~~~~~~

The derivative takes the block's grid. The 40 um bump array still gives 5 x 5 bumps (13 VDD, 12 VSS) on the 221.40 um
die, since a bump counts only where its whole pad lies over the die, and the strip beyond the last bump row and column
widens from 22 to 41 um. ``signoff/pi0_rejector_4lane.sources.toml`` holds its feed points. Its power is sized from
its own current: the block's cell power scaled by its registers (1.198) and other cells' area (1.221), 32.4 mW, and
17 macros at 4.2 mW, about 104 mW in all.

With the block's grid, the worst VDD point is a normalizer clock buffer on a rail end beside FIFO column 2, where a
row cut at the macro's halo leaves the rails up to a stripe pitch past the last M5 stripe, and the worst VSS point is
lane 1's part 2 macro in the north-east corner, beyond the last bump row and column (1.73% and 1.68% at sign-off at
104.7 mW). The derivative's grid therefore adds an M5 stripe pair half a pitch inside the regular one at each rail end
that faces a macro (six pairs), which takes VDD to 1.14% at the same buffer and leaves VSS at 1.67%.

Where two stacked macros leave a gap narrower than the mesh pitch, pdngen keeps a piece of core strap in the gap and
can put a via on an overlap thinner than one cut. ``flow/grid_trim.tcl`` removes such vias and the pieces that they
alone hold, and the derivative's build checks the grid rules over the whole die.

Hold margins
~~~~~~~~~~~~

Scan hops make up most hold endpoints, and a hop on one clock leaf has 14 to 22 ps of hold slack of its own. From
global route to extraction, hops inside one clock gate lost at most 12.4 ps of hold at FF, hops between gates 17.4 ps
and the input port paths 17.5 ps. The derivative therefore stitches its chains again by clock gate and leaf after the
tree and repairs scan hops inside one gate to 14 ps, while every other endpoint keeps the block's 20 ps.

Verification
------------

- The reference model (``model/``) generates templates from a shower profile, cluster windows and expected decision
  words, and writes the vectors in ``tests/cases/``.
- The self-checking testbench (``tb/``) is written from this plan, the interface specification and the model.
  Its workload run streams clusters faster than one per ``SLOTS`` cycles, in bursts within the 10-cycle limit, and prints
  ``FIGURE cycles_per_cluster`` (mean decision spacing while the FIFO is never empty) and ``FIGURE latency_cycles``
  (the largest port-register-to-decision-register latency of a cluster that waits for no earlier cluster, with
  ``dec_ready`` held high).
- Sign-off is the installed ``signoff`` command with ``signoff/pi0_rejector.toml``.
