Partition synthesis and port names
==================================

The first full synthesis of ``xch_link`` mapped 24,159 cells, 21% over the estimate of
20,000, in 4,091 um2 of cell area. The register count drives it: 8,307 flops, of which
4,384 hold the 32-entry TX FIFO and 2,064 the RX FIFO. Synthesis placed 13.5% of the
cells in SLVT, against the limit of 28%.

The first placement stopped while the constraints were read::

    Error: xch_link.sdc, 69 stoi

The synthesis script had split every port into single bits (``splitnets -ports``), so the
netlist named them ``\tx_lane_data[0]`` as escaped scalars. OpenSTA then read the pattern
``tx_lane_data[*]`` as a bus index and failed to parse ``*``. The script now splits only
internal nets, so ports stay buses, and the register names that equivalence needs are
kept all the same. Scan port names in the database changed with it (``scan_in[0]``
without escapes), which the stitch script had to follow.

.. list-table::
   :header-rows: 1

   * - Run
     - Ports
     - Constraints read
   * - before
     - split into escaped bits
     - no, STA stops at the first bus pattern
   * - after
     - buses
     - yes, in r1, r2 and shift
