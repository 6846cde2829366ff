Top run 30: the link boxes' floorplan on the slice's final views
=================================================================

Top run 30 is synthesized from commit 5a9e8da's RTL and placed and routed
by the flow of commit 8e23f9f (the link boxes ending at their slices' pins
on the side of the band's centre, commit bb1d7ae; M7 closed at the slices'
die-side edges above the core grid's strap ends, commit 8e23f9f) on the
final views of slice run 20 as rebuilt on this machine (``build/ptw_slice``).
Stages ran with ``TOP_THREADS=12`` and ``TOP_ROUTE_THREADS=12``
(``build/ptw_top``). Figures below are read from the stage reports named.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - report
   * - clock tree
     - setup -32.3 ps at SS before the global route stage's repair, hold met
     - ``reports/cts_clock.txt``
   * - global route
     - 1,995 gcells' overflow after the first pass, 1,844 after the clock
       balance (1,610 on M6, 119 on M2, 90 on M4; 426,804 um of wire);
       listed horizontal overflow in the band at x 420 to 440 um: 303
       entries of 340 in the band; setup -104.7 ps before the repair and
       +50.3 ps after it, hold -0.2 ps at FF
     - ``grt.log``, ``reports/grt_clock.txt``,
       ``reports/grt_congestion_balance.rpt``
   * - detailed route (15 rounds, 2 h 03 min)
     - 18,505 markers after round 0, 77 after round 14: 39 in the band at
       x 420 to 440 um, 5 elsewhere in the band and 33 at the die's north
       and south edges; 38 shorts (23 M6, 10 M7, 5 M3: 19 in the band, 19
       at the die's edges); setup -109.3 ps at SS (the walker's stage-1 key into the
       link 0 queue's read pointer, and the link queues' counts into the
       walker's stage-1 base); hold -45.0 ps at FF over many endpoints
       (TNS -5.64 ns); the top's ``clk`` registers 500.6 to 646.6 ps at
       SS (575.7 ps at global route)
     - ``route.log``, ``reports/route_clock.txt``,
       ``reports/route_setup.txt``, ``reports/route_drc.rpt``
   * - ECO repair
     - setup -109.3 ps to -78.8 ps by 97 footprint-keeping resizes (80
       threshold swaps); 1,733 hold buffers (hold -50.7 ps to +12.0 ps in
       the session's estimate); 1,781 cells legalised with 2 sites of
       padding, the largest move 2,222 sites and 444 rows; 3,379 nets
       rerouted
     - ``eco.log``
   * - ECO route
     - try 1 stopped with DRT-1231 (no access point) on
       ``g_link[1].u_queue/g_entry[2].key_q[29]/D`` in its third round
       (1,181 markers after round 1); try 2, with the wires of 101 nets
       near that pin taken off, ended its 10 rounds with 68 markers
       (run 29: 454): 35 in the band (33 at x 420 to 440 um) and 33 at the
       die's north and south edges; 35 shorts (21 M6, 7 M7, 3 M4, 3 M3,
       1 M2: 16 in the band, 19 at the die's edges); no open among 32,919
       extracted nets
     - ``eco_route_2.log``, ``reports/eco_drc.rpt``,
       ``reports/final_opens.txt``
   * - final report, before and after the final swaps (56 swaps, no gain)
     - setup -101.9 ps at SS (TNS -2.51 ns), hold +17.7 ps at SS and
       -6.8 ps at FF at one endpoint; ``clk`` registers 501.3 to 648.9 ps
       at SS
     - ``reports/final_clock.txt``

Clock arrivals after the detailed route
---------------------------------------

The latest registers of ``clk`` moved from 575.7 ps at SS at global route
to 646.6 ps after the detailed route (``u_walker/g_slot[10].payload_q``
and ``g_slot[13]``), and 1,040 of the top's 5,446 registers arrive after
595 ps, the flat insertion limit, at SS on the route stage's extraction
(read in a session of its own on ``route.odb`` and ``route.spef``). On the
path to ``u_walker/g_slot[10].payload_q[15]`` the trunk's second stretch
(``clk_trunk_stage1_buffer`` driving 35.3 fF) takes 101.7 ps and the third
66.8 ps, where the first, with 33.4 fF, takes 45.2 ps; the leaf
``clkbuf_leaf_8_clk_group2`` drives 66.0 fF, and its clock gate's output
comes 91.4 ps after it. The trunk's stretches were laid mostly on M6 at
global route (``reports/grt_trunk_layers.txt``), and the detailed route
kept them there: the DEF written from ``route.odb`` gives the second
stretch 179.8 um on M6 and under 1 um on M3 to M5, with its non-default
rule, and the first 159.0 um on M6 with 53 um on M2 to M5 and M7. Why the
second stretch reads twice the first's delay at the same load has not
been found.

The die-side edges
------------------

The core grid's M7 straps in the strips between the slices and the die's
north and south edges end 72 nm short of each slice's edge, and they do
not line up with the slice grid's straps. Trial x3 left 28 of its 49
markers there: scan crossings that came down an M7 track between the
slice's straps that ends above a core strap, and left M7 in that 72 nm
gap. Commit 8e23f9f closes M7 over those tracks' ends (804 obstructions).
In run 30 the router took the same tracks and jogged on M6 inside the
slice's edge instead, against the slice's M6 closure: 19 M6 shorts
against the closure at y 5.7 to 6.2 um and 230.3 to 230.8 um, and M7
spacing markers against the obstructions and VSS at the north edge. The
closure did not take the crossings to other tracks; it stays in the flow
as the layout's record and is not a mend.

Not done
--------

The own short-edge deck, run by hand with KLayout on the whole GDS
(``klayout -b -r signoff/rules/short_edges.drc -rd input=build/ptw_top/6_final.gds
-rd top_cell=ptw_top``, not inside ``signoff``), marks 4 gaps under 18 nm,
all on M3, in the walker band: at (417.168, 118.816), (420.552, 120.937),
(426.344, 118.513) and (426.344, 119.593) um; none on M1 or M2.

The GDS (``build/ptw_top/6_final.gds``) is made; the whole ``signoff`` run
of record had not been made when this record was written, and ``signoff``
has not run on run 30.
