Rebuild from an empty build folder, and where the top's detailed route sticks
==============================================================================

Every stage of both levels was built again from commit 05a9bf2 on a new machine with an empty build
folder (THREADS=6 for the partition, 10 for the top's tree, global and detailed route).

Partition
---------

The partition came out as link-eco-04 had: 0 violations after its detailed route, 29 guarded nets
in the functional ECO, 472 HB1 buffers in the shift ECO, and the same sign-off figures, so
``signoff run signoff/xch_link.toml --record`` left runs/signoff.csv unchanged::

    SIGNOFF PASS xch_link: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.026519 hold_slack_ns=0.003357 power_mw=4.656 cell_area_um2=5247

The scan shift simulation passed on it (24 chains, 8,249 flops). The rate-switch check on the
routed netlist with SDF gave the figures of link_route_05.rst in seeds 1 to 4: no flit lost and no
glitch at a switch, but the steady R1 high pulse is 469.4 ps at TX and 470.2 ps at RX against
470.6 ps. CI passed on a fresh clone of commit 9b8520a in 765 s.

Top up to global route
----------------------

.. list-table::
   :header-rows: 1

   * - Top, SS, r1
     - top-grt-06
     - top-grt-07 (this rebuild)
   * - setup after placement (ps)
     - +31.8
     - +36.2
   * - hold buffers after the tree
     - 797
     - 797
   * - global route overflow
     - 112
     - 112
   * - slew and hold buffers in the global-route repair
     - not recorded, 339
     - 137, 200
   * - setup / hold after the repair (ps)
     - +6.3 / -80.3
     - +5.8 / -80.4

The hold figure is still the RX lane inputs (signoff/pending, top_rx_input_hold), and the slew miss
on the APB clock mux select is still 807.0 ps at clone_1__56726_/A1, for the functional ECO to
repair.

Detailed route
--------------

The detailed route, bounded by DRT_END_ITER = 24 (passes 0 to 24, so 25 in all), gave after each pass::

    38,071  17,590  16,318  6,391  3,967  2,952  2,581  2,302  2,074  1,937
     1,493   1,253   1,138    995    878    856    561

The first ten passes took 8 to 11 minutes each on 10 threads. From the eleventh on they took 13,
17, 24, 27, 27, 35 and 37 minutes, with one or two threads busy, since the violations left lie in a
few clips. The run had not
ended when this record was written, so the top still has no routed database, ECO, GDS or sign-off.

Where the violations are
------------------------

A second run of the same database on 12 threads, bounded by an end iteration of 5 (six passes), gave
the same counts pass by pass and wrote its markers. Of its 2,952 violations, 2,619 (89%) lie in x = 80 to 120 um, y = 130
to 150 um, which is the write band between bank 1 (north row) and bank 4 (south row) at the middle of
the die::

    types   EOL keep-out 1,338, short 813, end-of-line spacing 333, metal spacing 309, cut spacing 124
    layers  M2 1,358, M3 797, M4 470, M5 124, M6 44
    bins    (80,140) 786  (80,130) 561  (90,140) 450  (100,140) 289  (110,130) 192  (110,140) 164

The nets in those markers are buffered crossbar nets (638 of 881 are repair buffer nets), and the
cells there are the write crossbar's select gates. The 45 x 25 um window holds 3,553 cells with
14,545 signal pins at about 49% of its free area, among them 912 of the top's 2,185 OA33x2 cells.
Cell area there is not higher than elsewhere in the band (60% at x = 150 um, with few markers), but
the pins of the seven-pin OA33x2 and OA222x2 gates crowd M2, where most of the markers are.

Trial: padding on the crossbar's select gates
---------------------------------------------

On a scratch copy of the global-route database, the OA33x2 and OA222x2 cells were given one site
of padding on each side and legalized again (323 um of displacement in all, 1.4 um at most), then
routed globally (124 overflow, against 112) and in detail for six passes, as the run above.

.. list-table::
   :header-rows: 1

   * - After each pass
     - as routed
     - padded
   * - pass 0 to 2
     - 38,071 / 17,590 / 16,318
     - 37,660 / 16,723 / 16,595
   * - pass 3 to 5
     - 6,391 / 3,967 / 2,952
     - 5,399 / 3,218 / 2,318
   * - in x 80 to 120 um, y 130 to 150 um, after pass 5
     - 2,619
     - 2,148

The padding took a fifth off the count, but 93% of what is left is still in the same window, so
pin crowding is only part of the cause. The rest is likely the demand through the band itself at
the die's middle, where the write crossbar sits between the facing corners of banks 1 and 4 and
the global router, at a 0.25 margin on M2 to M4, reported overflow in the same bins
(x = 80 to 100 um, y = 90 to 150 um). That was not yet traced net by net. The padding is not in the
flow: it moves the result too little to decide on, and the band's width or the crossbar's place
needs to be judged first.

What did not run
----------------

The top's ECOs, final database, GDS, sign-off, flat timing, clock-tree check, idle ratio and scan shift
on the routed top did not run. Timing after the padding trial was not analysed.
