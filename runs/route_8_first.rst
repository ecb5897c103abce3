First routing, not finished
===========================

Run 8 took the clock-tree databases of run 7 through ``flow/route.tcl`` on the files of commit
84cd32f, ASAP7 at 8 threads and IHP at 4 side by side. Both global routes ended without
overflow. The edge keep-out strips are lifted for global routing and put back before detailed
routing, because the global router counted the strip in the first gcell column as blocking the
west pins' own tracks (an earlier ASAP7 trial stopped with an overflow of 16, all at the west
pins)::

   ASAP7  M2 51.27%  M3 55.32%  M4 13.81%  M5 13.48%  M6 0.06%          Total overflow 0
   IHP    Metal2 70.21%  Metal3 49.35%  Metal4 30.48%  Metal5 4.11%       Total overflow 0

.. table:: Run 8, global route and the first detailed routing passes

   =====  ================  ===============  ==========================  ========================
   Kit    Setup after GRT   Hold after GRT   Violations after pass 0     Violations after pass 1
   =====  ================  ===============  ==========================  ========================
   ASAP7  +57 ps            +4.9 ps          5,241                       946
   IHP    0.00 ns           --               8,364                       not reached
   =====  ================  ===============  ==========================  ========================

IHP setup read -0.50 ns at global route before repair, and repair at global route brought it to
0.00 ns. The run was stopped with the session, ASAP7 in its third pass and IHP in its second,
so there is no routed database, DRC count, GDS or sign-off run from it. ASAP7 converged about
five times faster per pass than a development route at 4 threads with the stock layer
adjustments, which had 8,924 violations after its first pass. The IHP Metal2 usage of 70% is
the first thing to look at if its passes do not converge.
