CI flow
=======

``make -f flow.mk ci-flow KIT=<kit>`` runs ORFS synthesis, the floorplan, power grid, scan
swap and global placement stages, then the floorplan check on the placed database, its
moved-pin case as an expected failure, and ``signoff run --early`` on the same database. The
global placement stage stops on an SDC name that matches nothing, on an unconstrained
endpoint or an endpoint without a clock (``check_setup``), on a supply pin without a net and
on a supply grid shape that is not connected.

Both kits were run side by side with four threads each, on the RTL of run 4, while other jobs
shared the machine.

.. table:: CI wall time

   =====  =========  =====================  ================  ===============  =======  =======
   Kit    Synthesis  Floorplan, grid, scan  Global placement  Floorplan check  Early    Total
   =====  =========  =====================  ================  ===============  =======  =======
   ASAP7  2.0 min    1.0 min                5.1 min           0.1 min          1.2 min  9.4 min
   IHP    1.0 min    0.1 min                4.0 min           0.2 min          0.7 min  6.0 min
   =====  =========  =====================  ================  ===============  =======  =======

The kits run in parallel in under 10 minutes, against the aim of 20. Global placement with
timing-driven resizing is the longest stage on both.

Results of the run::

   IHP    PASS unit_order: 2 lanes
          PASS scan_chains: chains 496/497/497/497/497/497/497/497/42, 4017 scan flops, 16 synchronizer flops
          FAIL exchange: 38 pairs west_in_amp[5] at 1089.900 um and east_out_amp[5] at 1088.220 um   (moved-pin case)
          SIGNOFF PARTIAL frec_sg13g2 (not signed off): 4 passed; not applicable: placement
   ASAP7  FAIL unit_order: 2 lanes lane 0 u_tail south of the unit before it, lane 1 u_tail south of the unit before it
          SIGNOFF PARTIAL frec_asap7 (not signed off): 5 passed

The ASAP7 unit order was fixed afterwards by fencing the lane fronts
(``place_5_front_fence.rst``), and the check passes on both kits since.
On that run the recipe still stopped at the first failing check, so its early sign-off was run
by hand on the same database. The recipe now runs all three and fails at the end.

The IHP time is that of one pass. In the measured run the RTL changed while the stages ran,
and the content keys rebuilt everything a second time before the check, as intended.
