Register-port reset and exchange inputs: runs 29 to 31
======================================================

Runs 29 and 30 rebuild both levels from RTL for a change of the register-port reset, and run 31
signs them off. Each is ``make signoff`` on a clean checkout with the locked limits beside the
clone: run 29 on commit 263dce8 (stopped after the IHP level), run 30 on commit b77a2d1 with an
empty build folder, and run 31 on commit 6781251 with a copy of run 30's build folder, so that
every layout stage was up to date and only sign-off, the own checks and the hand-off ran again.

Register-port reset
-------------------

The core side of the handshake took ``cfg_rst_n`` through a reset synchronizer of its own into
the ``clk`` domain. It cleared the read hold and the completion level about three core cycles
after ``cfg_rst_n`` fell, while the port's own reset synchronizer kept the port working for two
more ``cfg_clk`` edges (up to 40 ns). A completion that had already passed the port's
synchronizer then raised ``reg_ack`` at one of those edges and loaded ``reg_rdata`` from the
cleared hold, so the acknowledge carried 0x0000 instead of the read data.

The core side now takes the port's synchronized reset through a two-flop synchronizer
(``u_port_reset_core``, commit 8f7725a), so it enters reset two core edges after the port's
reset is up. The constraints bound the new crossing like the request level, and both sign-off
configurations list it as a synchroniser; sign-off's ``crossings`` passed 10 of 10 items on both
levels. The bench's ``port_reset`` run now lets ``cfg_rst_n`` fall at four points in each of the
two ``cfg_clk`` cycles before a read's acknowledge, at three core-clock phases, with the
requester dropping or holding ``reg_req``, and checks the data of every acknowledge (commit
3a51f46). On the RTL before the change it failed on both kits::

   BENCH FAIL port_reset: read of 01 acknowledged with reg_rdata 0000, expected 0003, cfg_rst_n
   falling 1.3 ns after edge A-2 of reg_ack at A, request held, clk lead 0.141 ns

Without stopping at the first failure, 36 of its 48 trials failed on ASAP7 and 22 of 48 on IHP,
every one an acknowledge with 0x0000. On the changed RTL it passes on both kits, and 36 of the 48
trials are acknowledged inside the reset, each with its read's data (a dropped request whose
fall comes after edge ``A - 2`` is never acknowledged). A directed sweep outside the bench, not
kept, confirmed the interface's new row on a write registered at ``C0``. With ``cfg_rst_n``
falling every 2 ns from ``C0 - 59`` to ``C0 + 19`` ns, at core periods of 0.942 and 5.714 ns
and at three and four core-clock phases, the write was applied exactly when ``cfg_rst_n`` fell
after ``C0 - 1``. That sweep is RTL simulation, in which the core side takes the request level
(``u_regs.u_req_sync``) and the port's reset (``u_port_reset_core``) at the same ``clk`` edge.
The constraints bound the two crossings separately and do not match them, so in a built block a
``clk`` edge can fall between the two arrivals and the request level is taken one edge before
the reset; the access then starts and its write is applied. The interface's row was corrected
after these runs (a document change, no new run): a request registered at the port's last edge
before its reset may be started, with its write applied, or lost.

Exchange inputs
---------------

Run 29 took commit 263dce8, which also kept the exchange input buffers do-not-touch so that
repair could not size them up, through the IHP level. Sign-off passed every check but
``record`` (below), and the row check failed on ten east inputs, up to 12.2 fF against the
10 fF of an exchange output::

   FAIL slow exchange input east_in_amp[3]: 12.200 fF in the view, above the exchange output load of 10.000 fF

The buffers were still ``sg13g2_buf_4`` (3.5 fF), so the wire was the cause: the slow SPEF gave
the east inputs 4.5 to 8.6 fF of wire and the west ones 0.8 to 3.2 fF. The east buffers sat
beside their pins after global placement and after the placement stage, but 25 to 40 um from
them after the tree stage, whose legalization moved them once they had been released to
``PLACED`` (``east_in_amp[0]``: pin at y = 1117.6 um, buffer at y = 1115.1 um after placement
and 1145.3 um after the tree). Commit b77a2d1 keeps the input buffers ``FIRM`` and do-not-touch
after global placement, and releases only the output buffers, which hold repair must be able to
load. In run 30 the input buffers kept their sites through the tree stage, the east inputs
carried 0.9 to 2.9 fF of wire, and the row check passed with 7.2 fF at most
(``west_in_amp[8]``).

Run 29 also failed the port check of ``make hold-extraction``: the flow's two-corner session read
``shift`` input hold at the fast corner 4.7 ps above a one-corner session (0.0550 against
0.0503 ns), beyond the check's 2 ps. Its two-corner session had taken another reference
register for ``cfg_clk`` than the one-corner sessions (``u_port/port_wdata[4]`` against
``u_port_reset/sync_n`` and ``u_port/reg_rdata[8]``). In run 30 the largest difference was
0.4 ps on IHP and 1.1 ps on ASAP7, and the check passed. The difference follows the course of
the build; the IHP hold margin of 0.03 ns covers it, and it stays listed as open.

Runs 30 and 31
--------------

Run 30 built both levels from an empty build folder. The IHP level took 1 h 21 min and the ASAP7
level 1 h 52 min, side by side; neither ECO had anything to repair. Both sign-off runs inside it
passed every check but ``record``, whose figures came from run 27::

   fail excepted_endpoints: 192, recorded as 196 (within 0.02)
   fail setup_slack_ns: 0.39105, recorded as 0.52436 (within 0.114)

The count of excepted endpoints changed with the new crossing on both levels, and the IHP build
took another course. ``signoff run --record`` on both final databases, in a second
checkout of b77a2d1 beside run 30's build folder, gave ``SIGNOFF PASS`` on both and wrote
``runs/signoff.csv``. Every own check of run 30 passed on both levels (26 passed, 4 failed, the
four being the two ``signoff-KIT`` lines of each level).

Run 31, ``make signoff`` on a clean checkout of 6781251 with a copy of run 30's build folder,
found every layout stage up to date and took 31 minutes. Its sign-off runs printed::

   SIGNOFF PASS frec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS frec_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

and the script closed with 28 passed, 0 failed. Every figure of its two ``report.json`` files
equals run 30's. ``signoff run --release`` on both final databases, in a second checkout of
6781251, gave ``SIGNOFF PASS`` on both levels with nothing open.

.. table:: Release 1.1 against runs 30 and 31

   ==========================================  ==================  ==================  ==================  ==================
   Figure                                      ASAP7 run 28        ASAP7 run 30        IHP run 28          IHP run 30
   ==========================================  ==================  ==================  ==================  ==================
   sign-off setup, hold                        +101.5, +1.2 ps     +89.9, +0.9 ps      +0.418, +0.037 ns   +0.391, +0.035 ns
   placed cells                                37,416              37,628              43,617              43,630
   power at TT on the workload                 18.16 mW            18.30 mW            77.78 mW            77.71 mW
   static IR drop                              0.447%              0.460%              0.133%              0.131%
   skew, sign-off's figure                     32.0 ps             32.5 ps             0.182 ns            0.185 ns
   largest exchange input, slow model          0.80 fF             0.72 fF             10.7 fF (miss)      7.2 fF
   row check, models against flat              1.7 ps              1.7 ps              0.021 ns            0.013 ns
   worst port slack, flow against one corner   1.0 ps              1.1 ps              0.3 ps              0.4 ps
   hand-off read-back, largest difference      1.1 ps              0.1 ps              0.3 ps              0.4 ps
   ==========================================  ==================  ==================  ==================  ==================

Not run or not kept: the directed sweep of the interface's row on a write registered at ``C0``
is not part of the bench. The ASAP7 pin-access study of release 1.1 was not taken further.
