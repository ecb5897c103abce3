Scan outputs on one tie net (IHP)
=================================

The first floorplan check of the IHP global placement found eight of the nine chains broken,
although the stitching stage had reported every chain complete::

   FAIL scan_chains: chains 452/452/452/452/452/452/452/453/42, 3659 scan flops,
   16 synchronizer flops chain 0 breaks after 452 flops, chain 1 breaks after 452 flops, ...

Walking back from each ``scan_out`` port showed that all nine port buffers were driven by the
last flop of chain 8 (``u_port/reg_rdata[3]``), so chains 0 to 7 had no end.

Cause
-----

Synthesis drives the tied ``scan_out`` bits through buffers from one tie cell. The floorplan
stage removes the synthesis buffers on IHP, after which all nine ports hang on one net.
``buffer_ports`` then gives that net a single buffer, and the stitching reconnected the input
of that same buffer once per chain, so the last chain won.

Fix
---

The stitching now takes each ``scan_out`` port off its old net, gives it a net and a buffer of
its own beside the pin, and removes the tie cells and buffers that are left without a load.
The ASAP7 netlist has one tie cell per bit and was not affected.

.. table:: Scan chains, IHP global placement

   ======  ============================================  ===============
   Run     Chain lengths (clk chains 0 to 7, cfg_clk 8)  Floorplan check
   ======  ============================================  ===============
   before  452 x 7, 453, 42, every clk chain open        FAIL
   after   477/478/477/478/478/477/478/478, 42           PASS
   ======  ============================================  ===============

The chain lengths after the fix come from a later synthesis with 3,863 scan flops.
