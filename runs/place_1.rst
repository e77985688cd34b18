First placement
===============

The first placement of the full RTL, on the designed floorplan with scan
flops and clock gates, missed the placement target of -47 ps by 54 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
   * - input to register
     - +95.2
     - 0
   * - register to output
     - -101.2
     - -1004.8 (18 endpoints)
   * - register to register
     - +61.8
     - 0

Every failing path started at the output stage's data-flit flag, which one
flop drove into the 1,008 AND gates that zero the payload of a NOP flit
after the output register. The worst path to ``phy_tx_data[122]`` spent
389 ps in seven cell stages and 87 ps in wire.

The merger was changed to keep 16 copies of the flag, one for each 64-bit
group, and placement gained timing repair before detailed placement. The
next placement met the target with +97 ps (run ``place_2`` in the table).
The trial global route at the first placement showed no overflow, with M6
at 20% over the macro block.
