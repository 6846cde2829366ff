# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed top, run 29, with the eight slices of run 20: M2 to M6](runs/ptw_top/wires_run29.png)

**Status: not signed off.** The present RTL (commit 5a9e8da) mends a fault of the register ring: `ring_rst_n`
cleared the nodes' configuration and command toggles, whose clk-side edge detectors have no reset, so the clk domain
took the reset's table base 0 and enables as the reset fell, and the walker walked from base 0 while it was low.
The toggles now hold through `ring_rst_n` and are cleared by `rst_n`, seen on the ring side through a synchronizer,
and the walker takes each request's table base with the request (commits 8631e12 and 5a9e8da,
[runs/ptw_top/ring_reset.rst](runs/ptw_top/ring_reset.rst)). The bench's directed test `ring_reset_walks` fails
on the RTL before the mend and passes on it, and the function groups of `signoff` pass at both levels on it.

Layouts of the present RTL:

- Slice run 20 (commit 6ef1dca's RTL, which the slice keeps at commit 5a9e8da; `build/ptw_slice_run20`, [runs/ptw_slice/signoff_run20.txt](runs/ptw_slice/signoff_run20.txt)):
  whole `signoff` with `--record` SIGNOFF OPEN, 25 checks passed, open on setup (-35.9 ps at SS over 71 endpoints)
  and 29 slews over 320 ps, both on pending rows. No routing marker, DRC finding or LVS short.
- Top run 29 (commit 5a9e8da's RTL; `build/ptw_top_run29`, [runs/ptw_top/signoff_run29.txt](runs/ptw_top/signoff_run29.txt)), on slice
  run 20's final views: whole `signoff` with `--record` in one run, SIGNOFF FAIL. Setup at SS misses by 20.6 ps at 3
  endpoints (the link queues' counts through the arbiter into the walker's stage-1 key), met at TT and FF; hold met
  in every mode and corner. `macros`, slews, capacitances, bench and goals pass. It fails on the `crossings`
  entries, which named the reset flop by its RTL name and left out the slices' reset pins (mended in the
  configuration after the run and checked with `--only crossings`), on 4 of 150 port registers' clock skew at FF,
  and on routing: 131 shorts and other markers in 29 rules, nearly all in the walker band at x 425 to 442 um, y 108 to 127 um, DRC 133 findings there on 351 sampled windows; LVS finds 33 shorts (run 26: 12).
- Flat, top run 29 with slice run 20: `make clock-insertion` passes (`clk` 492.1 to 589.4 ps, skew 97.3 ps;
  `ring_clk` 322.8 to 399.1 ps, skew 76.3 ps). `make flat-timing` fails func setup at SS by -35.9 ps over 554
  endpoints, the slices' own miss (slice run 20's -35.9 ps in each copy) and the top's; hold passes.

- Top run 30 (commit 5a9e8da's RTL; the flow of commit 8e23f9f, `build/ptw_top`,
  [runs/ptw_top/run30.rst](runs/ptw_top/run30.rst)), on the final views of slice run 20 as rebuilt on this
  machine: 77 markers after the detailed route; after the ECO's route 68 markers (35 shorts: 16 in the walker
  band at x 420 to 440 um, 19 at the die's north and south edges) and no open; its final report reads setup -101.9 ps
  at SS and hold -6.8 ps at FF at one endpoint, before and after its final swaps (56 swaps, no gain). Its GDS is made
  (`build/ptw_top/6_final.gds`); it has no `signoff` run yet, so top run 29 stays the top of record and `signoff/pending`
  keeps its rows.

The layouts before this mend (slice run 19, top run 26, commit ea8f3fe's RTL) are kept as records in the run table.

Gaps at short edges ([runs/ptw_top/short_edges.rst](runs/ptw_top/short_edges.rst)): top run 29's GDS holds gaps
under 18 nm between M2 edges and between M3 edges in the walker band at x 433 to 438 um, y 115 to 121 um (three M2
and five M3 places reported on a clean build of commit 6e664c3, likely more), which its sign-off run did not name.
The kit's deck drops every M1 to M3 spacing marker that touches a short edge from S.1 and every one that touches a
long edge from S.2, and `signoff` runs it on sampled windows. `signoff/rules/short_edges.drc` now measures every
gap under 18 nm on M1 to M3 at any edge lengths over the whole GDS, as an own deck of `signoff`'s `drc` check at
both levels (`make short-edges-test` plants such gaps and sees them marked). `signoff` has not yet run it on a top GDS, so
the top's gaps stay a listed miss (`signoff/pending`). The gaps lie where the third column's link stages stood
across the walker's west end, where the global route's horizontal overflow gathered; the link boxes now end at
their slices' pins on the side of the band's centre (commit bb1d7ae), which took that place's overflow from 522 to
170 and the total from 2,795 to 1,419 at global route, on exploration views, for 3.6% more wire and -3.3 ps of
setup after the stage's repair (+50.1 ps before the change). Routed in detail on those views (trial x3), it left
49 markers, none on M1 to M3, and the own deck found no gap on its GDS. The slice's GDS passes the own deck. Top
run 30 has the change on the slice's final views: the band's listed overflow at x 420 to 440 um is 303 entries
(1,844 in all), and its ECO's route left 33 of its 68 markers there (16 shorts on M2 to M7), so the
congestion that made the gaps is lowered, not removed. The own deck, run by hand on run 30's whole GDS (not
inside `signoff`), marks 4 M3 gaps under 18 nm in the band at x 417 to 427 um, y 118 to 121 um, and none on M1
or M2; `signoff` has not measured its GDS yet.

The design's figures are in `runs/signoff.csv` and in the run records ([runs/index.rst](runs/index.rst)).

## Targets and measured results

Figures name their run ([runs/index.rst](runs/index.rst)). Timing is at SS with 5% OCV and 35 ps of setup
uncertainty. Layout figures are of slice run 20 and top run 29, on the present RTL except where a row names another
run; bench, coverage and mutant figures are of the present RTL.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice -35.9 ps over 71 endpoints (`signoff`; +10.1 ps at global route, -72.8 ps after fill); top -20.6 ps over 3 endpoints (`signoff`; +53.2 ps at global route, -93.1 ps after detailed route), met at TT and FF; flat (`make flat-timing`) -35.9 ps at SS in func over 554 endpoints; shift and capture pass | slice 20, top 29 |
| hold | at SS and FF, 8 ps uncertainty | slice met at every corner (+4.4 ps at FF); top met at every corner; flat (`make flat-timing`) met in every mode, +15.9 ps at SS and +4.4 ps at FF | slice 20, top 29 |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | flat, `make clock-insertion` passes: `clk` 492.1 to 589.4 ps, skew 97.3 ps (latest the slices' miss-table `sent_q` registers); `ring_clk` 322.8 to 399.1 ps, skew 76.3 ps. Slice alone 234.4 to 299.7 ps, skew 65.3 ps; slices' pins 290.2 to 310.7 ps | top 29 with slice 20 |
| SLVT share | at most 32% of cells | slice 20.0%, top 16.7%, chip 19.7% (`make slvt-share` passes) | top 26 with slice 19 |
| utilization | 54% per slice | 54.05% of the core (`make utilization-channels` passes) | slice 19 |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um (`make utilization-channels`) | top 26 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice: no routing marker, DRC finding or LVS short; top: 131 shorts (68 M7, 25 M2, 23 M6, 15 M4, 13 M3, 2 M5) and 29 rules with markers, nearly all in the walker band at x 425 to 442 um, y 108 to 127 um; LVS 33 shorts; DRC 133 findings in 11 rules on 351 sampled windows, and gaps under 18 nm at short edges on M2 and M3 that the kit's deck does not judge (reported on run 29, not measured here; the own deck `short_edges` passes on the slice's GDS, rebuilt run 20, and has run on no top GDS with the slices) | slice 20, top 29 |
| static IR drop | at most 3% per rail at 1.25 x peak | top 2.080% (VDD) and 1.957% (VSS) against 2.25%; with the slice's drop 2.580% and 2.452% against 3%; slice 0.500% and 0.496% against 0.75% (`make ir-maps` passes) | top 26 with slice 19 |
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

State at this commit. The build folder is a cache link (`build/` to `/var/cache/brainerd-ptw/build`). On the
machine of this commit it started empty: slice run 20's and top run 29's databases and sign-off folders are not on
it. `build/ptw_slice` holds slice run 20 made again from synthesis by `make slice-abstract slice-gds` with the flow
of this commit, whose figures equal run 20's (+10.1 ps at global route, no marker after 27 rounds of detailed route,
-36.4 ps and -35.9 ps after the two rounds of final swaps); its `signoff --only drc` run
(`build/signoff/slice20r_drc`) passes, the own deck included. `build/ptw_top` holds top run 30 (`make top-gds TOP_THREADS=12 TOP_ROUTE_THREADS=12`), through its ECO, final
swaps and GDS, with no `signoff` run ([runs/ptw_top/run30.rst](runs/ptw_top/run30.rst)); the exploration tops are `build/ptw_top_x0` to `build/ptw_top_x5` ([runs/ptw_top/short_edges.rst](runs/ptw_top/short_edges.rst)).
No top on this machine has been signed off; top run 30 is the only one streamed to GDS. The slice's rows of `signoff/pending` are those of
slice run 20; the top's are those of top run 29.

- Top gaps at short edges (issue of top run 29's GDS): listed as a miss under `drc:own/short_edges/*` with the
  reported places. The link boxes' change (commit bb1d7ae) lowers the walker band's overflow but does not clear
  it: trial x3, routed in detail on exploration views, ends with 49 markers, 7 of them in the band at the moved
  link boxes (M7 and M4) and none on M1 to M3, and the own deck marks no gap on its GDS (slices left empty).
  Top run 30 on the slice's final views with this change: 68 markers after its ECO's route, 33 of them in
  the band at x 420 to 440 um; a whole `signoff` with the own deck on its GDS is not done yet.
- Top die-side edges: the slices' scan crossings reach the strips at the die's north and south edges on M7
  tracks that end above a core strap, 72 nm short of the slice's edge (the core and slice grids' M7 straps do
  not line up). Closing M7 over those track ends (commit 8e23f9f) did not move the router to other tracks: run
  30 jogged on M6 inside the slices' edges instead, for 19 M6 shorts against the slices' M6 closure and 33
  markers at those edges in all. Not yet tried: straps of the strips that continue the slice grid's.
- Top clock after the detailed route (run 30): the latest `clk` registers moved from 575.7 ps at SS at global
  route to 646.6 ps, and 1,040 of the top's 5,446 registers arrive after the flat limit of 595 ps; the trunk's
  second stretch takes 101.7 ps at SS on the path to the walker's slot registers, against 45.2 ps for the first
  at about the same load, though both lie on M6 along their corridor as at global route. Cause not found.

- Top routing (run 29): 131 shorts (run 26: 45; run 23: 31) and LVS 33 shorts (run 26: 12; run 23: 7), nearly all
  in the walker band at x 425 to 442 um, y 108 to 127 um, among the walker's key clock
  nets, the fill and link buses and the M6 and M7 straps; M7 shorts at the die's south edge where the straps end.
  The global route left 2,243 gcells over (1,792 on M6), the detailed route 373 markers after 16 rounds and the
  ECO's route 454 after 10. Not mended: the band's routing resources or the walker's placement at that crossing.
- Top setup (run 29): -20.6 ps at SS over 3 endpoints, the link queues' counts through the arbiter into the
  walker's stage-1 key. The worst slack fell from +53.2 ps at global route to -93.1 ps after the detailed route,
  despite the global route stage's new 60 ps repair margin (commit c7fd9bd), and the ECO's footprint-keeping repair
  and swaps took it back to -20.6 ps. Port skew at FF: 4 of 150 port registers, the links' slice reset flops 70.7 ps
  early against 58.8 ps.
- Top crossings: the whole run of record failed on two configuration entries, mended after it (commit e13b9b9) and
  passed with `--only crossings`; no whole top run has passed them yet.
- Slice run 20: setup -35.9 ps at SS over 71 endpoints, into the replay probes' clock gate enables, whose clock
  arrives about 120 ps before the registers'; 29 slews over 320 ps at SS. Its ECO now keeps to threshold swaps in
  place, made on the filled database with every wire kept (commit fecc76a): the ECO session's incremental global
  route had taken the wires of 1,214 nets, whose reroute read -147.7 ps. The driver buffering of that ECO stays in
  `flow/ptw_slice/eco.tcl` behind `SLICE_ECO_DRIVER_SLEW` (off by default).
- Slice run 20 was laid out with the slice SDC before commit 5def823, which changes only the test modes' budget of
  `rst_n`; the flow times the functional mode alone. Since every slice stage hashes the SDC, `make` would lay the
  slice out again from its floorplan.
- `make signoff` has not run as a whole target, and `make handoff` has not run.
- The CI dry run of commit 8e23f9f passed 11 of 11 steps in a clean clone with an empty HOME; the commits after it change only the README and the run records.

Weaknesses found and not mended:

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
