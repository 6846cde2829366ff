# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed top, run 30, with the eight slices of run 20: M2 to M6](runs/ptw_top/wires_run30.png)

**Status: not signed off.** The present RTL is commit 5a9e8da's. The top of record is top run 30, on the final views
of slice run 20; its whole `signoff` run of record is SIGNOFF OPEN (each failing item on a pending row), and `make signoff` ran as a whole (`make TOP_THREADS=12 TOP_ROUTE_THREADS=12 signoff`, the tree of commit fa88d8b with the top's pending rows of run 29; logs in `build/signoff_steps`): its top `signoff` run is SIGNOFF FAIL on the items that run 29's rows did not cover (hold at FF, port skew at SS and TT) and on its power against the 8.98 mW that an earlier run of this layout had recorded without the slices' power (see the run record), its slice run is SIGNOFF OPEN, and `flat-timing`, `clock-insertion` and `utilization-channels` fail, each with a pending row. Each item
that fails stands in `signoff/pending` with its figure and cause.

The tree's flow now ends in a closure stage on the ECO's final database (commit c42ee91,
[runs/ptw_top/run31.rst](runs/ptw_top/run31.rst)), so `build/ptw_top/6_final.*` hold top run 31: top run 30's ECO
database (kept as `build/ptw_top/eco_final.*`) with the trunks' M6 spacing kept clear, a detailed route of what
was left, and hold repaired by threshold swaps. No whole `signoff` run has been made on top run 31, so top run 30's
sign-off run stays the run of record: `signoff/pending` and `runs/signoff.csv` are top run 30's, and a
`signoff run` of the tree today judges top run 31 against those rows (its three hold rows would then fail
as rows with nothing under them).

Layouts of record:

- Slice run 20 (commit 6ef1dca's RTL, which the slice keeps at commit 5a9e8da; [runs/ptw_slice/signoff_run20.txt](runs/ptw_slice/signoff_run20.txt)),
  as made again from synthesis on this machine with the same figures (`build/ptw_slice`): its whole `signoff`
  run inside `make signoff` is SIGNOFF OPEN, 26 checks passed, open on setup (-35.9 ps at SS over 71 endpoints)
  and 29 slews over 320 ps. No routing marker, DRC finding, LVS short or gap under 18 nm.
- Top run 30 (commit 5a9e8da's RTL from synthesis, the flow of commit 8e23f9f with `TOP_THREADS=12
  TOP_ROUTE_THREADS=12`, `build/ptw_top`; [runs/ptw_top/run30.rst](runs/ptw_top/run30.rst),
  [runs/ptw_top/signoff_run30.txt](runs/ptw_top/signoff_run30.txt)): whole `signoff` with `--record` in one run,
  SIGNOFF OPEN: every failing item stands on a pending row of its own. Passed: `macros`, `electrical` (slews and capacitances), `crossings`, `goals`, `ir`, `power`,
  bench, coverage and mutants, and 14 other checks. Failing items:
  - setup at SS in func mode: -101.9 ps over 49 of 13,428 endpoints (the link queues' counts through the arbiter
    into the walker's stage-1 base), met at TT and FF;
  - hold at FF: -6.8 ps at one endpoint in each mode (`g_link[7].u_queue/g_entry[1].key_q[27]`);
  - port skew on `clk` at every corner: 71.7 ps at SS, 87.9 ps at TT, 99.9 ps at FF against 58.8 ps, 3 of 150
    port registers (link 7's `fill_word_q`);
  - routing: 16 shorts and 15 rules with markers; the 16 shorts and 21 other markers lie in the walker band at x 417
    to 447 um, 14 at the die's north and south edges, and 301 M6 spacing markers along the clock trunks (x 87 to
    634 um), between the trunks' 0.16 um wires and signal wires 32 nm away;
  - LVS: 9 shorts, VDD to VSS among them, at the routing shorts;
  - DRC: 22 findings in 4 rules on the deck's 351 sampled windows, and 4 gaps under 18 nm between M3 edges by the
    own short-edge deck over the whole GDS (none on M1 or M2);
  - `levels`: the slice's own run is OPEN.
- Top run 31 (top run 30's ECO database and the closure stage of commit c42ee91, `TOP_ROUTE_THREADS=12`,
  `build/ptw_top`; [runs/ptw_top/run31.rst](runs/ptw_top/run31.rst)), figures from the flow's own reports, no
  whole `signoff` run: setup -103.2 ps at SS in func mode (TNS -2.61 ns), hold met at FF in every mode (+0.4 ps,
  one threshold swap), the flow's router leaves 69 markers, 68 of them in the walker band and none at the die's
  edges or at a trunk (14 shorts; run 30's ECO route: 68 markers, 35 shorts, 19 at the die's edges). Read on its
  database with the closure's own procedures (not by `signoff`), 2 signal nets have M6 closer than 0.072 um to a
  trunk's 0.16 um wire (run 30: 184). The three
  broken trunk stretches keep their wires. `signoff --only slack,clocks` on it (no sign-off,
  `build/signoff/ptw_top31_timing`): setup -103.2 ps over 51 endpoints, hold met at FF in every mode, port skew
  69.4, 85.5 and 97.5 ps at SS, TT and FF against 58.8 ps. The own short-edge deck, run by hand on its whole GDS,
  marks 8 M3 gaps under 18 nm, 7 in the walker band and 1 at x 456.76 um (run 30: 4). Its routing, DRC and LVS
  have not been judged by `signoff`.
- Flat, top run 30 with slice run 20 (`make signoff`'s own scripts): `make flat-timing` fails func setup at SS (-100.4 ps over 597 endpoints, TNS -9.55 ns) and hold at FF in every mode (-6.8 ps at the top's one endpoint); `make clock-insertion` fails (`clk` 501.3 to 648.9 ps, 4,433 sinks over 595 ps, skew 147.6 ps); `make utilization-channels` fails on the rebuilt slice's 54.51% against 54% (channels 10.314 um, band 11.88 um, pass); `make ir-maps` passes (top 2.080% on VDD against 2.25%, 2.581% with the slice's drop against 3%; slice 0.500% and 0.498% against 0.75%); `make slvt-share` passes (slice 19.7%, top 18.1%, chip 19.6% of cells); `make xcheck` passes; `make bist-netlist` passes (all eight SRAMs on the slice's final netlist) and the scan shift steps pass (the slice's final netlist and the top's 8 chains). In all, `make signoff` gives 6 steps passed and 4 failed (`signoff-top`, `flat-timing`, `clock-insertion`, `utilization-channels`).

Against top run 29 (the top of record before it, [runs/ptw_top/signoff_run29.txt](runs/ptw_top/signoff_run29.txt)),
top run 30 has fewer shorts (16 against 131), LVS shorts (9 against 33), DRC findings (22 against 133) and gaps
under 18 nm (4 against at least 8), and passes `crossings`; it loses setup (-101.9 ps against -20.6
ps), hold at FF (met on run 29) and port skew at SS and TT (met on run 29), and it has 303 M6 spacing markers
(run 29: 210). The causes found:

- The walker band's horizontal overflow at x 420 to 440 um (303 of the band's 340 listed entries at global route)
  leaves every short, LVS short and M3 gap of run 30 there, and 20 of its 22 DRC findings. The link boxes' change (commit bb1d7ae)
  lowered the band's overflow, and did not remove it.
- The detailed route broke the first stretch of `clk`'s trunk and the third of `ring_clk`'s off their M6 track
  into M2 to M5 pieces (184 and 115 vias), for 68.0 ps and 65.4 ps of wire at SS against 28 to 37 ps for the
  stretches left whole. The global route had given 301 other nets M6 guides across `clk`'s corridor. This delays
  every `clk` register after the first tap: it makes the hold miss (captured through the broken stretch,
  launched before it), the port skew (link 7's registers hang off the first tap) and most of the latest
  registers' rise (575.7 ps at global route, 646.6 ps after the detailed route).
- The die-side edges: the slices' scan crossings come down M7 tracks that end above a core strap, 72 nm short of
  the slice's edge, since the core and slice grids' M7 straps do not line up; 12 M7 markers at the north edge and
  2 M5 markers at the south edge remain. Closing M7 over those tracks' ends (commit 8e23f9f, in the flow) moved
  the router to M6 jogs, not to other tracks.

The layouts before (slice run 19, top runs 26 and 29) are kept as records in the run table.

Gaps at short edges ([runs/ptw_top/short_edges.rst](runs/ptw_top/short_edges.rst)): the kit's deck drops every M1
to M3 spacing marker that touches a short edge from S.1 and every one that touches a long edge from S.2, and
`signoff` runs it on sampled windows. `signoff/rules/short_edges.drc` measures every gap under 18 nm on M1 to M3
at any edge lengths over the whole GDS, as an own deck of `signoff`'s `drc` check at both levels (`make
short-edges-test` plants such gaps and sees them marked). On top run 30's GDS it marks 4 M3 gaps, at (417.16,
118.82), (420.54, 120.94), (426.34, 118.53) and (426.34, 119.59) um, the places of the routing check's M3 spacing
markers against the rails; the slice's GDS has none.

The design's figures are in `runs/signoff.csv` (written by top run 30's run of record and slice run 20's) and in
the run records ([runs/index.rst](runs/index.rst)).

## Targets and measured results

Figures name their run ([runs/index.rst](runs/index.rst)). Timing is at SS with 5% OCV and 35 ps of setup
uncertainty. Layout figures are of slice run 20 and top run 30, on the present RTL except where a row names another
run; bench, coverage and mutant figures are of the present RTL.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice -35.9 ps over 71 endpoints (`signoff`; +10.1 ps at global route, -72.8 ps after fill); top -101.9 ps over 49 endpoints (`signoff`; +50.3 ps at global route after repair, -109.3 ps after detailed route), met at TT and FF; flat (`make flat-timing`) -100.4 ps at SS in func; shift and capture pass | slice 20, top 30 |
| hold | at SS and FF, 8 ps uncertainty | slice met at every corner (+4.4 ps at FF); top -6.8 ps at FF at one endpoint in each mode, met at SS and TT; flat (`make flat-timing`) the same endpoint, -6.8 ps at FF | slice 20, top 30 |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | flat, `make clock-insertion` fails: `clk` 501.3 to 648.9 ps, 4,433 sinks over 595 ps, skew 147.6 ps (top run 29: passed, 492.1 to 589.4 ps). Slice alone 234.4 to 299.7 ps, skew 65.3 ps | top 30 with slice 20 |
| SLVT share | at most 32% of cells | slice 19.7%, top 18.1%, chip 19.6% (`make slvt-share` passes) | top 30 with slice 20 |
| utilization | 54% per slice | 54.51% of the core (`make utilization-channels` fails: it does not round to 54%; slice run 19: 54.05%) | slice 20 |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um (`make utilization-channels`) | top 30 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice: no routing marker, DRC finding, LVS short or gap under 18 nm; top: 16 shorts (7 M7, 3 M3, 3 M4, 2 M6, 1 M2) and 15 rules with markers (303 M6 spacing markers, 301 of them at the clock trunks), LVS 9 shorts, DRC 22 findings in 4 rules on 351 sampled windows, 4 M3 gaps under 18 nm by the own deck over the whole GDS | slice 20, top 30 |
| static IR drop | at most 3% per rail at 1.25 x peak | top 2.080% (VDD) against 2.25%, 2.581% with the slice's drop against 3%; slice 0.500% and 0.498% against 0.75% (`make ir-maps` passes) | top 30 with slice 20 |
| hit latency | at most 9 cycles | 7 cycles (`bench_hit_latency_cycles`) | bench, commit 5a9e8da |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles | bench, commit 5a9e8da |
| sustained workload | every slice offered a quad, a fill every cycle | 824 quads per 1,000 cycles accepted per slice | bench, commit 5a9e8da |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 44,427 at synthesis (sign-off's count); top's own 19,548 at synthesis | slice 20, top 26 |
| BIST | March FD, 35 operations per word, both backgrounds | all eight SRAMs pass on the final netlist in 9,152 cycles (`make bist-netlist`) | slice 19 |
| coverage | 90% of lines and branches | top 99.4% lines, 98.8% branches; slice 99.3%, 99.0% | `signoff` function groups, commit 5a9e8da |
| mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30) and 85% (17 of 20); slice 86.7% (26 of 30) and 95% (19 of 20), the same survivors as before | `signoff` function groups, commit 5a9e8da ([runs/bench.rst](runs/bench.rst)) |

## RTL freeze and changes since

The RTL was frozen at commit 24610fc (slice 42,445 cells with `REPLAY_DEPTH` 12, outline 170.694 x 107.19 um, top's
own logic 19,852 cells). Since then an RTL change needs a reason from a report, a review row or a failing test,
named in its commit. Changes since the freeze:

- Commit ac6a13b: RESOLVE restructured for slice run 13's setup miss into RESOLVE
  ([runs/ptw_slice/resolve.rst](runs/ptw_slice/resolve.rst)). Its equivalence with the frozen RTL is not proved (208
  of 611 one-cycle induction checks undecided); 32 co-simulation runs of 2 M cycles agree.
- Commit eab018c: the replay probes' fill enable from the miss table's one-hot match
  ([runs/ptw_slice/fill_enable.rst](runs/ptw_slice/fill_enable.rst)); 8 co-simulation runs of 2 M cycles agree.
- Commit 349d338: the miss table's duplicate-key check starts after the first reset.
- Commit a726e1a: the four mends above, for the failing directed tests of commit c0b3c1c
  ([runs/ptw_slice/port_defects.rst](runs/ptw_slice/port_defects.rst)). Commits 910c5aa and ea8f3fe change the
  walker's merge decision and `axi_rready` of that change for timing at the top, with the same behaviour at the
  ports except that the arbiter holds each choice two cycles while every walk slot is taken. They change behaviour at the ports by
  design, so co-simulation against the frozen RTL (`tests/equiv/cosim.sh`) no longer applies to them. Hit latency
  (7 cycles), the one-cycle compare and allocate and the hit throughput are kept. The outline and `REPLAY_DEPTH`
  are unchanged; the slice synthesizes to 44,371 cells (run 19).
- Commits 8631e12 and 5a9e8da: the register nodes' toggles hold through `ring_rst_n`, and the walker takes each
  request's table base with the request ([runs/ptw_top/ring_reset.rst](runs/ptw_top/ring_reset.rst)), for the
  failing directed test `ring_reset_walks` (commit 0777685). Behaviour at the ports changes only around a
  `ring_rst_n`, as the interface's Resets section gives it.
- Commit 41157e7: the miss table registers both send candidates' keys and selects between them after the flops,
  for slice run 19's worst setup path; the miss link sees the same key in the same cycle.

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
| `make short-edges-test` | the own DRC deck for gaps at short edges on M1 to M3 (`signoff/rules/short_edges.drc`), on a planted layout |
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

State at this commit; figures from top run 30's sign-off run of record and from `make signoff` as a whole, both
on the build folder of this machine (`build/` links to `/var/cache/brainerd-ptw/build`): `build/ptw_slice` holds
slice run 20 as made again from synthesis, `build/ptw_top` top run 31 (top run 30's ECO views as `eco_final.*`,
its sign-off run's copy of the layout in `build/signoff/ptw_top30r/layout`). Top runs 29 and 26 are not on this
machine.

- Top, walker band: the global route's horizontal overflow at x 420 to 440 um (1,844 gcells over in all, 1,610
  on M6) leaves the 16 routing shorts, the LVS shorts, the kit deck's 22 findings and the 4 M3 gaps there. Tried:
  the link boxes ending at their slices' pins on the band's centre side (commit bb1d7ae), which lowered the
  overflow. Not tried: more horizontal resources for the band, or the walker's placement at that crossing.
- Top, clock trunks: the detailed route broke `clk_trunk_stage0` and `ring_clk_trunk_stage2` off their M6 track
  (68.0 ps and 65.4 ps of wire at SS against 28 to 37 ps), which makes the hold miss, the port skew and the flat
  insertion miss; and 301 M6 spacing markers lie between the trunks' 0.16 um wires and signal wires 32 nm away,
  which the flow's detailed route did not mark. Tried on top run 31 (closure stage): routing the broken
  stretches again alone on the ECO's database (146 and 227 vias, M6 pieces that jog between tracks; not kept) and
  giving them a whole stretch's wire (no stretch has the same pins, so none was given). The closure's route keeps
  signal M6 at the table's 0.072 um from the trunks' 0.16 um wires by M6 blockages during the route; whether
  `signoff`'s routing check agrees has not been run. Not tried: a wire built from the run along the rail and each
  pin's own stack, or trunk wires laid before the main detailed route.
- Top setup: -101.9 ps over 49 endpoints (top run 31's final report: -103.2 ps), from the link queues' counts through the arbiter into the walker's
  stage-1 base, launched through the trunk's east taps 80 ps after the capture clock. Tried: the global route's
  60 ps repair margin (commit c7fd9bd), the ECO's footprint-keeping resizes (-78.8 ps) and final threshold swaps
  (no gain).
- Top die-side edges: 12 M7 markers at the north edge and 2 M5 markers at the south edge (the flow's router
  marks none there after top run 31's closure route; not judged by `signoff`), where the slices' scan
  crossings come down M7 tracks that end above a core strap 72 nm short of the slice's edge. Tried: M7 closed
  over those tracks' ends (commit 8e23f9f, in the flow), which moved the router to M6 jogs. Not tried: straps of
  the strips that continue the slice grid's.
- Slice run 20: setup -35.9 ps at SS over 71 endpoints, into the replay probes' clock gate enables; 29 slews over
  320 ps at SS; utilization 54.51% against 54%.
- Slice run 20 was laid out with the slice SDC before commit 5def823, which changes only the test modes' budget of
  `rst_n`; the flow times the functional mode alone. Since every slice stage hashes the SDC, `make` would lay the
  slice out again from its floorplan.
- `make signoff` needs `TOP_THREADS=12 TOP_ROUTE_THREADS=12` to take top runs 30 and 31 as built: the route stages hash
  their thread count, and the default (8) would route the top again.
- `make handoff` ran inside `make signoff` (`build/handoff`).
- The CI dry run of commit e3221c4 passed 11 of 11 steps in a clean clone with an empty HOME; the commits after it
  change only the README, the run records and the pictures.

Weaknesses found and not mended:

- A `make -n` of the slice and top targets on this build rewrote `build/ptw_top/route.digest` for the default
  route thread count and streamed the slice's GDS again, so a dry run can make the next `make` redo a stage; the
  digest was written back for 12 threads by hand before `make signoff`.
- The flow's detailed route leaves signal wires 32 nm from the clock trunks' 0.16 um M6 wires unmarked, where
  `signoff`'s routing check asks 72 nm; why the trunks' non-default spacing was not kept was not found.
- The bench's `set_ring_rst_n` can still draw exactly half a `ring_clk` period, at which Verilator drops a driver
  update on the falling edge.
- The protocol models do not cover two probes of one quad on one page, nor a walker request dropped between its
  admission and its merge stage.
- The slice's `rst_n` reaches `quad_ready` through a gate, budgeted at 250 ps for `rst_n` (specification, Timing).
  On slice run 19's final database, with its extraction and the slice SDC in a session of its own, that path has
  +142.4 ps at SS.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst); no bench run races a walk against a
  table-base write.
- A script or RTL file that a running session reads must not be edited until the session ends.
- The slice ECO's route printed DRT-1231 in its first try on runs 19 and 20 and then ran on without output, so the
  make loop that retries after DRT-1231 waited on it; both times it was stopped by hand.
- The bench's twelve runs took 42 to 49 s together on a loaded machine, against the 40 s after which `signoff`
  notes that gatesim and mutants run slow; the new `ring_reset_walks` test adds about 1.5 s.
