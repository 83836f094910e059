Top clock trunk
===============

The top's trunk runs from ``clk`` up the west strip to a root at the band's
mid-height, and from there in two equal branches to the midpoints of rows
0-1 and rows 2-3. The band hangs on a tap of the root. Three ways of building
the band's tree below that tap were tried.

Tree below the tap net and every gate net
-----------------------------------------

The tree builder was given the tap net and the output net of each of the
band's 56 clock gates. It then builds each gated branch on its own and never
balances it against the plain registers. The band's registers spread from
275 ps to 600 ps at SS, the band's mean came 65 ps after the partitions' mean,
and the first placement timing read:

.. code-block:: text

   worst slack max -102.9
   tns max -17776.9
   worst slack min -121.8

Tree from the clock pin
-----------------------

With the partitions taken off and no net named, the builder balances the
gated branches, and the band's registers fell within 25 ps of each other.
The builder started the tree at the south pin, however, and buffered the
300 um up to the band before it branched. Moved onto the root, the tree kept
that detour and the band arrived 173 ps after the partitions.

Tree from a pin at the root
---------------------------

For the tree run the clock pin is now moved to the west edge at the root's
height, and it goes back to the south edge afterwards. The band then needed
three ``BUFx2`` before its tap to meet the partitions' mean.

.. code-block:: text

   band branch 38.4 ps ahead of the partitions' registers
   band branch 18.1 ps ahead of the partitions' registers
   band branch 3.4 ps ahead of the partitions' registers
   u_group0/clk arrives at 266.4 ps
   u_group3/clk arrives at 266.6 ps
   partition registers 413.6 ps, band registers 410.7 ps

.. list-table::
   :header-rows: 1

   * - Figure at SS, clock tree stage
     - Gate nets named
     - Pin at the root
   * - band against the partitions' mean
     - +65.4 ps late
     - 2.9 ps early
   * - worst setup slack
     - -102.9 ps
     - +13.0 ps
   * - worst hold slack
     - -121.8 ps
     - +10.0 ps

The four partition pins arrive within 0.4 ps of each other, against the
20 ps that the plan allows, and 266.6 ps against the 330 ps budget. With the
partition's latest register at 187.9 ps, the deepest sink lies 455 ps behind
the top's pin, against the limit of 595 ps. These figures come from the
placement estimates and the partition's views. On the routed layouts of
both levels, read flat with extracted parasitics, the clock tree check
measured 405.1 ps of insertion and 22.4 ps of skew at SS.

.. image:: iqc_top_route.png
