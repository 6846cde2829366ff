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
(read in a session of its own on ``route.odb`` and ``route.spef``).

The cause is the detailed route's layers for two of the trunks' six
stretches. Read on the final database (``6_final.odb``, its wires decoded
with OpenDB's Python) and its SPEF, in a session of its own at SS in func
mode (pin arrivals at the trunk buffers):

.. list-table::
   :header-rows: 1

   * - stretch (net)
     - routed layers
     - path resistance, Elmore delay (SPEF)
     - wire delay at SS (STA)
   * - ``clk_trunk_stage0``
     - 159.0 um of M6 in pieces, 26.1 um M5, 15.1 um M4, 4.6 um M3,
       6.2 um M2, 3.2 um M7; 184 vias
     - 5.42 kOhm, 76.0 ps
     - 68.0 ps
   * - ``clk_trunk_stage1``
     - 179.8 um of M6 in one piece, under 1 um of M3 to M5; 12 vias
     - 2.31 kOhm, 39.9 ps
     - 36.0 ps
   * - ``clk_trunk_stage2``
     - M6 along the corridor
     - 2.43 kOhm, 41.1 ps
     - 36.9 ps
   * - ``ring_clk_trunk_stage0``
     - 176.8 um of M6 in one piece; 15 vias
     - 2.35 kOhm, 29.8 ps
     - 27.9 ps
   * - ``ring_clk_trunk_stage2``
     - 162.9 um of M6 in pieces, 22.5 um M5, 14.1 um M4, 5.8 um M7,
       2.5 um M2, 1.4 um M3; 115 vias
     - 4.24 kOhm, 74.5 ps
     - 65.4 ps

Along the first ``clk`` stretch (x 91 to 272 um, y 118.288 um) the M6
track is left at about forty places for M5 jogs of 0.3 to 0.8 um to the
next M6 track and back, with M4, M3 and M2 pieces where the M5 jog was
taken too. No power shape and no slice lies on M6 within 0.2 um of that
track between x 90 and 275 um, so what the trunk was routed round are
signal nets' shapes; which nets was not read. The global route had kept
the stretches on M6 along their rails, but it gave 301 other nets M6
guides across the ``clk`` corridor's rail and 163 across ``ring_clk``'s
(``reports/grt_trunk_layers.txt``): the corridor's reserve thins the
rail's capacity without closing it to other nets. The two broken stretches cost about 30
ps each on their wire and slow the next buffer's input slew (the second
``clk`` stage buffer takes 47.3 ps against 33.0 ps for the first).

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

Sign-off
--------

Two whole ``signoff`` runs with ``--record`` were made on run 30's
database and GDS. The first (``build/signoff/ptw_top30``, -j 10) ran
before the slice's own sign-off run existed in this build folder: it
counted each slice's power as nothing (8.98 mW recorded) and its
``levels`` item found no slice run. Its other items and figures equal
the second's. The top's pending rows were then written per failing item
from it, and the second run (``build/signoff/ptw_top30r``, -j 8), made
after the slice's run inside ``make signoff``, is the run of record
(``signoff_run30.txt``): SIGNOFF OPEN, 23 checks passed, every failing
item on its own row, power 333.8 mW with the slices.

Failing items: setup at SS in func mode -101.9 ps over 49 endpoints;
hold at FF -6.8 ps at one endpoint in each mode; port skew on ``clk``
71.7, 87.9 and 99.9 ps at SS, TT and FF against 58.8 ps; routing 16
shorts and 15 rules with markers, among them 303 M6 spacing markers, 301
of them beside the clock trunks; LVS 9 shorts; the kit's deck 22
findings in 4 rules on 351 sampled windows; the own short-edge deck 4 M3
gaps (the places that the deck had marked when run by hand with KLayout on the same GDS); ``levels``
on the slice's OPEN run.

``make TOP_THREADS=12 TOP_ROUTE_THREADS=12 signoff`` ran as a whole on
the same build (logs in ``build/signoff_steps``), with the top's pending
rows of run 29 in the tree while it ran: the slice's ``signoff`` is
SIGNOFF OPEN (setup -35.9 ps, slews); the top's is SIGNOFF FAIL on the
items that run 29's rows did not cover and on its power against the
first run's 8.98 mW; ``flat-timing`` fails (func setup -100.4 ps at SS,
hold -6.8 ps at FF), ``clock-insertion`` fails (``clk`` 501.3 to 648.9
ps, 4,433 sinks over 595 ps, skew 147.6 ps), ``utilization-channels``
fails (the slice's 54.51% against 54%), ``ir-maps``, ``slvt-share``,
``xcheck``, ``bist-netlist`` and the scan shift steps pass: 6 steps passed,
4 failed.
