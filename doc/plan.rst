=========================
FREC design specification
=========================

FREC reconstructs calorimeter pulses for a group of readout cells. Each lane takes one 12-bit
sample per core clock cycle from four cells interleaved round-robin, subtracts the cell's
pedestal, cancels the shaper's tail, removes a tracked baseline, forms amplitude and
amplitude-times-time with a three-sample optimal filter, and subtracts the crosstalk from the
two neighbouring cells. One instance serves ``4 * LANES`` cells (cells 0 to 7, west to east, at
the default ``LANES`` = 2). Instances abut in an east-west row and exchange the amplitudes of
their edge cells, 32 in a row on the ASAP7 chip at 1.06 GHz and 8 on the IHP SG13G2 chip at
175 MHz. Both kits are built from the same SystemVerilog, with the top module ``frec``.

The ports, the register map and the register handshake are specified in the document FREC
interface. This document specifies the function, the pipeline, the clocking and the floorplan.

Cells, lanes and phases
=======================

Lane ``l`` serves cells ``4l`` to ``4l+3``. Each lane counts its accepted samples in a phase
from 0 to 3, and the phase selects the cell. Even lanes run through their cells in descending
order and odd lanes in ascending order, so that cells which meet at a lane boundary share a
phase.

.. table:: Cell of each phase

   ====  ==========  =========  =========  =========  =========
   Lane  Order       Phase 0    Phase 1    Phase 2    Phase 3
   ====  ==========  =========  =========  =========  =========
   0     descending  3          2          1          0
   1     ascending   4          5          6          7
   2     descending  11         10         9          8
   ====  ==========  =========  =========  =========  =========

In general, phase ``k`` of lane ``l`` is cell ``4l + 3 - k`` for even ``l`` and cell
``4l + k`` for odd ``l``. The west edge cell 0 is always in phase 3. The east edge cell
``4 * LANES - 1`` is in phase 3 when ``LANES`` is even and in phase 0 when it is odd.

The chip delivers all lanes of all instances of a row with their frame markers in the same
cycle, and puts its idle cycles between whole frames (see FREC integration notes). A frame is
four valid samples, phase 0 to phase 3, and may contain cycles with ``smp_valid`` low.

Arithmetic
==========

All values are two's complement integers unless stated otherwise. Every sum is formed exactly,
then rounded once and saturated to the width of the stage. Two operators are used throughout:

* ``rnd(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)``, rounding half up (ties go towards plus
  infinity). It is an arithmetic shift right by ``k`` after adding ``2^(k-1)``.
* ``sat(v, w)`` clamps ``v`` to the range ``-2^(w-1)`` to ``2^(w-1) - 1``.

.. table:: Coefficients of each cell and shared weights

   ================  =====  ========  =======  =================================
   Name              Bits   Type      Scale    Use
   ================  =====  ========  =======  =================================
   ``pedestal``      12     unsigned  1        subtracted from the raw code
   ``tail_q``        12     unsigned  2^-12    zero of the tail canceller
   ``tail_p``        12     unsigned  2^-12    pole of the tail canceller
   ``base_gain``     8      unsigned  2^-8     baseline tracker gain
   ``base_thresh``   12     unsigned  1        baseline update threshold, counts
   ``weight_set``    2      unsigned           selects one of four weight sets
   ``couple_west``   10     signed    2^-10    coupling to the west neighbour
   ``couple_east``   10     signed    2^-10    coupling to the east neighbour
   ``a0`` to ``a2``  10     signed    2^-8     amplitude weights of a set
   ``t0`` to ``t2``  10     signed    2^-8     amplitude-times-time weights
   ================  =====  ========  =======  =================================

Each cell keeps its own state:

.. table:: State of each cell

   ==========  =====  ==================  ====================================
   Name        Bits   Scale               Meaning
   ==========  =====  ==================  ====================================
   ``x1``      13     1                   previous pedestal-subtracted sample
   ``y1``      28     2^-12               previous tail canceller output
   ``base``    24     2^-8                baseline estimate
   ``z1``      16     1                   previous baseline-subtracted sample
   ``z2``      16     1                   the sample before ``z1``
   ==========  =====  ==================  ====================================

For a sample ``s`` (the 12-bit offset-binary code, taken as unsigned) of cell ``c``, with
the coefficients and state of ``c``, the stages compute:

Pedestal
   ``x = s - pedestal``, 13 bits, exact.

Tail canceller
   ``Y = sat(4096 x - tail_q x1 + rnd(tail_p y1, 12), 28)``. ``Y`` is the output ``y`` with
   twelve fraction bits. The state becomes ``x1 = x`` and ``y1 = Y``. Keeping the fraction bits
   in the fed-back value lets a decaying tail fall below half a count, so ``yi`` reaches zero,
   except at ``tail_p`` = 4095, where a positive tail stops at ``Y`` = 2048 and ``yi`` stays at 1.
   The output to the next stage is rounded to whole counts:
   ``yi = sat(rnd(Y, 12), 16)``.

Baseline tracker
   The residual ``r = 256 yi - base`` has eight fraction bits and 25 bits, exact. The output is
   ``z = sat(rnd(r, 8), 16)``. When ``|r| < 256 base_thresh``, the estimate is updated to
   ``base + rnd(base_gain r, 8)``. Because the gain is below one, the new estimate lies
   between ``base`` and ``256 yi`` and needs no saturation. Otherwise the estimate is written
   back unchanged. A threshold of zero stops the update. This is the steady-state Kalman
   update with a fixed gain, and the threshold keeps pulses out of the estimate.

Optimal filter
   With the cell's weight set ``w = weight_set``, the amplitude is
   ``A = sat(rnd(a0 z + a1 z1 + a2 z2, 8), 18)`` and the amplitude-times-time is
   ``T = sat(rnd(t0 z + t1 z1 + t2 z2, 8), 18)``, with the weights of set ``w``. The state
   becomes ``z2 = z1`` and ``z1 = z``.

Crosstalk
   ``res_amp = sat(rnd(1024 A - couple_west Aw - couple_east Ae, 10), 18)``, where ``Aw`` and
   ``Ae`` are the raw amplitudes ``A`` of the west and east neighbour from their slots, or zero
   when the slot does not hold that neighbour (see Crosstalk slots). ``res_time = T``, and
   only the amplitude is corrected.

A sample that starts a lane (see Lane start) reads its cell's state as zero. It writes its
state as usual. Every sample writes every state word of its cell, so after a start sample the
baseline is the zero that it read or the update from zero, never an estimate from before the
start.

Pipeline
========

Registers are numbered from the input register R0 to the output register R13. The logic
between R(n-1) and Rn is stage n. A sample registered in R0 at core clock edge ``t`` is in Rn
after edge ``t + n``, and its result is loaded into R13 at edge ``t + 13``. The latency is
defined from the edge that loads the input register to the edge that loads the output
register: 13 cycles with an even ``LANES``, 16 with an odd ``LANES``, against the limit of 20.
Throughput is one sample per lane per cycle.

.. table:: Stages of each lane, even LANES

   ========  =================  ==============================================================
   Register  Stage              Work in the stage that loads the register
   ========  =================  ==============================================================
   R0        input              ``smp_*`` registered at the south pins
   R1        pedestal           phase check, cell, ``x``, lane registers for ``tail_q``, ``tail_p``
   R2        tail canceller 1   read ``x1``, ``y1``, products ``tail_q x1`` and ``tail_p y1`` in carry-save form
   R3        tail canceller 2   ``4096 x - tail_q x1 + rnd(tail_p y1, 12)`` in carry-save form
   R4        tail canceller 3   sum, round, saturate ``Y``, write ``x1``, ``y1``; lane registers for ``base_gain``, ``base_thresh``
   R5        baseline           ``yi``, read ``base``, ``r``, ``z``, update decision; lane registers for the six weights of the cell's set, held as Booth digits; read ``z1``, ``z2``
   R6        optimal filter 1   both weighted sums reduced to three rows each, write ``z1``, ``z2``; ``base`` update in carry-save form
   R7        optimal filter 2   last reduction, add, round, saturate ``A`` and ``T``; write ``base``
   R8        amplitude          raw amplitude, line slot L0; source of the exchange outputs
   R9        crosstalk wait 1   line slot L1
   R10       crosstalk wait 2   line slot L2; lane registers for ``couple_west``, ``couple_east``
   R11       crosstalk 1        read the slots, products in carry-save form; line slot L3
   R12       crosstalk 2        sum, round, saturate ``res_amp``
   R13       output             ``res_*`` registered at the north pins
   ========  =================  ==============================================================

With an odd ``LANES`` the crosstalk wait is five registers (R9 to R13, slots L1 to L5), the
crosstalk stages load R14 and R15, and the output register is R16. The couplings are then read
in stage 13. Every other stage is unchanged.

The raw amplitude travels with its sample through the wait and crosstalk registers. The
amplitude line of a lane is the set of slots L0 (R8) to L(W+1), where ``W`` is the wait (2 for
an even ``LANES``, 5 for an odd one). Each slot carries the amplitude, the cell and a valid.

State words
===========

A sample never reads a cell's state before the previous sample of that cell has written it.
Samples of one cell are at least four cycles apart (see Phase and frame rules), and every state
word is read and written back within that distance.

.. table:: Reading stage and writing edge of each state word

   ==================  ==============  ==================  ===================================
   State               Read in stage   Written at edge     Next read of the cell, at earliest
   ==================  ==============  ==================  ===================================
   ``x1``, ``y1``      2               R4, ``t + 4``       stage 2 of ``t + 4``, edge ``t + 5`` on
   ``base``            5               R7, ``t + 7``       stage 5 of ``t + 4``, edge ``t + 8`` on
   ``z1``, ``z2``      5               R6, ``t + 6``       stage 5 of ``t + 4``, edge ``t + 8`` on
   ==================  ==============  ==================  ===================================

Here ``t`` is the edge that loaded the sample into R0. A stage ``n`` read happens in the cycle
that ends at edge ``t + n``.

Coefficients
============

Each coefficient has exactly one reading stage. Where a lane register selects the cell's value
one stage ahead of the multiplier that uses it, the lane register's stage is the reading stage.

.. table:: Reading stage of each coefficient

   ===================================  =====================
   Coefficient                          Read in stage
   ===================================  =====================
   ``pedestal``                         1
   ``tail_q``, ``tail_p``               1
   ``base_gain``, ``base_thresh``       4
   ``weight_set`` and the weights       5
   ``couple_west``, ``couple_east``     10 (13 with odd ``LANES``)
   lane enable                          1
   ===================================  =====================

A register write is applied at one core clock edge ``Ew`` (its window relative to the request
is given in FREC interface). A sample registered in R0 at edge ``t`` uses the new value in a
stage ``n`` exactly when ``t + n - 1 >= Ew``, that is, when the cycle of stage ``n`` starts at
or after ``Ew``. Each sample forms both tail products in its own pass with the ``tail_q`` and
``tail_p`` that it reads, so a coefficient write has one defined effect however long the lane
has been idle.

Phase and frame rules
=====================

The lane front judges every sample in stage 1, with the lane enable of that cycle. A lane is
either waiting (for a frame marker) or running (with an expected phase).

* A waiting lane drops every sample except a valid sample with ``smp_frame`` set that arrives
  at least four cycles after the lane's last accepted sample (three or more cycles between
  them). That sample is accepted as phase 0 and the lane runs, expecting phase 1.
* A running lane accepts a valid sample whose frame marker agrees with the expected phase: set
  at phase 0, clear at phases 1 to 3. The phase then advances, from 3 back to 0.
* A valid sample whose marker disagrees is a frame error: a marker at phase 1, 2 or 3, or no
  marker at phase 0. The sample is dropped, the lane's sticky error bit in ``STATUS`` is set,
  and the lane waits.
* Cycles with ``smp_valid`` low are ignored and do not advance the phase.

A running lane at phase 0 is between frames. The four-cycle rule keeps every cell's samples at
least four cycles apart after a frame error. For example, if the first sample of a frame is
lost with its marker, the next sample is a frame error at phase 0 and is dropped with the rest
of that frame, and the next frame marker, four cycles after the lost one, is accepted.

Lane start
----------

The lane is disabled while its bit in ``CONTROL`` is clear and while the core is in reset. A
disabled lane waits and drops every sample, and the samples already in the pipeline drain
normally. A lane is pending a start after a core reset and after it has been disabled. The
first frame that a pending lane accepts is a start frame: each of its samples reads its cell's
state as zero. The start is complete once the phase 3 sample of that frame is accepted. If a
frame error breaks the start frame, the lane stays pending and the next accepted frame is again
a start frame. A lane that recovers from a frame error without a pending start keeps its cells'
state.

Because the state is taken as zero by the samples themselves, a start needs no clearing cycle,
and a stream that runs through a reset or an enable is never taken up in mid-frame.

Crosstalk slots
===============

The crosstalk of a sample is computed at a fixed delay, ``W`` cycles after its amplitude
register. In stage ``8 + W + 1`` the sample is in slot ``LW`` of its lane and reads its
neighbours from fixed slots:

* the neighbour one phase later in the same lane, from the own lane's slot ``L(W-1)``;
* the neighbour one phase earlier in the same lane, from the own lane's slot ``L(W+1)``;
* the neighbour in the adjacent lane (same phase), from that lane's slot ``LW``;
* the west neighbour of cell 0, from the west exchange input, and the east neighbour of cell
  ``4 * LANES - 1``, from the east exchange input.

A lane slot contributes only if its valid is set and it holds the expected neighbour cell. An
exchange slot contributes only if its valid is set. Otherwise it counts as zero. Tied-off edge
inputs, idle lanes and misaligned lanes therefore give defined results.

.. table:: Slots at LANES = 2 (W = 2)

   ====  =====  =======  =================================  =================================
   Cell  Lane   Phase    West neighbour                     East neighbour
   ====  =====  =======  =================================  =================================
   0     0      3        west exchange input flop           cell 1, lane 0 L3
   1     0      2        cell 0, lane 0 L1                  cell 2, lane 0 L3
   2     0      1        cell 1, lane 0 L1                  cell 3, lane 0 L3
   3     0      0        cell 2, lane 0 L1                  cell 4, lane 1 L2
   4     1      0        cell 3, lane 0 L2                  cell 5, lane 1 L1
   5     1      1        cell 4, lane 1 L3                  cell 6, lane 1 L1
   6     1      2        cell 5, lane 1 L3                  cell 7, lane 1 L1
   7     1      3        cell 6, lane 1 L3                  east exchange input flop
   ====  =====  =======  =================================  =================================

For ``LANES`` = 3 the same rules give lane 2 (cells 11 to 8, descending) the west neighbour
cell 7 from lane 1 ``L5`` for cell 8, both being phase 3, and the east exchange input for
cell 11 in phase 0. For ``LANES`` = 1 lane 0 alone serves cells 0 to 3, cell 3 in phase 0 is the
east edge cell, and its east neighbour comes from the east exchange input.

Exchange timing
---------------

When the sample of cell 0 is in the amplitude register R8 of lane 0 at edge ``a``, its
amplitude is loaded into the ``west_out`` flops at edge ``a + 1``, and the west neighbour
loads it into its ``east_in`` flop at ``a + 2``. The east edge cell is sent the same way
through ``east_out``. Each output valid is high for one cycle per edge-cell amplitude, and each
output amplitude changes only with its valid, holding its value otherwise.

With an even ``LANES``, both edge cells are in phase 3, so a neighbour's edge amplitude reaches
the input flop exactly when the own edge cell is in slot L2. The input flops are the slots.

With an odd ``LANES`` the east edge cell is in phase 0. The east neighbour's cell 0 (phase 3)
reaches the ``east_in`` flop when the own cell ``4 * LANES - 1`` is in slot L5, so the east
input flop is the slot. The west neighbour's east edge cell (phase 0) reaches the ``west_in``
flop at frame edge ``f + 10`` (frame marker in R0 at ``f``), while the own cell 0 is in slot L5
at ``f + 16``. The west input therefore passes a delay line of six registers, and the slot is
its last tap.

Results
=======

Each lane drives ``res_amp``, ``res_time``, ``res_cell`` and ``res_valid`` from R13.
``res_valid`` is high for one cycle per accepted sample. ``res_cell`` is the cell index within
the instance, 3 bits per lane (4 bits when ``LANES`` = 3). While ``res_valid`` is low the
other result outputs hold their last values. A core reset clears them to zero.

Register port and core side
===========================

The register port runs on ``cfg_clk`` and registers every ``reg_`` input at the port. The
request level crosses into the core domain through a two-flop synchronizer, and the held
write flag, address and data are sampled under it (a qualified crossing). The core side
drives a registered write bus up the spine between the lanes, and each unit's banks load from
it one edge later. Read data returns through a registered OR tree into a read hold register.
The completion level returns to ``cfg_clk`` through a two-flop synchronizer, and the port
loads ``reg_rdata`` from the read hold under it (a qualified crossing) in the edge at which it
raises ``reg_ack``.

The core side of the handshake has three states:

.. table:: Core-side handshake

   ======  =====================================  ==========================================
   State   Leaves when                            Action
   ======  =====================================  ==========================================
   idle    synchronized request high and the      start the access: register the bus
           core not in reset
   busy    the access completes                   to done (completion level high) if the
                                                  request stayed high, else to idle
   done    synchronized request low               completion level low, to idle
   ======  =====================================  ==========================================

A request that falls while the access is busy abandons it. The access still completes (a write
is applied), but no completion is returned. A completion that is already on its way when the
request falls still passes the port's synchronizer, so after a withdrawal ``reg_req`` must stay
low at three ``cfg_clk`` edges before the next request, or that completion can acknowledge it. The core-side handshake, the completion level and
the read hold are reset by the register-port reset only, never by the core reset.

Resets
======

``rst_n`` resets the core domain and ``cfg_rst_n`` the register-port domain. Each is taken
into its clock domain by a reset synchronizer: two flops with asynchronous reset that release
synchronously, followed by two plain flops. Every other flop resets synchronously from the last
plain flop, so both the assertion and the release of a reset reach the logic on a clock edge.
The core side of the handshake takes the port's synchronized reset through a two-flop
synchronizer into the core domain. It therefore enters reset only after the port's own reset is
up, and an acknowledge at the port's last edges before that reset still carries its access's data.

If ``rst_n`` falls between edges ``e0`` and ``e1``, the core is in reset from edge ``e2`` and
every valid is low after edge ``e3``. If ``rst_n`` rises between edges ``e0`` and ``e1``, the
core leaves reset after edge ``e4``, and the first sample that can be accepted is the one
registered in R0 at edge ``e5``. The register port behaves alike on ``cfg_clk``. Each reset
must be held low for at least five cycles of its clock, with the clock running. A register-port
reset reaches the core side of the handshake through both clocks, so ``clk`` must run during it
as well.

Core reset alone
   The coefficients return to their defaults, every state word and every valid is cleared,
   the lanes are pending a start, and ``res_valid`` and both exchange valids are low. Samples
   are ignored while the core is in reset. The core side of the handshake starts no access
   while the core is in reset, so a request that arrives then completes after the core leaves
   reset. An access that was already busy completes and is acknowledged exactly once: a write
   is either applied or replaced by the reset default, and a read returns the value before the
   reset, the reset default or zero. An access whose completion had already left the core
   finishes with its data.

Register-port reset alone
   The port's flops are cleared and ``reg_ack`` falls. The request level that the core sees
   falls, so the core side abandons a busy access (a write already started is applied) or
   leaves done for idle. The port accepts no new request until it sees the completion level
   low, so a new request is never acknowledged with an earlier access's data. The core logic
   and the samples are not affected.

Clock gating and scan
=====================

Clock gates are instantiated through the wrapper ``frec_clock_gate``, with one implementation
for each kit (ASAP7 ``ICGx1_ASAP7_75t_R``, IHP ``sg13g2_slgcp_1``). They gate the coefficient
banks (write enables), the cell state (update enables) and each pipeline stage's data
registers (the valid of the stage). The synchronized reset is ORed into every gate's enable,
because a synchronous reset needs a clock edge. Valid flops take the ungated clock.
``test_mode`` drives every gate's test enable, so the gates are open in scan shift.

Every flop is scanned except those of the reset synchronizers and the clock-domain
synchronizers. Eight chains serve ``clk``, balanced in length, and a ninth serves ``cfg_clk``.
The chains are stitched by location after placement. ASAP7 has no scan flop with an
asynchronous reset, which is why every scanned flop resets synchronously. The scan ports exist
in the RTL, with ``scan_out`` tied low, and the flow connects them.

Modes
=====

.. table:: Modes

   =====  ===========  =============  ==========================================================
   Mode   ``scan_en``  ``test_mode``  Clocks
   =====  ===========  =============  ==========================================================
   func   0            0              ``clk`` 0.943 ns (ASAP7) or 5.714 ns (IHP), ``cfg_clk`` 20 ns
   shift  switching    1              both at 20 ns
   =====  ===========  =============  ==========================================================

In ``shift``, ``scan_en`` is timed as an input of both clocks, so the scan-enable tree, the shift
paths through the scan inputs and the capture paths through the data inputs are all timed at the
20 ns test clock.

Setup uncertainty is 3% of each clock's period, hold uncertainty 8 ps on ASAP7 and 50 ps on
IHP. Timing is signed off with 5% derates, early and late, on cells and nets.

Floorplan
=========

The macro is a rectangle whose height is 1.6 times its width. The core holds the cell area of
the netlist that placement receives, at 60% utilization on ASAP7 and 58% on IHP. That netlist is
the synthesized one without the logic cells that drive nothing (the unread terms of the prefix
adders), and its area is counted with the scan twins of the
scanned flops. Fixed margins lie between core and die (1.08 by 0.54 um on ASAP7, 4.8 by 3.78 um
on IHP), and core sizes are rounded to the placement grid.

.. table:: Outline at LANES = 2, from the RTL at freeze

   ======  ==============  ==================  ======================  ===============
   Kit     Cell area       Core area needed    Die                     Die area
   ======  ==============  ==================  ======================  ===============
   ASAP7   5,027 um2       8,378 um2           73.872 x 117.72 um      8,696 um2
   IHP     581,183 um2     1,002,040 um2       798.72 x 1,277.64 um    1,020,476 um2
   ======  ==============  ==================  ======================  ===============

These dies are fixed in the kit settings, because the chip's array pitch follows them. The
floorplan stage prints the outline that its netlist needs beside the fixed one, and the floorplan
check fails on any other die size. The die may not grow past the outline of the first full sign-off
(8,868 um2 on ASAP7, 1,030,217 um2 on IHP).

Data flows from south to north. Lane 0 takes the west column and lane 1 the east column. Each
column stacks the units of its lane from south to north (lane front, tail canceller, baseline,
optimal filter, crosstalk), each in a placement region as tall as its share of the lane's cell
area. A spine between the columns holds the register block and register port at its south end
and the weight sets above them. Channels one region gap wide separate the regions and follow
the west and east edges, and take the top-level cells, the exchange flops, the synchronizers and
the buffers that timing repair adds.

Pins
----

.. table:: Pin placement

   ======  =======================================================  ================  =========
   Edge    Pins                                                     Layer (ASAP7)     IHP
   ======  =======================================================  ================  =========
   south   ``clk`` and ``rst_n`` at the west end, ``smp_*`` under    M3                Metal2
           each lane, ``reg_*``, ``cfg_*``, ``scan_en`` and
           ``test_mode`` under the spine, each chain's scan pins
           under its stripe
   north   ``res_*`` of each lane over its column                    M3                Metal2
   west    ``west_*``, at the height of the crosstalk regions        M4                Metal3
   east    ``east_*``, each at its west partner's height             M4                Metal3
   ======  =======================================================  ================  =========

Each west pin has the y offset, layer and width of its east partner (``west_in_amp[i]`` with
``east_out_amp[i]``, ``west_out_amp[i]`` with ``east_in_amp[i]``, and the valids alike), so
abutted instances connect without routing. At ``LANES`` = 2 the macro has 250 signal pins: 28
sample, 80 result, 76 exchange, 42 register-port, 20 scan and test, and 4 clock and reset pins.
Apart from the pins, no signal metal comes within one spacing of the west and east edges.

Signals route on M2 to M6 on ASAP7 and Metal1 to Metal5 on IHP. M7 and above on ASAP7 and
TopMetal1 and TopMetal2 on IHP belong to the chip.

Power grid
----------

ASAP7 has M1 and M2 followpins, vertical M5 straps and horizontal M6 straps. IHP has Metal1
followpins, vertical Metal4 straps and horizontal Metal5 straps. The top horizontal straps
(M6, Metal5) are the block's supply pins. There is no ring. Strap offsets are the same in every
instance, so the straps of abutted instances join. The chip feeds the block where its own
straps cross the block's pins, at the pitch stated in the integration notes. The block aims at
half of the IR-drop limit (1% on ASAP7, 1.5% on IHP) from those crossings.

Clocking
========

``clk`` enters at the southwest corner. Its tree runs on the upper routing layers (M4 to M6 on
ASAP7, Metal3 to Metal5 on IHP), with its wires estimated on M5 and Metal4. The flops' centroid
lies near the centre of the core, about 70 um from the pin on ASAP7 and 750 um on IHP, and the
tree fans out from there through the clock gates.

.. table:: Clock insertion budget at the slow corner

   ==================  =========  =========
   Part                ASAP7      IHP
   ==================  =========  =========
   trunk to centroid   80 ps      0.8 ns
   clock gate          60 ps      0.3 ns
   tree below          150 ps     1.2 ns
   total               290 ps     2.3 ns
   limit               350 ps     2.7 ns
   ==================  =========  =========

Skew is at most 80 ps on ASAP7 and 0.6 ns on IHP. It is measured as the spread of the propagated
``clk`` arrival over the register clock pins, with the extracted parasitics of the routed block, at
each corner, with the 5% timing derates of the functional constraints. Sign-off's figure is
reported beside it.
The port flops on all four edges are held to
the port-skew window of sign-off (ASAP7 5% of the period or 30 ps, IHP 2% or 300 ps, of the mean
arrival).

``cfg_clk`` enters under the spine and clocks only the register port, the ninth scan chain and
its synchronizers, so its tree is small and local.

Timing budgets
==============

Port budgets count from the mean clock arrival at the registers, because the chip balances the
macro's insertion delay against its own registers.

.. table:: Port budgets in ``func``

   ===================  ===================  =============  ============
   Ports                Budget               ASAP7          IHP
   ===================  ===================  =============  ============
   ``smp_*`` in         40% of the period    377 ps         2.29 ns
   ``res_*`` out        45%                  424 ps         2.57 ns
   exchange in, setup   50%                  472 ps         2.86 ns
   exchange in, hold    credit at most 3%    28 ps          0.17 ns
   exchange out, setup  50%                  472 ps         2.86 ns
   exchange out, hold   held at least 6%     57 ps          0.34 ns
   ``reg_*``            8 ns on cfg_clk      8 ns           8 ns
   ``scan_*``           30%                  283 ps         1.71 ns
   ===================  ===================  =============  ============

In ``shift`` every port is held to 30% of the 20 ns shift period, and ``scan_en`` has that budget
on ``clk`` and on ``cfg_clk``. Crossings between ``clk`` and
``cfg_clk`` and the asynchronous resets are bounded to one core period.

Each exchange port has a flop beside its pin, so a sender spends its clock-to-output and the
output buffer (about 60 ps on ASAP7 at SS) and a receiver its input buffer and setup (about
40 ps) of the half period given to it. Register-to-register paths inside the block get the full
period less 3% uncertainty and the 5% late derate, which leaves about 870 ps on ASAP7 and
5.26 ns on IHP for clock-to-output, logic and setup.
