# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed top, run 23, with the eight slices of run 15c: M2 to M6](runs/ptw_top/wires_run23.png)

**Status: not signed off.** Both levels are routed to GDS and have been through `signoff`, with their misses listed
in `signoff/pending`. The slice of record is now run 18 (below). The one before, run 15c, is the restructured
RESOLVE through an ECO that buffers slow drivers on failing paths; its whole `signoff` run passes LVS, DRC, IR drop,
gatesim and mutants, and is OPEN on setup (-85.1 ps over 125 endpoints, -2.84 ns in all), 7 slews and 3 routing
markers, and it fills 53.28% of its core against 54%. Every path of run 15c over 20 ps late ends at a replay probe's
clock-gate enable, which the RTL change of commit eab018c takes out of the fill's path
([runs/ptw_slice/fill_enable.rst](runs/ptw_slice/fill_enable.rst)). The top of record, run 23, stands on run 15c's
views.

Slice run 18 is that RTL from synthesis with a routability-driven global placement (commit 513c5ef). Slice run 17,
placed for timing alone, never finished its detailed route: its markers piled up at the miss table on the south
edge (289 after 19 rounds). Run 18 routed to no marker in 15 rounds (1 h 50 min) and reads 54% utilization at global
route, but its setup after detailed route and fill is -90.1 ps at SS over 1,134 endpoints (+10.3 ps at global
route), on miss-table key paths and the replay probes' data registers rather than the gates' enables.
Its ECO (buffers at slow drivers and threshold swaps, as on run 15c) took it to -44.2 ps over 338 endpoints (-5.19 ns
in all; run 15c: -85.1 ps), and its whole `signoff` run with `--record`
([runs/ptw_slice/signoff_run18.txt](runs/ptw_slice/signoff_run18.txt)) passes LVS, IR drop, gatesim, equivalence,
crossings and hold at every corner, and is OPEN on setup, 48 slews (the scan enable of the miss table's key
registers, up to 389 ps at FF), 2 routing markers, and FAILs on DRC at one of them (2 M4.S.1, for which a pending
row is now added). It fills 53.97% of its core, which passes `make utilization-channels`. Run 18 is now the slice of
record in `runs/signoff.csv`; no top has been built on its views yet.

The latest top is run 23 (commit 73b263d's ECO, on slice run 15c's views), the first with the east edge's ports
spread and the trunk timed along its corridors to be routed in detail. Before its ECO's route the trunk nets' wires
are encoded FIXED, so that the router does not open them: the final extraction found no open net, and no trunk was
routed again (run 22: three, which caused its hold miss of 29.5 ps). Its whole `signoff` run with `--record`
(commit 513c5ef; [runs/ptw_top/signoff_run23.txt](runs/ptw_top/signoff_run23.txt)) passes setup in every mode
(+6.3 ps at SS in func), clocks, IR drop, mutants, electrical slews (the pending slew row had nothing under it and is
removed), bench, coverage, equivalence, crossings and power. It misses hold at FF by 2.1 ps at 2 endpoints inside the top, and is OPEN on routing
(160 M6 spacing beside the trunks' wires, 31 M7 shorts and 12 M7 spacing at the die's north and south edges and at
one spot of the walker band, no open), LVS (7 shorts at those M7 shorts), DRC (18 M7.AUX.3 and 10 M7.S.1 at the walker band's spot and the north edge, on the
deck's sampled windows) and levels (the slice's sign-off run predates the RTL of this commit). Its gatesim failed
in every run from all ones on a simulation check of the miss table's RTL that fired before the first reset; commit
349d338 arms that check at reset, and gatesim then passes 24 of 24 (`--only gatesim` with the function groups,
`build/signoff/ptw_top_fn24`). Flat with slice run 15c, `make
clock-insertion` passes for the first time: `clk` reaches its 49,356 sinks (64 SRAMs) at 474.9 to 566.2 ps, skew
91.3 ps, and `ring_clk` at 313.8 to 401.1 ps, skew 87.3 ps, against 595 ps and 100 ps. `make flat-timing` fails on
slice run 15c's own setup miss (-83.7 ps at SS in func, inside the slices), on the top's two hold misses (-2.1 ps
in func and shift), and in capture at FF on 800 hold endpoints (-23.9 ps: quad ports into slices 2 to 5's intake,
and the fill queue's install data into the SRAMs of slices 2 to 7, clocked 80 ps after the launch), which was not
traced further; the two `ring_clk` scan inputs of run 22 now pass.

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
figures in `runs/signoff.csv` are those of slice run 18 and top run 23 (top run 23 stands on slice run 15c's views). Slice run 18 is run 17's synthesis (commit eab018c's RTL) placed by the flow of commit 513c5ef and taken through its ECO, GDS and abstract in `build/ptw_slice_run18`; its whole `signoff` run with `--record` was made at commit 349d338 ([runs/ptw_slice/signoff_run18.txt](runs/ptw_slice/signoff_run18.txt)). Top run 23 is run 22g's scan database through the flow of commit 6cfd753 from the clock tree on and the ECO of commit 73b263d, in `build/ptw_top_run23`; its whole `signoff` run with `--record` was made at commit 513c5ef ([runs/ptw_top/signoff_run23.txt](runs/ptw_top/signoff_run23.txt)), and `make clock-insertion`, `make flat-timing`, `make ir-maps` and `make slvt-share` ran on it with slice run 15c at commit 349d338.
Timing is at SS with 5% OCV and 35 ps of setup uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice -44.2 ps over 338 endpoints, -5.19 ns (run 18, from miss-table key registers into the replay probes' data), top +6.3 ps at SS in func and met in every mode (run 23); slice -85.1 ps over 125 endpoints, -2.84 ns (run 15c), into a replay probe's clock-gate enable; run 15, before the ECO's driver buffers, -101.6 ps over 1,037 endpoints, -41.8 ns; run 13, frozen RTL, -139.7 ps over 1,948, -144.7 ns; top met at SS, +12.4 ps (run 18s; run 18: -14.3 ps), and met in every mode on run 22 (+5.5 ps in func); flat, top and slices, -137.5 ps at SS on top run 18 with slice run 13 (inside the slices) | slice 18, top 23 (`signoff`), slice 15c, 15, top 18s, 22 (`signoff`), top 18 (`make flat-timing`) |
| hold | at SS and FF, 8 ps uncertainty | slice met at every corner and mode (run 18); top run 23 -2.1 ps at FF at 2 endpoints inside the top, and the same flat with slice run 15c in func and shift, with -23.9 ps over 800 endpoints flat in capture; slice met at every corner and mode (run 15c; run 15: +5.6 ps); top met at every corner and mode, +1.4 ps at FF (run 18s); top run 22 -29.5 ps at FF at 2 `ring_clk` scan inputs of slices 3 and 4, and flat with slice run 15c -14.7 ps at FF at 3 endpoints; flat, top and slices, on top run 18 in all three modes: +1.4 ps at FF, +20.0 ps at SS (run 16: -21.8 ps at `scan_out[71]` and about -6 ps at 202 slice intake registers) | slice 18, top 23, slice 15c, top 18s, 22 (`signoff`), top 18, 22 (`make flat-timing`) |
| ring clock, scan shift | 100 MHz, asynchronous; shift its own mode | slice met in `shift` and `capture`; every chain of slice runs 15's and 15c's final netlists shifts (8 chains, 1,043 cycles), and all eight top chains (64 to 71) of top run 16's final netlist shift (1,011 cycles); `signoff --early` passes at both levels | slice 15, top 16, CI |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | flat, top run 23 with slice run 15c: `clk` 474.9 to 566.2 ps over 49,356 sinks, skew 91.3 ps, `ring_clk` 313.8 to 401.1 ps, skew 87.3 ps (`make clock-insertion` passes); slice run 18 alone 204.9 to 289.3 ps, skew 84.4 ps (flow's report); slice alone 204.1 to 271.0 ps, skew 66.9 ps (run 15c; run 13: 204 to 271 ps, 67 ps); flat, top and slices, on top run 18: `clk` 518.6 to 600.3 ps, skew 81.7 ps, 826 sinks over 595 ps, and `ring_clk` 473.7 to 602.0 ps, skew 128.3 ps (`make clock-insertion` fails; run 17: `clk` 609.0 to 727.0 ps, 118.0 ps); `signoff` clocks passes on run 18 (run 17: five pins' clock slew at TT); the top's own registers after detailed route, on the slices' views: run 21 573.8 to 721.9 ps, skew 182.6 ps (trunks broken), run 22 (chain trunks) 513.3 to 596.2 ps, skew 130.9 ps, slices' clock pins 306.8 to 361.1 ps (flow's clock report, before the ECO); flat, top run 22 with slice run 15c: `clk` 487.9 to 605.0 ps, skew 117.1 ps, 529 sinks over 595 ps, `ring_clk` skew 179.1 ps (`make clock-insertion` fails); `signoff` clocks passes on run 22 | top 23, slice 18, slice 13, top 18, 21, 22 |
| port budgets | quad 530 ps, translation 470 ps, AXI 640 ps, ring 4 ns | slice: `signoff` clocks and SDC checks pass; the worst setup path is internal | slice 11 (`signoff`) |
| SLVT share | at most 32% of cells | slice run 15c 16.5%, top run 22 15.2%, top and slices 16.4% (`make slvt-share` passes; slice 13 with top 18: 21.0% chip) | slice 15c, top 22 |
| utilization | 54% per slice | 53.97% on slice run 18 (`make utilization-channels` passes with it); 53.28% on slice run 15c (53.27% on run 15), which does not round to 54% (`make utilization-channels` fails; run 13: 54.02%) | slice 18, slice 15c |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um (`make utilization-channels` passes) | top 18 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice run 18 routed on M2 to M6 with no marker, its ECO's route left 3, `signoff` finds 2 (M3 and M4 spacing against VSS and VDD) and DRC 2 M4.S.1 at one of them, LVS passes; top run 23: 71 markers after detailed route, 76 after the ECO's route, `signoff` finds 160 M6 spacing beside the trunks, 31 M7 shorts and 12 M7 spacing at the die's north and south edges and at x 615 to 624 um in the walker band, no open, LVS 7 shorts and DRC 18 M7.AUX.3 and 10 M7.S.1 there; slice run 15 routed on M2 to M6 with no marker; run 15c's ECO route left 8, of which `signoff` finds 3 (M3 spacing and end-of-line against VSS, no short), and LVS and DRC pass (run 15: 2 shorts; run 13: routing, DRC and LVS pass); top run 18 (and 18s, the same wires) routed on M2 to M7 with 74 markers, 81 after its ECO and 10 after the reroute of five trunk nets that the ECO's route opened; `signoff` finds 183 markers (169 M6 spacing beside the trunks' wires, held to the LEF's spacing), no short and no open, and LVS passes (run 17: 212 markers, one open net); DRC on the deck's 351 sampled windows finds 1,220 M5.AUX.3 at the corridors' jumpers and 2 M4.S.1 (run 17: passes); top run 21 (jumpers over their pads): `signoff` routing 54 markers with 20 shorts (18 M7 at the die's edges), LVS 2 shorts, DRC 17 markers and no M5.AUX.3; top run 22: 41 markers after its last reroute, `signoff` routing 148 M6 spacing beside the trunks and 11 shorts at the band's east end (x 714.5 to 718.0 um), no M7 short at the die's edges, LVS 4 shorts there, DRC 2 M4.S.1 there | slice 18, top 23, slice 13, top 18, 21, 22 (`signoff`) |
| static IR drop | at most 3% per rail at 1.25 x peak, shared 0.6% slice and 1.8% top at peak | slice passes at the workload on run 15 (run 13: 0.79% and 0.68%), and at 1.25 times 0.500% and 0.550% against 0.75% (`make ir-maps-slice` passes, on run 15c too; run 13: 0.99%); top VDD 1.58%, VSS 1.56% at the workload on run 18 (run 18s passes with the same grid); at 1.25 times the top's VDD 1.972% and VSS 1.951% against 2.25%, and with slice run 13's drop VDD 2.964% and VSS 2.807% against 3% (`make ir-maps-top` passes); top run 22 with slice run 15c: VDD 1.963% and VSS 1.941%, with the slice's drop 2.463% and 2.491% (passes) | slice 15, top 18, 18s (`signoff`, `make ir-maps`) |
| hit latency | at most 9 cycles | 7 cycles (`bench_hit_latency_cycles`) | bench |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles (`bench_quads_per_kcycle`) | bench |
| sustained workload | every slice offered a quad, a fill every cycle | 827 quads per 1,000 cycles accepted per slice (installs take bubbles) | bench |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 42,445 at synthesis (frozen RTL), 42,644 with the RESOLVE restructure; top's own 19,852 at synthesis (`signoff` size counts 19,477) | `signoff` size, slice 15 |
| BIST | March FD, 35 operations per word, both backgrounds | all eight SRAMs pass on the final netlists of slice runs 9, 11, 15, 15c and 18 in 9,152 cycles; an injected fault fails on RTL, in `make bist-netlist-test` and in gatesim's `+test=bist_fault` on both slice netlists of run 11 | `make bist-netlist`, bench `+test=bist_fault` |
| coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | `--only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30) and 85% (17 of 20) on the present RTL with the bench's walk-cache model and parked-quad case (25 of 30 without them); slice 86.7% and 95% | `--only mutants` at commit cef951e ([runs/bench.rst](runs/bench.rst)); top again 27 of 30 and 17 of 20 at commit 349d338 ([runs/ptw_top/signoff_run23_fn.txt](runs/ptw_top/signoff_run23_fn.txt)) |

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

State at this commit (links in the cache folder: `build/ptw_slice` to slice run 18, `build/ptw_top` to top run 23,
which was built, signed off and timed flat while `build/ptw_slice` pointed at slice run 15c, in
`build/ptw_slice_run15c`; `build/signoff/ptw_slice` holds slice run 18's `signoff` run, and
`build/signoff/ptw_slice15c` run 15c's):

- Slice setup. Slice run 18, the slice of record, misses by 44.2 ps over 338 endpoints at sign-off (run 15c, the
  one before, by 85.1 ps into the replay probes' clock-gate enables, which the RTL change of commit eab018c
  removes). Run 18 routes clean but reads -90.1 ps after detailed route and fill against +10.3 ps at global route: the worst paths start at
  miss-table key registers (SDFHx1, whose QN drives up to 26 fF at 331 ps of slew, launched 40 ps after the
  capture's clock) and run through the key compare into another entry's key register or into the replay probes'
  data registers; weak drivers (an OR3x1 and a BUFx2 on 12 and 8 loads at 243 ps) sit on them. Scan flops and
  clock gates stay barred from sizing in every stage, and the ECO keeps to buffers at slow drivers and threshold
  swaps. Run 18's ECO took it from -90.1 ps to -44.2 ps.
- Global route reads the slice 100 ps better than the extracted route (run 18); run 15 read -69.7 ps at global
  route and -101.6 ps at sign-off. The stage's parasitics are no guide to closure at this level: judge a change at
  the routed stage, or correlate the estimate first.
- Slice utilization: run 18 fills 53.97% of its core on its final database, which rounds to 54%; run 15c, under top
  run 23, fills 53.28% and fails `make utilization-channels`.
- Slice run 18: 48 pins over the 320 ps slew limit at SS (the scan enable of the miss table's key registers, up to
  380.2 ps at SS and 389.2 ps at FF; the scan enable tree is left out of repair), and 2 routing markers (M3 and M4
  spacing against VSS and VDD at x 103 to 109 um, y 7 to 15 um), the M4 one also 2 M4.S.1 in DRC. Run 15c kept 3
  markers and 7 slews.
- A top on slice run 18's views has not been built; the top of record stands on slice run 15c's. Top run 24, the
  present flow from synthesis on run 18's views (`build/ptw_top_run24`), was started just before this commit and
  reached the end of global route (setup +29.6 ps at SS, hold +3.7 ps at FF, `clk` skew 107.0 ps with the slices'
  clock pins at 288.6 to 309.7 ps, 422,371 um of wire); it was not routed in detail. Its saved stages can be resumed, since each stage is redone only when its inputs' content changes.
- Top run 23's routing: 31 M7 shorts at the die's north and south edges (y 5.05 and 231.46 um, as on runs 20 and 21,
  where the M7 straps end beside the nets to the edges' ports) and at x 617 to 623 um in the walker band; LVS finds
  them as 7 shorts. The detailed router left them after 15 iterations and the ECO's route after 10. A reroute of the
  shorted nets on the final database, as the open-net reroute does for open nets, is the next thing to try; the
  straps' ends at the edges were not changed. 160 M6 spacing markers stand beside the trunks' NDR wires, held by the
  checker to the LEF's spacing.
- Top hold: -2.1 ps and -1.4 ps at FF at two entries of `g_link[7]`'s queue, after the ECO's repair with 12 ps of
  margin on its own extraction. The final stage's swaps repair setup only.
- Top clock. `ring_clk_trunk_stage2` runs along its M6 rail in eleven pieces with 60 um of jogs on other layers, and
  `ring_clk` column 3 comes 44 ps later after the route than at global route (334 ps at the slices' pins against
  272 to 283 ps for the other columns). What holds the rail's track at the gaps was not traced. A route of the trunk
  nets alone ahead of the signals, now that the ECO can hold them fixed, is the next step.
- Scripts on top run 23 with slice run 15c: `make clock-insertion` passes (above), `make flat-timing` fails (above;
  the capture-mode hold misses at FF are new against run 22's flat run and were not traced),
  `make ir-maps` passes (top 1.963% and 1.941% against 2.25%, with the slice's drop 2.463% and 2.492% against 3%),
  `make slvt-share` passes (slice 16.5%, top 15.1%, chip 16.4% of cells), and `make utilization-channels` passes with
  slice run 18 (53.97%) and fails with 15c (53.28%). `make bist-netlist` (all eight SRAMs) and `make
  slice-scan-shift-final` (8 chains, 1,043 shift cycles) pass on slice run 18's final netlist, as on runs 15 and 15c.
- `make signoff` has not passed as a whole target, and `make handoff` has not run.
- The CI dry run of commit 349d338 passed 11 of 11 steps in a clean clone (45 minutes on a loaded machine); the
  later commits change records and documents only.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst); no bench run races a walk against a
  table-base write.
- Later sessions: a top through its ECO and sign-off needs its slice's own `signoff` run under
  `build/signoff/ptw_slice`, which the top's levels check reads. A script that a running session reads must not be
  edited until the session ends. Slice runs 15c and 18 were synthesized before commit 349d338, which changed a
  simulation check in the miss table's RTL, so a slice target on them re-synthesizes unless its final database is
  named old (`make slice-scan-shift-final -o build/ptw_slice/6_final.odb`).
