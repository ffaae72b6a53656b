Mode pins and macro halos at the top
====================================

With ``scan_en`` released in the flow, the top's report in r1 still listed the test mode
net::

    u_link_yn/test_mode                   250.00 1466.35 -1216.35 (VIOLATED)
    test_mode                             250.00  480.20 -230.20 (VIOLATED)

``test_mode`` reaches the test clock muxes, the partitions and a few gates, and stays
constant in every mode, so repair left it unbuffered, as it had ``scan_en``. The
placement stage, which does nothing timing-driven, now releases both mode pins for
repair. Global placement keeps ``test_mode`` at its value (see ``link_place_02.rst``).
In the partition ``test_mode`` drives the rate muxes' matched cells, which the resizer may
not touch, and repair reports that it cannot buffer the port (RSZ-0085); the net met its
limits there all the same.

The floorplan check then failed on the SRAM keep-outs::

    FAIL keepouts_set: 15 SRAM macros without a halo

``set_macro_halo`` keeps the halo in the macro placer and writes nothing into the
database. The floorplan script now creates each 1 um halo in the database, where the
placer, the tap cells and the check read it.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``scan_en`` released
     - both released in placement
   * - r1 WNS / TNS (ps)
     - -106.2 / -8,433
     - -50.6 / -7,417
   * - shift WNS (ps)
     - +579.2
     - +619.9
   * - r1 slew, capacitance and fanout violations
     - 8
     - 0
   * - placed cells
     - 40,931
     - 41,167

The RTL of the top changed between these runs (34,970 cells synthesized in the second,
against 34,531), so the slack figures compare two revisions. The worst r1 paths in the
second run start at ``g_stream[1].u_stream.state`` and end at its ``entry_word``
registers.

With the halos in the database the floorplan check passed (``FLOORPLAN PASS abaya_xch``).
That run placed a later revision of the top's RTL (34,920 cells synthesized, 42,206
placed), whose worst r1 paths run inside the link write stream
(``g_stream[1].u_stream.head_entry`` to ``load_left``): -201.9 ps, TNS -13,575 ps, in r1
and r2 alike. Shift met with +550.1 ps, with one slew of 283 ps against 250 ps on a gate
input (``_57641_/A2``) that only shift reports.
