=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from
the requirements and the plan alone. Each finding below was shown with a failing case, and the
plan was fixed before the RTL was written. A second reading of the plan gave the findings S1 to
S4. No requirement was eased. Bench runs are named by their ``+test`` argument.

.. table:: Findings

   ====  ========  ===================================  ==================================  =====================================
   ID    Severity  Failing case                         Fix                                 Covered by
   ====  ========  ===================================  ==================================  =====================================
   R1    high      All cell state was read in the       Each state word is read in the      ``workload``: back-to-back frames on
                   pedestal stage, so with back-to-     stage that uses it and written      every cell against the model
                   back frames a sample read a          back within four cycles. The
                   baseline one update old and          specification lists the reading
                   stale filter taps.                   stage and writing edge of each.
   R2    high      The cell kept the product            The cell keeps ``x1`` and ``y1``    ``config_writes``: ``tail_p`` written
                   ``p y1``, so a write of ``p`` in     and forms both products in each     in a 40-cycle idle gap, against the
                   an idle gap left the next sample     sample's own pass.                  model
                   about 122 LSB off, with a lag
                   that depended on the gap.
   R3    high      Flops behind clock gates whose       The synchronized reset is ORed      four-state simulation after reset;
                   enables were low in reset kept       into every gate enable, valid       ``registers`` reads every default
                   their power-up values, and           flops take the ungated clock, and   right after reset; gate simulation
                   gated valids stayed unknown.         a lane start takes the state as     from random starts
                                                        zero in the samples themselves.
   R4    high      The abutted exchange path had no     Every port has a buffer. The        sign-off timing in ``func`` at the
                   hold budget: about -50 ps on         sender holds its outputs 6% of      fast corner; the row check's hold
                   ASAP7 and -0.14 ns on IHP at the     the period past its mean clock,     slack on every exchange path
                   fast corner.                         and the receiver counts on 3%.
   R5    medium    With odd ``LANES`` the west          The west input passes a delay       ``tests/run_lanes.sh`` at ``LANES``
                   amplitude was overwritten by the     line (six registers, see S4).       = 1 and 3; lane ports are vectors
                   next frame before use, and           Lane ports are vectors indexed by
                   named lane ports could not exist.    lane.
   R6    medium    A core reset cleared a read's        The core side's handshake,          ``reset_handshake``: core reset at
                   completion in flight, so             completion level and read hold      each phase of a read and a write
                   ``reg_ack`` rose with wrong data     are reset by the register-port
                   and the request was acknowledged     reset only.
                   twice.
   R7    medium    After a core reset the stream        A lane is pending a start after     ``core_reset``: stream through the
                   went on and a mid-frame sample       reset and starts at the next        reset and a marked sample in the
                   was taken as phase 0.                frame marker with zero state.       first cycle after it
   R8    medium    Coefficients registered one stage    Each coefficient has one reading    ``config_writes`` on every
                   ahead of their multiplier took       stage, listed in the                coefficient class
                   effect a cycle later than the        specification and used by the
                   write rule said.                     model.
   R9    medium    14 registers were called 14          Latency is defined from the edge    ``workload``: ``FIGURE
                   cycles, while latency from the       that loads R0 to the edge that      latency_cycles`` against 13 and the
                   capturing edge is 13.                loads R13: 13 cycles, 16 with odd   locked goal
                                                        ``LANES``.
   R10   medium    The whole IR-drop limit was given    Partly taken: the block aims at     sign-off ``ir`` from the strap
                   to the block, while the chip's       half of the limit, and the          crossings; the figure against half
                   drop to the strap crossings adds     integration notes give the rest     the limit
                   to it.                               to the chip.
   S1    high      The tail canceller rounded its       ``y1`` keeps twelve fraction bits   ``tail_decay``: after a pulse with
                   fed-back output to whole counts.     and the recursion rounds at that    ``tail_p`` = 4000, the output falls
                   With ``p`` = 4000 and ``y`` = 21     precision. The output is rounded    to zero within the samples that the
                   the output stuck at 21 and the       to whole counts only on the way     exact decay needs to fall below
                   baseline learned a false offset.     to the baseline stage.              half a count, plus two
   S2    medium    The reset synchronizer asserted      Two plain flops follow the          structure of ``frec_reset_sync``;
                   asynchronously into synchronous      asynchronously asserted stage in    sign-off ``crossings`` (reset
                   resets and gate enables, so flops    each domain, and every reset and    scheme); ``core_reset`` and
                   could reset on different edges       gate enable is driven from the      ``port_reset``
                   and a gate latch could go            second, so assertion and release
                   metastable.                          both follow a clock edge.
   S3    medium    A phase 0 sample without a marker    Such a sample is a frame error:     ``frames``: the first sample of a
                   was taken as the cell of phase 0,    it is dropped with the rest of      frame lost with its marker
                   sending three results to wrong       the frame, and the lane accepts
                   cells and dropping the next good     the next marker that comes four
                   frame.                               or more cycles after its last
                                                        accepted sample.
   S4    medium    With odd ``LANES`` the west          The west slot is the sixth          ``tests/run_lanes.sh``: a live row at
                   neighbour arrives six cycles         register after the west input       ``LANES`` = 1 in which cell 0's west
                   before its use, so a three-cycle     flop, and an exchange valid is      crosstalk must be subtracted
                   tap read an empty slot and cell 0    high for one cycle per edge-cell
                   never had its west crosstalk         amplitude.
                   subtracted.
   ====  ========  ===================================  ==================================  =====================================

Findings after layout
=====================

A reading of the signed-off layout and its constraints against the specification gave the
findings L1 to L3, and the runs after it the findings L4 to L9.

.. table:: Findings after layout

   ====  ========  ===================================  ==================================  =====================================
   ID    Severity  Failing case                         Fix                                 Covered by
   ====  ========  ===================================  ==================================  =====================================
   L1    medium    ``shift`` held ``scan_en`` at 1 by   ``scan_en`` switches in ``shift``,  sign-off timing in ``shift`` at every
                   case analysis, so the scan-enable    with the 30% budget on ``clk`` and  corner; the flow repairs hold in both
                   tree and the change from shift to    on ``cfg_clk``, so shift and        modes at the tree, at global route
                   capture were never timed.            capture are both timed at 20 ns.    and in the ECO; met on both kits
                                                                                            in run 23 (ASAP7 after L4)
   L2    medium    The interface did not say what a     The interface gives the outcome at  ``withdraw``: reads and writes
                   request withdrawn before             each phase, and ``reg_req`` must    withdrawn at every cycle of the
                   ``reg_ack`` does. A request raised   stay low at three ``cfg_clk``       access and during a core reset, each
                   again one edge after a withdrawal    edges before the next request.      followed by the next allowed access
                   can be acknowledged by the
                   completion of the withdrawn access,
                   with its read data.
   L3    low       The skew targets named no measure,   The specification states the        targets check: own skew per corner
                   and sign-off's derated figure        measure (spread of propagated       and sign-off's derated figure beside
                   differs from the spread at the       arrival at the register clock pins  it
                   register pins.                       from the extraction, per corner,
                                                        without derates).
   L4    high      With ``test_mode`` held at 1 in      The tree, route and ECO stages      sign-off timing in ``shift`` at every
                   ``shift``, the flow's timer passed   time ``shift`` with ``test_mode``   corner: run 23 met hold at +3.7 ps;
                   no clock through the ASAP7 clock     free (commit bcba68b), and the      the hand-off read-back of ``shift``
                   gates (the gate's clock arc has a    hand-off ``shift`` constraints      against sign-off
                   ``when`` condition), so registers    leave it free on ASAP7.
                   behind them were untimed in the
                   flow until sign-off read -40.0 ps
                   of hold in run 20.
   L5    high      A rebuild of release 1.0 on another  The netlist drops the checkout's    two clean rebuilds of one flow on
                   machine took another course from     path, the ECO's tie check leaves    different courses, runs 27 and 28;
                   global placement, and its IHP ECO    antenna diodes out, and each stage  ``tie-check-case`` in CI
                   stopped on a tie net whose antenna   prints a fingerprint line.
                   diode it counted as a ninth load.
   L6    medium    Global placement pulled exchange     Exchange buffers are placed beside  row check, exchange input load in the
                   input buffers up to 126 um from      their pins before global            slow model, and its heavy-input case;
                   their pins, so IHP exchange inputs   placement. The row check fails an   run 27 9.2 fF at most on IHP, run 28
                   presented up to 40.3 fF against the  input above the load.               10.7 fF on two pins, open
                   10 fF that the neighbour's sign-off
                   drives.
   L7    medium    The IHP models of every corner came  Each corner's SPEF is extracted     row check and hand-off read-back on
                   from the nominal extraction, kinder  once, and its models, the row       the corner SPEF (run 28)
                   at slow than sign-off's 12% more     check's flat row and the hand-off
                   capacitance.                         use it.
   L8    medium    The ASAP7 ECO's routing stopped      A study found short M2 pins cut     runs 27 and 28: ASAP7 ECO with
                   three times on pins without an       near one end by a gcell line, with  nothing to repair, 1 h 49 min for the
                   access point (``DRT-1231``), about   every access point on the other     level in run 27; open
                   1 h 45 min of the level.             side. Its check and cell shift are
                                                        not in the release. With L6 and L9
                                                        the ECO had nothing to route.
   L9    medium    The flow read its constraints        Sessions read their parasitics      ``hold-extraction``: worst port slack
                   before its parasitics, so the port   before the constraints. One         of the flow against one corner a
                   budgets counted from a register      register serves both corners of a   session within 2 ps (run 27: 0.8 ps),
                   chosen on zero-wire latencies and    flow session, and the hold margins  and its heavier-load case
                   read port slack up to 44 ps away     cover the difference.
                   from sign-off.
   ====  ========  ===================================  ==================================  =====================================

Mutants that survive the testbench and change nothing at the ports, with the reason:

.. table:: Surviving mutants

   ==========================================  ==========================================================================
   Mutant                                      Reason
   ==========================================  ==========================================================================
   crosstalk slot gate enable forced on        the slot's data flops load every cycle, but every reader takes them only
                                               with the slot's valid flop, which is not gated
   ``abandon`` of the register block never     it matters only if the request level falls and rises again within the
   set                                         three core edges of an access, and the level is a ``cfg_clk`` flop whose
                                               low phase lasts 20 ns, at least 3.5 core cycles
   bus register gate forced on                 ``bus_addr`` and ``bus_wdata`` reload on every edge but are read only at
                                               the edge after the start, when they still hold the start value
   baseline stage-6 valid stuck at 1           on idle cycles the last cell's state is rewritten with the value that it
                                               already holds, which is zero after a core reset
   stage-7 gate enable forced on               the stage-7 data is read only with its valid flop, which is not gated
   count bit 1 of the register block stuck at  the count runs 0, 3, 2 instead of 0, 1, 2, and the access ends on the same
   1                                           edge
   completion hold of the register port        with ``reg_req`` low at three edges after a withdrawal, the withdrawn
   (``done_sync``) stuck at 1                  completion has fallen before the next request is registered; with one
                                               edge the design itself acknowledges the next request wrongly, which the
                                               interface forbids
   ==========================================  ==========================================================================

One point was clarified without a fault: the ``reg_`` inputs are registered on ``cfg_clk`` at
the port before anything crosses into the core domain, so their input delay and the crossing
are timed separately.

The frame rule in the plan accepted a marker only four cycles after the faulty sample. The
specification counts from the last accepted sample instead, which keeps every cell's samples
four cycles apart and accepts the next good frame in the case of S3.
