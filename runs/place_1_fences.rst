First placement with unit regions
=================================

The first placement of both kits used the RTL of the initial landing, with each lane unit and
the register and weight blocks in a ``dbRegion`` box. Global placement reported only the
top-level region::

   [INFO GPL-0032] ---- Initialize Region: Top-level
   [INFO GPL-1013] Total timing-driven delta area: 126222.36 (+19.29%)

so the boxes guided nothing. A region becomes a fence only through a ``dbGroup``, and then
every repair buffer, which joins no group, is legalized into the channels outside it. The
floorplan stage now spreads each unit's cells over its box as a seed, and global placement goes
on from the seeds (``-skip_initial_place``) without fences.

Timing after repair was set by the RTL on both kits::

   ASAP7  final | ... | -111.570 | -17745.8 | -17141.7 | 356 | gen_lane\[1\].u_lane/u_filter/r6_product\[4\]\[22\]$_DFF_P_/D
   IHP    final | ... |   -1.572 |   -493.4 |   -483.6 | 838 | gen_lane\[1\].u_lane/u_filter/r6_product\[5\]\[25\]$_DFF_P_/D

The worst paths ran from the cell index through the tap select of the optimal filter into its
products (stage 6), and on ASAP7 also through the crosstalk coupling products. The RTL was then
pipelined: the filter taps are selected one stage earlier, and the filter, tail canceller and
crosstalk products are kept in carry-save form up to one final add.

On IHP the worst path also held a string of 25 single ``rebuffer`` cells (2.7 ns) that setup
repair had inserted and then failed on.

.. table:: Run 1, placed, slow corner, ideal clocks

   =====  ========  =========  ========  ======  ===========
   Kit    WNS       TNS        Hold      Cells   Cell area
   =====  ========  =========  ========  ======  ===========
   ASAP7  -112 ps   -17.2 ns   -12 ps    52,758  6,420 um2
   IHP    -2.02 ns  -491.8 ns  -0.21 ns  57,015  729,108 um2
   =====  ========  =========  ========  ======  ===========

The IHP cell count was taken before setup repair, which added 365 buffers. In this run
``scan_en`` was left free during repair. Clock tree, routing and sign-off were
not run.
