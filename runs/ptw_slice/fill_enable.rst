Replay probe enables from the one-hot entry match
=================================================

Slice run 15c's ``signoff`` run misses setup at SS by 85.1 ps over 125
endpoints, and every path more than 20 ps late ends at the enable of a
replay probe's clock gate (``u_replay.g_entry*.g_probe*.u_probe_gate.u_icg/ENA``).
A worst path from its setup report:

.. code-block:: text

   0.2201 ^ u_fill_queue.arrival_key[5]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   0.7424 ^ _49346_/Y (AND4x1_ASAP7_75t_SL)         fill key compare, one entry
   0.8700 v _49483_/Y (NOR2x2_ASAP7_75t_SL)         index encode
   1.0568 v place4437/Y (BUFx3_ASAP7_75t_SL)        broadcast to 48 probes
   1.2625 ^ u_replay.g_entry[8].g_probe[3].u_probe_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   1.2952   clock at the gate's CLK (119.2 ps after the port)
   1.1775   data required time
  -0.0851   slack (VIOLATED)

The enable held the fill's whole decision: the 34-bit key compare in each
miss-table entry, the encode of the matching entry's index, its broadcast
to the 48 probes, and each probe's compare of that index with the entry
index it waits on. The gate is clocked about 100 ps before the registers
that launch into it, and its setup time at an enable slew of 131.5 ps is
82.7 ps. Delaying the gates' clocks (slice run 15f) needs 85 to 108 ps,
more than the 100 ps skew limit leaves, so the change was made in the RTL
(design review row 46).

Change
------

The miss table gives the replay buffer its one-hot match vector
(``fill_entry``) in place of the encoded index (``fill_index``). A probe
that waits holds its miss-table entry in its low four data bits, and picks
that entry's bit of the vector. The encode and the 4-bit compare are gone,
and the fill-take term falls away, since a set bit already means that the
fill matched a valid entry. The old and new enables are equal wherever at
most one entry matches, and the miss table holds no key twice: it now
asserts that in simulation for every pair of valid entries. The slice's
clock balance no longer delays the probes' gates (the 80 ps group of slice
run 16, 445 buffers).

Verification
------------

The slice's ``signoff`` function groups pass on the new RTL (lock, design,
bench, coverage, mutants; ``build/sig_fn_s17``), and ``make xcheck
xcheck-test`` passes. The top's draw fell to 25 of 30 caught mutants with
the new RTL, since the draw follows the RTL, and the bench's walk-cache
model and parked-quad case took it to 27 of 30 (``runs/bench.rst``).

Co-simulation against the frozen RTL of commit 24610fc
(``tests/equiv/cosim.sh``, ``LAST_SEED=108``) ran 8 seeds of 2,000,000
cycles in the four mixes, with 6.9 million translations, 1.0 million miss
requests and 0.49 million cycles with the miss table full, and found no
differing cycle. The one-cycle induction of ``tests/equiv/run.sh`` was not
run on this change.

Slice run 17
------------

Slice run 17 is the new RTL from synthesis with the present flow, in
``build/ptw_slice_run17``. It synthesized to 44,066 cells (8,551.6 um2;
run 15: 42,644 cells, 8,430.0 um2). At the clock tree stage the worst
path before repair was a probe's gate enable at -120.2 ps on placement
parasitics, and repair reached +13.7 ps with 775 threshold swaps. The
enable's path there runs from the fill compare through two buffers to the
48 probes and then through the 16-to-1 selection, which synthesis built
nine gates deep:

.. code-block:: text

   702.4 v _51071_/Y (OR4x1_ASAP7_75t_SL)          fill key compare
   731.7 ^ _51072_/Y (NOR2x1_ASAP7_75t_SL)         one entry's match
   870.9 ^ place5060/Y (BUFx5_ASAP7_75t_SL)        broadcast
  1231.1 ^ u_replay.g_entry[8].g_probe[0].u_probe_gate.u_icg/ENA
    25.9   slack (MET)

Its first global route at the stage's layer adjustment of 0.25 ended with
2 gcells over capacity after 30 rounds of detours and 644,306 um of wire,
at the miss table's key clocks on the south edge (x 103 um, y 11 um), and
stopped with GRT-0116, as slice run 16 had with 62 gcells and 662,325 um.
The router asked for a smaller adjustment (GRT-0704). At 0.20 the first
route converged in 16 rounds to 559,518 um (run 15: 562,274 um at 0.25),
and the stage ended at +18.3 ps at SS and +10.0 ps of hold at FF (run 15:
-69.7 ps).

A trial with the probe's index decoded from its register and ANDed with
the match vector (slice run 17b, ``build/ptw_slice_run17b``) shortened the
selection to five gates, and read -96.4 ps before repair and +15.1 ps after
it at the clock tree stage, and +12.2 ps at the end of global route. It was
not kept, since the worst paths at both stages then end at the probes' data
inputs through the retry compare, which the trial does not touch.

Detailed route
--------------

Run 17's detailed route (8 threads, from the global route stage's guides)
converged far more slowly than run 15's, and every marker after the first
rounds lay in one spot of the south edge, x 92 to 133 um and y 2 to 24 um,
where the miss table's gated key clocks meet the south pins under the top's
M6 lane (the report written after round 11, the router's iteration 10, holds 1,341 markers: 630
end-of-line keep-out, 272 shorts, 174 spacing, on M2 to M5):

.. list-table::
   :header-rows: 1

   * - markers after round
     - 1
     - 4
     - 9
     - 12
     - 16
   * - slice run 15 (adjustment 0.25)
     - 26,062
     - 2,369
     - 235
     - 75
     - 9
   * - slice run 17 (adjustment 0.20)
     - 29,252
     - 5,079
     - 1,870
     - 865
     - 412
   * - slice run 18 (0.20, routability-driven placement, below)
     - 25,926
     - 1,397
     - 128
     - 29
     - 0 after round 15

At 0.20 the global router reads more room everywhere, which likely let it
pack that spot tighter than at 0.25 (not traced net by net). The cell
density there (52 to 63% of each 10 um square) is no higher than around
it. A trial with a region
adjustment of 0.35 on M2 to M5 over x 85 to 135 um and y 0 to 30 um (run
17d, from run 17's clock tree database, ``build/ptw_slice_run17d``) ground
through 13 rounds of its first global route in 29 minutes without ending,
since the spot had overflowed at 0.25 already, and was stopped. Room for
that spot at placement (a density limit or padding for the miss table's
key clock buffers there) is the next thing to try.

Run 17's route stopped with the session that ran it, in its 20th round
(379 markers after round 18 and 289 after round 19, every one in that
spot; those two rounds took 12 and 20 minutes), and has no routed
database. Two figures of the table above were read from the router's logs
again for this record: an earlier version gave 16 for run 15's round 16
(its round 17) and 623 for run 17's round 12 (its round 13).

Slice run 18: routability-driven placement
------------------------------------------

Run 17's global placement was timing-driven only; the placer's routability
mode had not been used. Slice run 18 (commit 513c5ef, in
``build/ptw_slice_run18``) is run 17's synthesis and floorplan with the
second global placement pass both timing- and routability-driven (RUDY on
M2 to M6). The placer's weighted routing congestion fell from 1.167 to
1.125 over 16 rounds, with 3.25% of inflation where demand was highest,
without reaching its target. Its figures against run 17:

.. list-table::
   :header-rows: 1

   * - stage
     - slice run 17
     - slice run 18
   * - global route (adjustment 0.20)
     - no overflow, 559,518 um, +18.3 ps SS, hold +10.0 ps FF
     - no overflow, 579,948 um, +10.3 ps SS, hold +10.0 ps FF
   * - utilization at global route
     - not read
     - 54% (9,711 um2 of 17,997.7 um2)
   * - detailed route, markers after rounds 1, 4, 9, 12, 15
     - 29,252; 5,079; 1,870; 865; 524 (not finished in 19 rounds)
     - 25,926; 1,397; 128; 29; 0 (1 h 50 min on 8 threads, peak 19.7 GB, 482,662 um)

Run 15 (0.25, timing-driven placement) routed in 2 h 9 min to 0 markers
with 461,290 um.

After detailed route and fill, on extracted parasitics, run 18 reads
-90.1 ps at SS over 1,134 endpoints (TNS -28.9 ns) and -4.0 ps of hold
at FF: global route had read it 100 ps better. Its worst path runs from a
miss-table key register (``u_miss_table.g_entry[13].entry_key_q[1]``,
SDFHx1, 331 ps of slew at QN into 26.1 fF, launched at 281.0 ps against the
capture's 240.6 ps) through the key compare and the new miss's duplicate
check to another entry's key register, with an OR3x1 and a BUFx2 driving
12 and 8 loads at 243 ps of slew on the way; the next paths end at the
replay probes' data registers (``probe_data_q[3]``, ``probe_data_q[15]``).
The clock gates' enables no longer appear among the worst paths.

The ECO (the slice's ECO stage, unchanged since run 15c) swapped 339 cells
to other thresholds in place, buffered 24 slow drivers on failing paths
(among them the QN of seven miss-table key registers at 190 to 332 ps of slew) and
added one hold buffer, and routed 50 nets again. Its route's first try
stopped with DRT-1231 on a fill-queue register's D pin after two
iterations; the second, with the nets around that pin cleared, ended with
3 markers (two spacing against VDD and VSS on M3 and M4, one on a clock
leaf net on M2, at x 103 to 125 um, y 6 to 15 um) in 1 h 8 min. After the
ECO the stage's own report reads -44.2 ps at SS over the failing
endpoints (TNS -5.19 ns; run 15c: -85.1 ps), +5.9 ps of hold at FF and
+23.8 ps at SS. The worst path now runs from a key register of entry 14
into a replay probe's data register (``probe_data_q[0]``), and the next
ones end at a probe's gate enable and at other probes' data. The flat
utilization check reads 53.97% of the core on run 18's final database
(6,739.7 um2 of cells, 84.8 um2 of taps, 2,889.2 um2 of macros), which
rounds to the specification's 54%.

Run 18's whole ``signoff`` run with ``--record`` (commit 349d338,
``runs/ptw_slice/signoff_run18.txt``) is SIGNOFF FAIL with 23 checks
passed: LVS, equivalence with the present RTL, gatesim (24 of 24), mutants,
bench, coverage, crossings, IR drop, clocks and hold at every corner and
mode pass. Setup at SS misses by 44.2 ps over 338 endpoints (-5.19 ns in
all), 48 pins at SS are over the 320 ps slew limit (the scan enable of
the miss table's key registers, up to 380.2 ps, and 389.2 ps at FF), and
the routing check finds 2 of the ECO's 3 markers. DRC fails on 2 M4.S.1 at
(109.03, 6.77) um, the routing check's M4 marker, for which a pending row
was added after the run. ``make bist-netlist`` (all eight SRAMs) and ``make
slice-scan-shift-final`` (8 chains, 1,043 shift cycles) pass on its final
netlist. Run 18 is now the slice of record in
``runs/signoff.csv``; top run 23 stands on slice run 15c's views, and no
top has been built on run 18's.
Not run
-------

Run 17 has no routed database. A top on run 18's views was not built, and run 18 was not timed flat with a top.
