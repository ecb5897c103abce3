======================
FREC integration notes
======================

FREC is placed in an east-west row of abutted instances, 32 on the ASAP7 chip and 8 on the IHP
SG13G2 chip. The outline is 73.872 x 117.72 um on ASAP7 and 798.72 x 1,277.64 um on IHP, and the
row pitch equals the width. Abutted instances join their neighbour pins without routing and share
their supply straps. Each instance takes the core clock at its southwest corner, where the chip's
clock trunk drops between array positions, and the register-port clock under its spine.

The figures below come from run 30, ``make signoff`` on a clean checkout of commit b77a2d1,
which builds both kits from the RTL to GDS and then runs sign-off, the project's own checks and
the hand-off. Run 31 ran sign-off, the own checks and the hand-off again on the same databases,
from a clean checkout of commit 6781251.

.. table:: Results of runs 30 and 31

   ==========  =============================================  =============================================
   Check       ASAP7                                          IHP
   ==========  =============================================  =============================================
   sign-off    ``SIGNOFF PASS`` (run 31)                      ``SIGNOFF PASS`` (run 31)
   own checks  pass                                           pass
   ==========  =============================================  =============================================

Setup slack at the slow corner is +89.9 ps on ASAP7 and +0.391 ns on IHP, and hold slack at the
fast corner +0.9 ps and +0.035 ns.

Row requirements
================

The chip must meet these rules for the results to be those of the specification:

* Every lane of every instance in a row receives its frame marker in the same ``clk`` cycle.
* Idle cycles fall between whole frames. On ASAP7, 250 of every 265 cycles carry samples, and
  on IHP 40 of every 43.75.
* The end instances of a row tie ``west_in_amp``, ``west_in_valid`` (west end) and
  ``east_in_amp``, ``east_in_valid`` (east end) to zero.
* The core clock reaches adjacent instances within the skew share of the exchange budget below.

A lane that breaks the frame rules still gives defined results, as the specification states,
and reports the break in ``STATUS``.

Clock
=====

``clk`` enters on the south edge at the west end, with ``rst_n`` beside it, and ``cfg_clk``
enters on the south edge under the spine. The abstract obstructs all layers that the block uses
over its whole outline, and the chip reaches both pins from the south, outside the outline.

.. table:: Clock pins, from the LEF and Liberty models of run 30

   ===========  =====  ======  ==========================  ===========================
   Pin          Kit    Layer   x from the west edge        Capacitance, slow to fast
   ===========  =====  ======  ==========================  ===========================
   ``clk``      ASAP7  M3      1.080 to 1.098 um           13.9 to 14.8 fF
   ``clk``      IHP    Metal2  4.70 to 4.90 um             156 to 134 fF
   ``cfg_clk``  ASAP7  M3      34.380 to 34.398 um         6.2 to 7.1 fF
   ``cfg_clk``  IHP    Metal2  376.70 to 376.90 um         60 to 59 fF
   ===========  =====  ======  ==========================  ===========================

Insertion delay
---------------

.. table:: ``clk`` insertion, ASAP7 run 30 (limits 350 ps insertion, 80 ps skew)

   ======  ============  ==========  =======  ======================
   Corner  Mean arrival  Latest      Skew     Model arcs, rising
   ======  ============  ==========  =======  ======================
   SS      243.2 ps      291.2 ps    74.3 ps  194.8 to 242.3 ps
   TT      181.8 ps      224.1 ps    65.6 ps  147.9 to 187.8 ps
   FF      148.1 ps      188.5 ps    61.5 ps  121.0 to 160.2 ps
   ======  ============  ==========  =======  ======================

.. table:: ``clk`` insertion, IHP run 30 (limits 2.7 ns insertion, 0.6 ns skew)

   =======  ============  ==========  =======  ======================
   Corner   Mean arrival  Latest      Skew     Model arcs, rising
   =======  ============  ==========  =======  ======================
   slow     1.984 ns      2.19 ns     0.40 ns  1.637 to 1.822 ns
   typical  1.270 ns      1.40 ns     0.26 ns  1.072 to 1.189 ns
   fast     0.870 ns      0.96 ns     0.18 ns  0.749 to 0.837 ns
   =======  ============  ==========  =======  ======================

The mean arrival is the average that sign-off takes over the register clock pins, each midway
between its early and late arrival. The port budgets of the constraints count from it. The
latest arrival on either edge and the skew come from the project's target check with sign-off's
parasitics. That check reads the constraints with their 5% derates, and the
spread between the earliest and latest register includes them. All of these figures start from
an ideal edge at the input of the driving cell that the constraints place on ``clk``
(``BUFx4_ASAP7_75t_L``, ``sg13g2_buf_4``).

The model arcs are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the Liberty
models. They start at the pin itself, with no driver and no derates, on the parasitics of the
flow's extraction at that corner. On IHP much of the gap between the two sets of figures is the
delay of the constraints' driver into the 156 fF of the pin at slow. The chip's trunk is timed to the pin, with the
pin capacitance above as its load, and the block's insertion is then added from the models.

The mean ``cfg_clk`` arrival is 130.7, 96.7 and 77.6 ps at SS, TT and FF on ASAP7 and
0.791, 0.504 and 0.342 ns at slow, typical and fast on IHP.

Skew between instances
----------------------

A sender holds its exchange outputs for 6% of the period past its mean clock arrival, and a
receiver counts on only 3% of it. The remaining 3% of the period (28.4 ps on ASAP7, 0.172 ns on
IHP) is the share for the difference in mean clock arrival between two adjacent instances.

All instances have the same tree, and at one corner the insertion of two instances differs only
by on-chip variation. The 5% derates cover that variation in sign-off, in the Liberty models and
in the row check. The block's insertion spread between instances therefore takes none of the
share, and the whole share is left to the chip's trunk. The difference in ``clk`` arrival
between the ``clk`` pins of adjacent instances must stay within 28.4 ps on ASAP7 and 0.172 ns on
IHP at every corner. The chip has no wire between abutted pins in which to add hold delay, and
this is a requirement on the chip's clock distribution.

In setup, each side keeps its half of the period with the 3% setup uncertainty of its
constraints, while flat timing counts the uncertainty once. The same 3% is therefore left for a
receiver whose clock comes early.

Exchange budget
===============

An exchange path runs from a flop beside the sender's pin, through the abutted pins, to a flop
beside the receiver's pin. The functional constraints of both kits set these budgets on the
``west_*`` and ``east_*`` ports, counted from the mean clock arrival at the registers.

.. table:: Exchange budget in ``func``

   ==============================  =====  ========  ========  =============================
   Item                            Share  ASAP7     IHP       Constraint
   ==============================  =====  ========  ========  =============================
   sender output, valid within     50%    471.5 ps  2.857 ns  output delay, max
   receiver input, arrival within  50%    471.5 ps  2.857 ns  input delay, max
   sender output held              6%     56.6 ps   0.343 ns  output delay, min, negative
   receiver hold credit            3%     28.2 ps   0.171 ns  input delay, min
   skew between instances          3%     28.4 ps   0.172 ns  the difference of the two above
   ==============================  =====  ========  ========  =============================

The row check times three abutted instances flat, with the same ``clk`` arrival at the three
``clk`` pins, and again from the Liberty models. Its worst exchange slacks are the margins that
the built block leaves when the instances see no difference in clock arrival.

.. table:: Exchange slack of the three-instance row, run 30

   =====================================  ==================  ==================
   Figure                                 ASAP7               IHP
   =====================================  ==================  ==================
   worst setup slack, flat                574.9 ps at SS      2.705 ns at slow
   worst hold slack, flat                 79.3 ps at FF       0.516 ns at fast
   largest difference, models to flat     1.7 ps              0.013 ns
   limit of the difference, 5% of period  47.2 ps             0.286 ns
   =====================================  ==================  ==================

The models hold only for the drivers and loads that the constraints assume at the ports.

.. table:: Chip-side drivers and loads assumed by the constraints

   ===========================  =====================  ================
   Port                         ASAP7                  IHP
   ===========================  =====================  ================
   inputs, driven by            ``BUFx4_ASAP7_75t_L``  ``sg13g2_buf_4``
   exchange outputs, load       4 fF                   10 fF
   other outputs, load          10 fF                  20 fF
   ===========================  =====================  ================

In a row the neighbour's exchange output drives an exchange input directly, so an exchange
input must present no more than the exchange-output load above. Each exchange input buffer is
fixed in the site nearest its pin. In the slow models of run 30 the largest exchange input is
0.72 fF on ASAP7 (``east_in_amp[15]``) and 7.2 fF on IHP (``west_in_amp[8]``). The row check
fails on an exchange input above the exchange-output load of its kit.

Power
=====

The block's supply pins are its top horizontal straps, M6 on ASAP7 and Metal5 on IHP. The
straps run the full width of the die, and their offsets are the same in all instances, so that
the straps of abutted instances join. There is no ring.

.. table:: Block power grid

   =====  ==============  ==========  ========  ====================  =============
   Kit    Layer           Direction   Width     Pitch                 Gap in a pair
   =====  ==============  ==========  ========  ====================  =============
   ASAP7  M1, M2 rails    horizontal  0.018 um  row edges, 0.54 um
   ASAP7  M5              vertical    0.12 um   5.4 um for a pair     0.072 um
   ASAP7  M6, pins        horizontal  0.288 um  5.4 um for a pair     0.096 um
   IHP    Metal1 rails    horizontal  0.44 um   row edges, 7.56 um
   IHP    Metal4          vertical    2.2 um    50.4 um for a pair    2.2 um
   IHP    Metal5, pins    horizontal  2.2 um    50.4 um for a pair    2.2 um
   =====  ==============  ==========  ========  ====================  =============

In the LEF of run 30 the lowest ASAP7 pair has VSS at y = 0.909 to 1.197 um and VDD at
y = 1.293 to 1.581 um, and the lowest IHP pair has VSS at y = 14.86 to 17.06 um and VDD at
y = 19.26 to 21.46 um. Each pair repeats at its pitch up to the north edge.

The chip feeds the block where its own straps, on M7 (ASAP7) or TopMetal1 (IHP), cross the top
straps. The power analysis of the block assumes the chip straps below, running north to south
over the macro with VDD and VSS alternating. The block is fed only where a chip strap crosses a
top strap of the same net, at 154 points per net on ASAP7 and 200 on IHP (run 30).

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

The specification's static IR-drop limit is split between the levels, since their drops add.
The block keeps its drop from the crossings within half of the limit, and the other half is the
chip's, from its supply down to the crossings. The drop is a share of the typical supply, 0.7 V
on ASAP7 and 1.2 V on IHP, and applies to each rail.

.. table:: Static IR drop per rail, run 30

   =======================================  ======================  ======================
   Figure                                   ASAP7                   IHP
   =======================================  ======================  ======================
   limit of the specification               2%                      3%
   block's share, from the crossings        1% (7 mV)               1.5% (18 mV)
   chip's share, down to the crossings      1% (7 mV)               1.5% (18 mV)
   block's drop, worst rail                 0.460% (3.22 mV, VDD)   0.131% (1.57 mV, VSS)
   =======================================  ======================  ======================

The block's power is measured by sign-off at the typical corner, on the activity of the
testbench's sustained workload, in which each lane takes one sample per cycle.

.. table:: Power at the typical corner on the workload

   ===============================  ==================  ==================
   Figure                           ASAP7, run 30       IHP, run 30
   ===============================  ==================  ==================
   total                            18.30 mW            77.71 mW
   clock network                    5.74 mW             32.21 mW
   leakage                          0.052 mW            0.010 mW
   supply current                   26.1 mA at 0.7 V    64.8 mA at 1.2 V
   ===============================  ==================  ==================

Resets and register port
========================

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are active low and may be
driven asynchronously, because each is taken into its clock domain by a reset synchronizer. The
constraints bound both to one core period from the pin and give them no hold check. Either
reset can be used alone. Their timing, their effect, their minimum length and the clocks that
must run during each are given in the FREC design specification, section Resets.

An instance in core reset drives ``res_valid`` and both exchange valids low. Its neighbours then
count its edge cells as zero, as at a tied-off end of the row. After the reset each lane starts
at the next frame marker with its cells' state taken as zero.

The register port is a four-phase request and acknowledge handshake on ``cfg_clk`` (50 MHz,
asynchronous to ``clk``). The ``reg_*`` inputs and outputs have a budget of 8 ns on ``cfg_clk``.
The handshake and its timing, the register map and the outcome of requests that meet resets are
given in the FREC interface, sections Register handshake and Where requests and events meet.

Scan
====

Every flop is on a scan chain except the 14 flops of the reset and clock-domain synchronizers.
Eight chains serve ``clk`` and a ninth serves ``cfg_clk``. The clk flops are cut into eight
stripes of equal count from west to east. Chain ``k`` (0 to 7) runs north through the west half
of stripe ``k`` and back south through its east half, and its ``scan_in[k]`` and ``scan_out[k]``
lie on the south edge under the stripe. Chain 8 holds the register-port flops, and its pins lie
under the spine beside ``scan_en`` and ``test_mode``.

.. table:: Scan chains, run 30

   =====  ===========  ======  ===========================
   Chain  Clock        Flops   ASAP7 ``scan_out``
   =====  ===========  ======  ===========================
   0      ``clk``      518     as shifted in
   1      ``clk``      518     as shifted in
   2      ``clk``      519     inverted
   3      ``clk``      518     as shifted in
   4      ``clk``      518     as shifted in
   5      ``clk``      519     inverted
   6      ``clk``      518     as shifted in
   7      ``clk``      519     inverted
   8      ``cfg_clk``  42      as shifted in
   =====  ===========  ======  ===========================

The ASAP7 scan flops pass their ``QN`` output to the next flop, and a chain with an odd number of
flops returns the complement of what was shifted in. The IHP chains return their input
unchanged.

.. table:: Scan and test ports

   ====================  ===  ===========================  ========================  ==========================
   Port                  Dir  Clock                        ``func``                  ``shift``
   ====================  ===  ===========================  ========================  ==========================
   ``scan_in[0..7]``     in   ``clk``                      input 30%                 input 6 ns
   ``scan_out[0..7]``    out  ``clk``                      output 30%                output 6 ns
   ``scan_in[8]``        in   ``cfg_clk``                  input 6 ns                input 6 ns
   ``scan_out[8]``       out  ``cfg_clk``                  output 6 ns               output 6 ns
   ``scan_en``           in   ``clk`` and ``cfg_clk``      held at 0                 input 6 ns on both clocks
   ``test_mode``         in                                held at 0                 held at 1
   ====================  ===  ===========================  ========================  ==========================

In ``shift`` both clocks run at the 20 ns test period, and each port has 30% of it (6 ns).
``test_mode`` opens all clock gates. The test sequence is:

1. Run ``clk`` and ``cfg_clk`` at 20 ns. Hold ``rst_n`` and ``cfg_rst_n`` low for at least five
   cycles, release them, and wait four more cycles. The synchronizers are not scanned, so both
   resets stay high through shift and capture.
2. Raise ``test_mode`` and keep it high through shift and capture.
3. Shift with ``scan_en`` high. A full load takes 519 cycles (10.4 us).
4. Capture with ``scan_en`` low for the capture cycles, then raise it again to unload while the
   next pattern loads.
5. After the test, lower ``scan_en`` and ``test_mode`` and apply both resets before functional
   use, because the scanned flops, the coefficients among them, hold scan data.

The flush of all nine chains is simulated on the final netlist (``make scan-flush``). The
simulation holds ``scan_en`` and ``test_mode`` high, shifts zeros through the chains and then a
random pattern, changes ``scan_in`` on the falling edge and samples ``scan_out`` 1 ns before the
rising edge, with both clocks in phase. In run 30 it passed on both kits with the lengths above,
4,189 flops in all. Capture is not simulated.

Run 20 was the first sign-off of ``shift`` with ``scan_en`` switching as in the table above, so
capture at the test clock is timed too. On ASAP7 it missed hold by 40 ps on paths from
``scan_en`` with its ``cfg_clk`` budget to the scan enables of ``clk`` registers behind clock
gates, which the flow did not time (see Hand-off for the cause). Since commit bcba68b the flow
repairs ``shift`` with ``test_mode`` free of case analysis, and in run 30 the worst ``shift``
hold slack is +0.9 ps on ASAP7 and +0.035 ns on IHP, both at the fast corner.

Hand-off
========

``make handoff KIT=asap7`` (or ``KIT=sg13g2``) writes the hand-off of the routed block into
``build/KIT/handoff/``, and ``make handoff-check`` reads it back. The names below are those of
the manifests of run 30. Each kit hands off 15 files and the manifest.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Contents
     - Read with
   * - ``frec.gds``
     - layout of the block, top cell ``frec``, with the kit's cells
     - the chip's stream merge, at the origin of the LEF
   * - ``frec.lef``
     - abstract with outline, signal pins, supply pins on the top straps and obstructions
     - ``read_lef`` after the kit's technology and cell LEF
   * - ``frec_SS.lib``, ``frec_TT.lib``, ``frec_FF.lib`` (ASAP7), ``frec_slow.lib``,
       ``frec_typical.lib``, ``frec_fast.lib`` (IHP)
     - late timing model of the corner
     - ``read_liberty -max``
   * - ``frec_SS_early.lib``, ``frec_TT_early.lib``, ``frec_FF_early.lib`` (ASAP7),
       ``frec_slow_early.lib``, ``frec_typical_early.lib``, ``frec_fast_early.lib`` (IHP)
     - early timing model of the corner
     - ``read_liberty -min``
   * - ``frec.v``
     - netlist of the logic cells, without supply pins
     - ``read_verilog`` and ``link_design frec`` on the kit's Liberty, for flat timing and
       gate-level simulation
   * - ``frec_physical.v``
     - netlist with taps, fill and decaps and every supply connection
     - the chip's LVS
   * - ``frec_SS.spef``, ``frec_TT.spef``, ``frec_FF.spef`` (ASAP7), ``frec_slow.spef``,
       ``frec_typical.spef``, ``frec_fast.spef`` (IHP)
     - parasitics of the routed block at the corner, the file that the corner's models are built
       on
     - ``read_spef`` with ``frec.v``, and ``read_spef -path`` for an instance in flat timing
   * - ``frec_func.sdc``, ``frec_shift.sdc``
     - constraints of ``func`` and ``shift`` for one instance
     - ``read_sdc`` after ``link_design``, for the block alone
   * - ``manifest.txt``
     - one line a file with kit, view, corner, mode, commit, tree state, run and the SHA-256 of
       the file, of the final database and of the committed constraints
     - ``sha256sum`` on each file before it is used

The LEF gives the signal pins on M3 (south and north) and M4 (west and east) on ASAP7, and on
Metal2 and Metal3 on IHP. Its supply pins are the top straps alone, where the chip's straps
connect, and the lower straps stay inside the block under the obstructions. The obstructions
cover the whole outline on all layers up to M6 or Metal5, and on ASAP7 also on the threshold
voltage layers.

Each Liberty corner is written in a session that loads only that corner, with the clock ports
undriven, so that the chip's own clock driver is not counted twice. The models already carry the
block's 5% on-chip variation. The late model has the latest clock-to-output arcs, and the early
model the earliest. Their setup and hold checks assume a late capture clock and early data. The
chip must not derate the FREC arcs again. Each table of the models is a single value, valid for
the drivers and loads given under Exchange budget.

For flat timing, ``frec.v`` is read with the SPEF of each instance (``read_spef -path``). OpenSTA
then leaves the ``clk`` and ``cfg_clk`` nets inside each instance without parasitics, because
the parent's net drives them. The row check (``make row-check``) writes those nets into a SPEF
of the row instead. For gate-level simulation on ASAP7, note that the kit ships Verilog models
for its RVT cells only. The LVT and SLVT cells have the same logic, and the four-state run of
the project uses the RVT models under their names.

The committed constraints source the sign-off helper installed with the sign-off tool
(``/opt/signoff/sdc.tcl``), which counts each port budget from a register clock pin at the mean
clock arrival. The hand-off constraints do not source it. They are written by ``write_sdc``
after the committed constraints have been read on the final database with all three corners
loaded, and they keep one resolved ``-reference_pin`` per clock, the register clock pin nearest
the mean arrival over all corners. The tool that reads them must therefore support
``set_input_delay`` and ``set_output_delay`` with ``-reference_pin``, as OpenSTA does. The
hand-off constraints constrain one instance and are the contract of its ports. At the chip level
the instance is timed from the Liberty models or flat.

The hand-off check reads the manifest and the checksums, the abstract with the physical netlist,
and then each corner and mode in a session of its own, as listed in the table. It holds the worst
setup and hold slack of each session to sign-off's within 2 ps, since sign-off takes a reference
pin for each corner.

In the kit's libraries the ``GCLK`` arc of the ASAP7 clock gate (``ICGx1_ASAP7_75t_R``) has a
``when`` condition under which OpenSTA passes no clock with ``test_mode`` held at 1, which
leaves every register behind a clock gate untimed in ``shift``. Sign-off times with copies of
the sequential libraries without that condition. The ASAP7 ``frec_shift.sdc`` therefore leaves
``test_mode`` free of case analysis and times both of its values, a superset of the paths with
``test_mode`` at 1. The IHP clock gate has no such condition, and its ``frec_shift.sdc`` holds
``test_mode`` at 1.

In run 30 both read-backs passed all 33 lines, within 0.1 ps of sign-off on ASAP7 and 0.4 ps on
IHP, and both manifests give the tree as ``clean``.

Not covered
===========

The hand-off leaves these items to the chip or unchecked:

* LVS. The flow has no LVS stage. On IHP the sign-off check extracts the GDS and compares each
  pin of each instance with the database, taking the kit's cells as correct. ASAP7 has no LVS
  deck. There sign-off traces the metal and vias of the GDS to the cell pins and checks that each
  n-well reaches a tap, and extracts no device. No LVS of ``frec_physical.v`` against
  ``frec.gds`` has been run.
* DRC. On IHP sign-off ran 862 KLayout rules without a marker (run 30), but not the density
  rules, and the flow draws no metal fill. The chip must fill the area of the block and check
  density. On ASAP7 the flow's deck ran 258 rules on 36 of the 96 windows of the die, and the
  11,372 markers that it found (run 30) lie in 15 rules that stock blocks break too and were not
  judged.
* Antennas. IHP sign-off found no net that breaks an antenna rule (run 30). ASAP7 has no antenna
  rules. The LEF of neither kit has antenna figures, and a chip antenna check sees no gate or
  diode area behind the block's pins.
* Parasitics. The Liberty models and SPEF come from the flow's extraction (OpenRCX with the kit's
  rules), not from sign-off's. The IHP rules are nominal only. As sign-off does, the flow takes
  their capacitance 12% up at slow and 12% down at fast, and the typical corner on the nominal
  extraction. ASAP7 has one set of rules for all corners. Each corner's SPEF is written once from
  one extraction, and that corner's late and early models and the row check's flat timing of
  that corner are built on it, so the hand-off SPEF are the files behind the models.
* Power views. The Liberty models have no power data, and the chip takes the figures under Power.
  These come from a simulation without cell delays, which leaves glitch power out. The IR drop is
  static, at the typical corner, with the chip's straps taken as ideal sources at the crossings.
  Dynamic drop and current density were not analysed.
* Scan. No model is written for ``shift``. Capture is not simulated, no test patterns were
  generated and no fault coverage was measured.
* Rows. The row check times three instances. Full rows of 32 and 8 instances were not timed.
* Size. Only ``LANES`` = 2 is hardened.
