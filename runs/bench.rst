Testbench, coverage and mutants
===============================

The top-level bench (``tb/ptw_tb.sv``) runs twelve runs by plusargs, four
of which chain two tests (``+test=A+B``), about 35 s together on RTL in
Verilator. The slice is tested where it stands, as
``dut.u_slice0`` of the same bench. Figures below are from ``signoff run
signoff/ptw_top.toml --only design,bench,mutants`` and ``--only coverage`` at
commit bbae1da.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_hit_latency_cycles=7 bench_workload_quads_per_kcycle=827 bench_cycles=5188 bench_quads_per_kcycle=1000
   PASS  coverage     3 of 3 items passed      lines 99.4%, branches 98.7%

Faults found by the bench
-------------------------

``+test=invalidate`` stalled at cycle 32,545 on seeds 1, 2 and 3: a stale
fill overtook a slice's own invalidate, found no entry marked old, and left
the entry waiting for good. The protocol models found the same deadlock and
a second fault of the old-entry rule across two packets. The rule was
replaced (stale walks send no fill; slices send their misses again at an
invalidate), and the bench's two-packet case failed on the old RTL (seed 7,
cycle 21,981, old PPN returned) and passes on the new one.

The mutant runs read the RTL as Yosys does. There every walk faulted in the
workload run, because Yosys assembled the ring node's indexed part-select
into the wrong byte lanes, so every table base was corrupted. The ring node
now selects its byte lanes by a case, which Yosys reads correctly. The same
fault would have reached the synthesized netlist.

Mutants
-------

The first draw caught 23 of 30 (76.7%). Checks added for the survivors: hits
in all 24 probe orders of an aligned footprint in every slice at exactly 7
cycles (caught a bank-compare bit of the merge stage), walk-cache reads per
walk (3, 2 or 1 reads with nothing, a level-1 or a level-2 entry cached) and
one key read by two walks at once, and an install after ``rst_n`` hitting in
7 cycles. The draw now catches 26 of 30 (86.7%) and 17 of 20 in control
logic (85%). Survivors and why they survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - lookup ``r_bank_read`` reset ignored (slice 1)
     - not visible at the ports: it follows an input that is itself reset,
       and its only use is gated by a register that is reset
   * - walk-cache duplicate-key compare stuck at 0 for one entry
     - the added check puts the duplicated key in another entry; a better
       ordering of the keys would catch it (not done)
   * - miss table ``empty`` ignoring entry 3 (slice 6)
     - not visible: the idle test for BIST also needs the replay buffer
       empty, and a waiting miss always has its quad there
   * - replay-return slot count (slice 6)
     - adds bubbles only; the specification states no bound on the return
       time of a replay entry
   * - fill-queue head reset ignored (slice 4), control set
     - a hand-made copy fails the resets run, the drawn one does not; cause
       not found
   * - configuration write condition inverted, reload flag inverted (slices
       2 and 3), control set
     - the configuration is sent again every ``ring_clk`` cycle with the
       same value, and the specification gives only a latest arrival time

Slice draw after the RESOLVE restructure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restructured RESOLVE (``ptw_slice/resolve.rst``) changed the slice's
own draw (``signoff run signoff/ptw_slice.toml --only
design,bench,coverage,mutants``), which then caught 25 of 30. A check was
added for the new survivor in the replacement bits: ``+test=hits`` installs
two pages in every set of every slice and expects both to hit with no walk,
which catches the bit of set 188 stuck at its reset value. The draw now
catches 26 of 30 (86.7%) and 19 of 20 in control logic (95%), with lines at
99.3% and branches at 98.9%.

.. list-table::
   :header-rows: 1

   * - survivor
     - why it survives
   * - miss table ``entry_no_install_q`` of entry 7 inverted
     - its fill is not cached, so a later quad misses and walks again with
       the same result; no run counts the walks behind eight misses
   * - merge ``is_leader`` condition stuck at 1
     - a duplicate then counts as a page of its own bank, so its quad takes
       an extra issue cycle with the same results
   * - replay-return slot count in the bubble request
     - as above, adds bubbles only
   * - fill queue compare of one entry stuck at 0 for the retry lane
     - a parked probe then misses its page in that queue entry and walks
       again with the same result; no run retries a parked probe while its
       own slice holds the page in the fill queue
   * - replay ``write_first`` stuck at 0 in the piece write (control)
     - the piece entry register is zero at every first write, so the
       extra term never writes

Top draw after the RESOLVE restructure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit bd5af66 the top's draw (``signoff run signoff/ptw_top.toml --only
lock,design,bench,coverage,mutants``, in ``build/signoff/cmp_top_fn0``)
caught 25 of 30, one short of the bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1079 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 29 (all): rtl/ptw_slice_fill_queue.sv:236: u_slice0.u_fill_queue.key_q[185] stuck at 1 in 'key_q[e] == key', in the logic of u_slice0.u_fill_queue.lane_queued (Yosys's $eq, pin A, bit 15 of 34)

The new survivor holds bit 15 of fill-queue entry 5's key at 1 in a lane's
bypass compare in slice 0. A probe that reaches RESOLVE while its page's fill
waits in that entry misses it and walks again, and the second walk returns
the same result. No run reached RESOLVE in that window. A slice asks for a
bubble as soon as a fill is queued, so an install waits about five cycles,
and only quads taken before the fill arrived can compare in that time.

``+test=merge`` now runs a fill-queue case in every slice. The slice streams
conflict-free hits while the leaf reads of eight pages and a target page are
held. One page is released first and the target next, so the target's fill
waits in the queue behind the first install. Four quads on the target, led
from lanes 0 to 3, are taken so that they reach RESOLVE in the four cycles
after the fill. A quad taken in cycle x compares in cycle x + 6, and an idle
slice waiting on the same page returns it at least two cycles after the fill,
so the bench shows that every such quad compares after the fill, and a round
where it cannot fails. Each leaf must then be read once. Nine installs a
round move the target through all eight queue entries, and eight more rounds
use the complement of each key, so every key bit of every entry is compared
at 0 and at 1. The case takes the merge run from 10,049 to 24,572 cycles
(1.05 s to 2.56 s). The twelve runs took 23.2 s together after the change
and 27.5 s before it (``rtl_simulation_s``), as the shared machine's load
varied.

A copy of the RTL with that bit stuck at 1 in one lane's compare of slice 0,
with the RTL's assertions off as the mutant runs have them, fails the merge
run for each of the four lanes:

.. code-block:: text

   BENCH FAIL at cycle 7944: slice 0 round 13: page taken from the fill queue: leaf of page 95c36f6a read 2 times, expected 1

With the assertions on, the check on every fill write stops the run first,
since the second walk writes the page into the other way of its set.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - folder (``build/signoff/``)
     - all
     - control
     - lines, branches
     - mutant check
   * - top before
     - bd5af66
     - ``cmp_top_fn0``
     - 25 of 30 (83.3%), fail
     - 17 of 20 (85%)
     - 99.4%, 98.7%
     - 1,079 s
   * - top after
     - b202f83
     - ``cmp_top_fn1``
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 99.4%, 98.7%
     - 978 s
   * - slice after
     - b202f83
     - ``cmp_slice_fn1``
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 99.3%, 98.9%
     - 375 s

Each run used four jobs and took 18 min 1 s, 16 min 20 s and 6 min 17 s.
At the top the merge run catches survivor 29. The four survivors left in
that draw and the three in control logic are those of the first draw's table
above. The slice's draw still leaves the five survivors of its table above,
the retry lane's fill-queue compare among them. The slice's draw was not run
again before the change.

Top draw after the RTL change of commit eab018c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change of the replay probes' fill match moved the top's draw, which
then caught 25 of 30 (``build/sig_fn_t17``):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 592 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 3 (all): rtl/ptw_slice_miss_table.sv:56: 'key_q[ge] == retry_key' stuck at 0, in the logic of u_slice5.u_miss_table.retry_match
           note: survivor 20 (all): rtl/ptw_walk_cache.sv:95: 'entry_tag_q[entry] == stage1_tag_q' stuck at 0, in the logic of u_walker.u_walk_cache.stage1_match

Survivor 20 is the walk cache's insert compare of entry 14, the fault of the
first draw's table in another entry. The check added then puts the key read
by two walks in entry 3 only. ``+test=merge`` now keeps a model of the walk
cache as section "Walk cache" of the interface gives it (16 keys, round-robin
replacement, a key inserted only when it is not held) and checks the AXI
reads of every walk against it: 3 with no key, 2 with a level-1 key and 1
with a level-2 key. After an invalidate-all, 32 rounds each read a new
level-2 key with two walks, the first held at its directory read until the
second has finished, and then walk on the oldest key, which must still hit.
A second copy of the key would have evicted it. A round adds one to three
keys, so the key read twice lands in every entry counted from the clear. The
bench also checks that both walks read the directory entry, and fails the
round as not reached otherwise.

Survivor 3 is the retry lane's compare of miss-table entry 10 in slice 5.
A parked probe then misses the entry that already holds its page. The
specification (section "Miss table") gives a parked probe's retry the same
compare as a quad's lanes, so the retry joins that entry, and the interface
("Requests that meet", two quads of one slice on the same missing page) has
one fill answer both quads. ``+test=full`` now parks two quads on one page
behind a full miss table of sixteen held walks, frees one entry, and
releases the page's walk while the other fifteen stay held. The page's leaf
must be read once. A retry that does not join stays parked until the fill
and then walks the page again. The table fills in lane order from empty, so
the bench picks the entry that is freed. It uses entries 2K and 2K + 1 in
slice K, so each entry index is used in one slice and not in all eight.

Both checks fail on the drawn mutants in a bench built from the mutant
netlist of ``build/sig_fn_t17``, and the same build passes with no mutant:

.. code-block:: text

   BENCH FAIL at cycle 8737: round 13: oldest key after a key read twice: walk of page 74007004 made 3 reads, expected 1
   BENCH FAIL at cycle 21037: slice 5 entry 10: page of two parked quads after one entry was freed: leaf of page 7c005100 read 2 times, expected 1

``signoff`` lists mutant 20 as caught by ``test=merge,seed=5`` and mutant 3
by ``test=full,seed=6``. The merge run grows from 24,572 to 28,892 cycles
and the full run from 17,463 to 22,930. In the top's run the twelve runs
took 32.4 s together (``rtl_simulation_s``), against 39.1 s before the
change, as the machine's load varied.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - folder (``build/``)
     - all
     - control
     - lines, branches
     - mutant check
   * - top before
     - 5228cfa
     - ``sig_fn_t17``
     - 25 of 30 (83.3%), fail
     - 17 of 20 (85%)
     - 99.4%, 98.7%
     - 592 s
   * - top after
     - 0c08a40
     - ``sig_fn_t17b``
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 99.4%, 98.7%
     - 612 s
   * - slice after
     - 0c08a40
     - ``sig_fn_s17b``
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 99.3%, 99.0%
     - 240 s

The top's run took 12 min 40 s with four jobs, and the slice's 7 min 21 s.
The slice's run measured the twelve runs at 41.5 s together while other
flows loaded the machine, over the 40 s that the bench should keep. The
slice's draw leaves the five survivors of its table above.
The top's three survivors are those of the first draw's table: the lookup's
``r_bank_read`` reset in slice 1, the miss table's ``empty`` without entry 3
in slice 6, and the replay-return slot count in slice 6. The first two are
not visible at the ports, and the third adds bubbles only. The survivors in
control logic are also those of that table.

Not run: gate-level simulation of the bench on any netlist, and the scan
shift simulation.

Directed tests for the port defects
-----------------------------------

Commit c0b3c1c adds ``retry_fair``, ``dup_park``, ``reset_ready`` and
``walk_merge_full``, each chained after a related run
(``ptw_slice/port_defects.rst``). With the RTL of commit ea8f3fe,
``signoff run --only lock,design,bench,coverage,mutants`` with three and two
jobs (``build/fn_top2`` and ``build/fn_slice2``):

.. code-block:: text

   top:   PASS bench 16 of 16, coverage 99.4% lines, 98.8% branches, mutants 27 of 30 (90%), 17 of 20 in control (85%), 1,411 s
   slice: PASS bench 16 of 16, coverage 99.3% lines, 99.0% branches, mutants 26 of 30 (86.7%), 19 of 20 in control (95%)

The workload run accepts 824 quads per 1,000 cycles per slice (827 before
the walker's change of commit 910c5aa), with hit latency 7 cycles and 1,000
quads per 1,000 cycles on the hit stream.

The top's survivors are the lookup's ``r_bank_read`` reset in slice 1, the
miss table's ``empty`` without entry 3 in slice 6 and the replay-return slot
count in slice 6, as before, and in control a fill-queue head reset, a
unicast-write decode in the slice's registers and the registers' reload
flag. The slice's survivors are a miss-table entry's no-install bit, a
merge leader bit, the control's bubble compare, the fill queue's retry
compare and the replay buffer's piece-write condition.
