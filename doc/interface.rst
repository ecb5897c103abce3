===============
FREC interface
===============

This document gives what is seen at the ports and registers of ``frec``: the pins, their
timing, the register map and the register handshake, and the outcome wherever two requests or
events can meet on one register or resource. The function behind the results is specified in
the FREC design specification.

Ports
=====

Lane ports are vectors indexed by lane. Bits ``[12l+11:12l]`` of ``smp_data`` belong to lane
``l``, and likewise for the other lane vectors. ``CW`` is 3 for ``LANES`` of 1 or 2 and 4 for
``LANES`` = 3.

.. table:: Ports

   ==================  ===  ==========  ===============  ==========================================  ===============================
   Port                Dir  Bits        Edge             Clock                                       Budget (func)
   ==================  ===  ==========  ===============  ==========================================  ===============================
   ``clk``             in   1           south, west end                                              core clock
   ``rst_n``           in   1           south, west end  asynchronous                                core reset, active low
   ``smp_data``        in   12 x LANES  south, lanes     ``clk``                                     input 40%
   ``smp_valid``       in   LANES       south, lanes     ``clk``                                     input 40%
   ``smp_frame``       in   LANES       south, lanes     ``clk``                                     input 40%
   ``cfg_clk``         in   1           south, centre                                                register-port clock
   ``cfg_rst_n``       in   1           south, centre    asynchronous                                register-port reset, active low
   ``reg_req``         in   1           south, centre    ``cfg_clk``                                 input 8 ns
   ``reg_write``       in   1           south, centre    ``cfg_clk``                                 input 8 ns
   ``reg_addr``        in   7           south, centre    ``cfg_clk``                                 input 8 ns
   ``reg_wdata``       in   16          south, centre    ``cfg_clk``                                 input 8 ns
   ``reg_ack``         out  1           south, centre    ``cfg_clk``                                 output 8 ns
   ``reg_rdata``       out  16          south, centre    ``cfg_clk``                                 output 8 ns
   ``scan_en``         in   1           south            case                                        0 in func, 1 in shift
   ``test_mode``       in   1           south            case                                        0 in func, 1 in shift
   ``scan_in``         in   9           south            ``clk`` (bits 0 to 7), ``cfg_clk`` (bit 8)  input 30%
   ``scan_out``        out  9           south            ``clk`` (bits 0 to 7), ``cfg_clk`` (bit 8)  output 30%
   ``res_amp``         out  18 x LANES  north, lanes     ``clk``                                     output 45%
   ``res_time``        out  18 x LANES  north, lanes     ``clk``                                     output 45%
   ``res_cell``        out  CW x LANES  north, lanes     ``clk``                                     output 45%
   ``res_valid``       out  LANES       north, lanes     ``clk``                                     output 45%
   ``west_in_amp``     in   18          west             ``clk``                                     input 50%, hold credit 3%
   ``west_in_valid``   in   1           west             ``clk``                                     input 50%, hold credit 3%
   ``west_out_amp``    out  18          west             ``clk``                                     output 50%, held 6%
   ``west_out_valid``  out  1           west             ``clk``                                     output 50%, held 6%
   ``east_in_amp``     in   18          east             ``clk``                                     input 50%, hold credit 3%
   ``east_in_valid``   in   1           east             ``clk``                                     input 50%, hold credit 3%
   ``east_out_amp``    out  18          east             ``clk``                                     output 50%, held 6%
   ``east_out_valid``  out  1           east             ``clk``                                     output 50%, held 6%
   ==================  ===  ==========  ===============  ==========================================  ===============================

Budgets are percentages of the clock period, counted from the mean clock arrival at the
registers. In the shift mode every port is held to 30% of the 20 ns shift period. The scan
ports are in the RTL, and ``scan_out`` is driven low there until the flow stitches the chains.

Samples
=======

A lane takes a sample when ``smp_valid`` is high at a rising edge of ``clk``. ``smp_data`` is
the 12-bit offset-binary code. ``smp_frame`` marks the first sample of a frame (phase 0). The
phase and frame rules, including what a lane does with a sample that breaks them, are in the
specification.

Results
=======

``res_valid`` of a lane is high for one ``clk`` cycle with each result. ``res_amp`` and
``res_time`` are 18-bit two's complement values, and ``res_cell`` is the cell index within the
instance. While ``res_valid`` is low, the other result outputs keep their values. A result
leaves 13 cycles after its sample was registered (16 with an odd ``LANES``): a sample taken at
edge ``t`` appears on the result outputs after edge ``t + 13``.

Neighbour exchange
==================

``west_out_amp`` carries the raw amplitude of cell 0 and ``east_out_amp`` that of the east edge
cell, each with its valid high for one cycle. They change only when their valid is high, and a
core reset clears them to zero. The inputs ``west_in_*`` and ``east_in_*`` are registered at every edge. Abutted instances join
``west_in`` to the west neighbour's ``east_out`` and ``east_in`` to the east neighbour's
``west_out``. The end instances of a row tie their neighbour inputs to zero.

Register handshake
==================

The register port is a four-phase request/acknowledge handshake on ``cfg_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
   and holds them until ``reg_ack`` rises, unless it withdraws the request (see Withdrawn
   requests).
2. ``frec`` raises ``reg_ack``. ``reg_rdata`` is valid from the same edge.
3. The requester drops ``reg_req``.
4. ``frec`` drops ``reg_ack``. The requester may raise ``reg_req`` again once ``reg_ack`` is
   low and ``reg_req`` has been low at three rising edges of ``cfg_clk``.

``reg_rdata`` changes only at the edge where ``reg_ack`` rises, or where a register-port reset
clears it to zero. It carries the read data of a read and zero for a write, and keeps that value
until the next acknowledge.

Let ``C0`` be the ``cfg_clk`` edge that registers ``reg_req`` high. On both kits ``reg_ack`` is
high after edge ``C0 + 9`` at the latest, or, for a request that waits for a core reset, within
10 ``cfg_clk`` cycles after ``rst_n`` rises. It is low after the fifth edge that follows the
first edge that samples ``reg_req`` low. A write is applied at core edge ``Ew``, the fourth or
fifth ``clk`` edge after ``C0``, and takes effect on the samples as the specification's
coefficient table states. A read returns the value that the register holds just before one core
edge of the same window.

Register map
============

The map has 128 words of 16 bits. Fields occupy the low bits of their word. Bits that no field
uses read as zero and ignore writes. Reserved words and the words of cells beyond
``4 * LANES - 1`` read as zero and ignore writes. Signed fields read back as their bit pattern,
without sign extension.

.. table:: Register map

   ===============  ============================  ======  ===================================
   Address          Register                      Access  Reset
   ===============  ============================  ======  ===================================
   0x00             ``IDENTITY``                  RO      0x4610 + ``LANES``
   0x01             ``CONTROL``                   RW      lane enables all set
   0x02             ``STATUS``                    mixed   0x0000
   0x03 to 0x07     reserved                      RO      0x0000
   0x08 + 8c + k    cell ``c`` word ``k``         RW      0x0000
   0x68 + 6s + k    weight set ``s`` word ``k``   RW      0x0000
   ===============  ============================  ======  ===================================

Cells ``c`` run from 0 to 11 and weight sets ``s`` from 0 to 3, so the map is full at
``LANES`` = 3.

.. table:: CONTROL and STATUS

   ========  ======  ======  =============================================================
   Register  Bits    Access  Field
   ========  ======  ======  =============================================================
   CONTROL   l       RW      ``lane_enable[l]``, for each lane ``l``
   STATUS    l       W1C     ``frame_error[l]``: a frame error was seen on lane ``l``
   STATUS    8 + l   RO      ``running[l]``: lane ``l`` is running (not waiting)
   ========  ======  ======  =============================================================

The bit is set at edge ``t + 2`` for the sample registered in R0 at edge ``t``, one edge after
the lane stops running. A write of one applied at ``Ew`` clears the bits set before ``Ew`` and
leaves set a bit that is set at ``Ew``.

.. table:: Words of cell ``c``

   ====  ==================  ====  ========  =====================================
   k     Field               Bits  Type      Meaning
   ====  ==================  ====  ========  =====================================
   0     ``pedestal``        11:0  unsigned  pedestal code
   1     ``tail_q``          11:0  unsigned  tail canceller zero, scale 2^-12
   2     ``tail_p``          11:0  unsigned  tail canceller pole, scale 2^-12
   3     ``base_gain``       7:0   unsigned  baseline gain, scale 2^-8
   4     ``base_thresh``     11:0  unsigned  baseline update threshold, counts
   5     ``weight_set``      1:0   unsigned  weight set of the cell
   6     ``couple_west``     9:0   signed    coupling to cell ``c - 1``, scale 2^-10
   7     ``couple_east``     9:0   signed    coupling to cell ``c + 1``, scale 2^-10
   ====  ==================  ====  ========  =====================================

.. table:: Words of weight set ``s``

   ====  ======  ====  ======  =====================================
   k     Field   Bits  Type    Weight of
   ====  ======  ====  ======  =====================================
   0     ``a0``  9:0   signed  amplitude, current sample
   1     ``a1``  9:0   signed  amplitude, previous sample
   2     ``a2``  9:0   signed  amplitude, sample before that
   3     ``t0``  9:0   signed  amplitude-times-time, current sample
   4     ``t1``  9:0   signed  amplitude-times-time, previous sample
   5     ``t2``  9:0   signed  amplitude-times-time, sample before that
   ====  ======  ====  ======  =====================================

Withdrawn requests
==================

A request is withdrawn when ``reg_req`` falls before ``reg_ack`` rises. The outcome depends on
how far the access has gone when the request level falls at the core side.

.. table:: Withdrawn request

   ========================================  =================  =============  ====================
   Access when ``reg_req`` falls             Write              Read           ``reg_ack``
   ========================================  =================  =============  ====================
   not started, the core in reset            not applied        no effect      stays low
   busy                                      applied at ``Ew``  data dropped   stays low
   complete, ``reg_ack`` not yet risen       applied at ``Ew``  data dropped   stays low
   complete, ``reg_ack`` rising at the       applied at ``Ew``  data returned  as in the handshake
   first edge that samples ``reg_req`` low
   ========================================  =================  =============  ====================

``reg_rdata`` keeps its value over a request that gets no acknowledge. The request level that
the port registers at ``C0`` stays high for at least one ``cfg_clk`` cycle, more than three
``clk`` cycles on both kits, so the core side always sees it. An access starts at core edge
``Ew - 1``. If the core is in reset from edge ``Ew - 2`` or earlier (specification, Resets), the
request waits for the end of the reset instead, and only such a request can be withdrawn before
it starts. Its write is not applied if the core stays in reset for two ``cfg_clk`` cycles after
``reg_req`` falls, and may or may not be applied if the core leaves reset earlier.

When ``reg_req`` falls, the completion of the withdrawn access can still be on its way to the
port. The three low edges of step 4 let the completion level fall and pass the port's
synchronizer. A request raised after fewer edges can be acknowledged by the completion of the
withdrawn access, with that access's read data. ``reg_write``, ``reg_addr`` and ``reg_wdata``
keep the values of the withdrawn request until ``reg_req`` rises again, because the core side
can still sample them in the cycle after the request falls.

Where requests and events meet
==============================

.. table:: Outcomes

   =====================================================  =========================================
   Case                                                   Outcome
   =====================================================  =========================================
   a coefficient write while samples of that cell are in  each sample uses the old or new value as
   flight                                                 its reading stage falls before or at and
                                                          after ``Ew``
   a write of ``tail_p`` during an idle gap               the next sample uses the new value, since
                                                          products are never stored
   a write of ``CONTROL`` that clears a lane enable       new samples are dropped from the cycle
                                                          after ``Ew``, samples in flight drain
   a write of ``CONTROL`` that sets a lane enable         the lane starts at the next frame marker
                                                          with its cells' state taken as zero
   a write of one to ``frame_error`` applied at ``Ew``    the bits set before ``Ew`` are cleared,
   near a new frame error                                 and a bit that is set at ``Ew`` stays set
   a request while the core is in reset                   waits, and completes after the core
                                                          leaves reset: the access starts as the
                                                          core leaves reset, and a write is applied
                                                          at edge ``e6`` of the specification's
                                                          reset timing
   a request withdrawn before ``reg_ack`` rises           a started write is applied, and
                                                          ``reg_ack`` stays low unless it rises at
                                                          the first edge that samples ``reg_req``
                                                          low (see Withdrawn requests)
   a request withdrawn while it waits for the end of a    never started, so a write is not applied
   core reset
   a request raised again sooner than step 4 of the       not allowed, because it can be
   handshake allows, after a withdrawal                   acknowledged by the withdrawn access
   a core reset while an access is busy                   completes and is acknowledged once: a
                                                          write is applied or reset, a read returns
                                                          the value before the reset, the default
                                                          or zero
   a core reset while the completion is on its way back   the access finishes with its data, and is
                                                          acknowledged once
   a register-port reset while an access is busy          ``reg_ack`` falls, and the core completes
                                                          a started write and returns no
                                                          completion. A request registered at
                                                          ``C0`` is started, and its write applied,
                                                          unless ``cfg_rst_n`` fell between
                                                          ``C0 - 2`` and ``C0 - 1``. ``C0`` is then
                                                          the port's last edge before its reset,
                                                          and the request may be started, with its
                                                          write applied, or lost
   a register-port reset while the completion is on its   ``reg_ack`` can still rise at the first
   way back                                               or second ``cfg_clk`` edge after
                                                          ``cfg_rst_n`` falls, with the access's
                                                          data, and is low after the third
   a request right after a register-port reset            held until the core side's completion
                                                          level is low, then served normally
   a sample in the first cycle after a core reset         accepted if it carries a frame marker
   =====================================================  =========================================

Reset timing is given in the specification. After ``cfg_rst_n`` rises, the first request that
the port can register is at the fifth ``cfg_clk`` edge.
