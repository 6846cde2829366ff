Ring reset toggles, walk base and the ECO's detours
===================================================

Two faults are mended here. The first is in the RTL: ``ring_rst_n`` loaded
the reset configuration into the clk domain as it fell, so the walker walked
from table base 0 while the reset was still low. The second is in the layout
of the RTL before it: top run 26 missed setup by 1,158.7 ps after its ECO.

Toggles through ``ring_rst_n``
------------------------------

Each node carries its configuration and its commands to ``clk`` behind a
toggle, and the clk side's edge detectors follow the toggles without a reset.
``ring_rst_n`` cleared both toggles at the top's node and at every slice's
node. A toggle that stood at 1 then made an edge as the reset fell: the top's
clk side loaded table base 0 (and, through the configuration toggle, walker
enable 0), and a slice lost its enable during the reset rather than after it.

The toggles now keep their value through ``ring_rst_n``. They and the held
command codes are cleared by ``rst_n`` instead, which the ring side of each
node sees through a ``ptw_sync`` of its own (commit 8631e12). The four-state
reset simulation (``make xcheck``) passes with it.

The new directed test then showed a second path to base 0. The walker read
the table base at stage 2 and took requests while ``enable_q``, a cycle behind
``walker_enable``, was still 1, so a request taken at the reload after the
reset, or between the reload and stage 2, walked from base 0 once the reset
ended. The walker now registers the bases beside ``enable_q`` and takes each
request's base into stage 1 with its key (commit 5a9e8da).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=ring_reset_walks``
   * - commit 58d4282
     - fails: slices keep ``quad_ready`` low during ``ring_rst_n``, a level-1
       read at 0x1120 while ``ring_rst_n`` is low, a decoy PPN returned as OK
   * - toggles mended (commit 8631e12)
     - fails: a level-1 read at 0x1fc0, 55 cycles after ``ring_rst_n`` rose,
       and a decoy PPN returned as OK
   * - base taken with the request (commit 5a9e8da)
     - passes on seeds 1 to 8, 9 (in the bench), 11, 13, 15 and 19

The bench's ``resets`` test, which failed on seeds 15 and 19 before, passes on
seeds 9, 15, 19, 21 and 23. The top's function groups (``signoff --only
lock,design,bench,coverage,mutants``) pass on commit 5a9e8da: coverage 99.4%
of lines and 98.8% of branches, mutants 27 of 30 and 17 of 20, the same
survivors as before. The bench's twelve runs took 42 to 49 s on the loaded
machine, against the 40 s that ``signoff`` notes.

A trial that moved the walker's stage-1 key compare a cycle earlier, to take
it off the path from ``request_merges`` to the queues, was placed as top run
27t. It put the arbiter's long wires and the compare into one cycle and read
-133.2 ps at the clock tree stage (run 26: +27.8 ps), so it was dropped.

The ECO's detours
-----------------

Top run 26's ECO added 1,128 cells and routed 2,279 nets again. Its
incremental global route sent 16 walker nets, whose pins lie in the walker
band at x 418 to 491 um, down a column channel at x 366.5 um, along the die's
south edge on M6 and up again at x 538 um: 41 to 115 um outside their pins'
box. Those nets carried every failing path.

.. list-table::
   :header-rows: 1

   * - ECO on top run 26's routed database
     - nets out of their box by > 20 um
     - setup at SS, final report
     - markers after the ECO's route
   * - run 26 (five congestion passes)
     - 17
     - -1,259.1 ps
     - 144
   * - trial ``build/top26_eco0``: no congestion pass
     - 17 (the same guides)
     - not routed
     - not routed
   * - trial ``build/top26_eco1``: eco0, then the 23 nets over 10 um guided
       over their pins' box alone (``flow/ptw_top/eco_detours.tcl``)
     - 0
     - -31.7 ps
     - 196

The guides of a net that leaves its pins' box by more than 10 um are now
replaced by that box on every routing layer, and the ECO does so itself
(commit 3a98799). The trial's hold read -0.8 ps at FF in the final report.

The top's ``macros`` check failed on run 26 because the top was placed and
routed on slice views written before the slice's ECO. A database can't drop
a master's pin shapes, so a trial wrote the routed top as DEF and read it
back with the final views (``build/top26_rt``). It kept every cell, net and
wire, but lost the netlist's hierarchy: the timer then found no parasitics
for 18,237 drivers whose names hold the hierarchy's divider, and the ECO
repaired the wrong paths. The trial was dropped, and the top is placed and
routed on the slice's final views.

Runs on this RTL
----------------

Slice run 20 is synthesized from commit 6ef1dca's RTL and flow. The
slice's clock balance now compares gated and free registers on their late
arrivals; on run 19 gated registers were balanced on their early arrival
against the free registers' late one and came out about 30 ps later.

.. list-table::
   :header-rows: 1

   * - stage
     - slice run 19
     - slice run 20
   * - clock tree: setup, skew at SS
     - +14.5 ps, 77.0 ps
     - +29.2 ps, 67.6 ps
   * - global route: setup, skew, latest sink
     - +11.2 ps, 79.6 ps, 302.5 ps
     - +10.1 ps, 62.9 ps, 316.0 ps
   * - detailed route
     - 0 markers, 32 rounds, 2 h 56 min
     - 0 markers, 27 rounds, 2 h 12 min
   * - after fill: setup at SS
     - -98.4 ps
     - -72.8 ps

Top run 28 is synthesized from commit 5a9e8da's RTL and placed on slice run
19's final views, to judge the walker's timing before the slice's views of
this RTL exist. It reads +16.0 ps at the clock tree stage and +17.6 ps at
global route (hold +3.5 ps at FF), with 2,563 gcells over (run 26: 3,218).

Slice run 20 to sign-off
------------------------

Slice run 20's first ECO read -147.7 ps after its route. Reading the final
paths against the filled ones showed two causes: the ECO session's
incremental global route had taken the wires of 1,214 nets near the
swapped cells (counted on ``6_eco_grt.odb`` against ``6_1_fill.odb``), so
its route session routed them again, and a BUFx4 that the ECO put behind
place7305 (a BUFx5 with 21 loads) made the path through it 97 ps later
(``u_lookup.c_vpn[4]`` into ``place7303/A``: 523.5 ps against 426.2 ps).
Commit fecc76a keeps the ECO to threshold swaps in place, made on the
filled database by a bare swapMaster, and adds two rounds of swaps on the
final parasitics (``flow/ptw_slice/final_swaps.tcl``):

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
   * - after fill
     - -72.8 ps
   * - ECO, threshold swaps in place
     - -53.3 ps
   * - final swaps, round 1 (estimated -20.3 ps)
     - -36.4 ps
   * - final swaps, round 2 (estimated -2.0 ps)
     - -35.9 ps

The whole sign-off of record (``build/signoff/ptw_slice20c``,
``runs/ptw_slice/signoff_run20.txt``) is SIGNOFF OPEN with 25 checks
passed, open on setup (-35.9 ps over 71 endpoints) and 29 slews. The two
whole runs before it failed on the slice's ``rst_n`` in the test modes
(40% of the test clock against the 1,176 ps clk-to-ring bound into the new
reset synchronizer) and on its crossing entry, mended by commits 5def823
and 5936e0e.

Top run 29
----------

Top run 29 is synthesized from commit 5a9e8da's RTL and placed and routed
on slice run 20's final views, with setup repaired to 60 ps at global
route (commit c7fd9bd). It read +10.3 ps at the clock tree stage, +53.2 ps
at global route (2,243 gcells over), -93.1 ps after 16 rounds of detailed
route (373 markers; the link queues' counts through the arbiter into the
walker's stage-1 key, on long arbiter wires), -42.2 ps after the ECO's
route (2,321 nets rerouted, none needing the detour guides, 454 markers)
and -20.6 ps after its swaps on the final parasitics. Its whole sign-off
(``build/signoff/ptw_top29``, ``runs/ptw_top/signoff_run29.txt``) is
SIGNOFF FAIL: setup -20.6 ps at SS over 3 endpoints, 131 shorts and LVS
33 shorts in the walker band at x 425 to 442 um, y 108 to 127 um, port
skew at FF, and two crossings entries mended after the run. ``macros``,
slews, capacitances, bench and goals pass. Flat, ``make clock-insertion``
passes (skew 97.3 ps, latest 589.4 ps).
