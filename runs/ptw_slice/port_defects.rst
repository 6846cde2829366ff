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

The ECO's route stopped in its first try with DRT-1231 (a replay probe's
data pin without an access point) and was being retried as scripted when
this record was written; GDS, abstract and ``signoff`` of run 19 did not
run. Global route again read the slice about 110 ps better than the filled
route, as on run 18.

Not run
-------

``signoff`` of slice run 19, and a top on its views with the flat scripts.
Top run 25e reached global route on views written from slice run 19's
global route without the pins' M5 extensions (not a record): setup +10.7 ps
and hold +8.7 ps at FF at the clock tree stage, ``clk`` skew 99.6 ps over
the top's registers and the slices' pins at 317.0 to 326.9 ps; at global
route -74.7 ps (AXI beat ID into the walker's response index) and 2,631
gcells over, 2,267 of them on M6, which those views' obstructions may
cause. Co-simulation against the
frozen RTL, since the change alters behaviour at the ports by design.
