Margin on the table SRAM paths
==============================

The L2 next-state paths end at the table SRAMs' ``addr_in``, ``ce_in`` and
``we_in`` pins. The clock tree clocks those SRAMs early, which takes the same
time from these paths, and the B0 change needs 60 ps of slack on them. The
synthesis script was therefore given a path margin of 120 ps on the SRAM
inputs. Same RTL, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - standard cells
     - 47,694
     - 48,136
   * - cell area
     - 7,166.4 um2
     - 7,189.5 um2
   * - SLVT share
     - 5.1%
     - 6.3%
   * - L2 in the synthesis report (to 858 ps)
     - -25.0 ps
     - +102 ps
   * - placed setup WNS (ideal clocks)
     - -14.0 ps
     - +27.4 ps
   * - placed L2 into the SRAM pins
     - +41.3 ps
     - +108.4 ps
   * - placed crossbar select
     - +12.4 ps
     - +60.7 ps

With the table clocked 50 to 60 ps early, L2 keeps about 48 ps, so it is
still about 12 ps short of the B0 reserve. The rest has to come from the
RTL's L2 logic (one-hot key shift decoded in L1, pre-masked compare values,
a copy of the address select for each SRAM).
