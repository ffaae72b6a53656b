abaya-xch interface
===================

This is what is seen at the ports and registers of ``abaya_xch`` and ``xch_link``. The
protocol behind it is in :doc:`spec`. Every output is driven from a register, except
the clock outputs of the rate muxes inside the partition and ``scan_out``, which is tied
low until the flow stitches the chains.

Top ports
---------

``<p>`` is ``xp``, ``xn``, ``yp`` or ``yn``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - west
     - core clock, 0.941 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``<p>_tx_clk_r1``, ``<p>_tx_clk_r2``
     - in
     - 1
     - 
     - N (xn, xp), S (yn, yp)
     - PHY word clocks for R1 and R2
   * - ``<p>_tx_rst_n``
     - in
     - 1
     - async
     - as above
     - PHY TX reset, resets the whole port
   * - ``<p>_tx_lane_data``
     - out
     - 128
     - TX clock
     - as above
     - lane ``l`` in bits ``32l+31:32l``
   * - ``<p>_tx_lane_ctl``
     - out
     - 4
     - TX clock
     - as above
     - control bit of each lane
   * - ``<p>_rx_clk_r1``, ``<p>_rx_clk_r2``
     - in
     - 1
     - 
     - as above
     - PHY recovered clocks for R1 and R2; the PHY launches each RX lane word on the
       recovered clock of the rate at which the word was sent
   * - ``<p>_rx_rst_n``
     - in
     - 1
     - async
     - as above
     - PHY RX reset, resets the whole port
   * - ``<p>_rx_lane_data``
     - in
     - 128
     - RX clock
     - as above
     - lane ``l`` in bits ``32l+31:32l``
   * - ``<p>_rx_lane_ctl``
     - in
     - 4
     - RX clock
     - as above
     - control bit of each lane
   * - ``loc_rx_valid``
     - in
     - 1
     - core_clk
     - west
     - flit from the processor array
   * - ``loc_rx_data``
     - in
     - 128
     - core_clk
     - west
     - 
   * - ``loc_rx_credit``
     - out
     - 1
     - core_clk
     - west
     - one pulse for each receive queue entry freed
   * - ``loc_tx_valid``
     - out
     - 1
     - core_clk
     - west
     - flit to the processor array
   * - ``loc_tx_data``
     - out
     - 128
     - core_clk
     - west
     - 
   * - ``loc_tx_credit``
     - in
     - 1
     - core_clk
     - west
     - one pulse for each flit the array has taken
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     - 
     - east
     - APB clock (10 ns) and reset
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - east
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - east
     - 
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - east
     - 
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - east
     - 
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - east
     - 
   * - ``apb_irq``
     - out
     - 1
     - apb_clk
     - east
     - high while ``ERR & IRQ_EN`` is not zero
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - east
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 136
     - scan_clk
     - east
     - bits 23:0 the top's chains, then 28 for each partition in the order xp, xn,
       yp, yn

Local port
~~~~~~~~~~

Both directions are valid/credit, registered at the pins. After ``core_rst_n`` the array
holds no credit for ``loc_rx``. Once its core domain is out of reset the top gives the
array 8 credits by 8 pulses on ``loc_rx_credit``, so no flit arrives while the receive
queue is still held in reset. The top holds 8 credits for ``loc_tx`` after the reset, so
the array must empty its own receive queue on ``core_rst_n``. A flit with
``loc_rx_valid`` is taken in the cycle it is sampled. ``loc_rx_credit`` pulses once for
each entry that the write stream takes from the receive queue. Local flits belong to the
local write stream's current phase, in order, so flits sent early wait in the queue.
From ``FAILED`` until ``RUN`` is set again the queue is emptied and every flit that
arrives is discarded, each with its credit pulse, and no error is reported for them.
After a failure the array sends every local flit from the failed phase on again, once
the write that sets ``RUN`` has completed.

Partition ports
---------------

``xch_link`` has the PHY ports of the top without the prefix on its outer edge
(``tx_clk_r1``, ``tx_clk_r2``, ``tx_rst_n``, ``tx_lane_data``, ``tx_lane_ctl``,
``rx_clk_r1``, ``rx_clk_r2``, ``rx_rst_n``, ``rx_lane_data``, ``rx_lane_ctl``). Its inner
edge has these, all in core_clk:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``core_tx_valid``, ``core_tx_data``, ``core_tx_last``
     - in
     - 1, 128, 1
     - flit for the TX FIFO, taken by the partition input register; the top sends only
       with a credit
   * - ``core_tx_credit``
     - out
     - 1
     - one pulse for each TX FIFO entry that the TX side frees
   * - ``core_rx_avail``
     - out
     - 1
     - one pulse for each entry written into the RX FIFO
   * - ``core_rx_credit``
     - in
     - 1
     - pop of the RX FIFO, only with a token
   * - ``core_rx_valid``, ``core_rx_data``, ``core_rx_last``
     - out
     - 1, 128, 1
     - the popped entry, exactly 3 cycles after its pop
   * - ``cfg_rate``
     - in
     - 1
     - rate request, 1 for R2
   * - ``cfg_ready_phase``, ``cfg_ready_valid``
     - in
     - 8, 1
     - this die's ready phase, changed by at most one a cycle, and its valid bit; the
       valid bit rises only after the phase has been steady for 8 cycles, a low valid bit
       has been low for 8 cycles before the phase moves, and a high one sees only a
       one-step move
   * - ``sts_port_ready``
     - out
     - 1
     - every domain of the port is out of reset and the FIFOs are empty and open
   * - ``sts_aligned``
     - out
     - 1
     - the receiver is aligned
   * - ``sts_tx_rate``, ``sts_rx_rate``
     - out
     - 1, 1
     - the rate that the transmitter and the receiver use now
   * - ``sts_peer_phase``, ``sts_peer_valid``
     - out
     - 8, 1
     - the peer's ready phase, from its last ALIGN or READY word; the valid bit is low
       after a RATE word until the next marker, and while the peer reports its receiver
       unaligned or at a rate other than ``sts_tx_rate``
   * - ``sts_drop_count``
     - out
     - 8
     - words dropped while the port was not ready, saturating, cleared by the port's
       reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28
     - the partition's chains

The top drives ``cfg_*`` from registers and reads ``sts_*`` into registers. Status
values that come from another clock domain are synchronized inside the partition, so
they can lag the event by three cycles of each clock.

Registers
---------

APB addresses are byte addresses of 32-bit registers. An address that is not listed
reads zero and ignores writes, with ``PSLVERR`` low. Every access crosses to the core
domain and completes with ``PREADY`` after the core has done it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xABA70001
     - 
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``, bits 11:8 ``RATE`` request of links 0 to 3 (1 for R2)
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - bit 0 ``RUN``, bit 1 ``BUSY`` (reads or writes in flight), bits 7:4 port ready,
       bits 11:8 aligned, bits 15:12 transmit rate, bits 19:16 receive rate, bits 27:20
       the die's ready phase, bit 28 ready valid
   * - 0x00C
     - ``PHASE``
     - RW
     - 0
     - bits 7:0 ``PHASE_CUR``, bits 15:8 ``PHASE_END``
   * - 0x010
     - ``ERR``
     - W1C
     - 0
     - bits 3:0 CRC error, 7:4 count error, 11:8 sequence error, 15:12 broken frame
       (one bit a link), bit 16 local count error, bit 17 timeout, bit 24 ``DONE``
   * - 0x014
     - ``IRQ_EN``
     - RW
     - 0
     - the bits of ``ERR``
   * - 0x018
     - ``TIMEOUT``
     - RW
     - 0
     - bits 19:0 core cycles, 0 for none
   * - 0x01C
     - ``FAILED``
     - RO
     - 0
     - bits 7:0 the phase that failed, bit 8 valid, held until the next failure or
       ``core_rst_n``
   * - 0x020
     - ``PEER_PHASE``
     - RO
     - 0
     - byte ``p``: the ready phase of link ``p``'s peer
   * - 0x024
     - ``PEER_VALID``
     - RO
     - 0
     - bits 3:0 the peer ready phase is valid
   * - 0x028
     - ``DROPS``
     - RO
     - 0
     - byte ``p``: ``sts_drop_count`` of link ``p``
   * - 0x02C
     - ``PERF``
     - RO
     - 0
     - bits 15:0 ``phase_cycles`` of the last phase whose reads finished
   * - 0x030
     - ``MACRO_ADDR``
     - RW
     - 0
     - bits 3:0 target (0 read schedule, 1 write schedule, 2 mask, 8 to 13 bank 0 to
       5), bits 15:8 word (for a bank, bits 14:8, with bit 14 the half)
   * - 0x034
     - ``MACRO_CMD``
     - WO
     - 
     - 1 reads the word into ``MACRO_DATA``, 2 writes ``MACRO_DATA`` to it, reads 0
   * - 0x040 to 0x04C
     - ``MACRO_DATA0`` to ``MACRO_DATA3``
     - RW
     - 0
     - the word, bits 31:0 in ``MACRO_DATA0``; a 64-bit macro uses the first two, and a
       read of one leaves ``MACRO_DATA2`` and ``MACRO_DATA3`` unchanged
   * - 0x100 + 0x20 k
     - ``DESC_READ`` k
     - RW
     - 0
     - bits 7:0 ``RD_BASE``, bits 24:16 ``RD_COUNT`` (1 to 256)
   * - 0x104 + 0x20 k
     - ``DESC_MASK`` k
     - RW
     - 0
     - bits 4:0 ``TX_MASK``, bits 12:8 ``RX_MASK`` (bit ``p`` for port ``p``)
   * - 0x108 + 0x20 k + 4 p
     - ``DESC_PORT`` k, p
     - RW
     - 0
     - bits 7:0 ``WR_BASE``, bits 16:8 ``WR_COUNT``, bits 31:24 ``MASK_BASE``

Fields that are not listed read zero. ``k`` is 0 to 3 and ``p`` is 0 to 4.

Writes that fail with ``PSLVERR``, and change nothing:

- ``PHASE`` while ``RUN`` is set.
- a descriptor of phase ``PHASE_CUR`` or ``PHASE_CUR+1`` while ``RUN`` is set;
- ``MACRO_CMD`` with a value other than 1 or 2, or with a target that does not exist.

Writing ``RUN`` as 1 when ``PHASE_CUR`` equals ``PHASE_END`` sets ``DONE`` at once and
leaves ``RUN`` clear. Writing ``RUN`` as 0 while it is set is a stop request: the sequencer stops before its
next phase, after the current phase has completed its barrier, and ``RUN`` reads 1 until
then, so the descriptor lock and the ready phase hold while the phase runs. ``RUN`` then
clears without ``DONE``, unless ``PHASE_CUR`` has reached ``PHASE_END``. A write of
``RUN`` as 1 before the barrier withdraws the request.

A failed phase sets ``FAILED`` and clears ``RUN`` once its reads and its granted writes
are done. From then until ``RUN`` is written as 1, every write stream empties what its
port has queued and discards what the port delivers, and errors in that input are not
reported. The host sets ``RUN`` again once no frame of the failed phase is on its way.
Once that write has completed, every neighbour sends all of its frames of the phase
again and the array sends every local flit from the failed phase on.

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two or more ports write one bank word in one cycle
     - One merged write: data ANDed with each mask and ORed, masks ORed.
   * - Ports write one bank word in different cycles
     - Grant order; each write changes only its enabled bits. Where two writes enable
       the same bit, the order is free.
   * - Two or more ports read one bank word in one slot
     - One read serves all of them in the same cycle.
   * - Ports read different words of one bank in one slot
     - One word a cycle, in port order 0 to 4; the read pointer waits.
   * - Different words of one bank requested for writing in one cycle
     - One word a cycle: links first, rotating among links past the last winner, then
       local.
   * - APB access to a macro while a phase uses it
     - The APB access takes the macro for one cycle and the phase waits that cycle. A
       later read sees the APB write.
   * - A pop and a token for one port in the same cycle
     - Both count; the token count rises and falls by one and is unchanged.
   * - A READY or ALIGN word arrives while the port's reset is asserted
     - Dropped and counted in ``sts_drop_count``; the peer repeats the ready phase in
       its next ALIGN word.
   * - ``RATE`` request changes while a frame is open on the link
     - The change waits until the frame has ended and the TX FIFO is empty.
   * - APB write of ``ERR`` in the cycle an error is raised
     - The new error stays set.
   * - ``PHASE`` moved and ``RUN`` set before the ready phase has reached ``PHASE_CUR``
     - The ready phase walks on with its valid bit low. The phase starts when the walk
       reaches ``PHASE_CUR``, and the ready phase is announced valid 8 cycles later.
   * - Port reset in a phase that sends to the port but receives nothing from it
     - The current phase fails with a broken frame on the port.
   * - Timeout while read slots wait for local credits
     - The remaining slots issue to the links and close their frames; their local flits
       are dropped. The phase then fails with the timeout bit.
