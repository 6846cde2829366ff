Testbench, coverage and mutants
===============================

The top-level bench (``tb/ptw_tb.sv``) runs twelve tests by plusargs, about
22 s together on RTL in Verilator. The slice is tested where it stands, as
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

Not run: gate-level simulation of the bench on any netlist, and the scan
shift simulation.
