=================
Integration notes
=================

FREC is placed in an east-west row of abutted instances: 32 on the ASAP7 chip and 8 on the
IHP SG13G2 chip. Abutted instances join their neighbour pins without routing, share their
supply straps, and take the same core clock from the chip's trunk, which drops between array
positions at the southwest corner of each instance.

Row requirements
================

The chip must meet these rules for the results to be those of the specification:

* Every lane of every instance in a row receives its frame marker in the same ``clk`` cycle.
* Idle cycles fall between whole frames. On ASAP7, 250 of every 265 cycles carry samples, and
  on IHP 40 of every 43.75.
* The end instances of a row tie ``west_in_amp``, ``west_in_valid`` (west end) and
  ``east_in_amp``, ``east_in_valid`` (east end) to zero.
* The core clock reaches every instance of a row with the same insertion delay, within the
  skew share of the exchange budget below.

A lane that breaks the frame rules still gives defined results, as the specification states,
and reports the break in ``STATUS``.

Exchange budget
===============

An exchange path runs from a flop beside the sender's pin, through the abutted pins, to a flop
beside the receiver's pin. Both ends see the same insertion delay, so the budgets count from
the mean clock arrival at the registers.

.. table:: Exchange budget, percent of the clk period

   ========================  =======  =========  ==========
   Item                      Share    ASAP7      IHP
   ========================  =======  =========  ==========
   sender, setup             50%      472 ps     2.86 ns
   receiver, setup           50%      472 ps     2.86 ns
   sender output held        6%       57 ps      0.34 ns
   receiver hold credit      3%       28 ps      0.17 ns
   skew between instances    3%       28 ps      0.17 ns
   ========================  =======  =========  ==========

The sender holds each output for at least 6% of the period past its mean clock arrival, and the
receiver counts on at most 3%, which leaves 3% of the period for clock skew between adjacent
instances. The chip has no wire in which to add hold delay, so this skew share is a
requirement on the chip's clock distribution.

Power
=====

The block's supply pins are its top straps: M6 horizontal straps on ASAP7 and Metal5 horizontal
straps on IHP. The chip feeds them where its own straps, on M7 (ASAP7) or TopMetal1 (IHP),
cross them. Strap offsets are the same in every instance, so straps of abutted instances join.
The static IR drop limit is 2% per rail on ASAP7 and 3% on IHP. The block aims at half of it,
measured from the crossings, and leaves the other half to the chip's drop down to the crossings.

The power analysis of the block assumes the chip straps below. The chip's straps run north to
south over the macro, VDD and VSS alternating, and the block is fed only where they cross its
own top straps of the same net.

.. table:: Chip straps over the macro

   ======  ==========  ================  ===========================  ==========================
   Kit     Layer       Pitch of a pair   VDD offset from west edge     VSS offset from west edge
   ======  ==========  ================  ===========================  ==========================
   ASAP7   M7          10.8 um           2.7 um                        8.1 um
   IHP     TopMetal1   100.8 um          25.2 um                       75.6 um
   ======  ==========  ================  ===========================  ==========================

The offsets repeat at the pitch across the whole macro width. A chip whose straps are sparser,
or offset so that fewer crossings fall on the macro, must show that its own drop plus the
block's stays within the limit.

Hand-off views
==============

``make views KIT=asap7`` (or ``KIT=sg13g2``) writes the LEF abstract and the Liberty models of
the routed block under ``build/KIT/views/``. The netlist, DEF, GDS and SPEF come from the final
stage under ``build/KIT/final/``, and the constraints by mode are ``constraints/KIT/func.sdc``
and ``constraints/KIT/shift.sdc``.

.. table:: Liberty models

   ======  ==========================  ==============================
   Kit     Corner                      Files
   ======  ==========================  ==============================
   ASAP7   SS, TT, FF                  ``frec_SS.lib``, ``frec_SS_early.lib``, and so on
   IHP     slow, typical, fast         ``frec_slow.lib``, ``frec_slow_early.lib``, and so on
   ======  ==========================  ==============================

Each corner is written in a session that loads only that corner, with the clock ports
undriven, so the chip's own clock driver is not counted twice. The models already carry the
block's 5% on-chip variation. The late model has the latest clock-to-output arcs and is read
with ``read_liberty -max``. The early model has the earliest and is read with
``read_liberty -min``. Their setup and hold checks assume a late capture clock and early data.
The chip must not derate the FREC arcs again.

The supply pins of the abstract are the top straps alone (M6 on ASAP7, Metal5 on IHP), where
the chip's straps connect.
