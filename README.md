# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed top, run 22, with the eight slices of run 15c: M2 to M6](runs/ptw_top/wires_run22.png)

**Status: not signed off.** Both levels are routed to GDS and have been through `signoff`, with their misses listed
in `signoff/pending`. The slice of record is run 15c: the restructured RESOLVE (the present RTL up to one rewrite of
the same function) through an ECO that buffers slow drivers on failing paths. Its whole `signoff` run passes LVS, DRC,
IR drop, gatesim and mutants, and is OPEN on setup (-85.1 ps over 125 endpoints, -2.84 ns in all; run 13, frozen RTL:
-139.7 ps over 1,948, -144.7 ns), 7 slews and 3 routing markers; the LVS verdict fails only on a pending row that
had nothing under it and is removed. The slice fills 53.28% of its core against 54%. Its setup miss lies in the RTL:
every path over 20 ps late ends at a replay probe's clock-gate enable, behind the fill's key compare, the index
encode, its broadcast to 48 probes and each probe's index compare in one cycle. Useful skew on those gates (slice
run 15f) would need 85 ps inside a skew budget of some 30 ps, and was taken out again.

That RTL change is now made (commit eab018c): each probe takes its own entry's bit of the fill's one-hot match. Slice
run 17, the present RTL from synthesis, reads +13.7 ps at the clock tree stage and +18.3 ps at global route (run 15:
-69.7 ps), with 44,066 cells at synthesis. Its global route needed a layer adjustment of 0.20 (commit 7215c99), and
its detailed route then converged slowly on one spot of the south edge (x 90 to 130 um below y 30 um, 379 markers
after 18 rounds): at this commit it has no routed database, extraction, ECO or `signoff` run, so run 15c stays the
slice of record ([runs/ptw_slice/fill_enable.rst](runs/ptw_slice/fill_enable.rst)).

The latest top is run 22, the first with chain trunks (design review row 45) and the first top on the present RTL's
slice views (run 15c) to go through its ECO, GDS and `signoff` (every check but the function groups, which CI runs
on every landing; [runs/ptw_top/signoff_run22.txt](runs/ptw_top/signoff_run22.txt)). It passes setup in every mode,
clocks (the port registers' skew too), IR drop, parasitics, gatesim, crossings, equivalence and 12 more checks. It
fails hold at FF at two `ring_clk` scan inputs of slices 3 and 4 (-29.5 ps) and LVS on 4 shorts at the east end of
the band, and is OPEN on routing (148 M6 spacing markers beside the trunks' NDR wires and 11 shorts at that same
spot), 2 DRC markers there, 1 clock slew pin (334.4 ps) and levels. Flat with slice run 15c (`make clock-insertion`),
`clk` reaches every sink at 487.9 to 605.0 ps with 117.1 ps of skew, against 595 ps and 100 ps. The top of record
in `runs/signoff.csv` stays run 18s (slice run 13's views, the RTL before the RESOLVE restructure), whose whole
`signoff` run passes setup and hold and is OPEN on routing, DRC (1,220 M5.AUX.3 at the corridors' jumpers), 3 slews
and levels.

## Targets and measured results

Figures name their run ([runs/index.rst](runs/index.rst)). Slice run 13 is slice run 11's placement with the
clock balance of commit 0c6590a, through its ECO and GDS in `build/ptw_slice_run13`
([runs/ptw_slice/signoff_run13.txt](runs/ptw_slice/signoff_run13.txt)); slice run 11 is the one before
([runs/ptw_slice/signoff_run11.txt](runs/ptw_slice/signoff_run11.txt)). Top run 16 is placed by the flow of commit
26c79c8 (run 15's placement and scan), built from its clock tree on by the flow of commit 788a44d, and taken
through the ECO of commit fdd2c68 with `TOP_ECO_REPAIR=1` and `TOP_DRT_ITERATIONS=15`, on slice run 13's views, in
`build/ptw_top_run16` ([runs/ptw_top/signoff_run16.txt](runs/ptw_top/signoff_run16.txt),
[runs/ptw_top/route.rst](runs/ptw_top/route.rst)). Top run 17 is run 16's routed database taken through the ECO of
commit 3ac1f4c with `TOP_ECO_REPAIR=1` and `TOP_ECO_DRT_ITERATIONS=10`, in `build/ptw_top_run17`, with its route
and reroute sessions run by hand with the recipe's commands after an out-of-memory stop, and its last reroute stopped
for time ([runs/ptw_top/signoff_run17.txt](runs/ptw_top/signoff_run17.txt), run 17 in
[runs/ptw_top/route.rst](runs/ptw_top/route.rst)). Top run 18 is run 18c's global route (the clock trunk flow of commit bae01ba)
through detailed route, the ECO with `TOP_ECO_REPAIR=1` and `TOP_ECO_DRT_ITERATIONS=10`, and one reroute of open
trunk nets, in `build/ptw_top_run18`; its whole `signoff` run was made at commit ceb8f9e with `--record`
([runs/ptw_top/signoff_run18.txt](runs/ptw_top/signoff_run18.txt), run 18 in
[runs/ptw_top/route.rst](runs/ptw_top/route.rst)). Slice run 14 is the slice flow of commit f4dfa21 from its
floorplan on ([runs/ptw_slice/signoff_run14.txt](runs/ptw_slice/signoff_run14.txt)); the top is not built on it.
Slice run 15 is the restructured RESOLVE from synthesis by the slice flow of commit bd4e28a, in
`build/ptw_slice_rtl2g`; its whole `signoff` run was made at commit 9596714 with `--record`
([runs/ptw_slice/signoff_run15.txt](runs/ptw_slice/signoff_run15.txt),
[runs/ptw_slice/resolve.rst](runs/ptw_slice/resolve.rst)). Top run 18s is run 18's final database with the final
threshold swaps of commit 29986b8, in `build/ptw_top_run18s`; its whole `signoff` run was made at commit 20462dd with
`--record` ([runs/ptw_top/signoff_run18s.txt](runs/ptw_top/signoff_run18s.txt)). Slice run 15c is run 15's
filled database through the ECO of commit 8c24912, in `build/ptw_slice_run15c`; its whole `signoff` run was made at
commit eb4b8a6 with `--record` ([runs/ptw_slice/signoff_run15c.txt](runs/ptw_slice/signoff_run15c.txt)). Top run
21 is the flow of commit b8be98a from the floorplan on, on slice run 15c's views, taken to GDS with
`TOP_ECO_REPAIR=0` and the final swaps, in `build/ptw_top_run21`; its whole `signoff` run was made at commit b8be98a
without `--record` ([runs/ptw_top/signoff_run21.txt](runs/ptw_top/signoff_run21.txt)). Top run 22 is run 21's scan
database through the clock tree stage of commit 706a773 and on to detailed route, in `build/ptw_top_run22`, then
through the ECO of commit 9b8294b (with `TOP_ECO_REPAIR=1`; the steps after its reroute of open nets were run from
a copy of the recipe's commands, [runs/ptw_top/route.rst](runs/ptw_top/route.rst)) and to GDS; its `signoff` run
(every check but `design`, `bench`, `coverage` and `mutants`, without `--record`) was made at commit a51d7f6
([runs/ptw_top/signoff_run22.txt](runs/ptw_top/signoff_run22.txt)), and `make clock-insertion` and `make
flat-timing` ran on it with slice run 15c at commit 1e8cfa3. The
figures in `runs/signoff.csv` are those of slice run 15c and top run 18s.
Timing is at SS with 5% OCV and 35 ps of setup uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice -85.1 ps over 125 endpoints, -2.84 ns (run 15c), into a replay probe's clock-gate enable; run 15, before the ECO's driver buffers, -101.6 ps over 1,037 endpoints, -41.8 ns; run 13, frozen RTL, -139.7 ps over 1,948, -144.7 ns; top met at SS, +12.4 ps (run 18s; run 18: -14.3 ps), and met in every mode on run 22 (+5.5 ps in func); flat, top and slices, -137.5 ps at SS on top run 18 with slice run 13 (inside the slices) | slice 15c, 15, top 18s, 22 (`signoff`), top 18 (`make flat-timing`) |
| hold | at SS and FF, 8 ps uncertainty | slice met at every corner and mode (run 15c; run 15: +5.6 ps); top met at every corner and mode, +1.4 ps at FF (run 18s); top run 22 -29.5 ps at FF at 2 `ring_clk` scan inputs of slices 3 and 4, and flat with slice run 15c -14.7 ps at FF at 3 endpoints; flat, top and slices, on top run 18 in all three modes: +1.4 ps at FF, +20.0 ps at SS (run 16: -21.8 ps at `scan_out[71]` and about -6 ps at 202 slice intake registers) | slice 15c, top 18s, 22 (`signoff`), top 18, 22 (`make flat-timing`) |
| ring clock, scan shift | 100 MHz, asynchronous; shift its own mode | slice met in `shift` and `capture`; every chain of slice runs 15's and 15c's final netlists shifts (8 chains, 1,043 cycles), and all eight top chains (64 to 71) of top run 16's final netlist shift (1,011 cycles); `signoff --early` passes at both levels | slice 15, top 16, CI |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | slice alone 204.1 to 271.0 ps, skew 66.9 ps (run 15c; run 13: 204 to 271 ps, 67 ps); flat, top and slices, on top run 18: `clk` 518.6 to 600.3 ps, skew 81.7 ps, 826 sinks over 595 ps, and `ring_clk` 473.7 to 602.0 ps, skew 128.3 ps (`make clock-insertion` fails; run 17: `clk` 609.0 to 727.0 ps, 118.0 ps); `signoff` clocks passes on run 18 (run 17: five pins' clock slew at TT); the top's own registers after detailed route, on the slices' views: run 21 573.8 to 721.9 ps, skew 182.6 ps (trunks broken), run 22 (chain trunks) 513.3 to 596.2 ps, skew 130.9 ps, slices' clock pins 306.8 to 361.1 ps (flow's clock report, before the ECO); flat, top run 22 with slice run 15c: `clk` 487.9 to 605.0 ps, skew 117.1 ps, 529 sinks over 595 ps, `ring_clk` skew 179.1 ps (`make clock-insertion` fails); `signoff` clocks passes on run 22 | slice 13, top 18, 21, 22 |
| port budgets | quad 530 ps, translation 470 ps, AXI 640 ps, ring 4 ns | slice: `signoff` clocks and SDC checks pass; the worst setup path is internal | slice 11 (`signoff`) |
| SLVT share | at most 32% of cells | slice run 15c 16.5%, top run 22 15.2%, top and slices 16.4% (`make slvt-share` passes; slice 13 with top 18: 21.0% chip) | slice 15c, top 22 |
| utilization | 54% per slice | 53.28% on slice run 15c (53.27% on run 15), which does not round to 54% (`make utilization-channels` fails; run 13: 54.02%) | slice 15c |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um (`make utilization-channels` passes) | top 18 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice run 15 routed on M2 to M6 with no marker; run 15c's ECO route left 8, of which `signoff` finds 3 (M3 spacing and end-of-line against VSS, no short), and LVS and DRC pass (run 15: 2 shorts; run 13: routing, DRC and LVS pass); top run 18 (and 18s, the same wires) routed on M2 to M7 with 74 markers, 81 after its ECO and 10 after the reroute of five trunk nets that the ECO's route opened; `signoff` finds 183 markers (169 M6 spacing beside the trunks' wires, held to the LEF's spacing), no short and no open, and LVS passes (run 17: 212 markers, one open net); DRC on the deck's 351 sampled windows finds 1,220 M5.AUX.3 at the corridors' jumpers and 2 M4.S.1 (run 17: passes); top run 21 (jumpers over their pads): `signoff` routing 54 markers with 20 shorts (18 M7 at the die's edges), LVS 2 shorts, DRC 17 markers and no M5.AUX.3; top run 22: 41 markers after its last reroute, `signoff` routing 148 M6 spacing beside the trunks and 11 shorts at the band's east end (x 714.5 to 718.0 um), no M7 short at the die's edges, LVS 4 shorts there, DRC 2 M4.S.1 there | slice 13, top 18, 21, 22 (`signoff`) |
| static IR drop | at most 3% per rail at 1.25 x peak, shared 0.6% slice and 1.8% top at peak | slice passes at the workload on run 15 (run 13: 0.79% and 0.68%), and at 1.25 times 0.500% and 0.550% against 0.75% (`make ir-maps-slice` passes, on run 15c too; run 13: 0.99%); top VDD 1.58%, VSS 1.56% at the workload on run 18 (run 18s passes with the same grid); at 1.25 times the top's VDD 1.972% and VSS 1.951% against 2.25%, and with slice run 13's drop VDD 2.964% and VSS 2.807% against 3% (`make ir-maps-top` passes); top run 22 with slice run 15c: VDD 1.963% and VSS 1.941%, with the slice's drop 2.463% and 2.491% (passes) | slice 15, top 18, 18s (`signoff`, `make ir-maps`) |
| hit latency | at most 9 cycles | 7 cycles (`bench_hit_latency_cycles`) | bench |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles (`bench_quads_per_kcycle`) | bench |
| sustained workload | every slice offered a quad, a fill every cycle | 827 quads per 1,000 cycles accepted per slice (installs take bubbles) | bench |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 42,445 at synthesis (frozen RTL), 42,644 with the RESOLVE restructure; top's own 19,852 at synthesis (`signoff` size counts 19,477) | `signoff` size, slice 15 |
| BIST | March FD, 35 operations per word, both backgrounds | all eight SRAMs pass on the final netlists of slice runs 9, 11, 15 and 15c in 9,152 cycles; an injected fault fails on RTL, in `make bist-netlist-test` and in gatesim's `+test=bist_fault` on both slice netlists of run 11 | `make bist-netlist`, bench `+test=bist_fault` |
| coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | `--only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30) and 85% (17 of 20) on the present RTL with the bench's walk-cache model and parked-quad case (25 of 30 without them); slice 86.7% and 95% | `--only mutants` at commit cef951e ([runs/bench.rst](runs/bench.rst)) |

## RTL freeze

The RTL was frozen at commit 24610fc: the slice synthesized to 42,445 cells (5,603 flip-flops) with `REPLAY_DEPTH`
12, the top's own logic to 19,852 cells, and the slice's outline is 170.694 x 107.19 um. Coverage runs in CI at both
levels (`--only coverage`). From there an RTL change needs a reason from a report, a review row or a failing test,
named in its commit.

One change has been made since, merged at commit ac6a13b: the RESOLVE restructure of the slice
([runs/ptw_slice/resolve.rst](runs/ptw_slice/resolve.rst)), for slice run 13's sign-off setup miss of 139.7 ps from
the miss-table keys into RESOLVE. Every port keeps its behaviour, the compare and allocate stay in one cycle, and the
outline and `REPLAY_DEPTH` are unchanged. The slice now synthesizes to 42,644 cells (5,603 flip-flops), and the top's
own logic is unchanged. Its equivalence with the frozen RTL is not proved (208 of 611 one-cycle induction checks
undecided); 32 co-simulation runs of 2 M cycles agree. Commit 6fd4bce then rewrote one part-select of the restructure as a
mask, with the same function, since Icarus rejected it and the four-state reset simulation (`make xcheck`) could not
build. Slice run 13 and the tops built on it, up to run 18s, are of the frozen RTL. Slice
run 15, the slice of record, was synthesized before that rewrite; top runs 19 and 20 stand on its views.

A second change was made at commit eab018c, for slice run 15c's sign-off setup miss of 85.1 ps into the replay
probes' clock-gate enables (design review row 46, [runs/ptw_slice/fill_enable.rst](runs/ptw_slice/fill_enable.rst)).
The miss table hands the replay buffer its one-hot entry match in place of the encoded index, and each waiting probe
picks its own entry's bit. Its ports, cycles and outline are unchanged, and the slice now synthesizes to 44,066 cells.
The miss table asserts in simulation that it never holds a key twice, which makes the two enables equal. Co-simulation
against the frozen RTL (8 seeds of 2 M cycles, `tests/equiv/cosim.sh`) found no differing cycle; the one-cycle
induction was not run on it.

## Using the repository

| command | what it does |
| --- | --- |
| `bash .ci/run` | the landing checks (runs `make ci`); this is the project's test command |
| `make ci` | `signoff` lock, design, bench and mutants at both levels, the unit and case checks, the slice through global placement with its floorplan and scan checks, and `signoff --early` at both levels |
| `make slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-grt slice-route slice-fill slice-eco slice-gds slice-abstract` | the slice's flow stages, under `build/ptw_slice/` |
| `make top-synth top-floorplan top-place top-scan top-cts top-grt top-route top-eco top-gds` | the top's flow stages, under `build/ptw_top/`; `TOP_ECO_REPAIR` sets the ECO (0 none, 1 full repair, 2 threshold swaps alone); `make top-wires-image` draws the routed wires |
| `make signoff` | both levels to GDS and views, `signoff` at each level, and the project's own sign-off scripts with their failing-input tests |
| `make flat-timing clock-insertion ir-maps slvt-share utilization-channels bist-netlist` | the project's own sign-off scripts, each with a `-test` target that plants a fault |
| `make model` | the Murphi protocol models with rumur (not in CI; `apt-get install rumur`) |
| `make xcheck`, `make slice-scan-shift` | four-state reset simulation of the top; shift through every scan chain of the placed slice |
| `make unit`, `make cases`, `make spef-opens-test` | unit testbenches of the shared blocks; the reference model against the committed case files; the ECO's open-net check on planted faults |

Every stage is redone when the content of its inputs changes (a top stage's digest hashes its inputs' contents, not their paths). `build/` may be a link to a cache folder.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, and
rumur for the protocol models.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the behavioural model of `fakeram7_128x64` |
| `model/` | reference model (`ptw_ref.py`) and the Murphi protocol models |
| `tests/` | case files with their generator, unit testbenches |
| `sdc/` | constraints of each level, modes `func`, `shift` and `capture` |
| `flow/` | synthesis settings and the project's Tcl stages for each level |
| `scripts/` | the project's own checks and the CI step runner |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Open items

State at this commit (links in the cache folder: `build/ptw_slice` to slice run 15c, `build/ptw_top` to top run 22;
`build/signoff/ptw_slice` holds slice run 15c's `signoff` run for the top's levels check):

- Slice setup, -85.1 ps on run 15c. Every path over 20 ps late ends at a replay probe's clock-gate enable: the fill's
  34-bit key compare in the miss table, the index encode, its broadcast to 48 probes and each probe's index compare
  lie in one cycle ahead of the gate, whose clock comes about 100 ps before the registers that launch into it
  (`tests/probes/clock_gate_skew.tcl`). Delaying the gates' clocks (slice run 15f, [runs/ptw_slice/resolve.rst](runs/ptw_slice/resolve.rst))
  needs 85.1 ps (up to 107.7 ps on run 15's parasitics), and the specification's skew of 100 ps to every sink leaves the slice some 30 ps; run 15f also
  routed three new nets over 150 to 477 um and read -329.1 ps. The RTL change is made (commit eab018c, above), and
  slice run 17 carries it to +18.3 ps at global route. Its detailed route (8 threads, started at global route's
  guides) had 29,252 markers after the first round, 412 after 16 and 379 after 18, every one of them at x 90 to 130 um below
  y 30 um, where the miss table's key clocks meet the south pins under the top's M6 lane; slice run 15 had
  235 after 9 rounds there at an adjustment of 0.25. A region of 0.35 over that spot at global route (run 17d) did
  not converge in 13 rounds and was stopped. The spot needs room at placement, or the route has to be left to
  finish (run 15's took 2 h 9 min). Then the ECO, the abstract, `signoff` and a new top on its views.
- Slice run 16 and run 17 at 0.25: the first global route of the present RTL ends with gcells over capacity
  (62 and 2) after 30 rounds of detours (662,325 and 644,306 um of wire, against 562,274 um on run 15), which
  is why the adjustment is now 0.20.
- Slice utilization is 53.28% on run 15c: the restructure removed 134 um2 of cells, so `make utilization-channels`
  fails until cells are added or the outline is derived again from the restructured RTL, which moves the top's
  floorplan. Slice run 17 synthesizes to 121.6 um2 more than run 15 (8,551.6 against 8,430.0 um2); its routed
  utilization is not yet measured.
- Slice run 15c keeps 3 routing markers against VSS at x 119 to 122 um, y 12 to 14 um, and 7 pins over the slew limit
  at SS (worst 371.9 ps). Scan flops and clock gates stay barred from repair in every stage (runs 15d and 15e).
- Top run 22 (`signoff`, commit a51d7f6): hold at FF misses by 29.5 ps at `scan_in[31]` and `scan_in[39]`, whose
  slices' `ring_clk` pins (column 3) come 94 ps after the ports' reference register. The ECO's hold repair saw them
  met, and `tests/probes/hold_sessions.tcl` shows why: before the ECO they read +5.0 ps at FF in a one-corner session
  and +5.1 ps with both corners loaded, and the final database reads -29.5 ps. The reroute of the three trunk nets
  that the ECO's route opened came after the hold repair and moved column 3's `ring_clk` pins from 252.9 to 314.4 ps
  at FF. A hold repair after that reroute, or an ECO route that opens no trunk net, is needed.
- Top run 22's routing: 11 shorts and 2 DRC markers at the band's east end (x 714.5 to 718.0 um, y 115.8 to
  118.5 um), where the AXI read data, the `axi_araddr` ports and two clk leaf nets meet the grid's M3 rails; the
  router's 41 markers left there were not cleared by its iterations. Run 22's global route already overflowed 34
  gcells at x 710 to 720 um (the AXI read data `beat_data`, walker nets and the group 3 clock), beside 93 near
  x 250 um and 95 near x 600 um. The cause was the pin placer's packing of the 145 AXI ports two M4 tracks apart
  into 14 um at the band's end, with about 800 hold buffers of the read inputs beneath the band's last M7 straps.
  The floorplan now places the east edge's ports six tracks apart about the band (commit d3134b2): on run 22e,
  the same flow to global route, no gcell overflows at the east end (run 22b: 34) and setup after repair reads
  +20.0 ps (+0.2 ps), but `clk` skew at global route rose from 122.7 to 170.4 ps, and run 22e was not routed in
  detail ([runs/ptw_top/route.rst](runs/ptw_top/route.rst)). 148 M6 spacing markers stand beside the trunks'
  NDR wires, held by the checker to the LEF's spacing. The 18 M7 shorts at the die's edges of runs 20 and 21 are not
  in run 22.
- Top clock. On run 22 the slices' `clk` pins stand 50 ps apart (310.9 to 360.6 ps) though global route read 36 ps,
  and flat with slice run 15c `clk` spans 487.9 to 605.0 ps (117.1 ps of skew, 529 sinks over 595 ps) and `ring_clk`
  179.1 ps. Delay steps ahead of the early columns' slice pins, put in by the ECO (run 22c), drove those pins at up
  to 373.9 ps of slew after their route and took setup to -526.8 ps, so they came out again. The stages had timed
  the trunk three ways: at M5's RC at the clock tree stage, at a fifth of its resistance (the rule's width) on
  whatever layer the global router chose, and at M6's minimum-width resistance once extracted. The clock tree stage
  now estimates clock wires at M6 and M5, and the global route stage times each trunk stretch as laid along its
  corridor and adds or removes column steps (commits 22eee6b and 194e33b). On run 22g, the same flow to global
  route, the slices' `clk` pins stand 299.4 to 311.8 ps apart by 12.4 ps and the skew to every sink reads 93.9 ps
  with the slices' views (run 22e: 266.3 to 367.1 ps, 170.4 ps). It has not been routed in detail, and a chain's
  last run (`ring_clk_trunk_tap3_buffer/A`, 334.4 ps of slew on run 22) and `ring_clk_trunk_stage2`, which the
  router takes off its M6 rail, are still open.
- The ECO's route opens trunk nets that it was not asked to touch (three on run 22 and on 22c); their reroute on
  the filled database takes a whole pass of the router (1 h 30 min on run 22). The detailed router reads a net's
  existing wires at the layer's default width, since it does not read the wire's non-default rule (seen in its
  source, not tested), which may be why. The same source marks a net whose wires are encoded as FIXED as a fixed
  net and then rips up only incrementally, which is the next thing to try on the trunks (not tested). On run 22 the
  reroute came after the ECO's hold repair and moved column 3's `ring_clk` pins 61.5 ps later at FF, which is the
  hold miss above.
- DRT-1231 in the ECO's route and in the reroute of open nets is now retried with the wires around the named pin
  and the pin's own net cleared (commits 9b8294b and 94962b6); run 22 needed three tries, and run 22c three in each.
- Scripts. On top run 22 with slice run 15c: `make clock-insertion` fails (above); `make flat-timing` fails in
  `func` at SS by 83.7 ps inside the slices (842 endpoints) and, in every mode, hold at FF by 14.7 ps (the two scan inputs
  above, and 1.0 ps at `scan_out[71]`); shift and capture pass at SS. `make ir-maps` passes on run 22 with slice run 15c (slice 0.500% and 0.550% against 0.75%; top
  1.963% and 1.941% against 2.25%, with the slice's drop 2.463% and 2.491% against 3%), and `make slvt-share` passes
  (slice 16.5%, top 15.2%, chip 16.4% of cells). `make bist-netlist` and `make slice-scan-shift-final`
  pass on the final netlists of slice runs 15 and 15c (all eight SRAMs; 8 chains, 1,043 shift cycles).
- `make signoff` has not passed as a whole target, and `make handoff` has not run. Top run 22's `signoff` run left
  out the function groups, so its `goals` check found no bench figures, and it has no `--record`: the top of record
  in `runs/signoff.csv` stays run 18s.
- The CI dry run of commit 53a2156 passed 11 of 11 steps in a clean clone (and that of fd9f6be before it); the
  later commits change the README only.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst); no bench run races a walk against a
  table-base write.
- Later sessions: runs 19 and 20 stand on slice run 15's views, runs 21, 22 and 22c on 15c's. A top through its ECO
  and sign-off needs its slice's own `signoff` run under `build/signoff/ptw_slice`, which the top's levels check
  reads. A script that a running session reads must not be edited until the session ends: run 22's reroute read on
  past the old end of `open_reroute.tcl`. Slice run 15c was synthesized before commit 6fd4bce's rewrite, so a slice
  target on it re-synthesizes unless its final database is named old (`make slice-scan-shift-final -o
  build/ptw_slice/6_final.odb`).
