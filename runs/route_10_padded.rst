Padded clock tree and full route, ASAP7
=======================================

Run 7 left ASAP7 skew at 94 ps at SS against 80 ps. Reading the tree showed why. The tree
builder takes the 144 clock gates as one group of sinks and the 178 ungated flops as another,
and evens out the gated branches with whole delay buffers of about 22 ps each. The latest sink
(``u_front/r1_select``) had two such buffers above its gate, and the earliest
(``u_tail/r2_pole_sum``) none. With the 5% derates the early arrival is about 0.84 of the late
one, so skew is roughly 0.16 of the insertion plus 0.84 of the spread of late arrivals.

``flow/balance.tcl`` now runs in the clock-tree stage after the tree is built and the
constraints are read again, before timing repair. It walks the ``clk`` tree through buffers and
clock gates, and gives each topmost subtree whose latest sink is at least 22 ps ahead of the
tree's latest a copy of its own driver. A pad that pushes its subtree past the latest arrival
is taken out again. Five rounds kept 81 pads::

   balance round 0: latest 322.0, 55 early nets
   balance round 1: latest 322.7, 40 early nets
   balance round 4: latest 322.8, 1 early nets

.. table:: Run 10 against run 7, ASAP7 clock tree, placement parasitics

   ==================  ====================  ====================
   Figure              Run 7                 Run 10
   ==================  ====================  ====================
   SS insertion, skew  322 ps, 94.1 ps       325 ps, 76.0 ps
   TT insertion, skew  238 ps, 69.2 ps       245 ps, 57.8 ps
   FF insertion, skew  198 ps, 60.7 ps       203 ps, 53.1 ps
   setup, hold         +87.2 ps, -0.3 ps     +90.1 ps, +4.8 ps
   hold buffers        190                   137
   cells               37,995                38,080
   ==================  ====================  ====================

``-balance_levels`` gave the stock tree's figures, and resizing leaf buffers moved every branch
beside the resized one. The skew margin at SS is 4 ps and comes from placement parasitics.

The route stage then ran to the end at 8 threads. Global routing had no overflow (M2 51%, M3
55%, M4 14%, M5 14%, M6 0.1%), setup +60.7 ps and hold +4.5 ps after repair at global route.
Detailed routing took 65 passes. From the third pass on, only 152 markers were left, all
``Lef58EolKeepOut`` on M4 between a west or east pin wire and the edge keep-out obstruction at
the die edge, and the router spent its remaining passes on them::

   violation type: Lef58EolKeepOut
       srcs: obstruction: ... net:west_in_amp[0]
       bbox = (0.0000, 102.2640) - (0.0000, 102.2880) on Layer M4

The obstruction only guides the router, so the final stage leaves it out of the database, DEF
and GDS, and the ECO stage lifts it for its changed nets and checks the wires against the
keep-out instead. The extraction of the routed database read setup +86.7 ps and hold +1.7 ps.

The first ECO attempt stopped in detailed routing with ``DRT-1231`` (no access point for the
``SI`` pin of ``u_weights/gen_word[8].word[1]``, a cell beside a changed one). The ECO stage
now reroutes the nets of the cells that abut a changed cell as well. Its run, the final stage
and the full sign-off of ASAP7 had not finished when this record was written.
