Top write side restructured for the grant
=========================================

From the fourth placement on, the top's worst paths ran from a write stream's state
through the write arbiter's grant into the stream's entry queue, and from the APB macro
write claim into the grant::

    g_stream[1].u_stream.entry_word[10]$_DFF_P_/D ...   -50.6   slack (VIOLATED)

The grant loaded the 60-bit entry word registers of every stream, about 90 flops a
stream, and the macro write claim reached the grant through the register file's
acknowledge. The RTL was changed at the cause, with the port latencies kept (pop to
arrival 3 cycles, a one-cycle grant):

- the macro write claim and its blocked bank are registered in the arbiter;
- the two fetched entry words are used in turn, so the wide registers load from the
  fetch alone and the grant reaches only the head, the indices and the valid bits;
- the write-entry pointer and count move when a word returns, not at the fetch grant;
- a pop record loads every cycle, and only its valid bit waits for the grant.

The bench passed all twelve runs after each change, and the four-state check passed.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - before
     - claim registered
     - entry words in turn
   * - synthesized cells
     - 34,920
     - 34,943
     - 34,717
   * - r1 WNS / TNS (ps)
     - -70.0 / -4,414
     - +24.5 / 0
     - +31.8 / 0
   * - r2 WNS / TNS (ps)
     - 
     - +24.5 / 0
     - +31.8 / 0
   * - shift WNS (ps)
     - 
     - 
     - +524.9
   * - placed cells
     - 41,879
     - 41,975
     - 41,131

The first two columns are private runs of the same flow scripts; the last is
``make place-top`` (``top-place-06`` in ``runs.csv``). The worst r1 path now runs from
``g_stream[1].u_stream.state[2]`` through stream 1's data request and the arbiter's
ranking and merge to ``g_stream[3].u_stream.entry_index[2]``, with the request taking
about 310 ps to form. The 32 ps of margin has not yet met a clock tree or routing. Shift
mode shows one slew violation (283 ps against 250 ps) that placement repair left.
