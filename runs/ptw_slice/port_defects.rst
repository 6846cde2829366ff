Retry lane, same-page probes, reset edge and walker merge
=========================================================

Four defects were shown at the top's ports with legal input, each by a
directed test that now runs in the bench. The RTL change of commit a726e1a
mends all four, and slice run 19 lays the slice out again from synthesis.

Causes and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - defect
     - cause
     - change
   * - parked probes starve while later quads come
     - the retry lane picked the lowest parked probe, leaving out only the one
       in flight, so two probes alternated and the rest were never compared
     - round-robin pick from the probe after the last pick (a 6-bit pointer)
   * - two probes of one quad on one page park apart
     - RESOLVE parks each duplicate, and a retry's outcome went to its one
       target, so the other was retried later on its own and walked again
     - each replay entry keeps its quad's page leaders (written with the
       header), and a retry's outcome goes to every parked probe of the entry
       with the picked probe's leader
   * - a quad or R beat taken at the reset edge
     - ``quad_ready`` and ``axi_rready`` were flip-flops loaded with 1 at the
       edge before the logic's first reset edge
     - both are gated by their logic's reset, so they fall after the fifth
       edge at the top's ports
   * - a page walked twice with every slot taken
     - ``request_ready`` needed a free slot, so a request that would merge
       waited and took the slot that the first walk freed
     - with every slot taken a request matching a walk that is not stale is
       taken and merges; one whose walk is freed or made stale by its merge
       stage is dropped, and one that cannot merge passes the arbiter's turn

The first form of two mends failed timing at an exploratory placement of the
top (``build/ptw_top_run25e``, on views written from slice run 19's global
route, not a record). The walker compared the arbiter's key against all 16
slots to decide ``request_ready``, which put the compare on the path from
the queues back to their pops (-136.1 ps at placement, ideal clocks).
Commit 910c5aa takes the decision from stage 1's compare of the key that
the arbiter held in the last cycle, so the arbiter holds each choice for two
cycles while every slot is taken. ``axi_rready`` was gated by the core reset,
whose flop stands at the die's west end (-94.6 ps to the east edge's port).
Commits c6626b2 and ea8f3fe make it a flop that takes the reset one stage
ahead as well as its own, so it falls after the fifth edge and rises with
its logic's release. The same placement at commit ea8f3fe met setup
(+26.0 ps; +21.1 ps at commit c6626b2, a queue's count through the
arbiter). The workload run accepts 824 quads per 1,000
cycles per slice after the walker change (827 before).

The slice's SDC gives ``rst_n`` 250 ps instead of the links' 530 ps, since
its driver is the link stage beside the slice's pins, so that the gate into
``quad_ready`` can cross the slice (commit 4fc500b). Repair may now size
scan flops (commit e14977e), since slice run 18's worst paths began at
``SDFHx1`` key registers that no stage could touch.

Tests
-----

Each test runs after a related test in one bench run, so the bench keeps 12
runs. On the RTL before the change:

.. code-block:: text

   full+retry_fair,seed=6:       slice 6 tag 10 taken at cycle 24930 still open after 1501 cycles, while 64 quads taken after it have returned
   conflicts+dup_park,seed=4:    slice 4 tag 43: probes 0 and 2 on page 5a001080 returned 1/000000/00 and 0/ece7ae/e0
   resets+reset_ready,seed=9:    8 quads taken with the logic in reset, first at rising edge 6 after the fall; axi_rready 1 at edge 6
   merge+walk_merge_full,seed=5: page 5c000100 missed by slices 5 and 0 with every walk slot taken: leaf read 2 times

On the present RTL every run passes at both levels (``signoff --only
lock,design,bench,coverage,mutants``, commit ea8f3fe): hit latency 7 cycles,
1,000 quads per 1,000 cycles, workload 824. The longest wait of a quad in
``retry_fair`` is 516 cycles, against its bound of 1,500 (a probe served in
turn waits about 450). The four tests also pass on seeds 20 to 25.

.. list-table::
   :header-rows: 1

   * - level
     - lines, branches
     - mutants, all
     - mutants, control
   * - top
     - 99.4%, 98.8%
     - 27 of 30 (90%)
     - 17 of 20 (85%)
   * - slice
     - 99.3%, 99.0%
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)

Slice run 19
------------

The present RTL from synthesis (44,371 cells, against 44,066 before), the
flow of commit e14977e, ``build/ptw_slice_run19``, detailed route at 8
threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - notes
   * - clock tree
     - +14.5 ps
     - +10.0 ps
     - 1,189 hold buffers
   * - global route
     - +11.2 ps
     - +10.0 ps
     - no overflow, 592,320 um; clock 222.9 to 302.5 ps, skew 79.6 ps
   * - detailed route
     - not read
     - not read
     - 0 markers after 32 rounds (2 h 56 min at 8 threads), 487,971 um; 11
       markers from round 16 to 28, against VDD and VSS on M3 and M4 at the
       miss table on the south edge (x 105 to 115 um, y 10 to 14 um)
   * - fill
     - -98.4 ps (TNS -32.5 ns)
     - -4.6 ps
     - clock 208.4 to 300.3 ps, skew 91.9 ps
   * - ECO repair
     - -56.7 ps after sizing (508 endpoints)
     - +5.0 ps
     - 328 cells sized (325 threshold swaps, 3 up), 22 slow drivers buffered,
       10 hold buffers
   * - ECO route and sign-off
     - -58.3 ps (223 endpoints, TNS -2.78 ns)
     - +4.1 ps at FF; met at every corner in sign-off
     - 14 markers after 15 rounds (1 h 29 min at 8 threads); clock 209.1 to
       300.7 ps, skew 91.6 ps

The ECO's route stopped in its first try with DRT-1231 (a replay probe's
data pin without an access point, ``u_replay.g_entry[2].g_probe[3]``'s
``probe_data_q[32]``). The second try, which cleared the wires of the 223
nets within 2 um of that pin, was run by hand with the same script and the
pin in ``6_eco_access_pins.txt``, as the stage's loop would have run it
(the first try's half hour was not spent again). It started from 10,580
markers and left 14, all at the miss table on the south edge (x 76 to
115 um, y 6 to 14 um), where detailed route had also been slowest.
Global route again read the slice about 110 ps better than the filled
route, as on run 18.

The whole ``signoff`` run with ``--record`` (``signoff_run19.txt``) is
SIGNOFF FAIL with 22 checks passed, among them gatesim (24 of 24),
mutants (26 of 30 and 19 of 20), equivalence, crossings, IR drop, power
and clocks. It fails on the ECO route's markers: routing finds 2 M3 shorts
against VDD (net6509 and net7073), 6 M3 spacing, 5 M2 and 1 V4 cut
spacing items; DRC on 40 of 198 sampled windows finds 1 V4.S.1-2-3 at the
V4 marker; LVS finds the two shorts as one. It is open on setup (-58.3 ps:
from a key register through the key compare and the entries' match into
the miss request's VPN select, a chain of seven OA211 and OA21 cells) and
on slews (94 pins over 320 ps at SS, worst the lookup's VPN register
through one BUFx10 into 24 key-compare XOR inputs, 416 ps). ``make
bist-netlist`` (8 SRAMs) and ``make slice-scan-shift-final`` (8 chains)
pass on its final netlist.

The views that the top uses come from the final database
(``build/ptw_slice_run19/abstract``). Views written from the filled
database before the ECO (``build/ptw_slice_run19f``) served the top's
placement and route: the ECO's route moved 12,636 of the slice's M5 shapes
and 3,109 of its M6 shapes, and 18 pins' M5 extensions; the pins' own
shapes on the edge are the same.

Top run 26
----------

The present RTL (commit ea8f3fe) from synthesis, ``build/ptw_top_run26``,
the flow of commit cabb0ac with ``TOP_THREADS=6`` and
``TOP_ROUTE_THREADS=7``. Placement, clock tree, global and detailed route
ran on views written from slice run 19's filled database
(``build/ptw_slice_run19f``); the ECO, GDS and sign-off ran on slice run
19's final views. Since the slice's ECO had moved its M5 and M6 shapes,
the top's ECO adds each shape of the final views that the routed top's
obstructions lack and routes again the top nets that cross one (commit
8c54eb5, ``flow/ptw_top/slice_obs_refresh.tcl``): 125,960 rectangles over
the eight slices, crossed by 2 nets.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - notes
   * - synthesis
     - not timed
     - not timed
     - 19,548 cells of the top's own (walker 7,393;
       ``runs/ptw_top/synth_units.txt``)
   * - placement
     - +33.2 ps
     - not read
     - ideal clocks
   * - clock tree
     - +27.8 ps
     - +9.0 ps
     - ``clk`` skew 111.6 ps (slices' insertion counted), slices' pins 287.8
       to 301.0 ps
   * - global route
     - +29.1 ps
     - +4.4 ps
     - 3,218 over (2,860 on M6, in the walker band at x 400 to 500 um and
       the trunk corridors), 417,695 um; slices' pins 289.1 to 301.7 ps
   * - detailed route
     - -44.8 ps
     - -6.6 ps
     - 199 markers after 16 rounds (2 h 11 min), most in the walker band at
       x 400 to 500 um and at the die's north and south edges; 369,228 um
   * - ECO
     - -1,158.7 ps
     - +8.8 ps
     - 20 slew buffers, 12 cells sized, 1,108 hold buffers, 2,279 nets
       routed again, 144 markers after 10 rounds, no net open; slices'
       pins 282.3 to 306.0 ps

The ECO's repair read +11.2 ps on the route stage's extraction, and its
route made it -1,158.7 ps. The incremental global route that follows the
repair gave 16 of the 2,279 nets that it routed again guides that leave
their pins' box by 41 to 115 um, all walker nets in the band at x 420 to
500 um, y 117 to 122 um: ``u_walker/net12070`` (a new repair buffer's
net to 18 key-compare inputs) runs down to y 4.6 um at the die's south
edge and back, with 13.5 kohm and 149 fF extracted. The band's M6 was
over capacity at global route, and the incremental route's congestion
passes (``-allow_congestion``, five passes) took these nets round it
through the slices' columns. Those nets carry the failing paths, from
``u_walker/stage1_key_q`` through the key compare into the queues' counts,
and the slews of up to 2.08 ns. This was read from ``eco_grt.odb`` and
the final SPEF; no change to the ECO was run.

Top run 26's sign-off ran in two runs (``runs/ptw_top/signoff_run26.txt``).
The function groups, run first on the same RTL, pass: coverage 99.4% of
lines and 98.8% of branches, mutants 27 of 30 and 17 of 20. The run of
every other group with ``--record`` is SIGNOFF FAIL with 17 checks passed,
among them gatesim (24 of 24), equivalence, crossings, clocks, power and
IR drop (2.080% and 1.957% against 2.25%). It fails on:

- slack: setup in func at every corner (-1,158.7 ps at SS over 72
  endpoints), on the detoured walker nets; hold is met at every corner;
- electrical: slews (89 pins at SS, up to 2.08 ns) and 6 capacitances, on
  the same nets;
- macros: 18 slice pins whose M5 extension differs between the views that
  the top was routed on and the final ones;
- routing: 43 M7 and 2 M6 shorts, in the walker band at x 433 to 452 um,
  y 124 to 128 um and at the die's north and south edges, 144 M6 spacing
  markers beside the clock trunks, and 78 other markers; LVS finds 12 shorts;
- DRC on 351 of 1,752 sampled windows: 24 M7.S.1, 15 M7.AUX.3, 12
  V6.S.1-2-3, 4 M6.S.2 and 4 M7.S.2, all in the walker band;
- goals: the bench's figures belong to the other run, so the run that
  judged goals had none.

Levels is open, since slice run 19's own run is FAIL. Flat with slice run
19, ``make flat-timing`` fails on func setup (-1,158.7 ps at SS over 1,840
endpoints) and passes hold in every mode (+5.2 ps at FF), ``make
clock-insertion`` fails on skew (116.3 ps; ``clk`` 463.7 to 580.0 ps), and
``make slvt-share`` (chip 19.7%), ``make utilization-channels`` (54.05%)
and ``make ir-maps`` (2.580% and 2.452% with the slice's drop) pass.

Not run
-------

A second try of the top's ECO that keeps its rerouted nets inside their
box, and a top placed and routed on slice run 19's final views.
Co-simulation against the frozen RTL was not run, since the change alters
behaviour at the ports by design.

