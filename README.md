# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed top, run 26, with the eight slices of run 19: M2 to M6](runs/ptw_top/wires_run26.png)

**Status: not signed off.** The present RTL (commit 5a9e8da) mends a fault of the register ring: `ring_rst_n`
cleared the nodes' configuration and command toggles, whose clk-side edge detectors have no reset, so the clk domain
took the reset's table base 0 and enables as the reset fell, and the walker walked from base 0 while it was low.
The toggles now hold through `ring_rst_n` and are cleared by `rst_n`, seen on the ring side through a synchronizer,
and the walker takes each request's table base with the request (commits 8631e12 and 5a9e8da,
[runs/ptw_top/ring_reset.rst](runs/ptw_top/ring_reset.rst)). The bench's directed test `ring_reset_walks` fails
on the RTL before the mend and passes on it, and the function groups of `signoff` pass at both levels on it.

The layouts of record are of the RTL before this mend (commit ea8f3fe) and are not signed off:

- Slice run 19 (`build/ptw_slice_run19`, [runs/ptw_slice/signoff_run19.txt](runs/ptw_slice/signoff_run19.txt)):
  whole `signoff` with `--record` SIGNOFF FAIL with 22 checks passed, on 14 routing markers at the miss table on
  the south edge (2 M3 shorts, LVS 1 short, DRC 1 V4.S.1-2-3), and open on setup (-58.3 ps) and 94 slews.
- Top run 26 (`build/ptw_top_run26`, [runs/ptw_top/signoff_run26.txt](runs/ptw_top/signoff_run26.txt)), on slice
  run 19: setup missed by 1,158.7 ps at SS on 16 walker nets that the ECO's incremental global route detoured round
  the walker band, 45 shorts, LVS 12 shorts, and the `macros` check, since the top was placed and routed on slice
  views written before the slice's ECO. Hold met at every corner.

On the present RTL:

- Slice run 20 (`build/ptw_slice_run20`), the present RTL from synthesis with the clock balance of commit 6ef1dca,
  is routed with no marker (27 rounds). Its clock skew at global route is 62.9 ps (run 19: 79.6 ps), and it reads
  -72.8 ps of setup after fill (run 19: -98.4 ps). Its ECO's route stopped with DRT-1231 on its first try; the second
  try was killed for memory when the CI dry run ran beside it, and the third (12 threads) ended with no marker. The
  flow's final report then reads -147.7 ps of setup at SS (TNS -86.2 ns), worse than after fill, hold +6.1 ps at
  FF, and clock skew 65.1 ps with the latest sink at 299.7 ps. It has no GDS, abstract or sign-off yet.
- Top run 28 (`build/ptw_top_run28`) is placed on slice run 19's final views to judge the walker: +17.6 ps of setup
  and +3.5 ps of hold at FF at global route, 2,563 gcells over (run 26: 3,218). Two detailed-route sessions ran in its
  folder at once (a first launch had survived its stop), and both were stopped with no result. No top is laid out
  on slice run 20's views yet.
- The top's ECO now gives a rerouted net whose global route leaves its pins' box by more than 10 um guides over
  that box alone (`flow/ptw_top/eco_detours.tcl`). On run 26's routed database this took the final report from
  -1,259.1 ps to -31.7 ps of setup at SS (trial `build/top26_eco1`).

The design's figures are in `runs/signoff.csv` and in the run records ([runs/index.rst](runs/index.rst)).

## Targets and measured results

Figures name their run ([runs/index.rst](runs/index.rst)). Timing is at SS with 5% OCV and 35 ps of setup
uncertainty. Layout figures are of slice run 19 and top run 26, on commit ea8f3fe's RTL, the RTL before the ring
reset mend; bench, coverage and mutant figures are of the present RTL (commit 5a9e8da).

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice -58.3 ps over 223 endpoints (`signoff`; +11.2 ps at global route, -98.4 ps after fill); top -1,158.7 ps over 72 endpoints (`signoff`; -44.8 ps before its ECO), on 16 nets that the ECO's global route detoured; flat (`make flat-timing`) -1,158.7 ps at SS in func over 1,840 endpoints; shift and capture pass | slice 19, top 26 |
| hold | at SS and FF, 8 ps uncertainty | slice met at every corner (+5.3 ps); top met at every corner (+8.8 ps at FF in the flow's final report); flat (`make flat-timing`) met in every mode, +20.3 ps at SS and +5.2 ps at FF | slice 19, top 26 |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | flat, `make clock-insertion` fails: `clk` 463.7 to 580.0 ps, skew 116.3 ps (latest the slices' miss-table key registers behind their clock gates); `ring_clk` 307.4 to 376.5 ps, skew 69.0 ps. Slice alone 209.1 to 300.7 ps, skew 91.6 ps; slices' pins 282.3 to 306.0 ps | top 26 with slice 19 |
| SLVT share | at most 32% of cells | slice 20.0%, top 16.7%, chip 19.7% (`make slvt-share` passes) | top 26 with slice 19 |
| utilization | 54% per slice | 54.05% of the core (`make utilization-channels` passes) | slice 19 |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um (`make utilization-channels`) | top 26 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice: 14 routing markers at the miss table on the south edge (2 M3 shorts), DRC 1 V4.S.1-2-3, LVS 1 short; top: 43 M7 and 2 M6 shorts (walker band at x 433 to 452 um and the die's north and south edges), 144 M6 spacing beside the clock trunks, 32 M7 spacing and 48 end-of-line and cut items; LVS 12 shorts; DRC 24 M7.S.1, 15 M7.AUX.3, 12 V6.S.1-2-3, 4 M6.S.2, 4 M7.S.2 on 351 sampled windows | slice 19, top 26 |
| static IR drop | at most 3% per rail at 1.25 x peak | top 2.080% (VDD) and 1.957% (VSS) against 2.25%; with the slice's drop 2.580% and 2.452% against 3%; slice 0.500% and 0.496% against 0.75% (`make ir-maps` passes) | top 26 with slice 19 |
| hit latency | at most 9 cycles | 7 cycles (`bench_hit_latency_cycles`) | bench, commit 5a9e8da |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles | bench, commit 5a9e8da |
| sustained workload | every slice offered a quad, a fill every cycle | 824 quads per 1,000 cycles accepted per slice | bench, commit 5a9e8da |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 44,363 at synthesis (sign-off's count); top's own 19,548 at synthesis | slice 19, top 26 |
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

State at this commit. The build folder is a cache link (`build/` to `/var/cache/brainerd-ptw/build`), with
`build/ptw_slice` linked to `ptw_slice_run20` (not yet through its ECO, so without final views), `build/ptw_top` to
`ptw_top_run26`, and `build/signoff/ptw_slice` and `build/signoff/ptw_top` to the sign-off runs `ptw_slice19` and
`ptw_top26`. The rows of `signoff/pending` are those of slice run 19 and top run 26.

- Layout of the present RTL: slice run 20's final database needs its setup miss (-147.7 ps after the ECO's
  route, which routes every net again from its guides) read and mended, then GDS, abstract and a whole `signoff` with `--record`. The top is then placed and routed on its final
  views, which the `macros` check needs, through the ECO with the detour guides, and signed off whole with
  `--record` in one run, so that `goals` judges the bench's figures and the goals row goes.
- Top setup on the present RTL: +17.6 ps at global route on run 28. The band's M6 overflow (2,563 gcells on run 28)
  is unchanged in kind.
- Top routing, DRC and LVS (run 26): 45 shorts (43 M7, 2 M6) and most other markers lie in the walker band at x 433
  to 452 um, y 124 to 128 um, and at the die's north and south edges where the M7 straps end; 144 M6 spacing markers
  beside the clock trunks' double-width wires; LVS finds 12 shorts; DRC finds 59 markers on its sampled windows.
- Slice (run 19): 14 routing markers left by the ECO's route at the miss table on the south edge (2 M3 shorts,
  1 LVS short, 1 V4.S.1-2-3); setup -58.3 ps; 94 slews over 320 ps. Run 20 read -72.8 ps after fill, and the
  ECO's timing repair -43.3 ps on its own parasitics, now into the replay probes' clock gate enables.
- Flat (run 26 with slice 19): `make clock-insertion` fails on skew (116.3 ps against 100 ps; the slices' own
  91.6 ps plus 23.7 ps between their clock pins), and `make flat-timing` on the top's setup miss. Slice run 20's
  clock balance gave 62.9 ps of skew at global route (run 19: 79.6 ps), not yet measured flat, but it delays the
  free registers instead of bringing the gated ones forward: its latest sink is 316.0 ps (run 19: 302.5 ps), so with
  run 26's slice pins (up to 306.0 ps) the flat insertion would come within a few ps of the 595 ps limit.
- `make signoff` has not run as a whole target, and `make handoff` has not run.
- The CI dry run of commit 3f6d9cf passed 11 of 11 steps in a clean clone; the commits after it change only the README and files under runs/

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
