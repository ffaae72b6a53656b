abaya-xch specification
=======================

abaya-xch is the net exchange unit of one emulator die. A board carries 16 dies in a
folded 4x4 torus, and every die has one unit. A compiler schedule splits each net frame
into dimension-ordered phases. In each phase the unit reads frame words from the source
halves of its frame banks, sends them out of four link ports (X+, X-, Y+, Y-) and the
local port, and writes the words that arrive on those ports into the destination halves.
Duplicated nets are combined in flight by masked writes.

The unit runs at 1.0625 GHz (0.941 ns) in ASAP7 at SS 0.63 V 100 C. It is built as one
top level, ``abaya_xch``, and one hardened link partition, ``xch_link``, used four
times. Modes ``r1``, ``r2`` and ``shift`` are closed at SS and FF on one layout.

Port register interfaces and the register map are in :doc:`interface`.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Notes
   * - Banks
     - 6
     - Accepted 4 to 7. Each bank is two ``fakeregfile_128x64`` side by side.
   * - Bank word
     - 128 bits
     - 128 words a bank. Address bit 6 selects the half.
   * - Ports
     - 5
     - Index 0 ``xp``, 1 ``xn``, 2 ``yp``, 3 ``yn``, 4 local.
   * - Read slots
     - 256
     - One read schedule word a slot.
   * - TX FIFO
     - 32 entries
     - 128 data bits, a last flag and the frame's phase number. The credit loop is 14 to 18 core cycles.
   * - RX FIFO
     - 32 entries
     - 128 data bits and a last flag. Sized for the conflict bound.
   * - Local receive queue
     - 8 entries
     - The top gives the processor array 8 credits once it is out of reset.
   * - Local transmit credits
     - 8
     - The processor array must accept 8 flits without a credit.
   * - Phase descriptors
     - 4
     - Indexed by the phase number modulo 4.
   * - Phase number
     - 8 bits
     - Compared modulo 256.

Ports are numbered 0 ``xp``, 1 ``xn``, 2 ``yp``, 3 ``yn`` and 4 local everywhere: in
schedule words, registers and status bits. The partition instances are ``u_link_xp``
(NE), ``u_link_xn`` (NW), ``u_link_yp`` (SE) and ``u_link_yn`` (SW).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Contents
   * - ``xch_seq``
     - top
     - core_clk, always-on branch
     - Phase descriptors, read slot pointer, barrier, ready phase, peer checks,
       timeout, error collection, root gate enables, phase cycle counter.
   * - ``xch_regs``
     - top
     - core_clk, always-on branch
     - Register file of the core domain, descriptors, macro access.
   * - ``xch_sched``
     - top
     - gated core_clk
     - Read schedule and write schedule, each a ``fakeram_256x64`` behind
       ``xch_ram_256x64``, and the round-robin fetch of write-schedule words.
   * - ``xch_mask``
     - top
     - gated core_clk
     - Mask memory, ``fakeram_256x128`` behind ``xch_ram_256x128``, and the
       round-robin fetch of mask words.
   * - ``xch_wr_stream``
     - top (x5)
     - gated core_clk
     - A port's write stream: entry and mask prefetch queues (two words each), frame
       checks, the delayed write entry of each pop.
   * - ``xch_credit``
     - top
     - core_clk, always-on branch
     - Transmit credits and receive tokens of each port.
   * - ``xch_bank``
     - top (x6)
     - gated core_clk
     - Two ``fakeregfile_128x64`` behind ``xch_ram_2p128x64``, read address and data
       registers, write data and mask registers.
   * - ``xch_rd_xbar``
     - top
     - gated core_clk
     - 6 banks to 5 ports, 128 bits, with the output registers beside each partition.
   * - ``xch_wr_arb``
     - top
     - gated core_clk
     - One-cycle grant among the five write streams.
   * - ``xch_wr_xbar``
     - top
     - gated core_clk
     - 5 ports to 6 banks, with masking and merge by OR.
   * - ``xch_apb``
     - top
     - apb_clk and core_clk
     - APB slave, request and acknowledge handshake to the core-domain registers.
   * - ``xch_loc``
     - top
     - core_clk
     - Local port registers, receive queue, transmit credits.
   * - ``xch_tx_fifo``
     - partition
     - core_clk to TX clock
     - Asynchronous FIFO of flops with Gray pointers.
   * - ``xch_framer``
     - partition
     - TX clock
     - Markers, CRC-32, idle and alignment words, ready and rate-change words, lane
       registers.
   * - ``xch_rx_align``
     - partition
     - RX clock
     - Lane registers, per-lane deskew buffers, alignment state, rate hunt.
   * - ``xch_rx_check``
     - partition
     - RX clock
     - Frame state, CRC check, marker entries, idle removal, peer ready phase.
   * - ``xch_rx_fifo``
     - partition
     - RX clock to core_clk
     - Asynchronous FIFO of flops with Gray pointers, avail tokens, pop pipeline.
   * - ``xch_clk_gfmux``
     - partition (x2)
     - 
     - Glitch-free rate mux with the test select in its output stage.

Wrappers: ``xch_icg`` (integrated clock gate), ``xch_sync`` (two-flop synchronizer),
``xch_rst_sync`` (reset synchronizer), ``xch_clk_testmux`` (the test mux at the root of
core_clk and of apb_clk), ``xch_ram_2p128x64``, ``xch_ram_256x64`` and
``xch_ram_256x128``.

Read pipeline
-------------

A read slot is one read schedule word. For each port it names at most one bank word. All
ports that name the same word of a bank in one slot are served by one read, which is how
duplicated nets leave the die. Two different words of one bank in one slot are served in
turn, and the read pointer waits. Banks are read side by side, so a slot takes one cycle
more for each extra word of the bank in which it names the most words.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - read schedule address into the macro
     - beside the schedule SRAMs
   * - 1
     - schedule word
     - beside the schedule SRAMs
   * - 2
     - bank read address into the bank macros
     - bank channels
   * - 3
     - bank read data
     - bank channels, at the macro pins
   * - 4
     - read crossbar output
     - crossbar band next to the destination partition
   * - 5
     - partition input register
     - inside ``xch_link``, at the core-side pins
   * - 6
     - TX FIFO entry
     - inside ``xch_link``

The latency from the read schedule access to the TX FIFO entry is 6 core cycles. The
specification allows 7, and the spare cycle is kept for a repeater stage in a channel.
An assertion in ``xch_seq`` checks the bound.

A slot issues only when every port that it names has a transmit credit, except after a
timeout, when the local port is left out (see errors and replay). The top starts
with 32 credits for each link port and 8 for the local port, and regains one for each
pulse on ``core_tx_credit`` or ``loc_tx_credit``. The issue check of a cycle is formed
in the cycle before, from the count after that cycle's issue and without that cycle's
returns, so the read schedule address can be chosen early. A credit returned to a port
that had none therefore lets a slot issue two cycles after the pulse, one cycle later
than the count shows it. With the 32-entry TX FIFO a
conflict-free R1 phase never waits for credits, because the loop is at most 18 cycles.

Read schedule word
~~~~~~~~~~~~~~~~~~

Port ``p`` occupies bits ``11p+10`` to ``11p``. Bits 63 to 55 are zero.

.. list-table::
   :header-rows: 1

   * - Bits of the field
     - Name
     - Meaning
   * - 0
     - valid
     - The slot sends a flit to the port.
   * - 1
     - last
     - The flit is the port's last of the phase. For a link it closes the frame.
   * - 4:2
     - bank
     - Bank 0 to 5. Banks 6 and 7 do not exist, and the flit is all zeros.
   * - 10:5
     - addr
     - Word within the source half.

Phase ``q`` reads the half ``q[0]``, so the bank address is ``{q[0], addr}``.

Throughput
~~~~~~~~~~

``phase_cycles`` counts core cycles from the first read schedule access of a phase to
the cycle in which its last flit is written into a TX FIFO. For a 256-flit
conflict-free R1 phase with 64 flits to each link port the count is 64 slots plus 6
cycles of latency, 70 in all, against the limit of 73. The sequencer counts it in the
``PERF`` register, taking the TX FIFO write as two cycles after the crossbar output
register, which is the fixed partition input pipeline.

Write side
----------

The write side is decoupled by port, because neighbouring dies start phases at
different times and the PHY link has no flow control. Each port has its own write
stream: a list of write entries in the write schedule, and a list of combine masks in
the mask memory, both given by the phase descriptor.

Write schedule word
~~~~~~~~~~~~~~~~~~~

Six entries a word, entry ``j`` in bits ``10j+9`` to ``10j``, bits 63 to 60 zero. A
port's stream starts at entry 0 of word ``WR_BASE`` and runs on through following words.
The word address counts modulo 256, as the read slots do.

.. list-table::
   :header-rows: 1

   * - Bits of the entry
     - Name
     - Meaning
   * - 2:0
     - bank
     - Bank 0 to 5. A write to bank 6 or 7 is dropped.
   * - 8:3
     - addr
     - Word within the destination half.
   * - 9
     - masked
     - The write takes the next mask of the port's mask stream. Otherwise all 128 bits
       are written.

Frames of phase ``q`` are written into the half ``~q[0]``, which phase ``q+1`` reads.

Mask word
~~~~~~~~~

Four masks a 128-bit word, mask ``j`` in bits ``32j+31`` to ``32j``. Mask bit ``i``
enables data bits ``4i+3`` to ``4i``. A port's mask stream starts at mask 0 of word
``MASK_BASE`` and advances by one for each masked entry. The word address counts modulo
256, as the read slots do.

Tokens, pops and arrival
~~~~~~~~~~~~~~~~~~~~~~~~

The partition sends a one-cycle pulse on ``core_rx_avail`` for each entry written into
its RX FIFO. The top counts these tokens. The write arbiter pops a port by a one-cycle
pulse on ``core_rx_credit``, only with a token, and at most once a cycle. The popped
entry arrives on ``core_rx_valid`` exactly 3 cycles later: a pop in cycle ``t`` gives
``core_rx_valid`` in cycle ``t+3``. The local receive queue is popped with the same
latency, so that every port's flit meets its delayed write entry at the same stage. An
assertion in the top checks the latency of every pop.

A link's RX FIFO holds three kinds of entry:

.. list-table::
   :header-rows: 1

   * - Entry
     - ``core_rx_last``
     - ``core_rx_data``
   * - start
     - 1
     - bit 4 is 0, bits 15:8 the phase number of the START word, others 0
   * - data
     - 0
     - the flit
   * - end
     - 1
     - bit 0 CRC error, bit 1 count error, bit 2 phase error, bit 3 broken frame, bit 4
       is 1, bits 15:8 the phase number of the END word, bits 24:16 the flit count of
       the END word, others 0

A link's write stream for phase ``w`` expects a start entry, ``WR_COUNT`` data entries
and an end entry. The start entry's phase must equal ``w``. Otherwise the stream reports
a sequence error and discards the frame up to its end entry, then waits for another
start entry. A data entry that comes where the end entry was expected counts as a count
error, and the stream discards it and the rest of the frame up to its end entry. An end
entry that comes early is a count error, and the write that was granted for it is
cancelled. Any error bit in the end entry is copied into
``ERR``. The local stream has no start or end entries and takes exactly ``WR_COUNT[4]``
flits for each phase that names it.

Arbitration
~~~~~~~~~~~

The arbiter decides in one core cycle. A port requests when it has a token, its write
stream has an entry at its head, and, if that entry is masked, its mask. Start and end
entries need no bank and are popped whenever a token is there. For each bank:

- The requests for the bank are ranked: link ports first, rotating among them with a
  pointer that moves past the winner, then the local port.
- The winner's word is granted, and so is every other request for the same word in
  that cycle. Those writes merge: each port's data is ANDed with its mask, the results
  are ORed, and the masks are ORed into the bank's bit mask.
- Requests for other words of the bank wait.

Writes to one word in different cycles are applied in grant order, and each changes
only its enabled bits. Where two ports' writes to one word enable the same bits, the
order of their grants is free, so the compiler never gives such bits two different
values. Counted from the pop in cycle ``t``, the flit arrives in cycle ``t+3``, the edge
register loads at the end of it, the bank write register at the end of ``t+5``, and the
macro writes at the end of ``t+6``. A stream completes its phase 3 cycles after its last
arrival.

Stream rules
~~~~~~~~~~~~

- Start and end entries are popped one at a time and checked before the next pop. Data
  entries are popped ahead, up to ``WR_COUNT``.
- While a stream waits for a start entry it discards data and end entries without an
  error, so skipping the rest of a broken frame costs no error of its own.
- The end entry's count is compared with ``WR_COUNT`` (count error) and its phase with
  the stream's phase (sequence error). End-entry bit 2 is reported as a sequence error.
- A fall of ``sts_port_ready`` during a frame, or a pop whose entry never arrives, is a
  broken frame.
- Masks are taken in order as the writes arrive. A masked entry is granted only when a
  mask is held that no write in flight has reserved. Masked writes are limited as the
  next section states.
- When ``RUN`` clears, every stream returns to phase ``PHASE_CUR``.
- Local count error (``ERR`` bit 16) is a flit that arrives with the local queue full,
  which is a credit violation by the array.

Masked writes
~~~~~~~~~~~~~

A write stream holds two mask words, eight masks. A mask is reserved when its write is
granted and used when the flit arrives 4 cycles later, and a word is freed by the use of
its last mask. The mask memory returns a word 2 cycles after the fetch is granted. A
stream asks for a word whenever it holds fewer than two, and also when the masked writes
in flight will use up its current word within those 2 cycles, so that the new word lands
in the cycle that frees a register. One stream alone therefore takes one masked write a
cycle for as long as its flits arrive.

The mask memory grants one fetch a cycle, four masks, in rotation among the streams that
ask, and an APB access to it takes a cycle of its own. A stream at one masked write a
cycle asks once every 4 cycles and must be granted in the cycle that it asks. Each cycle
that it waits is a cycle in which it writes nothing. While ``n`` streams take masks in
the same cycles, a fetch waits at most ``n-1`` cycles, so each stream keeps at least
``4/(n+3)`` masked writes a cycle: 0.8 for two streams, 0.67 for three, 0.57 for four and
0.5 for five. Here ``n`` counts every port of the phase whose stream takes masked entries,
the local port and R2 links included. The sum never exceeds four masks a cycle.

Conflict bound
~~~~~~~~~~~~~~

A PHY link has no flow control, so a write stream that cannot drain loses flits once the
RX FIFO is full. The compiler keeps this bound in every phase, for every offset of
arrival between ports:

- In any interval of cycles, the ports that write into one bank together deliver at
  most as many flits into it as the interval has cycles, plus 12. A burst of 12 flits is
  this excess over one flit a cycle.
- At no point of the phase does a link's write stream, served by the arbitration above,
  fall more than 12 flits behind the link's arrivals.

The second rule is needed because the first one allows any number of small losses on
one link. A link at line rate is popped at most once a cycle and never wins back a cycle
that it lost, so single cycles lost in several banks add up. Combining two full-rate
ports into the same words does not meet the bound unless both arrive in the same cycles,
and the compiler cannot rely on that, so such merges are spread over empty read slots.
An overflow is reported as a broken frame.

The RX FIFO depth follows from the bound. A link at line rate in R1 keeps about 13
entries in flight: about 9 in the loop from an entry's write through its token and pop
until the RX side sees it freed, and 4 that arrive while the stream checks the start
entry. The 12 flits by which its stream may fall behind make about 25, and the FIFO has
32 entries, the next power of two for its Gray-coded pointers. The top's token counters
are 6 bits wide to match.

Masked writes have a bound of their own. While ``n`` streams take masks in the same
cycles, the compiler has each link among them deliver its masked flits at no more than
``4/(n+3)`` a cycle. The flits that a link delivers ahead of that rate count toward the
12 by which its stream may fall behind, with one flit more for each APB access to the
mask memory that the host makes during the phase. A single masked stream, a link in R2
(one flit every two cycles) and the local port, whose credits hold the array back, need
no such limit.

Phases
------

Descriptors
~~~~~~~~~~~

A phase is described by the descriptor with index ``q mod 4``. It gives the read slots
(``RD_BASE``, ``RD_COUNT``), the ports that are sent flits (``TX_MASK``) and the ports
that deliver flits (``RX_MASK``), and for each port ``WR_BASE``, ``WR_COUNT`` and
``MASK_BASE``. While ``RUN`` is set, the descriptors of phases ``PHASE_CUR`` and
``PHASE_CUR+1`` are in use, and an APB write to either fails with ``PSLVERR``.

Sequence
~~~~~~~~

The host loads the banks, schedules, masks and descriptors, writes ``PHASE_CUR`` and
``PHASE_END``, and sets ``RUN``. While ``RUN`` is set and ``PHASE_CUR`` differs from
``PHASE_END``, the sequencer runs phase ``q = PHASE_CUR``:

1. It waits until every link in ``TX_MASK`` is ready: the port is out of reset, its
   receiver is aligned, its transmit rate equals the requested one, and the peer's
   ready phase is ``q`` or later.
2. It issues the read slots ``RD_BASE`` to ``RD_BASE+RD_COUNT-1`` (modulo 256).
3. When the last slot's flits have left the read crossbar, the reads of ``q`` are done.
4. It waits until every port in ``RX_MASK`` has completed phase ``q`` on its write
   stream and every granted write has reached its bank.
5. If phase ``q`` collected no error, ``PHASE_CUR`` becomes ``q+1``. ``RUN`` clears
   with ``DONE`` when that equals ``PHASE_END``, and otherwise without ``DONE`` on a stop
   request. If ``RUN`` stays
   set, the ready phase becomes ``q+1`` in the same cycle. Otherwise it follows once its
   valid bit has been low for 8 cycles, as the ready phase section states. If phase
   ``q`` collected an error, ``FAILED`` records ``q``, ``RUN`` clears, and ``PHASE_CUR``
   stays at ``q``.

A write stream for phase ``w`` starts when ``w`` is at most the die's ready phase. A
port not named in ``RX_MASK`` completes ``w`` at once. Because the ready phase moves only
at the barrier, every write stream is at phase ``PHASE_CUR``.

Ready phase
~~~~~~~~~~~

The ready phase tells the neighbours which phase they may send. It is valid while
``RUN`` is set and the ready phase has settled, as below. It equals ``PHASE_CUR``, and
becomes ``PHASE_CUR+1`` only when phase ``PHASE_CUR`` has passed its barrier with no
error (step 5), since phase ``q+1`` writes the half that phase ``q`` reads. Moving it at
the end of the reads instead would let a neighbour overwrite the source half of a phase
that may still fail, and the protocol model shows that the replay then sends changed
data. The cost is less overlap between neighbours that start far apart. The framer sends
the ready phase in every ALIGN word and in a READY word whenever it changes, so a lost
word is repaired by the next marker. A die sends phase ``q`` on a link only when the
peer's ready phase is ``q`` or later, compared modulo 256 (the difference is below 128).

The ready phase and its valid bit reach each TX clock through separate synchronizers.
The phase passes two core-clock registers in the partition (the input register and its
Gray code) and the valid bit one, ahead of two TX flops each. So that no framer pairs a
valid bit with a phase that is still moving, the sequencer keeps the two apart by 8 core
cycles:

- The valid bit rises only when ``RUN`` is set and the ready phase has equalled
  ``PHASE_CUR`` for 8 cycles.
- While ``RUN`` is clear the ready phase steps toward ``PHASE_CUR`` the shorter way round
  (downward when ``PHASE_CUR`` is 128 away), one step a cycle,
  but only once the valid bit has been low for 8 cycles. It does so after a write of
  ``PHASE`` and after a run that ends at a barrier.
- While ``RUN`` stays set the ready phase moves only at a barrier, one step together with
  ``PHASE_CUR``, and the valid bit stays high. Both values are then phases that the peer
  may be told, and the Gray code changes one bit.

The 8 cycles cover the 2 partition registers and 3 cycles of an R2 TX clock (1.882 ns,
2 core cycles each), which is the worst case for a synchronizer whose first flop samples
a bit as it changes. So ``PHASE_CUR`` can be moved back and ``RUN`` set at once: no
neighbour sees a valid ready phase until the walk has ended and settled.

Errors and replay
~~~~~~~~~~~~~~~~~

Each error of a phase sets its sticky bit in ``ERR`` and raises ``apb_irq`` if enabled:

- CRC, count and phase errors from a link's end entry, a sequence error at the start
  entry, a count mismatch against ``WR_COUNT``;
- a broken frame: an ABORT word, a control word inside a frame, loss of alignment, an
  RX FIFO overflow, or a reset of the port while the phase names it;
- a timeout, when ``TIMEOUT`` is not zero and the phase has waited that many core
  cycles since it became current.

An error that a write stream reports belongs to that stream's phase, which is the next
phase when the stream has already completed the current one. A reset of a port that the
current phase sends to (``TX_MASK``) fails the current phase when it begins after the
phase has entered step 1, even when the port's write stream has moved on, because the
reset cuts the frame that the phase sends. A reset of a port that the phase only receives
from fails it only until the port's write stream has taken the phase's end entry.

A port that reported an error discards input up to its next start entry. The barrier of
a failed phase waits for the reads and for every granted write to land, but not for the
write streams. A timeout in step 1 fails the phase without any reads. A timeout during
the reads lets the remaining read slots issue to the links, so that every frame that the
phase opened ends with its last flit and its END word. The flits of those slots for the
local port are dropped and take no credit, because a stalled array may be what the phase
waits for, and the local port has no frame to close. The top cannot close a frame early:
a filler flit marked last could give a frame of ``WR_COUNT`` flits that the receiver
takes as good, and only the partition sends ABORT. The frames carry the phase's own
words, which the failed phase has not changed. A link whose credits stop during these
reads, because its peer no longer allows the phase, holds the barrier until the peer
allows it again or the port is reset. The timeout bit is set in ``ERR`` when the timeout
occurs, so the host learns of it at once. The sequencer completes the barrier of the
failed phase and stops there with ``RUN`` clear, so that the phase is not followed by
another that would pass the damage on. From ``FAILED`` until ``RUN`` is set again, every
write stream empties what its port has queued and discards what the port delivers, and
reports no error in that input. A local flit discarded this way returns its credit to
the array. The host replays the phase by setting ``RUN`` again once no frame of the
failed phase is on its way. Once that write has completed, every neighbour sends all of
its frames of the phase again, and the array sends every local flit from the failed
phase on. A phase number in every START and END word keeps a late frame from being
taken for the next phase.

Link protocol
-------------

Link words
~~~~~~~~~~

A link moves one 128-bit word per TX clock cycle over four 32-bit lanes. Lane ``l``
carries bits ``32l+31`` to ``32l`` on ``tx_lane_data`` and its control bit on
``tx_lane_ctl[l]``. A data word has all four control bits clear and carries one flit.
A control word has all four set, and each lane's bits 31:24 give its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Lane payload, bits 23:0
   * - IDLE
     - 0x07
     - zero, on every lane
   * - ALIGN
     - 0x1E
     - bits 7:0 ready phase, bit 8 ready valid, bit 9 transmit rate (1 for R2), bit 10
       receiver aligned, bit 11 receive rate, on every lane
   * - READY
     - 0x4B
     - as ALIGN
   * - START
     - 0x2D
     - bits 7:0 phase number, on every lane
   * - END
     - 0x3C
     - lanes 0 and 3: bits 7:0 phase number, bits 16:8 flit count; lane 1: CRC bits
       23:0; lane 2: bits 7:0 CRC bits 31:24
   * - RATE
     - 0x5A
     - bit 0 the new rate, on every lane
   * - ABORT
     - 0x66
     - zero, on every lane

A receiver takes a control word only when all four lanes carry the same type, and, for
ALIGN, READY, START and RATE, the same payload. Any other mix of control bits or types
loses alignment.

The CRC is CRC-32 as in IEEE 802.3: polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final inversion. It covers the data words of the frame, each taken as 16
bytes from bits 7:0 upward. The flit count is the number of data words.

Framer
~~~~~~

When no frame is open the framer sends IDLE words, with an ALIGN word at least once in
every 16 words, and a READY word as soon as the ready phase or its own receiver's state
(aligned, receive rate) changes. Two ALIGN words are at least four words apart, one more
than the largest lane skew, because the receiver matches the latest ALIGN of each lane.
Every START follows an ALIGN word directly, so a receiver that lost a word just before
the frame is aligned again in time for it. A frame is START, its data words in FIFO order, and END after the flit that carries
``core_tx_last``. Inside a frame the framer sends IDLE only while it waits for a flit,
and never ALIGN. After its reset the framer sends one ABORT word, which closes any frame
that the reset cut off.

Outside a frame the framer chooses, in this order: ABORT after reset, ALIGN when due or
when a START waits and the last ALIGN is four or more words back, START directly after that
ALIGN, RATE when a change is pending and the word before was not ALIGN, READY when the ready
phase changed, and IDLE otherwise. A
START waits when a flit is held and the peer allows its phase. A frame is opened only
when the peer's ready phase is valid and is the frame's phase or later, and the peer
reports its receiver aligned at this transmitter's rate. A frame sent to a receiver that
is still hunting for the rate would be lost without a report. The ALIGN ahead
of a START carries the current ready phase, so a READY that it displaces is not needed.

The frame's phase number is ``cfg_ready_phase`` as registered with the frame's first
flit, and each TX FIFO entry carries it (137 bits: phase, last and flit). This is right
because the ready phase of a die equals the phase that it reads, and it moves only at the
barrier, long after the phase's last flit has passed the partition input register.

Receiver
~~~~~~~~

Each lane has a deskew buffer of 4 words. Alignment is taken when one lane shows ALIGN
with a rate bit equal to the receiver's own rate and every lane has seen one within the
last three words, so a skew of up to 3 words
between lanes is absorbed. The first word passed on is the one after the ALIGN. An
aligned receiver pops all lanes together. It removes IDLE, ALIGN and READY words, keeps
the peer's ready phase and receiver state from ALIGN and READY, opens a frame on START, pushes a start
entry, pushes each data word, and closes the frame on END with an end entry.

Alignment is lost on any mix of control bits or types across the lanes, on ALIGN, READY,
START or RATE words whose lane payloads differ, and on an unknown type code. It is also
lost on an ALIGN or READY whose transmit rate bit differs from the receiver's own rate,
because the peer then sends at the other rate, and the hunt below starts. Outside a
frame the framer sends a marker at least every 16 words, so an aligned receiver that
passes 64 words outside a frame without an ALIGN or READY also loses alignment. A
receiver at R2 that samples an R1 stream takes every other word and can skip all of its
markers. When a bad
word is decoded in the cycle in which an ALIGN completes at the lane registers,
alignment and the lane skews are taken again from that ALIGN, so the START that follows
it is kept, and the bad word still counts as a loss of alignment. In that cycle and the
next, an ALIGN is taken only at the current lane skews, because a lane can still show an
ALIGN from before the bad word within its window of three words. Inside a frame,
START, RATE, ABORT or a loss of alignment breaks the frame: it is closed with an
end entry that has bit 3 set and carries the START's phase and the number of flits
received, and input up to the next START is discarded (a breaking START is consumed).
IDLE, ALIGN and READY inside a frame are removed and do not break it. An ABORT marks the
peer's receiver as unaligned until its next ALIGN or READY, because the peer sends ABORT
after its reset.

An RX FIFO entry is 129 bits (last and data). When the FIFO is full, the word that
cannot be written breaks the frame, and the broken end entry is written as soon as
there is room, ahead of any new START. While the RX side is out of reset but the port is
not yet ready (``sts_port_ready``, synchronized into the RX clock), every word at the
lane registers that is not IDLE on all lanes is dropped and counted in
``sts_drop_count``, and TX FIFO writes from the top are dropped.

Rate change
~~~~~~~~~~~

The rate bit of each link (``CTRL.RATE``) is a request in the core domain, cleared only
by ``core_rst_n``. The framer changes rate when no frame is open and its FIFO is empty:
it sends a RATE word at the old rate, switches its rate mux and sends ALIGN words at the
new rate. The word after the RATE word is launched on the old clock and stays on the
lanes while the mux switches, so the PHY may send it more than once. It is an IDLE or a
READY word, never an ALIGN, and the first ALIGN is the first word launched at the new
rate. The peer's receiver switches its own mux when it takes the RATE word, clears
the peer's ready phase valid (``sts_peer_valid``), discards input until it is aligned
again, and reports its new state in a READY word. The ready phase is valid again with
the first ALIGN or READY at the new rate, and the sender opens no frame until the peer
reports its receiver aligned at the new rate, so no frame is sent toward a link that is
still switching, even when the RATE word was lost. A phase that
names the port waits for the new rate and alignment. If a receiver stays unaligned for
4096 of its clock cycles it switches to the other rate and tries again, so that the two
ends of a link find each other after a reset of one die or a lost RATE word.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``core_clk``
     - 0.941 ns
     - top pin, west edge
     - top, and each partition's core side
   * - ``<p>_tx_clk_r1``, ``<p>_rx_clk_r1``
     - 0.941 ns
     - PHY, top pins
     - partition TX or RX side through the rate mux
   * - ``<p>_tx_clk_r2``, ``<p>_rx_clk_r2``
     - 1.882 ns
     - PHY, top pins
     - the same, in R2
   * - ``apb_clk``
     - 10 ns
     - top pin, east edge
     - ``xch_apb``
   * - ``scan_clk``
     - 10 ns
     - top pin, east edge
     - every scan flop in shift mode

All clocks are asynchronous to each other. Uncertainty is 28 ps for setup and 8 ps for
hold, and 56 ps for setup on the R2 link clocks.

Rate muxes
~~~~~~~~~~

Each partition has two ``xch_clk_gfmux``, one for TX and one for RX. The select is
synchronized into each input clock by two flops on its falling edge, and each side's
enable is released only after the other side's enable has been seen low. The output is
built from matched NAND stages, so a rising and a falling edge pass the same number of
inverting stages. With 50% duty inputs, and measured at the 50% crossings, no output
pulse is narrower than half a 1.0625 GHz period (470.6 ps). The
test select is merged into the output stage: with ``test_mode`` high both enables are
held low and ``scan_clk`` passes. The RX mux flops are cleared by the port's reset, so
the mux can leave a clock that the PHY has stopped.

Gating
~~~~~~

A test mux at the root of the top's core_clk selects scan_clk while ``test_mode`` is
high. Root gates follow. The top's core clock has an always-on branch (sequencer, APB
handshake, credit and token counters, local port registers) and a gated branch (banks,
crossbars, schedule and mask pipelines) that the sequencer stops when ``RUN`` is clear
and nothing is in flight. The partition gates its core side, its TX datapath and its RX
datapath. The lane registers keep running, so idle words go out and alignment holds. The
RX datapath wakes on any word at the lane registers that is not IDLE, ALIGN or READY,
with two ungated stages ahead of the first gated one. Each gate is held open while its
domain's reset is asserted, so that the reset reaches every flop, and while
``test_mode`` or ``scan_en`` is high.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in
each domain that it reaches. The datapath flops take the synchronized reset
synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches
     - Minimum length
   * - ``core_rst_n``
     - the top's core domain, and every domain of every link port
     - 40 ns
   * - ``apb_rst_n``
     - ``xch_apb``'s APB side
     - 40 ns
   * - ``<p>_tx_rst_n``
     - every domain of port ``p``
     - 40 ns
   * - ``<p>_rx_rst_n``
     - every domain of port ``p``
     - 40 ns

The minimum length covers, in R2 at 1.882 ns, the rate mux's switch back to R1 (four
cycles of each input), the synchronizer (two cycles), one wake cycle of the root gate,
and the port handshake below, with margin: 21 R2 cycles in all. For ``apb_rst_n`` it is
four APB cycles.

A reset of one domain alone does this:

- ``core_rst_n``: every core-domain register, every descriptor, the rate requests and
  the sequencer return to their reset values, every link port is reset as below, and the
  top drops flits in its pipelines. Credits are reloaded as each port reports ready.
- ``apb_rst_n``: the APB side of the handshake is cleared. A transfer in progress is
  abandoned, and a core-domain access that it started may still complete once. Core
  registers and a phase in flight are untouched.
- ``<p>_tx_rst_n`` or ``<p>_rx_rst_n``: all of port ``p`` is reset (its TX, RX and
  core-side domains), because the three reset pins of a port are combined before their
  synchronizers. Both FIFOs are emptied. The top sees ``sts_port_ready`` fall, stops
  issuing to the port, and sets its credits to zero. The port reports ready only when
  all three domains are out of reset and have seen each other's release. Words that
  arrive before that are dropped and counted. The framer then sends an ABORT word, and
  the top reloads 32 credits. A phase that receives from the port while it is in reset
  fails with a broken frame. A phase that sends to a port that is already in reset when
  the phase enters step 1 waits there until the port is back.

While any domain behind a port is in reset, that port accepts no transfer: the link
port gives no credit and no token, the local port gives no credit, and an APB access
waits with ``PREADY`` low until the core domain is out of reset.

Test
----

The design has full scan. Chains stay inside their level, 24 chains at the top
(``scan_in[23:0]``) and 28 in each partition, at most 400 flops each. Top scan bits 24
to 135 are the partitions' chains, 28 each, in the order xp, xn, yp, yn. The partition
has 10,338 scan flops with its 32-entry RX FIFO, so 24 chains would hold 431 each. In shift mode
every domain runs on scan_clk, and a lockup latch sits where a chain passes from one
clock tree to another. The flops that stay off the chains are the first stages of
synchronizers, the reset synchronizers and the rate mux flops. Scan ports stand in the
RTL with their outputs tied low, and the flow swaps and stitches the flops.

On a chain the flops behind one clock gate follow each other, in a serpentine over bands
5.4 um high, so that a shift path joins two leaves of one gated branch and sees little
skew. In shift a partition's core_clk pin receives scan_clk through the top's test mux and
core tree, while its scan_clk pin is fed directly. The top delays each partition's scan_clk
pin to the arrival of its core_clk pin, because the partition's own shift timing assumes
that both pins carry the clock at the same time.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clocks
   * - frame banks
     - ``fakeregfile_128x64`` (1R1W, bit mask)
     - 12
     - 8.36 x 33.6
     - rclk and wclk from the gated core clock
   * - read and write schedules
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - core_clk
   * - combine masks
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - core_clk

The kit's simulation model of ``fakeregfile_128x64`` has the wrong ports, so the
project has its own, with the LEF's pins. The fakeram Liberty is typical only, so its
paths carry a 10% derate and every figure that rests on it is an estimate. All signal
pins are on the left edge in M4, and every input has 50 ps of hold at every corner. The
macros' clock pins are fed about 50 ps ahead of the register tree, so that hold needs few
buffers.

A macro's output is used only in the cycle after a read, because the kit models drive
it unknown in a cycle without one.

APB access to a macro takes one core cycle of it. In that cycle the phase's use of the
macro waits: the read slot, the write-entry or mask fetch, or the bank write grant for
that bank. So an APB access may land between two reads of a phase, and its data is seen
by every later read.

Size
----

The first syntheses came out above the plan's estimates, and the planned
sizes are corrected rather than the function.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesis
     - Largest parts
   * - ``xch_link``
     - 20,000 cells
     - 29,419 cells (10,477 flops, 10,345 of them scanned) with the 32-entry RX FIFO;
       24,193 with 16 entries
     - TX FIFO (32 x 137 bits), RX FIFO (32 x 129 bits), two CRC-32 trees
   * - ``abaya_xch``, own cells
     - 18,000 cells
     - 34,717 cells with scan flops (8,846 flops)
     - five write streams (10,300), registers and descriptors (4,400), write
       crossbar (4,000), read crossbar (3,300), local receive queue (2,550)

Six banks stay. The excess at the top lies in the write streams, registers and local
queue, which do not scale with the bank count. Four banks would save about 3,000 cells
and leave the top near 31,700, still far from the estimate, while a slot that feeds four
links and the local port would then always need one more cycle, because it names five
words in four banks. Both levels stay under their cell ceilings (40,000 and 36,000). The
figures of record are in ``build/<level>/synth_stats.txt`` of each run and in runs/.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - core_clk insertion, top pin to every core_clk register of both levels
     - at most 595 ps at SS
   * - link clock insertion, partition pin through the mux to every link register
     - at most 350 ps at SS, in r1 and r2
   * - skew
     - 80 ps per link domain, 100 ps for core_clk over both levels
   * - PHY ports
     - 330 ps outside in r1, 660 ps in r2, against the mean register clock
   * - local port
     - 520 ps outside, in and out
   * - APB
     - 5 ns outside
   * - static IR drop
     - 2.5% at the top and 0.5% inside a partition, which add to the 3% limit
   * - macro power for IR
     - 1.5 mW a bank macro, 1.0 mW a schedule or mask macro, added to the Liberty's
       1.345 pJ a clock edge, which the IR run keeps
   * - SLVT
     - at most 28% of cells at each level
   * - idle power
     - standard cells at most 15% of full load, at TT in r1

Floorplan
---------

The outline of each level is derived from its netlist, and the placements of the current
netlists (with the 32-entry RX FIFO) gave the figures below.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Derived
   * - partition outline
     - 93 x 77 um at 58%
     - 110.160 x 92.880 um (1.19:1), 58.5% at placement
   * - die
     - about 200 x 265 um
     - 238.464 x 304.560 um, 72,626 um2
   * - gap between the partitions of an edge
     - at most 12 um
     - 8 um
   * - bank channel
     - about 8 um
     - 6 um

The partition's core area was sized from its netlist with every plain flop counted as its
scan flop, at 58% and 1.2:1. Widths are kept to steps of 0.432 um and heights to steps of
2.16 um, so that every copy lands its pins on the top's tracks. The outline is now held at
110.160 x 92.880 um (``LINK_OUTLINE``), since the top is built around it. A netlist change
that keeps the placement within the utilization target keeps the outline, and the floorplan
prints the utilization that the fixed outline gives. The die follows from the
partition: a 5 um inset from the die edge, 8 um between the two partitions of an edge,
11 um from each partition to its bank row, and an 18 um write band between the bank rows. Only
M6 crosses a bank from east to west, and with 6 um strips beside the partitions global routing
overflowed over the banks and in the strips (runs/top_route_03.rst). With a 12 um write band the
detailed route stuck where the band passes the corners of banks 1 and 4, among the write
crossbar's select gates (runs/top_route_05.rst and top_route_06.rst).

- The north partitions (xn at NW, xp at NE) and the south ones (yn at SW, yp at SE)
  stand with their outer edges 5 um inside the die edge, which leaves a row strip for
  the top's port buffers. The south instances are mirrored about the x axis, so one
  abstract serves all four.
- The partition's PHY pins are on its outer edge in M5: TX lanes over the west half and
  RX lanes over the east half, each lane's control bit first. Its core pins are on the
  inner edge: TX inputs under the TX half, RX outputs under the RX half, and clock,
  configuration, status and scan pins in a 26 um span in the middle.
- The center band holds the banks in two rows of three, banks 0 to 2 in the north row
  and 3 to 5 in the south row. Each bank is a pair of macros, the low one in MY and the
  high one in R0, whose pins face a shared 6 um channel that holds that bank's
  registers. The read crossbar selects within a bank row before words cross to the other
  side. The write crossbar and arbiter sit in the band between the bank rows. The rows
  are staggered so that no two banks share a column, because the macros block M2 to M4
  and the words that cross the band from east to west need those layers. The banks take
  six slots between a 16 um west zone and the mask, and each bank moves by steps of
  0.432 um until a VSS and VDD pair of the M5 straps lies inside its channel's rows,
  which would otherwise not reach the grid.
- The mask and schedule macros stand upright in an east column, all with their pins
  west: the mask first, at least 6 um east of the last bank, then both schedule macros
  stacked, 8 um east of it, and a 10 um zone for the sequencer and APB along the east
  edge. Every SRAM has a 1 um halo. Every fakeram stays in R0 or MY,
  because its M4 supply pins must cross the M5 straps.
- The local port and ``core_clk`` pins are on the west edge within the band, APB and
  test pins on the east edge, except the scan pins of the west partitions (xn, scan
  bits 52 to 79, and yn, bits 108 to 135), which are on the west edge. Each PHY port of
  the top sits straight out from its partition pin.
- Partitions route signals on M2 to M6 and the top on M2 to M7, with only M7 over a
  partition. M1 carries the cells' pins and rails. M8 and M9 carry power.

Power grid
~~~~~~~~~~

- Partition: M1 rails with M2 followpins, M5 and M6 straps at a 5.4 um pitch, and the
  M6 straps as its supply pins.
- Top: the same lower grid in its own rows but with M6 straps at a 10.8 um pitch, which
  leaves M6 room over the banks, M5 straps over the macros to reach their M4
  supply pins, M7 straps of 0.544 um at a 10.8 um pitch crossing the partition pins, and
  an M8 and M9 mesh of 1.6 um straps at a 21.6 um pitch over the whole die. The M6 to M7
  and M8 to M9 vias use cut pitches of 0.078 um and 0.114 um, which the deck's via
  spacing needs.

For IR analysis the top is fed from bumps on its M9 straps. Each rail has a bump every
43.2 um in x and y (30 a rail over the die), and the VSS bumps sit 21.6 um from the VDD
bumps in both directions. A partition is fed over its M6 supply pins.
