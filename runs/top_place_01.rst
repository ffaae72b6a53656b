First placement of the top
==========================

The top's synthesis mapped 35,788 cells of its own, almost twice the estimate of 18,000,
in 5,221 um2. After port buffers and repair the placed top holds 40,577 cells, over the
ceiling of 36,000 cells that the limits give it. The specification ties the bank count to
this figure, so the count is for the architecture to settle; the flow was not changed for
it.

The outline follows from the partitions. With the partition at 99.792 x 84.240 um, a 5 um
inset, 8 um between the partitions of an edge, 6 um from each partition to its bank row
and a 12 um band between the rows, the die is 217.728 x 270.000 um, against the planned
200 x 265 um.

The first run read the partition's views as they were written from its placed database,
and reported::

    913.0 ^ u_link_xn/rx_clk_r1 (xch_link)
    -1870.7 -957.7   macro clock tree delay
    ...
    -1369.3   slack (VIOLATED)

The view had taken the unbuffered clock nets of the placed partition (each rate mux's
NAND3 driving thousands of flops) as its clock tree: 1,871 to 3,500 ps. The view session
now builds a clock tree of its own before it writes the model, which it does not save.
The views' insertion delay is then 180 to 480 ps, an estimate until the partition has its
real tree.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks at the top)
     - views without a tree
     - views with a session tree
   * - r1 WNS / TNS (ps)
     - -1369.3 / -723,277
     - -84.8 / -4,549
   * - r2 WNS / TNS (ps)
     - -784.1 / -414,209
     - -84.8 / -4,549
   * - shift WNS (ps)
     - +531.8
     - +573.7
   * - worst hold (ps)
     - -336.4
     - +11.8

What fails after the fix is the top's own logic: the schedule word's port select,
through about twenty cells, into the address pins of the read schedule macro
(``u_sched.word_port[1]`` to ``u_sched.u_rd_sched.u_macro/addr_in``). Timing repair was not
run at placement.
