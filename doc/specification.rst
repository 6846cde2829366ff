Brainerd-PTW specification
==========================

Brainerd-PTW is the virtual-texture page-table walker and translation cache of
one graphics cluster of a desktop GPU, which carries twelve of them. Eight
identical slices (``ptw_slice``) each serve one texture pipeline. A slice takes
a quad of four page probes per cycle, forms the virtual page of each probe
from the resource's tile layout, and looks the pages up in its own
1,024-entry translation cache. Pages that miss are walked by the walker in the
top (``ptw_top``), which reads a three-level page table from the L2 over AXI4
and broadcasts every result to all slices. A register ring on its own clock
carries the table bases, enables, invalidation and memory BIST.

The design is built in ASAP7 for 850 MHz (1.176 ns). It was planned at about
223,000 placed cells, eight slices of about 26,000 and about 15,000 of the
top's own, with 64 SRAM macros of type ``fakeram7_128x64``, eight in each
slice. Those counts were estimates. Placed, a slice holds 42,410 cells and
the top 23,892 of its own, about 363,000 in all besides tap cells
(``runs/ptw_slice/placement.rst`` and ``runs/ptw_top/placement.rst``, run 5
of each). The specification's limit for the slice is 52,000 cells, and
`Replay buffer`_ gives the reasons for its size.

The ports, registers and their behaviour are specified in the interface
document. This document gives the structure behind them, the floorplan,
clocking, power grid, timing budgets and test, and derives the main sizes and
margins.

Targets
-------

=======================================  ======================================
target                                   value
=======================================  ======================================
main clock ``clk``                       850 MHz (1.176 ns)
ring clock ``ring_clk``                  100 MHz, asynchronous to ``clk``
setup corner                             SS, 0.63 V, 100 C, 5% OCV
hold corners                             SS and FF
clock uncertainty                        35 ps setup, 8 ps hold
clock insertion delay                    595 ps at most to every sink
clock skew                               100 ps at most
external delay, quad ports               530 ps
external delay, translation ports        470 ps
external delay, AXI4 ports               640 ps
external delay, ring ports               4 ns of ``ring_clk``
SLVT cells                               32% of the cells at most
slice utilization                        54%
top channels                             12 um at most
signal layers                            slice M1 to M6, top M1 to M7
static IR drop                           3% per rail at 1.25 times peak power
hit latency without bank conflicts       9 cycles at most
conflict-free hit throughput             1,000 quads per 1,000 cycles per slice
=======================================  ======================================

Slice
-----

Pipeline
~~~~~~~~

Each stage ends in a register. A quad accepted in cycle 0 is in stage n in
cycle n.

=======  =============  ========================================================
cycle    stage          work
=======  =============  ========================================================
0        IN             quad register behind a two-entry skid buffer, bubbles
                        made
1 and 2  FORM1, FORM2   mip offset, group and tile index, tail mapping and
                        range check of the four probes
3        MERGE          duplicate merge, bank of each unique page, conflict
                        split
4        READ           probe-to-bank crossbar, SRAM address and enable at the
                        macro pins, or a queued fill's write in a bubble
5        CMP            SRAM data out, tag compare in both ways, bank-to-probe
                        crossbar
6        RESOLVE        miss-table compare and allocate, fill bypass,
                        replay-buffer write, output select
7        OUT            translation register at the port
=======  =============  ========================================================

A quad with no bank conflict whose probes all hit therefore returns in cycle
7, two cycles inside the specification's limit of 9. Stages cannot be added
to ease timing beyond those two cycles, and none may be added between the
miss-table compare and its allocate.

No stage from READ to OUT ever holds. A quad issued at MERGE in cycle s is in
RESOLVE in cycle s + 3 and, if all its pages hit, at OUT in cycle s + 4. When unique pages of
a quad share a bank, MERGE issues the quad over one cycle per page in the
busiest bank and holds IN, FORM1 and FORM2 meanwhile, with ``quad_ready``
low. Such a quad collects its results in the replay buffer.

Bubbles
~~~~~~~

Work that needs a pipeline slot gets a bubble made at IN. In that cycle
``quad_ready`` is low, the skid buffer is empty and no quad enters, so a
bubble never delays a quad already accepted. A bubble carries a queued fill's
write when it reaches READ and a completed replay entry's return when it
reaches OUT, and one bubble can carry both. The slice asks for a bubble while
its fill queue holds a fill or a replay entry is complete.

A single-port macro cannot be read and written in one cycle, so each install
costs its slice one bubble. In a stream of conflict-free hits with no fills
the slice makes no bubbles and takes a quad in every cycle.

Replay buffer
~~~~~~~~~~~~~

A quad with a missing probe, or with a bank conflict, waits in the replay
buffer, which has ``REPLAY_DEPTH`` entries (12). An entry holds the quad's
tag and, for each probe, its result, a miss-table index or the parked state.
Later quads that hit pass it. An entry whose probes are all resolved asks for
a bubble and returns in it.

IN accepts a quad only while the replay buffer has a free entry for every
quad between IN and RESOLVE, counting the new one. RESOLVE therefore never
waits for an entry, which keeps the stages after MERGE free of holds.

Replay depth moves the slice's size most. Depths from 12 to 24 are accepted,
and hit throughput does not depend on it. The depth is set to 12, the
accepted depth nearest the planned cell count. At 12 entries the slice
synthesizes to 42,445 cells and 5,603 flip-flops, and the replay buffer is its
largest unit with 12,068 cells (``runs/ptw_slice/synth_units.txt``). The
first synthesis, at 16 entries, gave 54,455 cells, 25,290 of them in the
replay buffer. Most of that difference came from moving fills and retries
onto one update bus of the replay buffer, after which the slice held 46,067
cells at 16 entries (``runs/ptw_slice/placement.rst``, runs 2 and 4).

The slice stays well above the planned 26,000 cells at any accepted depth.
Outside the replay buffer it holds about 30,400 cells, for work that the
depth does not change: the one-cycle compare of four probes and the retry
lane against 16 miss-table entries, the fill queue with the bypass window,
and the 512 replacement flip-flops. The replay storage comes on top of
that.

Miss table
~~~~~~~~~~

The miss table has 16 entries, each keyed by context and VPN and marked sent
or waiting to be sent. In one cycle RESOLVE compares every missing probe of
the quad against:

* every miss-table entry,
* the fill taken by the slice in the same cycle,
* every entry of the fill queue,
* the install written in the RESOLVE cycle and the one written in the cycle
  before.

A probe that matches takes the result or joins the entry. The unmatched
unique pages then allocate up to four new entries in the same cycle. No stage
may be added between the compare and the allocate. A fill taken in the
RESOLVE cycle frees its entry at the end of that cycle, so a probe that
joined the entry without seeing the fill would be left waiting on a free
entry. The two installs are every install written since the probe read its
bank, and because no stage after MERGE holds, this window is exact. A probe
that read its bank just before a fill's write therefore takes the fill's
result and does not walk again, and a set never holds one tag in both ways.

A probe that finds the table full is parked in its replay entry. A retry lane
gives one parked probe per cycle the same one-cycle compare and allocate, and
allocates only after the probes of the quad in RESOLVE. Each cycle it picks
one parked probe in round-robin order over the replay buffer's parked probes
(replay entry, then probe order), starting after the last pick and skipping
probes whose retry is still in flight. A retry is dropped in a cycle that
takes a fill, and the probe then waits for its next turn. The retry's outcome
(a result, an entry to wait on, or parked again) is written into every parked
probe of the same replay entry on the same page, so the probes of one quad on
one page keep one entry and one result. The result of an entry allocated by
the retry lane is never installed, since the page may have been installed
after the probe's read and the window no longer covers it.

Entries waiting to be sent go to the top one per cycle on the miss link
while a credit is left. An entry answered before it is sent is never sent.

Fills and installs
~~~~~~~~~~~~~~~~~~

A fill is taken by a slice whose miss table holds an entry of the same context
and VPN. Its result is written into every probe waiting on the entry, and the
entry is freed. An installable fill then waits in the eight-entry fill queue
for a bubble and writes the way that the set's replacement bit names. The 512
replacement bits are flip-flops. With the quad, miss and replay paths full,
fills still complete, because the walker never waits on a slice.

Invalidate sweep
~~~~~~~~~~~~~~~~

The SRAMs hold no defined contents at power-up. A sweep that writes every row
of every way invalid runs after every ``rst_n``, at the end of every BIST run
or abort, and at every invalidate-all. All eight macros are written together,
one row per cycle, so a sweep takes 128 cycles with ``quad_ready`` low. The
sweep writes in bubbles at READ, behind the quads already in the pipeline.

At an invalidate-all or a table-base write the slice also empties its fill
queue and marks every miss-table entry as waiting to be sent. The entries'
requests go to the top again under the usual four credits and take new
walks, since the top has already acted and its stale walks send no fill. No
entry outlives the invalidate on an old walk, so ``quad_ready`` is held low
for the sweep alone, besides the conditions of the enable, BIST and replay
reservation.

Top
---

Walker
~~~~~~

The walker takes misses from eight queues of four entries, one per slice,
placed in the walker band. A round-robin arbiter takes one request per cycle.
A request that matches a walk in flight that is not stale is merged, and any
other takes one of 16 walk slots. Each slot has its own AXI ID and at most one
read outstanding. The merge is decided two stages after the arbiter. While
every slot is taken, the arbiter takes only a request that matches a walk in
flight that is not stale, and such a request is dropped if its walk is freed
or made stale in those two stages, as the interface document gives under Page
table and walk.

A walk first looks up the walk cache and then reads the remaining levels as
single-beat 128-bit reads, selecting the 64-bit entry by address bit 3. It
ends with a leaf, an invalid entry (FAULT) or an error response (ERROR). A
finished walk waits in its slot for the fill broadcast, which sends one fill
per cycle to all slices through the same number of register stages, two
``clk`` cycles from the top's fill register to the slices' pins. A request
merges with any walk of its page that is not stale, including a finished walk
waiting for its broadcast.

An invalidate-all or a table-base write clears the walk cache and marks every
walk in flight stale. A stale walk takes no merges and inserts nothing into
the walk cache. It still reads its remaining levels and takes its turn at
the broadcast, but sends no fill and only frees its slot.

Walk cache
~~~~~~~~~~

The walk cache holds 16 directory entries of the first two levels, fully
associative, keyed by context, level and VPN prefix, with round-robin
replacement. A walk that hits a level-2 entry reads only the leaf, so a
stream of misses within one 128 MB region of one context costs one L2 read
each.

Register ring and clock-domain crossings
----------------------------------------

The ring runs from the top's ``ring_in`` through the top's node and the eight
slices' nodes back to ``ring_out``, one register per node. Each node
decrements the hop count and acts at zero, so identical slices need no
identifier pins. A beat crosses the ring in nine ``ring_clk`` cycles (90 ns).

Each node keeps the configuration (enables and, at the top, the four table
bases) in the ring domain and sends it to ``clk`` as held data behind a
toggle. The clk side captures the data on each synchronized edge of the
toggle. The ring side flips the toggle on every configuration write, when its
own reset ends, and when the clk side asks for a reload through a
synchronized level that ``rst_n`` sets. Commands use a second toggle with a
held command code, which the ring side returns to none eight ``ring_clk``
cycles after issuing it. BIST results cross back as held data behind a
toggle. Every synchronizer is a ``ptw_sync`` of two stages.

The clk side's edge detectors follow their toggles without a reset, so a
toggle must not move except to send. ``ring_rst_n`` therefore leaves both
toggles as they stand, and the reset values reach the clk domain only by the
reload when the reset ends. The toggles and the held command code are cleared
by ``rst_n``, which the ring side sees through a synchronizer of its own,
while the clk side is held in reset. The walker takes each request's table
base from a copy of the bases registered with its enable, so a walk taken
before that reload starts from the base that was in force.

Every crossing is bounded by one ``clk`` period and has no hold check. A
toggle passes the two stages in at most three ``clk`` cycles (3.5 ns), so the
held data and command code, which stay fixed for eight ``ring_clk`` cycles
(80 ns), are captured with a wide margin. The command spacing of 16
``ring_clk`` cycles covers the eight-cycle hold and the return to none before
the next command. The invalidate guarantee of 32 ``ring_clk`` cycles after the
packet leaves ``ring_out`` covers the crossing at the last node, the top's
earlier action, and the cycle in which ``quad_ready`` falls, with a margin of
more than 20 ``ring_clk`` cycles.

The invalidate rule needs two orderings between the ring and the fill link. A
fill that the walker broadcasts before the top's node acts on a packet must
reach every slice before that slice acts. The last fill that the walker sends
before it marks its walks stale reaches the slice pins one ``clk`` cycle after
the centre fill register and the slice's miss table at the end of the next.
Slice 0's node takes the packet one ``ring_clk`` cycle (10 ns) after the top's
node, and each crossing lands within two ``clk`` cycles, so slice 0's
invalidate comes at least six ``clk`` cycles after the walker's mark (seven in
simulation), a margin of at least three cycles. A base write issues its
invalidate at the top as soon as the write ends, with the new base loaded in
the same command, so the walker acts first for both kinds of packet. Every
later slice acts later still. Also, the last
slice must act on a packet before the next command acts at the top. Commands
are at least 16 ``ring_clk`` cycles apart at a node, and a packet reaches the
last slice's node eight cycles after the top's, so this holds with more than
seven cycles to spare.

Resets
~~~~~~

The top synchronizes each reset once with a ``ptw_sync`` and distributes it
through three register stages of equal depth to every slice and to its own
logic, so every partition leaves reset in the same cycle. Every other
flip-flop has a synchronous reset, since no ASAP7 scan flip-flop has an
asynchronous one. The reset reaches the logic five cycles after the port
changes. A pulse of two cycles of its clock would pass a two-stage
synchronizer, and the minimums of 64 ``clk`` cycles for ``rst_n`` and 8
``ring_clk`` cycles for ``ring_rst_n`` add margin to that. ``rst_n`` must also
last 4 ``ring_clk`` cycles so that each node's ring side sees it, rejects
commands and raises the reload request. The 64 ``clk`` cycles already exceed
that in every mode (4 ``ring_clk`` cycles are 34 ``clk`` cycles in ``func``),
so the second condition binds only with a slowed ``ring_clk``.

Memory BIST
-----------

Each slice has one BIST controller (``ptw_bist``) that drives all eight
macros through the BIST multiplexer in the ``ptw_sram`` wrapper. It runs
March FD, as given in "Automating the design of the March FD test program",
section 1: 15 elements with 35 operations per word, ascending in 13 elements
and descending in 2. The run uses a solid background and then a checkerboard
background (0x5555 pattern, alternating by row). With one operation per cycle
on 128 words, the two passes take 2 x 35 x 128 = 8,960 cycles, 10.5 us at
850 MHz. The closing sweep adds 128 cycles.

BIST starts only on an idle slice, with ``quad_ready`` low, no sweep running
and the pipeline, miss table, replay buffer and fill queue empty, so no lookup
ever reads March data. The result gives pass or fail for each macro and the
first failing row and macro. The testbench's SRAM model can force a stuck bit
in a chosen macro, row and bit, and the run must then fail. The BIST run must
pass in simulation on the final netlist.

The BIST cycle count on the final netlist will be added here from the
``+test=bist`` run of the gate-level simulation.

Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

Utilization counts cells and macros against the core area. The outline is
derived in ``flow/ptw_slice/settings.tcl`` from the synthesized area at
``REPLAY_DEPTH`` 12 (``runs/ptw_slice/synth_units.txt``), for 54% once the
clock tree and hold repair are in. The shares of repair, taps and the clock
tree are estimates.

==========================================  ==========
area                                        um2
==========================================  ==========
cells after synthesis (42,445)              5,690
scan flip-flops (about 5,600 at 0.073 um2)  410
placement repair and taps (4%)              230
clock tree and hold repair (8%)             490
eight macros of 16.72 um x 21.6 um          2,890
total                                       9,710
==========================================  ==========

At 54% the core is 9,710 / 0.54 = 17,980 um2, which at 1.6:1 is
169.6 um x 106.0 um. Snapped to the grid, the core is 169.614 um (3,141
sites) by 106.11 um (393 rows), 1.60:1, and the die adds 0.54 um on every
side, 170.694 um x 107.19 um. The placed slice holds 42,410 cells at 51%,
inside the floorplan check's 54% +/- 4 before the clock tree, with setup met
by 14 ps at SS (``runs/ptw_slice/placement.rst``, run 5).

Data flows from the north edge to the SRAMs and back. The quad and
translation pins sit on the north long edge, and the miss, fill, ring, clock,
reset and scan pins on the south edge. The eight SRAMs form a band across the
middle, 45.36 um tall, as four bank columns of two ways stacked with a gap of
2.16 um, which keeps the upper way's pins clear of the lower way's
obstruction. Banks 0 and 1 face each other across a channel of 16 um and
banks 2 and 3 across another,
with the macro pins (on the left edge in M4) facing the channel, so banks 0
and 2 are mirrored. The bank logic (address and BIST multiplexers, tag
compare and way select) sits in these channels. IN, FORM and MERGE sit along
the north edge, and RESOLVE, the miss table and the fill input along the
south edge, in strips of about 30.4 um above and below the band. The replay
buffer sits in the middle column of 34 um between the two bank pairs, where
it reaches both the south strip and the output registers at the north edge.
Strips of about 18.4 um remain west of bank 0 and east of bank 3.

A lane of 13.5 um along the south edge is kept free of the slice's own M6
signal wiring, for the top's wiring along its band (see below). The slice's
M6 supply straps cross it, and its own nets use M2 to M5 there.

Top floorplan
~~~~~~~~~~~~~

The top places two rows of four slices around a walker band. The north row
is placed as is (R0) with its quad edge north, and the south row is mirrored
about the x axis (MX) with its quad edge south, so every slice's link edge
faces the band.

The floorplan script reads the slice's outline from its LEF. It starts from
channels of 10 um, a band of 12 um and port strips of 5 um, and snaps the
slice columns to a 0.432 um grid (sites of 0.054 um, M5 pitch of 0.048 um)
and the rows to the 0.27 um row grid, which gives the die below.

=============================  ==============================================
dimension                      derivation
=============================  ==============================================
width, 724.032 um              4 slices of 170.694 um, 3 channels of
                               10.314 um, a west strip of 5.184 um and an
                               east strip of 5.13 um
height, 236.52 um              2 slices of 107.19 um, a band of 11.88 um and
                               2 port strips of 5.13 um
=============================  ==============================================

The quad and translation ports sit in the north and south strips next to
their slice's pins, and the ring, clock and reset ports at the band's west
end. The AXI4 ports stand on the east edge, centred on the band and six M4
tracks apart (about 43 um in all), with the outputs nearest the band, so that
the hold buffers of the read inputs stand in the east strip beside their
pins and not in the band's mouth. Each slice's scan ports sit on the die
edge beside its quad edge, 3 um apart in the order of the slice's own scan
pins and centred over them, so a chain crosses its slice once on M7 instead
of running along the band. M5 and M6 are closed to the top over each slice,
but M6 in the slice's lane and both within 1.2 um of its edges. The top's own
chains enter at the band's ends, the ring chain and four ``clk`` chains at
the west end and the other three ``clk`` chains at the east end.

In the band, each slice's link register stage sits next to that slice's link
pins, the AXI4 interface at the east end, and the reset synchronizers and
clock entry at the west end. The register file and its ring node sit at the
band's centre, since the table bases feed the walker, and the ring runs to
them from the west end on 18 wires. The walk cache fills the channel east of
the third column, beside the walker, so that its compare and hit
multiplexers run on the vertical layers, which the band's horizontal wiring
leaves free. The walker, arbiter, miss queues and fill broadcast are left to
the placer between these. The design review (rows 27 and 28) gives the
global-route figures behind both moves. Every path between the walker and a slice is flip-flop to
flip-flop, with only wire and buffers between.

The fill broadcast drives the link stages of all eight slices from one
register, and each link stage drives its slice's fill pins in the next
cycle. The plan bounded this run at 240 um from the band's centre to the
farthest slice's fill pins, which no longer holds at this outline, because
the band's centre is 282 um to 345 um from the outer slices' fill pins. The
placed fill logic settled east of the centre, about 480 um from slice 0's
link stage. The run is flip-flop to flip-flop with a whole ``clk`` cycle, and
it holds with 464 ps to spare at SS (``runs/ptw_top/placement.rst``, run 5).

Every channel, the band included, is at most 12 um. The band takes the top's
own logic, 2,958 um2 at synthesis (19,852 cells against the planned 15,000,
``runs/ptw_top/synth_units.txt``), in 11.88 um x 724 um = 8,600 um2, about a
third of its area. Its busiest cross-section was estimated at about 270
signals, the slices' scan chains among them. Those chains now leave through
the quad edges, so the figure is an upper bound. Placed, the top's nets
that cross a vertical cut through the band reach 864 near the walker
(bounding boxes only), against about 540 usable horizontal tracks of M2, M4
and M6 in the band. Each slice therefore keeps an M6 lane of 13.5 um along
its band edge free of its own signals (about 210 tracks), and its abstract
gives its real M5 and M6 shapes, so the top routes along the band on the
lanes of both slice rows and reaches the slice pins on free M5 tracks. The
band stays at 11.88 um.
The channels between slices carry no bus, since every slice's pins face the
band or a die edge, and 10.314 um holds the slices' keep-out halos and the
filler and tap cells between them with 1.7 um to spare against the limit.

The floorplan script in CI measures every channel and the pin sides. Placed,
the top holds 23,892 cells of its own (the rest beyond synthesis are port and
repair buffers) besides 9,208 tap cells and the eight slices. With placement
parasitics and ideal clocks at SS, the worst setup slack is +41 ps in
``func`` and +676 ps in ``shift`` and ``capture``
(``runs/ptw_top/placement.rst``, run 5).

Clocking
--------

``clk`` enters at the west end of the band. A balanced trunk runs along the
band's centre line on M6 (horizontal in ASAP7), 0.16 um wide with 0.072 um
spacing (the next width that the kit's M6 table allows after the minimum),
and short M7 taps reach the middle of each slice's link edge. The trunk
splits at the band's centre and again for each slice column, so every tap
is the same distance from the port. Each trunk runs on a VDD rail, where
the band's grid stacks stop at M5 and join the next VDD rail's stacks on
M5, so that M6 is free along it. Each tap also heads the register tree
of the top's own sinks in its column's part of the band, behind delay
buffers that bring their mean arrival to that of the slices' registers at
SS. No tree of the top's registers therefore spans more than a column
(181 um). A column of ``clk`` ends at the east edge of its slices, so the
cells of a channel, the walk cache's among them, join the column east of
it. Inside each column, free leaves and clock gates that arrive more than
15 ps before the column's gated registers take delay buffers, at the clock
tree stage and again at global route. Inside a slice
the tree is built by clock tree synthesis from that pin. SRAM clock pins hang
on the register tree. Clock gates with a test enable (``ptw_clock_gate``
around an ``ICGx1_ASAP7_75t_R``) gate the replay buffer, miss table, walk
slot and walk cache entries, and the configuration registers.

The insertion delay is budgeted at the slow corner as 330 ps from the ``clk``
port to each slice's pin and 230 ps inside the slice, 560 ps against the
specification's 595 ps, which leaves 35 ps. The skew is budgeted as 30 ps
between slice pins and 50 ps inside a slice, 80 ps against 100 ps, which
leaves 20 ps. These budgets are a plan and stay one until the clock tree is
built, since every run so far has used ideal clocks. The insertion delay and skew of both levels will be added
here from the clock tree runs and the sign-off clock check of each level.

``ring_clk`` has its own small tree along the ring from the west end. Its
insertion delay is held to the same limit. In ``shift`` and ``capture`` both
clocks run at 10 ns.

Power grid
----------

Supply enters only at VDD and VSS bumps on a 50 um checkerboard over the
whole outline, which on 724.032 um x 236.52 um is 14 columns by 5 rows, 35
bumps of each. ``flow/ptw_top/bumps.py`` generates them from the floorplan's
die outline into ``signoff/ptw_top.bumps.toml``. M9 is at most 2 um wide in
this kit, and a column of bumps alternates nets, so each bump lands on six
1.6 um M9 strips of its own net under its 16 um pad, 44 um long and cut
between the bumps of a column. Full-height M9 straps of both nets fill the
space between the columns. M8 straps of both nets run 1 um apart (1.6 um
wide, a 5.2 um pitch for each net). M7 straps of 0.544 um every 1.69 um for
each net reach the slices' M6 pins, and every 3.38 um in the band and the
channels they reach the rails. M7 also carries the top's signals, which use
little of it. The stacks from the rails to M7 are two cuts wide, and sparse,
so that they close few M3 to M6 tracks where the top's cells sit. A slice's
grid has M1 and M2 rails and M5 and M6 straps, with M5 straps over the SRAMs'
M4 supply pins. M8 and M9 carry power only.

Peak power is the sustained workload's power plus 1.5 mW for each SRAM (an
estimate), 96 mW for the 64 macros. Static drop is linear in current, so the
specification's 3% at 1.25 times peak power is 2.4% at peak power. It is
shared as 1.8% for the top (bumps to slice pins) and 0.6% inside a slice,
since the drops of the two levels add. The top's share is the larger because
its current for all eight slices passes through M9 to M7.

The workload's power and the drop of each rail at both levels will be added
here from the sign-off power and IR checks, which take their activity from
the ``+test=workload`` run.

Timing
------

Every port delay counts from the mean clock arrival at the level's registers,
because the texture pipeline, the L2 interface and the ring master are
clocked from the same root with matched insertion. The registers on port
paths are placed within 30 ps of that mean. The internal budget of a port is
the period less its external delay and the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 14 18 22

   * - interface
     - clock
     - external
     - internal
   * - ``quad*`` in and ``quad*_ready`` out
     - clk
     - 530 ps
     - 611 ps
   * - ``xlat*`` out
     - clk
     - 470 ps
     - 671 ps
   * - ``axi_*`` in and out (8 fF load)
     - clk
     - 640 ps
     - 501 ps
   * - ``ring_in_*`` and ``ring_out_*``
     - ring_clk
     - 4,000 ps
     - 5,965 ps
   * - slice ``miss_*``, ``miss_credit`` and ``fill_*``
     - clk
     - 530 ps
     - 611 ps
   * - slice ``rst_n``
     - clk
     - 250 ps
     - 891 ps
   * - scan ports in ``func``
     - own chain's
     - 40%
     - 60% less 35 ps
   * - every port in ``shift`` and ``capture``
     - own chain's
     - 4,000 ps
     - 5,965 ps

Every quad and translation port has a flip-flop next to the slice's pin, and
the top passes these ports straight to the slices, so each slice keeps the
top's budgets. ``quad_ready`` also passes a gate from the slice's ``rst_n``,
whose path crosses the slice from the link edge to the quad edge in the
period less both external delays (361 ps). The slice's link ports leave the
top 45% of the period, which covers the run to the link stage beside the
slice's pins and the stage's clock-to-output and setup (about 80 ps). The
reset's last stage is itself the link stage beside the pins, so ``rst_n``
needs only its clock-to-output and a short wire. The long run of the fill broadcast
lies between its register and the link stages, which have a whole cycle (see
`Top floorplan`_). Placed, the link paths at the slices' pins keep more than
750 ps (``runs/ptw_top/placement.rst``, run 5).

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates on cells and nets and 10% on the SRAMs, whose Liberty view is typical
only. Timing near the SRAMs is therefore an estimate. Crossings between
``clk`` and ``ring_clk`` are bounded by one ``clk`` period. SLVT cells are at
most 32% of the cells. At placement they are 18.5% of the slice's 42,410
cells and 13.8% of the top's own 23,892 (``runs/ptw_slice/placement.rst`` and
``runs/ptw_top/placement.rst``, run 5 of each).

Test
----

The design has full scan with separate chains for each clock domain and at
most 1,000 flip-flops in a chain. A slice has seven ``clk`` chains and one
``ring_clk`` chain, room for 7,000 and 1,000 flip-flops, and declares its scan
ports in the RTL. The top brings each slice's chains to its own ports and has
seven ``clk`` chains and one ``ring_clk`` chain of its own, 72 in all.

=========  =========  =========  ===========  ==================
mode       clk        ring_clk   ``scan_en``  ``test_mode``
=========  =========  =========  ===========  ==================
func       1.176 ns   10 ns      0            0
shift      10 ns      10 ns      1            1
capture    10 ns      10 ns      0            1
=========  =========  =========  ===========  ==================

In ``test_mode`` the reset synchronizers are bypassed from the port and every
SRAM is held idle. The flip-flop count of each chain will be added here from
the scan insertion of each level.

Verification
------------

The top-level testbench is self-checking. It checks every translation against
the results that the reference model writes for the testbench's case files,
and every other output in every cycle. It prints ``FIGURE hit_latency_cycles N``, the largest
latency of an all-hit quad without bank conflicts and without holds, measured
in every run, and ``FIGURE quads_per_kcycle N`` in runs that stream
conflict-free hits. The sustained workload (``+test=workload``) offers every
slice a conflict-free quad in every cycle, so every bank reads, while the
walker broadcasts a fill in every cycle. Each install costs its slice a
bubble, so the run prints its accepted rate as ``FIGURE
workload_quads_per_kcycle N``, the basis of the peak power.

The measured hit latency, throughput and workload rate will be added here
from those testbench runs on the final netlist.
