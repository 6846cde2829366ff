RESOLVE after the miss-table compare
====================================

Slice run 13's ``signoff`` run misses setup at SS by -139.7 ps over 1,948
endpoints (``signoff_run13.txt``). Nearly all of them lie behind the miss
table's key compare in RESOLVE: 1,751 in the replay entries' probe data,
128 in the translation registers, 41 in the miss table's own entry keys and
15 in the miss link. A worst path, read again with OpenROAD on run 13's
final database and SPEF:

.. code-block:: text

   251.85 ^ u_miss_table.g_entry[5].entry_key_q[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   511.00 v _44825_/Y (XOR2x2_ASAP7_75t_SL)
   776.39 v _45518_/Y (AND4x2_ASAP7_75t_SL)
   886.57 ^ _48344_/Y (XNOR2x1_ASAP7_75t_SL)
  1107.02 ^ _48523_/Y (OA31x2_ASAP7_75t_SL)
  1445.35 ^ u_replay.g_entry[10].g_probe[2].probe_data_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1329.17   data required time
  -116.18   slack (VIOLATED)

The entry key launches behind its clock gate about 50 ps after the capture
registers. The compare ends at 776 ps, and the remaining 670 ps went to
the allocation slot, the selection of a free entry, the outcome of the
unique page, the copy of that outcome to its duplicates, and the replay
entry's write multiplexer. The worst translation paths ran the same way
into ``xlat_*``, since a straight-through quad's data was selected from the
same outcome.

The RTL was restructured in RESOLVE, the miss table and the fill queue so
that the compare is followed by fewer levels. Nothing was pipelined, and
the compare and allocate still take one cycle.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - change
     - effect on the path
     - why the ports see no difference
   * - A direct quad's translation is formed from ``c_hit``, ``c_data`` and
       ``c_range`` alone.
     - The translation registers no longer depend on the miss table.
     - A direct quad has only hits and RANGE faults, and a duplicate's hit
       and data are those of its leader, since both read the same bank.
   * - Every lane, duplicates included, takes its page's outcome from its
       own compare and bypass, and the miss table gives each lane the
       entry of its page.
     - The 4:1 copy of 34-bit outcomes after the compare is gone.
     - A duplicate is issued with its leader and carries the same context
       and VPN, so its compare, bypass and lookup results equal the
       leader's.
   * - The entry of each allocation rank (``free_index``) and whether it
       exists (``free_more``) are formed from the valid bits alone, and a
       page selects by its slot, the number of requests below its leader.
       The retry lane does the same with the slot after the lanes, or the
       slot of the lane that it merges with.
     - The 16-bit allocation vectors and their encoders leave the outcome
       path. Allocation itself is unchanged.
     - The slot's entry is the one that the allocation vectors select. At
       most one lane of a quad requests a given page, so a retry merges
       with at most one lane.
   * - The allocation request no longer waits for the arriving fill's
       bypass term.
     - The request follows the compare by one gate.
     - The arriving fill is taken only when an entry holds its page, so
       that term can be true only for a lane that already found its entry.
       A lane takes the arriving fill when its own compare hits instead of
       when the fill's compare does, which is the same condition.
   * - A probe that is not done keeps its page key above the entry index,
       also while it waits, and the fill queue returns the key as the
       bypass result of a page that nothing answered, with the arriving
       fill selected last.
     - Only the state and the low four bits of a replay probe wait for the
       allocation. The upper 30 bits follow the compare.
     - The replay buffer reads a waiting probe's low four bits alone (the
       fill match). Its upper bits were 0 before and are never read.
   * - The miss link picks the first two unsent entries in round-robin
       order without the fill compare, and sends the second when the fill
       of the cycle answers the first.
     - ``miss_vpn`` no longer waits for the fill compare.
     - No two valid entries hold one key, so the fill answers at most one
       of them, and the pick equals the round robin over the entries that
       the fill leaves.
   * - The testbench installs two pages in every set of every slice and
       then expects both to hit with no walk (``+test=hits``).
     - none
     - The new mutant draw left the replacement bit of set 188 stuck at
       its reset value as a survivor.

Verification
------------

``signoff run signoff/ptw_slice.toml --only design,bench,coverage,mutants``
passes on the new RTL: every bench run, hit latency 7 cycles, 1,000 quads
per 1,000 cycles and 827 in the workload as before, lines at 99.3% and
branches at 98.9%, and mutants 26 of 30 and 19 of 20 in control logic
(``runs/bench.rst``). The same run of ``signoff/ptw_top.toml`` passes
design, bench and coverage but fails mutants with 25 of 30 (at least 26):
its draw now holds a bit of fill-queue entry 5's key stuck at 1 in the
lanes' bypass compare, which makes a lookup miss a page held in that entry
for one cycle and walk it again with the same result. No run reaches
RESOLVE in that cycle, and a check for it was not found in time.

The new RTL was compared with the frozen RTL of commit 24610fc in two
ways, with the scripts in ``tests/equiv``. Both slices are read flat by
Yosys, the eight SRAMs and the register node are cut out so that their
outputs become inputs and their inputs become compared outputs, and each
register behind a ``ptw_clock_gate`` takes the gate's enable on ``clk``.

Co-simulation (``tests/equiv/cosim.sh``) runs both designs in Verilator
from a common reset, each with its own behavioural SRAMs, on random quads
with duplicates, conflicts and RANGE faults, fills of the requested pages in
random order with every status, fills that match nothing, delayed credits,
invalidates, enable changes and resets, and compares every port and every
SRAM and register-node pin in every cycle. BIST was not started. Over 32
seeds of 2,000,000 cycles in four mixes of fill rate and page spread, no
cycle differed, with 27.6 million translations, 4.1 million miss requests,
1.9 million cycles with the miss table full, 0.6 million with the retry
lane busy and 1.6 million issued duplicates. A copy of the new RTL with the
page slot counting one lane too many differs in cycle 145 of the first
seed.

The induction (``tests/equiv/run.sh``) makes every register a state input
and a next-state output and checks one cycle of both designs from every
state that satisfies these facts of the frozen design:

* in MERGE, READ and CMP, an issued probe's leader is issued too, is its
  own leader, has the same VPN and is not RANGE-faulted, the stage is valid,
  no two issued leaders share a VPN, and no lane's leader is above it,
* in CMP, a probe's hit and data equal its leader's, and a hit is issued,
* no two valid miss-table entries hold the same key,

with both designs in the same state, except that a waiting replay probe of
the new design may differ from the frozen one above its low four bits. The
checks require every port, every SRAM and register-node pin, every next
register and the same relation of the replay probes to match in the next
cycle, and the facts to hold again there. If they all passed, the ports of
the two designs would match for every input sequence, resets included, from
any common start state that satisfies the facts, such as all registers at
zero, with any SRAM read data and any register-node output.

The checks run under Yosys ``sat``. Two signals are first proved equal in
every state, with no fact assumed: the allocation request and the bypass
hit of each lane, each split on whether the arriving fill carries the
lane's key (16 proofs). They are then given to the solver in the other
checks, and each replay probe's data is split the same way on its own lane.
The facts alone have a model, and the copy with the wrong page slot fails
the first replay probe's check. Of the 611 checks, 403 were proved and 208
were undecided when the runs were stopped (each had 25 to 35 minutes):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - checks
     - result
   * - every port, SRAM and register-node pin, the translation registers,
       the miss table's valid bits, keys and sent bits, the fill queue, the
       retry lane, the replay buffer's headers, the data of lane 0's twelve
       replay probes and of one probe of lane 1, one probe's state, MERGE,
       READ, CMP, the control and BIST registers, and the facts of MERGE and
       READ
     - 403 proved
   * - the state of 47 replay probes and the data of 35 probes of lanes 1 to
       3, where a duplicate's outcome must be matched to its leader's
     - 82 undecided
   * - the miss link (``miss_*``, send pointer, credits), which needs the
       unique keys
     - 6 undecided
   * - the facts again one cycle on: 26 of CMP and 94 of the unique keys
     - 120 undecided

Placement
---------

The frozen RTL and the new RTL were each synthesized and placed by ``make
slice-place`` with 4 threads in their own build folders, by the flow of
commit f4dfa21. The frozen RTL's placement gives exactly slice run 11's
figures, on which run 13 was built (+8.640 ps, TNS 0). Timing is at SS with
placement parasitics and ideal clocks. The endpoint counts and group
figures come from ``find_timing_paths`` on each ``3_place.odb``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - frozen RTL (``ptw_slice_rtl0``)
     - new RTL (``ptw_slice_rtl2``)
   * - cells at synthesis
     - 42,453
     - 42,644
   * - placed area, utilization
     - 9,301 um2, 52%
     - 9,174 um2, 51%
   * - WNS, TNS before setup repair
     - -48.9 ps, -22.38 ns
     - +43.9 ps, 0
   * - endpoints inside the repair margin (10 ps)
     - 1,727
     - 0
   * - setup repair
     - 229 cells resized, 16 buffers, 4 clones
     - none needed
   * - WNS, TNS placed
     - +8.6 ps, 0
     - +46.2 ps, 0
   * - failing endpoints placed
     - 0
     - 0
   * - endpoints under 50, 100, 150 ps
     - 1,723, 1,901, 2,070
     - 19, 473, 1,718
   * - worst replay probe data, upper 30 bits
     - 8.6 ps
     - 102.0 ps
   * - worst replay probe data, low 4 bits
     - 13.8 ps
     - 46.2 ps
   * - worst translation register
     - 21.4 ps, from the miss table
     - 69.2 ps, from the ``rst_n`` input
   * - worst from the entry keys to probe data, probe state, translation
       registers, entry keys and miss link
     - 17.0, 20.5, 22.8, 90.3, 112.7 ps
     - 83.1, 104.7, no path, 116.5, 168.4 ps

A first pass without the retry lane's slots and the key as bypass result
(``ptw_slice_rtl1``) placed at +17.8 ps, with its worst paths in the retry
lane's outcome and the found select of the replay writes.

The worst paths now start at the CMP stage's VPN registers and end in the
low four bits and the state of the replay probes, through the compare, the
allocation slot and the selection of the free entry. Run 13 lost 148 ps
between its placement (+8.6 ps) and sign-off (-139.7 ps), about 50 ps of it
in the late launch of the gated entry keys. The paths from the entry keys
gained 66 ps or more here, but the new RTL has not been taken through the
clock tree, routing or extraction, so its sign-off slack is not known. If
the same 148 ps were lost, setup would still fail by about 100 ps.

Global route
------------

The new RTL was taken from synthesis through global route by the slice
flow of commit f4dfa21 in ``build/ptw_slice_rtl2g`` (slice run 15). The
first global route read +15.5 ps at SS, against -95.0 ps for slice run 14
at the same stage. Detailed route then stopped with DRT-0222 on the
outputs of two leaf buffers of ``clk``: the clock balance had moved seven
replay-probe gates one buffer up, and two leaves were left driving
nothing. The balance now removes such a leaf with its net (commit
bd4e28a). The clock tree and global route were run again with that fix:

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS at SS
     - ``clk`` at SS
     - port registers from the mean
   * - slice run 14, frozen RTL
     - -95.0 ps
     - 218.6 to 277.7 ps, skew 59.1 ps
     - 28.3 ps
   * - slice run 15, first
     - +15.5 ps
     - 216.1 to 279.7 ps, skew 63.6 ps
     - 37.9 ps
   * - slice run 15, with the emptied leaves removed
     - -69.7 ps
     - 216.1 to 280.2 ps, skew 64.1 ps
     - 38.7 ps

Both runs of slice run 15 met +11.3 to +16.4 ps after setup repair on
global-route parasitics. The second lost it in the incremental routes that
follow the repair: its worst path (``u_lookup.c_vpn[70]`` to a miss-table
key) runs through an ``OR4x1_ASAP7_75t_L`` that drives 24.6 fF at 239.7 ps
of slew (124.3 ps), a net that the last incremental route lengthened. The
flow does not repair timing after those routes. The port registers stand
up to 38.7 ps from the registers' mean, against sign-off's 30 ps.

With the bench's fill-queue bypass case (commit b202f83), the top's
mutant draw catches 26 of 30 (``runs/bench.rst``).

Detailed route
--------------

Slice run 15 routed to no marker in 2 h 9 min (peak 20.0 GB, 8 threads).
Filled and extracted, it misses setup by 148.7 ps at SS, over a TNS of
-75.2 ns (run 14 at the same stage: -148.3 ps and -196.0 ns; run 13 signed
off at -139.7 ps). The restructure has cut the total miss by more than
half but not the worst path. That path now runs from a miss-table key
(``g_entry[10].entry_key_q[1]``) through the compare and the allocation to
the table's own ``valid_q[7]``, and loses most of its time in two long
wires that nothing rebuffered:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        4   18.3  236.3  155.3  419.0 ^ u_miss_table.g_entry[10].entry_key_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1   27.2  262.7  131.8  731.6 v _43321_/Y (OR4x1_ASAP7_75t_L)
        2    1.3   27.7  109.3  841.0 v _43400_/Y (OA21x2_ASAP7_75t_SL)
                      263.7  263.7   clock network delay (propagated), launch
                      190.4 1366.4   clock network delay (propagated), capture
                             -148.7   slack (VIOLATED)

The key register drives 18.3 fF itself, and an ``OR4x1`` of the LVT
library drives 27.2 fF; both slews stay under the slice's 320 ps limit,
so ``repair_design`` leaves them, and setup repair at global route works
on the worst endpoint only. The launch is also 73.3 ps after the capture.
The ECO's threshold swaps and the route of the 16 nets across the top's
lane took the final database to -101.6 ps over a TNS of -41.8 ns (slice
run 13: -139.7 ps and -144.7 ns), with hold met (+4.0 ps at FF, +21.9 ps
at SS) and 11 routing markers left by the ECO's route. ``clk`` reaches the
5,511 sinks at 204.2 to 267.6 ps at SS (skew 63.4 ps), and the port
registers stand up to 34.3 ps from the mean. The worst final path ends at
a replay probe's data register, from a lookup VPN through the compare; the
key-to-allocation paths follow at -98.0 ps.

.. list-table::
   :header-rows: 1

   * - slice, setup at SS
     - global route
     - filled and extracted
     - final, after the ECO
   * - run 13 (frozen RTL)
     - -92.5 ps
     - -146.0 ps, -163.7 ns
     - -139.7 ps, -144.7 ns
   * - run 14 (frozen RTL)
     - -95.0 ps
     - -148.3 ps, -196.0 ns
     - -152.7 ps, -198.4 ns
   * - run 15 (restructured RESOLVE)
     - -69.7 ps
     - -148.7 ps, -75.2 ns
     - -101.6 ps, -41.8 ns

The global route with ``repair_design`` held to half the slew limit
(``-slew_margin 50``), started on run 15's clock tree database
(``build/ptw_slice_rtl2s``), was stopped after its first repair: that added
2,047 buffers and 2.4% of cell area, more than the outline leaves, so it was
not routed.

Sign-off of run 15
------------------

Run 15's abstract was written one corner a session, and its whole
``signoff`` run was made with ``--record`` at commit 9596714
(``runs/ptw_slice/signoff_run15.txt``, build/signoff/ptw_slice15). It is
SIGNOFF FAIL with 22 checks passed:

* Setup (OPEN): -101.6 ps at SS, 1,037 of 11,874 endpoints, -41.84 ns in
  all, from ``u_lookup.c_vpn[72]`` to a replay probe's data register
  (run 13: -139.7 ps over 1,948 endpoints, -144.7 ns). Hold is met (+5.6 ps).
* IR drop passes; the pending rows for both rails, written for run 13, are
  now reported as having nothing under them.
* Slews (OPEN): 14 pins over 320 ps at SS, worst ``_43400_/A2`` at 380.7 ps,
  the load of the OR4x1 named above (run 13: 17 pins, worst 437.7 ps).
* Routing and LVS fail on the 11 markers that the ECO's route left at x 119
  to 128 um, y 7 to 20 um: 2 shorts (net5583 to net7327 on M2, VDD to
  net6515 on M3) and 4 M3 spacing markers against the rails.
* DRC, gatesim (24 of 24), mutants, power (40.0 mW), equivalence, coverage
  and the rest pass.

The project's utilization check (``make utilization-channels``) fails on
run 15: its cells take 6,614.3 um2 against run 13's 6,748.0 um2, so the
slice fills 53.27% of its core, which does not round to the specification's
54%.

Run 15 is the first slice of the restructured RTL through sign-off, and its
views carry top run 19.

ECO runs on run 15's routes (15b, 15c)
--------------------------------------

The ECO now buffers each output pin on the worst path of a failing
endpoint whose slew at SS is over 150 ps (``SLICE_ECO_DRIVER_SLEW``), one
``BUFx4`` of the SLVT library beside it taking every load (design review
row 43). On run 15's filled database (``build/ptw_slice_run15b``) it
buffered 13 drivers, among them the ``OR4x1`` and four key registers'
``QN``. After its route the slice read -82.7 ps over a TNS of -2.7 ns
(run 15: -101.6 ps, -41.8 ns), hold +4.1 ps at FF. The worst path is now a
replay probe's clock-gate enable, from a key register clocked at 261.8 ps
into an ``ICGx1`` clocked at 119.2 ps, whose setup time at 131 ps of slew
is 82.7 ps.

The ECO's route left 138 markers, 22 of them shorts, all at x 110 to
130 um, y 5 to 20 um, where run 15's left its 11. Both ECOs routed again 16
nets whose global-route guides crossed the top's M6 lane, though none had
an M6 wire there (read on run 15's filled database): the detailed router
had kept to the lane's obstruction. Pushed onto M2 to M5 at the south
edge, they crowded that corner. The ECO now takes only nets whose wires
run on M6 inside the lane (design review row 44). Run 15c
(``build/ptw_slice_run15c``) is run 15b's ECO with that check: it found 0
such nets and routed 26 nets again instead of 42. Its first route was
stopped by the out-of-memory killer beside the top's sign-off run and was
started again. It ended with 8 markers, at x 119 to 122 um, y 12 to 14 um,
none of them a short, and the slice read -85.1 ps over -2.84 ns.

Run 15c's whole ``signoff`` run with ``--record`` (commit eb4b8a6,
``runs/ptw_slice/signoff_run15c.txt``) is SIGNOFF FAIL only on LVS, through
the pending row for run 15's shorts, which now has nothing under it and is
removed. LVS, DRC, IR drop, gatesim and mutants pass. It is OPEN on setup
(-85.1 ps over 125 endpoints, -2.84 ns), 7 slew pins at SS (worst 371.9 ps)
and 3 routing markers (2 M3 spacing and 1 M3 end-of-line keep-out against
VSS). The worst path runs from the fill queue's arrival key, clocked at
220.1 ps, into a replay probe's clock-gate enable, whose gate is clocked at
119.2 ps and takes 82.7 ps of setup at the 131.5 ps slew of its enable.
Run 15c is the slice of record; its utilization is 53.28%.
``runs/ptw_slice/wires_run15c.png`` draws its routed wires, M2 to M6, from
its GDS (``flow/common/gds_image.py``).


Run 15d: a lower slew threshold for the ECO's buffers
-----------------------------------------------------

Run 15d (``build/ptw_slice_run15d``) is run 15c's ECO with
``SLICE_ECO_DRIVER_SLEW=100``. It buffered 96 drivers instead of 13, most
of them the single gates that drive a replay probe's clock-gate enable,
and routed 192 nets again. The slice then read -80.5 ps over -2.80 ns in
the flow's own report (run 15c: -85.1 ps, -2.84 ns), and the ECO's route
ended with 139 markers, shorts among them, at the south edge where every
ECO route of run 15 has left its markers. The worst path had moved to a
miss-table key register, an ``SDFHx1`` of the LVT library that takes
172 ps to drive 21.9 fF at 281 ps of slew, through the broadcast of the
hit result into another probe's ``ICGx1`` enable, whose setup is 79.3 ps:

::

     4   21.9  281.2  172.0  419.0 ^ u_miss_table.g_entry[15].entry_key_q[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    41   50.3  116.1   46.7 1036.0 v eco_driver9755/Y (BUFx4_ASAP7_75t_SL)
     1    8.6  101.8   54.4 1267.8 ^ _77520_/Y (AO221x1_ASAP7_75t_SL)
               102.3    4.4 1272.2 ^ u_replay.g_entry[11].g_probe[3].u_probe_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                      -79.3 1191.7   library setup time
                             -80.5   slack (VIOLATED)

More buffers moved the miss by 4.6 ps and cost the route, so the default
stays at 150 ps and run 15d was taken no further. Scan flops and clock
gates had kept the threshold that placement gave them, since the flow bars
``SDF*`` and ``ICG*`` from repair everywhere.

Run 15e (``build/ptw_slice_run15e``) is run 15c's ECO with scan flops
and clock gates (``SDFH*``, ``ICG*``) freed for the repair's threshold
swaps. The repair made 316 swaps in place against 279, but none at the
flops and gates of the failing paths: the worst path still starts at an
``SDFHx1`` of the LVT library (132.2 ps to drive 13.1 fF) and ends at an
``ICGx1`` of the RVT library, and the slice read -85.2 ps over -2.95 ns
with 5 markers after the ECO's route. Why the repair passed them over was
not read. The change was not kept.

Run 15f: useful skew at the probes' clock gates
-----------------------------------------------

``tests/probes/clock_gate_skew.tcl`` read each clock gate of run 15c: the 48
replay probe gates stand at leaves of their own tree, at about 119 ps at SS
against some 220 ps for the registers that launch into their enables, and
their enables read -27.3 to -85.1 ps. The 36 registers behind each gate keep
52.5 to 461.2 ps on the paths they start, so each gate's clock could come
later by up to that, less a margin, with hold into its registers (7.8 to
16.5 ps at FF) to be repaired.

Run 15f (``build/ptw_slice_run15f``) is run 15's filled database through the
ECO of commit 7f13ede, which put ``BUFx2`` cells ahead of each failing gate's
clock pin while its enable failed and the registers behind it kept 15 ps
plus one buffer, and buffered the driver of every pin over 290 ps of slew.
On run 15's parasitics the 187 buffers took the enables from -54.6 to
-107.7 ps to between -45.8 and +25.4 ps (the gates of entries 0 to 3 stopped
early, at their registers' margin). The ECO then made 264 threshold swaps,
buffered 23 drivers (17 for slew) and 315 hold endpoints, and rerouted 875
nets; its route ended with 1 marker after 15 iterations (2 h 24 min on 8 threads, peak 21.9 GB).

Extracted, it read -329.1 ps at SS over -434.9 ns, hold -1.5 ps at FF and
-7.2 ps at SS. Three of the new slew buffers' nets had been routed 150.8 to
476.6 um, mostly on M2 and M3, for pins 39.4 to 110.6 um apart
(``eco_driver_net9923``: a 1,106.8 ps slew and 369.4 ps of wire at the next
gate). The clock also left the specification: the slice alone spread over
204.0 to 400.1 ps (196.1 ps against the 100 ps to every sink), and the port
registers stood 59.1 ps from the registers' mean, against 58.8 ps.

Useful skew on the gates can't close the miss inside the skew limit: the
slice's own skew of 66.9 ps leaves some 30 ps for it, against 85.1 ps
needed. Both ECO additions were taken out (commit 50b095f), and no abstract,
GDS or ``signoff`` run was made of run 15f. The enables need a shorter path
in the RTL: the fill's 34-bit key compare in the miss table, the index
encode, its broadcast to 48 probes and each probe's index compare now lie in
one cycle ahead of the gate.

Run 16: useful skew and a last repair, from synthesis
-----------------------------------------------------

Run 16 (``build/ptw_slice_run16``) is the present RTL (after the mask
rewrite of commit 6fd4bce) from synthesis by the flow of commit c716e22: the
clock tree stage delays the replay probe data by 80 ps and the miss-table
sent bits by 60 ps past the registers' mean, and the global route stage
repairs setup and hold once more on its final routes. It synthesized to
42,963 cells (run 15: 42,644). The useful skew took 445 delay buffers, on
the leaves of the probes' gated trees, not ahead of their gates: the rule for
gates found no gate whose registers are all probe data (why was not
read). At the clock tree stage it
read +24.3 ps, with 127.6 ps of skew by design and the port registers up
to 51.3 ps from the registers' mean, which the skew moved (the
specification's 30 ps is missed).

Its global route stopped with GRT-0116: 62 overflow after 30 congestion
passes and 662,325 um of wire, against 562,274 um on run 15. With clock
nets routed as signals the clock tree database still took 658,480 um and
67 overflow, so the clock's layer rule is not the cause. Routed alone,
run 16's placement takes 596,825 um and run 15's 565,999 um, so its
placement is 5% longer to route, and its clock tree stage adds most of the
rest. Which edit of that stage does it was not found. Run 16 was not
routed further.

Not checked
-----------

* The equivalence is not proved: 208 checks of the induction are
  undecided, and the co-simulation is a test.
* gate-level simulation of the new netlist, scan shift, and the four-state
  reset simulation
* BIST in the co-simulation, and the survivors in the fill queue's compares
  (``runs/bench.rst``)
