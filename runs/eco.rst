ECO stage on the routed partition
=================================

The ECO stage repairs what is left after the detailed route, on the
extracted routes of the routed database. Neither level has a violation after
routing in the flow's own reading, so in the flow the stage keeps the routed
database. To see the repair path work, the stage was run once on a copy of
the partition's ``8_route.odb`` from the flow at commit 97ab126, with a hold
aim of 15 ps and a setup aim of 10 ps, eight threads, in a scratch folder.
The flow's final views were then written from the result.

.. code-block:: text

   eco: routed slack setup 7.2 ps at SS, hold 7.8 ps at FF
   eco: 1426 cells changed, 2862 nets to route again
   eco: repaired slack setup 8.7 ps at SS, hold 15.0 ps at FF

The repair added 1,233 buffers (all but one for hold) and resized 171 cells,
and legalization moved the rest of the 1,426. The detailed router cleared its
80 markers of the first pass in six passes and left none. The final stage
read the same slacks from the repaired database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - setup at SS (ps)
     - +7.2
     - +8.7
   * - hold at FF (ps)
     - +7.8
     - +15.0
   * - hold at SS (ps)
     -
     - +34.2
   * - router markers
     - 0
     - 0

This run was not signed off, and its database was not used further. The
same run with no aim above zero kept the routed database unchanged.
