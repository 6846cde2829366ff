Gaps at short edges and the link boxes in the walker band
==========================================================

Top run 29's GDS (the top of record at commit 6e664c3) holds gaps under
18 nm between M2 edges at (434.367, 118.755), (436.383, 117.945) and
(436.527, 119.295) um and between M3 edges at (433.101, 118.513),
(433.413, 118.431), (433.217, 120.707), (437.481, 118.863) and
(434.053, 115.584) um, with more likely, as reported on a build of that
commit from a clean checkout. The whole ``signoff`` run of record
(``runs/ptw_top/signoff_run29.txt``) named none of them as a DRC finding.
This record covers the check that now measures such gaps, and the floorplan
change made for the place where they lie. The build folder of the machine
that made run 29 is not on the machine of this work, so run 29's GDS was not
measured here.

What the kit's deck leaves out
------------------------------

``signoff``'s DRC on ASAP7 runs the flow's KLayout deck on sampled windows
of 10 um: 351 of top run 29's 1,752. Its spacing rules on M1, M2 and M3
are written as follows (read from the deck):

- S.1, 18 nm: ``space(18 nm)``, each marker dropped when it touches an edge
  of 36 nm or shorter;
- S.2, 25 nm: ``space(25 nm)``, each marker dropped when it touches an edge
  longer than 36 nm;
- S.3 to S.5 for two short edges, and S.6 (20 nm, corner to corner) with
  each marker dropped when a long edge faces it within 20 nm.

A gap between a line end, a jog or a via's landing (a short edge) and the
side of a wire (a long edge) is therefore judged by none of them. The
ASAP7 design rule manual's M1 to M3 spacing rules (S.1 to S.6) ask at least
18 nm between edges of any lengths. A layout of a 12 nm gap from an 18 nm
line end to a long wire's side on each of M1, M2 and M3, run through the
flow's deck by hand, gave no marker.

The own deck
------------

``signoff/rules/short_edges.drc`` marks every gap under 18 nm (Euclidean)
between M1, M2 or M3 shapes, drawn or pin purpose, at any edge lengths. It
runs inside ``signoff``'s ``drc`` check as an own deck (``[decks] own`` in
``signoff/ptw_top.toml`` and ``signoff/ptw_slice.toml``), on the whole GDS
rather than on windows, and its items are
``own/short_edges/M1.S.min``, ``M2.S.min`` and ``M3.S.min``.
``make short-edges-test`` (in ``make ci``) plants such a gap on each layer
and a second one on M2's pin purpose, with legal 18 nm gaps beside them,
and checks that the deck marks the four planted gaps and nothing else; a
copy of the deck at 10 nm fails it. On the 212 cells of the library's RVT
GDS, each placed alone, the deck marks nothing.

Where the gaps lie
------------------

The reported gaps lie at x 433 to 438 um, y 115 to 121 um, inside the walker
band at the place where run 29's detailed route left most of its 131 shorts
(x 425 to 442 um). Run 29 itself is not on this machine, so the place was read
again on a new top placed and globally routed by the flow of commit 3c8a3ee
on slice views written from the rebuilt slice's clock-tree database
(``build/ptw_top_x0``, exploration only: the slice's routed metal on M5 and
M6 and its extracted timing are not in those views; M1 to M4 are blocked
whole over the slices in both). Its global route after the clock balance
had 2,795 of total overflow (2,558 before the balance), and of the
horizontal overflow that the congestion report lists in the band, 522 lies
between x 420 and 440 um, against 42 or less in every other 20 um stretch.

The cells there are the link stages of the third column (``g_link[2]`` and
``g_link[5]``, 304 cells between x 429 and 440 um), whose group boxes the
floorplan centred on their slices' miss and fill pins at x 431 to 447 um,
each over half the band. The walker (7,387 cells) spread from x 415 to 640
um and stood on both sides of them: at x 415 to 428 um next to the arbiter
and the miss queues of those links (x 391 to 404 um), and from 445 um east.
The nets in the overflowing cells between x 415 and 445 um are the walker's
own (248), nets made by repair (121), the links' (118), the links' miss keys
to their queues (64) and the fill data to the slices (109).

Trials at global route
----------------------

All on the same exploration views, each from the floorplan on, 3 or 4
threads. Total overflow is GRT's figure after the clock balance; the band's
worst 20 um stretch sums the listed horizontal overflow; setup is at SS
after the stage's repair (60 ps margin).

.. list-table::
   :header-rows: 1

   * - trial
     - total overflow
     - worst stretch
     - setup
     - wirelength
   * - x0: flow of commit 3c8a3ee
     - 2,795
     - 522 at x 420 to 440 um
     - +50.1 ps
     - 415,870 um
   * - x1: global placement also routability-driven
     - 2,443
     - 683 at x 420 to 440 um
     - +85.7 ps
     - 414,969 um
   * - x2: the walker grouped in the band between the link boxes of the
       third and fourth columns (0.67 of its rows)
     - 61,025
     - 1,677 at x 580 to 600 um, and over the slices
     - not read (the clock tree's slew reached 419 ps)
     - not read
   * - x3: each link box ends at its slice's pins on the side of the band's
       centre
     - 1,419
     - 170 at x 420 to 440 um
     - -3.3 ps
     - 430,675 um
   * - x4: as x3, 8 um further toward the centre
     - 1,490
     - 172 at x 260 to 280 um, 164 at x 400 to 420 um
     - +30.5 ps
     - 430,936 um
   * - x5: x3 with the walker grouped from the third column's link boxes
       to the AXI group (0.46 of its rows)
     - global placement diverged (GPL-0305)
     - 
     - 
     - 

The change taken is x3 (commit bb1d7ae): the link boxes stand between their
slices' pins and the miss queues, and the third column's no longer stands
inside the walker's span. It keeps most of the hotspot's overflow off
(522 to 170) and halves the total, for 3.6% more wire and a setup slack of
-3.3 ps after the global route stage's repair (x0: +50.1 ps), on the
queues' counts of link 7 through the arbiter into the walker's stage-1
base. x4 shows that the overflow follows the link boxes: moved further,
they gather it at x 260 and 400 um instead.

Trial x3 routed in detail
-------------------------

Trial x3 was routed in detail by the flow's route stage on the same
exploration views (6 threads, 15 rounds; ``build/ptw_top_x3``): 22,182
markers after the first round, 100 after round 10 (56 of them in the band
at x 422 to 441 um, among them 3 M2 and M3 shorts at the moved link box of
``g_link[2]``), and 49 after round 15: 7 in the band at x 421.9 to 429.7 um
(6 on M7, 1 on M4) and 42 on M6 and M7 at the die's north and south edges
where the straps end. None of the 49 is on M1 to M3. Its routed database,
without fill, was streamed to GDS with the slices left empty, and the own
deck run on it by hand with KLayout (``gds_x`` in that folder) marked no gap
under 18 nm on M1, M2 or M3. Run 29, on the slice's final views, had 373
markers after 16 rounds; the two are not on the same views or thread count.

The slice
---------

The slice of record (run 20), laid out again on this machine from synthesis
by the flow of this record, reads the same figures as run 20 at every stage
read (+10.1 ps at global route, no marker after 27 rounds of detailed
route, -36.4 ps and -35.9 ps after the final swaps). ``signoff --only drc``
on its GDS (``build/signoff/slice20r_drc``, 556 s) passes: the own deck ran
its 3 rules and marked nothing, the kit's deck found no judged marker on 40
of the die's 198 windows. The own deck run by hand on the slice's filled
database streamed to GDS also marked nothing (2 min 27 s).

Not run or not checked
----------------------

- No top on the slice's final views has been placed and routed with this
  change, taken through its ECO, streamed with the slices' GDS or run
  through ``signoff``; the top's own deck items stay a listed miss with
  run 29's reported places.
- Trial x3's views are exploration views, not the slice's final views; its
  timing is not that of a top on the final views, and its GDS left the
  slices empty.
- The band stays over-demanded near the walker: 170 of listed overflow
  remain at x 420 to 440 um at trial x3's global route, and 7 markers there
  after its detailed route.
