pi0_rejector: interface specification
=====================================

This specification gives what is seen at the ports of ``pi0_rejector`` and through its registers, fully enough to
verify the block from it. Function and pipeline are in the design plan (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 943 ps
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - register port clock, 10 ns
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - south
     - register port reset, active low
   * - ``clu_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - a cluster is on ``clu_data``
   * - ``clu_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - the FIFO has room beyond the neighbor's turnaround
   * - ``clu_data``
     - in
     - 320
     - ``clk_core``
     - west
     - cluster (format below)
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a decision word is on ``dec_data``
   * - ``dec_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the merger takes the word
   * - ``dec_data``
     - out
     - 32
     - ``clk_core``
     - east
     - decision word
   * - ``rp_req``
     - in
     - 1
     - ``clk_reg``
     - south
     - access request, held until acknowledged
   * - ``rp_we``
     - in
     - 1
     - ``clk_reg``
     - south
     - 1 for a write
   * - ``rp_addr``
     - in
     - 8
     - ``clk_reg``
     - south
     - register address
   * - ``rp_wdata``
     - in
     - 32
     - ``clk_reg``
     - south
     - write data
   * - ``rp_ack``
     - out
     - 1
     - ``clk_reg``
     - south
     - access done, high for one cycle
   * - ``rp_rdata``
     - out
     - 32
     - ``clk_reg``
     - south
     - read data, valid while ``rp_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both, in ``shift``
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - both, in ``shift``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - both, in ``shift``
     - south
     - chain outputs (0 in the RTL, driven by the chains after insertion)

Cluster format (``clu_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[12i+11 : 12i]``, ``i`` = 0 to 24
     - energy of crystal ``i`` (``row * 5 + column``), unsigned, seed at ``i`` = 12
   * - ``[311:300]``
     - bunch-crossing ID
   * - ``[319:312]``
     - seed address

Decision word (``dec_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31]``
     - pi0 flag, ``256 * R1 > k * R2``
   * - ``[30:19]``
     - bunch-crossing ID of the cluster
   * - ``[18:11]``
     - seed address of the cluster
   * - ``[10:9]``
     - axis of the best two-photon hypothesis
   * - ``[8:6]``
     - separation code of the best two-photon hypothesis
   * - ``[5:2]``
     - energy bin, 0 to 9
   * - ``[1:0]``
     - position class: 0 center, 1 edge, 2 corner

Cluster port
------------

The cluster port is a valid/ready port whose ready has a turnaround at the neighbor.

- A cluster transfers in every cycle in which ``clu_valid`` is high and the core is out of reset. ``clu_ready`` does
  not qualify the transfer. It asks the neighbor to stop, and the neighbor stops within 4 cycles of seeing it low.
- The block takes the cluster if an entry is free, and otherwise drops it and increments the drop counter. A cluster
  that is taken increments the input counter.
- ``clu_ready`` is high in a cycle when more than 4 entries were free after the previous cycle's transfers. With 4
  entries left it falls, and the neighbor's 4 further clusters fit. A 5-cycle turnaround loses exactly one cluster
  when nothing leaves the FIFO in the meantime.
- Clusters leave the block in the order they were taken. One decision word leaves for every cluster taken.

Decision port
-------------

- A word transfers in every cycle in which ``dec_valid`` and ``dec_ready`` are both high.
- ``dec_valid`` and ``dec_data`` come from registers. While ``dec_valid`` is high and ``dec_ready`` is low they hold.
  ``dec_data`` is free in the cycle after edge 2 of a core reset and 0 from the next cycle until the first decision
  word.
- Up to five decision words wait in the block. While they wait, admission stops, the FIFO fills and ``clu_ready``
  falls. No decision word is lost or reordered.

Register port
-------------

- The master raises ``rp_req`` with ``rp_we``, ``rp_addr`` and (for a write) ``rp_wdata``, and holds all of them until
  it sees ``rp_ack`` high. ``rp_ack`` is high for exactly one ``clk_reg`` cycle, and ``rp_rdata`` holds the read value
  in that cycle. After a write's acknowledge ``rp_rdata`` is 0.
- ``rp_rdata`` holds its value between acknowledges. It is free in the cycle after edge 2 of a register-port reset
  and 0 from the next cycle until the next acknowledge.
- The master may lower ``rp_req`` in the cycle after ``rp_ack``, or keep it high for a new access with new fields.
- Bound: ``rp_ack`` is high no later than the 8th ``clk_reg`` cycle after the first edge that samples ``rp_req``
  high, for every register and template command, with ``clk_core`` at 943 ps. An access follows another immediately
  when ``rp_req`` is first sampled high in the cycle after the other's ``rp_ack``. Its bound is 12 cycles, and every
  other access has the bound of 8, except after a register-port reset while the core still completes a dropped
  access.
- An access to an address not in the map is acknowledged. A read returns 0 and a write changes nothing.

Registers
---------

Addresses are word addresses. Reset values apply after ``rst_core_n``. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - ``CTRL``
     - ``[0]`` enable, ``[1]`` counter clear
     - RW, ``[1]`` write-only
     - 0x1
     - enable: clusters are admitted to the lanes. 0 holds them in the FIFO. Writing 1 to ``[1]`` clears the four
       counters, and ``[1]`` reads 0
   * - 0x01
     - ``STATUS``
     - ``[8:0]`` FIFO level, ``[9]`` busy, ``[10]`` core-reset flag, ``[11]`` spare
     - RO, ``[10]`` write 1 to clear
     - 0x400
     - level: used entries as counted for ``clu_ready`` (0 to 256). busy: a cluster anywhere in the block (port
       register to decision queue). spare reads 0
   * - 0x02
     - ``RATIO``
     - ``[15:0]``
     - RW
     - 0x0200
     - ``k``, unsigned 8.8
   * - 0x03 to 0x0B
     - ``BIN_EDGE0`` to ``BIN_EDGE8``
     - ``[16:0]``
     - RW
     - 1024, 2048, 3072, 4096, 6144, 8192, 12288, 16384, 24576
     - energy-bin edges on the raw sum ``E``
   * - 0x0C
     - ``FRAC_CENTER``
     - ``[7:0]``
     - RW
     - 0xAE
     - center fraction, unsigned 0.8 (0.68)
   * - 0x0D
     - ``FRAC_EDGE``
     - ``[7:0]``
     - RW
     - 0x6C
     - edge fraction, unsigned 0.8 (0.42)
   * - 0x0E
     - ``PARAMS``
     - ``[3:0]`` ``LANES``, ``[7:4]`` ``SLOTS``
     - RO
     - 0x83 (3 lanes, 8 slots)
     - build parameters
   * - 0x10 to 0x15
     - ``TPL_DATA0`` to ``TPL_DATA5``
     - ``[31:0]``
     - RW
     - none
     - staging register, template word bits ``[32m+31 : 32m]`` in ``TPL_DATA``\ ``m``
   * - 0x16
     - ``TPL_CMD``
     - ``[7:0]`` word, ``[10:8]`` lane, ``[16]`` commit
     - WO
     -
     - a write runs the command: commit (``[16]`` = 1) writes staging to the lane's three macros at the word, fetch
       (``[16]`` = 0) reads them into staging. A lane of ``LANES`` or above does nothing. The write is acknowledged
       after the command has run. Reads return 0
   * - 0x20
     - ``COUNT_IN``
     - ``[31:0]``
     - RO
     - 0
     - clusters taken at the cluster port
   * - 0x21
     - ``COUNT_OUT``
     - ``[31:0]``
     - RO
     - 0
     - decision words transferred at the decision port
   * - 0x22
     - ``COUNT_PI0``
     - ``[31:0]``
     - RO
     - 0
     - transferred decision words with the flag set
   * - 0x23
     - ``COUNT_DROP``
     - ``[31:0]``
     - RO
     - 0
     - clusters dropped for want of a free entry

Counters wrap at 2^32. The template word layout and addressing are given in the design plan, section Templates and
addressing.

Core-reset flag
~~~~~~~~~~~~~~~

``STATUS[10]`` is set by every core reset. A write of 1 clears it only if a read of ``STATUS`` has returned it as 1
since the latest core reset. A read that a register-port reset dropped counts once the core has run it. A clearing
write that was open across a core reset, and is executed again after it, therefore leaves the new flag set.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - template command against clusters in flight
     - the command runs in a lane cycle with no slot read, at most ``SLOTS`` + 4 core cycles after the core sees it.
       Clusters admitted before it use the old word in all their slots, clusters admitted after it the new word
   * - template command against the stream
     - admission holds for one cycle while a command waits, so a command never waits for the FIFO to empty
   * - the same command executed twice (open across a core reset)
     - a commit writes the same word with the same staging data, a fetch reads the same word
   * - threshold, bin-edge or ratio write during traffic
     - a cluster in flight at the write may use the old or the new value; clusters admitted after the acknowledge use
       the new value
   * - ``CTRL`` enable written 0 during traffic
     - clusters already admitted complete; the next admission waits for enable
   * - cluster arrives with no free entry
     - dropped, ``COUNT_DROP`` incremented, ``COUNT_IN`` unchanged
   * - decision back-pressure
     - up to five words wait; admission stops; the FIFO fills; no word lost
   * - counter clear and counter event in one cycle
     - the counter reads 1 after the cycle (the clear acts first, then the event counts)
   * - core-reset flag set and cleared in one cycle
     - cannot happen: no access runs while the core is in reset
   * - core reset in mid-access
     - the access may already have run. A write runs again after the reset if its request is still open when the
       reset ends, and is then acknowledged. A read that the core had answered before the reset is acknowledged
       with the word read before it, and any other read runs again after the reset
   * - register-port reset in mid-access
     - no acknowledge for that access. The core may still run it. The master repeats it after the reset
   * - core reset in mid-traffic
     - every cluster in the block is lost without being counted. Decisions already transferred stand
   * - register-port reset in mid-traffic
     - clusters and decisions are not affected

Resets
------

Each reset pin is sampled by two flops of its own clock. Edge 1 below is the first rising edge of that clock at which
the pin is sampled at its new level.

- Entry: the domain is in reset from edge 2 after the pin falls. Until then it runs normally, but the core stops
  seeing the register port's request as soon as ``rst_reg_n`` is low. From edge 2 the cluster port takes nothing,
  ``clu_ready`` and ``dec_valid`` are low (core reset), and ``rp_ack`` is low (register-port reset). Clusters that
  arrive while the core is in reset are dropped and not counted. Edge 2 still samples the inputs: a cluster sampled
  there is lost uncounted, and a request sampled there starts an access that the reset drops before the core sees
  it.
- Release: the domain leaves reset at edge 2 after the pin rises. The first cycle that follows edge 2 is the first
  cycle of operation. For the core, a cluster with ``clu_valid`` high in that cycle is taken at edge 3, ``clu_ready``
  is high from edge 3, and a register access that is waiting runs. For the register port, ``rp_req`` high in that
  cycle is sampled at edge 3 and the access starts, unless the core is still completing an access that the reset
  dropped. The request then starts once the core has seen the dropped request fall, within the 12-cycle bound.
- During a core reset the reg side keeps an open request, so the access runs after the core leaves reset, unless it
  is a read that the core had already answered (section Concurrent events). During a register-port reset the core
  keeps running, and ``rp_ack`` is low until an access taken after the reset completes.
- At power-up every flop of the register port holds a random value until its domain's reset acts. The core sees no
  request until the reg side's reset has ended, so the core runs no access that the master did not make, in any
  release order.
