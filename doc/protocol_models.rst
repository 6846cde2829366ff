Protocol models
===============

The miss, fill and invalidate protocol between the slices and the walker, and the slice pipeline that reads and
writes its state, are checked as two Murphi models with rumur. The message model holds the slices, the walker and
the ring as sets of message rules in which every interleaving is explored. The pipeline model holds one slice
cycle by cycle, from IN to RESOLVE, with every table that the pipeline reads and writes. Both are kept at the
smallest size at which requests collide, and both run in under five minutes on two threads.

The models are ``model/murphi/ptw_messages.m`` and ``model/murphi/ptw_pipeline.m``. ``make model`` compiles and
runs them with ``model/murphi/check.sh`` and writes the verifiers and their reports to ``build/model/``. Each rule
that the models found necessary is a constant of the model, and ``make model`` also turns each one off in turn and
requires the counterexample to appear again, so every check is seen to fail once. A run that exceeds 300 s fails.

Message model
-------------

What the message model holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice 0 is complete: a miss table, a replay buffer, a two-way set holding every page, a fill queue with one entry,
the retry lane and a credit counter. Slice 1 stands for every other slice. It has no cache and takes one quad at a
time, and in every other respect it follows the same rules. A quad carries one page. A hit is answered at once; a
miss merges with the entry of its page, allocates a free entry, or parks. A parked probe is retried later through
the retry lane, which compares the miss table and the fill queue but never the cache. A new entry sends its miss
request when the slice holds a credit.

The top holds one miss queue per slice, a credit return in flight per slice, the walk slots and a walk cache of one
entry. A request merges with a walk in flight of the same page that is not stale, finished walks waiting for their
broadcast included; otherwise it takes a free walk slot. Both return the credit. A walk reads the table in one step,
through the walk cache if that holds its page. A finished walk broadcasts its fill to every slice in one step and
frees its slot.

The ring carries one packet at a time, an invalidate-all or a table-base write. The packet acts at the top first,
then at each slice in any order, and the next packet enters only after every slice has acted. A clk reset (rst_n
alone) clears every slice, queue, walk and the walk cache in one step, and the configuration is reloaded from the
ring side.

Data is abstracted to a version per page. Page 0 is mapped and moves at every table change. Page 1 is never
mapped, so its walk ends in a fault at an invalid level-1 entry. The two pages have the same VPN in the two
contexts and share one set. An invalidate-all is sent after the table has changed in memory, and a table-base write
changes the table when it acts at the top. Versions count changes from the oldest version still held anywhere, and
are lowered by one whenever nothing holds version 0, so a run covers any number of packets with at most
``MAX_VERSION`` changes outstanding.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - design
     - message model
   * - slices
     - 8
     - 2 (slice 1 without cache, one quad at a time)
   * - pages
     - 2\ :sup:`32` per context, 4 contexts
     - 2, one in each of 2 contexts, one set
   * - probes per quad
     - 4
     - 1
   * - miss table entries
     - 16
     - 1
   * - replay entries
     - ``REPLAY_DEPTH`` (12)
     - 2 (slice 0), 1 (slice 1)
   * - fill queue entries
     - 8
     - 1
   * - credits per slice
     - 4
     - 1
   * - walk slots
     - 16
     - 2 (1 in the reset run)
   * - walk cache entries
     - 16
     - 1
   * - table changes outstanding
     - any
     - 1 (2 in the reset run)
   * - clk resets
     - any
     - 0 (1 in the reset run)

Two walk slots, a reset and two outstanding changes together give more than 40 million states, so the model runs
twice: once as listed, and once with one walk slot, one clk reset and two outstanding changes (the reset run).

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out the pipeline timing of the slice (covered by the pipeline model), probes of one quad in
different banks, the AXI port and its ERROR status (which is handled as a fault), the walk levels (a walk reads the
table in one step, and a directory read by a walk is the table as it stood at that step), the BIST, the ring_rst_n
alone, a base write of a context other than the walk's own (every packet changes the table seen by page 0), and the
order in which the walker serves the miss queues (any order is explored). A fill reaches every slice in the cycle in
which it is broadcast. Because a fill cannot overtake a ring packet in the model, the specification must make sure
of this by timing (see the decisions below).

Properties
~~~~~~~~~~

.. list-table:: Message model properties
   :header-rows: 1

   * - kind
     - property
   * - ownership
     - the credits held by a slice, the requests in its queue and the credits returning add up to the credit count,
       which never leaves 0 to 4 (range of the counters)
   * - ownership
     - every waiting probe points at a valid miss entry of its page, and every miss entry has a waiting probe, so
       every entry is answered exactly once (an entry is freed only when a fill answers it)
   * - data
     - a translation delivered to a quad accepted after its slice completed an invalidate is no older than the
       table that the invalidate protected, and its status is that of the table
   * - data
     - a set never holds one tag in both ways, and the cache never holds a fault
   * - order
     - a slice acts on a packet only after the top has acted on it, and the walker takes each slice's requests in
       the order sent (by construction); stale fills are ordered against the packets through the data and
       deadlock properties
   * - deadlock
     - no state without an enabled rule; from every state a state with no waiting or parked probe is reachable, and
       a state in which every slice takes quads again (rumur liveness)

Pipeline model
--------------

What the pipeline model holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice is modelled from IN to RESOLVE, one rule per clock cycle, with the stages IN, MERGE, READ, CMP and
RESOLVE. OUT is the register written by RESOLVE and is checked as it is written. In each cycle the environment
chooses a quad (none, one page, or two pages of the bank, which conflict), a fill for a page that has a miss entry,
and an invalidate. A fill carries the table as it stands in that cycle, since the message model shows that no stale
fill is broadcast.

MERGE issues a conflicting quad over two cycles and holds IN meanwhile. No stage after MERGE holds. READ reads the
set for a probe, writes the head of the fill queue into the victim way in a bubble, or writes the sweep in a bubble.
CMP compares the data read in the cycle before. RESOLVE delivers a hit, or compares a miss against the miss table,
the fill queue and the installs written since the probe's read (``BYPASS_CYCLES`` = 2: the write of the current
cycle and of the cycle before), and then allocates a free entry or parks. A probe resolved at RESOLVE leaves at
once; a conflicting quad and a probe that waits or parks take a replay entry. The retry lane gives one parked probe
per cycle the same compare and allocate. A fill taken in a cycle answers the waiting probes of its entry, frees the
entry and joins the fill queue unless the queue is full or the entry came from the retry lane.

IN makes a bubble when the fill queue holds more entries than there are write bubbles ahead, when a replay entry is
complete and has no return scheduled, or when a sweep is due. A bubble takes a complete replay entry at IN and
returns it at RESOLVE. Otherwise IN accepts a quad if the free replay entries outnumber the quads in IN to RESOLVE. An
invalidate empties the fill queue and keeps quad_ready low until its sweep bubble has written the set.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - design
     - pipeline model
   * - banks, sets, ways
     - 4, 128, 2
     - 1, 1, 2
   * - pages
     - any
     - 3, all in the one set
   * - probes per quad
     - 4
     - 1 or 2 (two pages make a bank conflict)
   * - miss table entries
     - 16
     - 2
   * - replay entries
     - ``REPLAY_DEPTH`` (12)
     - 2, two probes each
   * - fill queue entries
     - 8
     - 2
   * - table changes
     - any
     - 1

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model leaves out FORM1 and FORM2 (a quad goes from IN to MERGE in one cycle, so a bubble reaches READ
two cycles after IN instead of four), the skid buffer at IN, the other banks, the miss link and its credits, stale
fills, the 128-cycle length of the sweep (one bubble writes the one set) and the clk reset. The retry lane serves the
first parked probe in a fixed order, not in the design's round-robin order.

Properties of the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - kind
     - property
   * - data
     - a set never holds one tag in both ways
   * - data
     - every translation is of the probe's own page and no older than the last invalidate completed before its quad
       was accepted
   * - order
     - CMP holds a probe exactly when the SRAM was read for it in the cycle before, and the second probe of a
       conflicting quad is exactly one stage behind the first
   * - ownership
     - RESOLVE always finds a free replay entry (it never waits), and a returned entry is complete
   * - ownership
     - every waiting probe points at a valid miss entry of its page, and every miss entry has a waiting probe
   * - deadlock
     - from every state a state with an empty replay buffer is reachable (rumur liveness)

Results
-------

The figures below come from ``make model`` (rumur 2025.02.02, two threads, verifiers compiled with
``cc -O2 -mcx16``). Times are wall-clock seconds on a shared machine, and the whole target takes about ten
minutes. Every counterexample run stops at its first error within 2 s, except messages_config_lost, which has to
explore the whole space to decide its liveness property (118 s).

.. list-table:: Runs with every rule on
   :header-rows: 1

   * - run
     - configuration
     - result
     - states
     - time (s)
   * - messages
     - as listed
     - no error
     - 5,508,017
     - 201
   * - messages_reset
     - 1 walk slot, 1 clk reset, 2 changes outstanding
     - no error
     - 6,938,750
     - 224
   * - pipeline
     - as listed
     - no error
     - 491,359
     - 62

.. list-table:: Runs with one rule off
   :header-rows: 1

   * - run
     - rule off
     - counterexample
     - states
   * - messages_stale_any
     - stale fills answer only eligible entries (``STALE_RULE`` = 0)
     - translation older than the last completed invalidate
     - 17,216
   * - messages_stale_old_deadlock
     - stale fills dropped (``STALE_RULE`` = 1, the old-entry rule)
     - deadlock
     - 150,661
   * - messages_stale_old_two_packets
     - stale fills dropped (``STALE_RULE`` = 1), reset run sizes
     - translation older than the last completed invalidate
     - 65,970
   * - messages_fault_install
     - ``FIX_FAULT_NO_INSTALL``
     - fault installed
     - 2,523
   * - messages_retry_install
     - ``FIX_RETRY_NO_INSTALL``
     - one tag in both ways
     - 517,843
   * - messages_config_lost
     - ``FIX_CONFIG_RELOAD``, reset run sizes
     - liveness: a slice never takes quads again
     - 3,469,425
   * - messages_base_write
     - ``FIX_BASE_INVALIDATES``
     - translation older than the last completed invalidate
     - 3,539
   * - pipeline_bypass_short
     - ``BYPASS_CYCLES`` = 1
     - one tag in both ways
     - 38,763
   * - pipeline_fill_same_cycle
     - ``FIX_FILL_TO_RESOLVE``
     - a waiting probe without its entry
     - 443
   * - pipeline_no_reserve
     - IN accepts with one free replay entry
     - RESOLVE waits for a replay entry
     - 46,764

Counterexamples
---------------

Stale fill answering a new miss in another slice
  Slice 0 misses page 0 and its walk reads the table. The table changes and an invalidate-all acts at the top,
  which marks the walk stale, and then at slice 1, which completes it and accepts a quad on page 0. The new miss
  does not merge with the stale walk. The stale fill is broadcast, matches slice 1's new entry and returns the old
  translation. With only the earlier old-entry rule (a stale fill answers only entries marked old), this case
  passes, but the two that follow fail.

Stale fill before the slice acts (deadlock)
  Both slices miss page 0 and share one walk, which reads the table. An invalidate-all acts at the top and marks
  the walk stale. The walk's fill is broadcast before either slice has acted on the packet, so neither entry is
  old and neither takes it. Then both slices act, mark their entries old, and wait for answers that will never come,
  with quad_ready low. No rule is enabled. In the design the walk's last R beat only has to arrive within the few
  ring_clk cycles between the top's node and the slices' nodes.

Stale fill across two packets
  Slice 0 misses page 0 and its walk reads the table. A first invalidate-all acts at the top and at both slices.
  Slice 0's entry, now old, stays waiting on the stale walk. A second invalidate-all acts at the top. Slice 1
  completes the first
  invalidate (it had no old entries), accepts a quad on page 0 and allocates an entry, which the second packet then
  marks old. The walk, stale since the first packet, broadcasts its fill, which matches this old entry and returns a
  translation older than the first invalidate to a quad accepted after it completed. One old flag cannot tell the
  two packets apart.

Fault installed
  Slice 0 misses page 1, the walk faults, and the fill is broadcast with install set. The fill queue writes it into
  a way, although a way cannot store a fault. With install clear for every fault fill, the probe gets FAULT and the
  cache is untouched.

Retried parked probe installing a cached page
  After a base write, slice 0 takes a quad on page 1, which holds the one miss entry, and a quad on page 0, which
  parks. Slice 1 also misses page 0. The fault fill for page 1 frees the entry, and a new quad on page 0 takes it
  before the parked probe is retried. Slice 1's walk answers that entry and page 0 is installed in way 0. The
  parked probe is now retried. The retry lane does not read the cache, so it allocates a new entry and sends a
  request, and its fill installs page 0 in way 1. With retry-lane entries never installing, the second fill answers
  the probe only.

clk reset losing the configuration
  A clk reset clears the slices and the walker. If the enables and table bases are not reloaded from the ring side,
  every slice keeps quad_ready low for ever, which breaks the liveness property that every slice takes quads again.

Table-base write leaving old translations
  Slice 0 takes the fill for page 0, which waits in its fill queue for a bubble. A table-base write acts at the
  top, which uses the new base from then on, and then at slice 0. If the write does not invalidate the slice, the
  fill queue keeps the old translation, and a quad on page 0 accepted after the write returns it.

Bypass window one cycle short
  A probe on page 0 reads the set in the cycle before a bubble installs page 0 from the fill queue. At RESOLVE the
  probe compares only the install of that cycle, misses the one of the cycle before, allocates a new entry and is
  answered by a second fill, whose install puts page 0 in the other way.

Fill and merge in one cycle
  A probe reaches RESOLVE on page 0 in the cycle in which the fill for page 0 arrives. RESOLVE compares the miss
  table as it stood at the start of the cycle and merges with the entry, and the fill frees that entry and answers
  only the probes that were waiting before. The probe is left waiting on a free entry. RESOLVE must see the fill of
  its own cycle.

Replay entry not reserved
  IN accepts quads while one replay entry is free. A conflicting quad on pages 0 and 1 and then two quads on page 0
  are accepted and miss. The conflicting quad and the first single quad take the two replay entries, and the last
  quad reaches RESOLVE with none free, although no stage may hold.

Decisions
---------

The following had to be decided to make the models pass. Each is a rule of the design.

- A walk marked stale by an invalidate-all or a table-base write broadcasts no fill. When a slice acts on the
  packet it sends the miss request of every entry it holds again, with the usual credits, and these requests take
  new walks, since the top acted first. The slice then needs no old flag and no fill_stale input, and quad_ready
  stays low only for the sweep.
- A fill broadcast by the walker before the top's node acted on a packet must reach every slice before that slice
  acts on it. The fill link's register stages must be fewer than the clk cycles between the top's command crossing
  and any slice's, which are at least one ring_clk period apart.
- The next command reaches the top only after the last slice has acted on the one before. This follows from the
  spacing of 16 ring_clk cycles between commands against nine hops.
- A miss request merges with any walk of its page that is not stale, including a finished walk waiting for its
  broadcast.
- A miss entry that is answered before its request was sent drops the request.
- A fill taken by a slice is compared by RESOLVE in the same cycle, so no probe merges with an entry that the fill
  frees in that cycle.
- The bypass window covers every install written since the probe's read: the install of the RESOLVE cycle and of
  the cycle before.
- The sweep writes in bubbles at READ, after the quads in flight at the packet have read. Quads accepted before the
  sweep ends may return translations of the old table.
- A replay return is given to the bubble made at IN for an entry that is complete at that time.
- Entries allocated by the retry lane never install, since the retry lane does not read the cache. Fault fills
  never install.
- A table-base write acts at every slice as an invalidate-all.
- After a clk reset alone the configuration is reloaded from the ring side before any slice raises quad_ready.
