# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed top, run 26, with the eight slices of run 19: M2 to M6](runs/ptw_top/wires_run26.png)

**Status: not signed off.** The RTL of commit a726e1a mends four defects seen at the top's ports (with commit
9698d73, the same function written for Icarus, and commits 910c5aa and ea8f3fe, which reshape the walker's merge
decision and `axi_rready` for the top's timing): the retry lane left most parked probes waiting while later quads came,
two probes of one quad on one page could park apart and get two walks and two results, a quad and an AXI read beat
could be taken at the edge at which their logic was in reset, and with every walk slot taken a request for a page
already being walked waited and walked it again. Each has a directed test in the bench that fails on the RTL before
the change and passes on it (commit c0b3c1c). Both levels are laid out again on this RTL, and neither is signed off:

- Slice run 19 (`build/ptw_slice_run19`), this RTL from synthesis by the flow of commit e14977e and the slice SDC
  of commit 4fc500b, is routed, through its ECO and to GDS and abstract. Its whole `signoff` run with `--record`
  ([runs/ptw_slice/signoff_run19.txt](runs/ptw_slice/signoff_run19.txt)) is SIGNOFF FAIL with 22 checks passed. It
  fails on 14 routing markers that the ECO's route left at the miss table on the south edge (2 M3 shorts against
  VDD, which LVS finds as one short, and 1 V4 cut spacing, which DRC finds as V4.S.1-2-3), and is open on setup
  (-58.3 ps over 223 endpoints) and 94 slews over 320 ps. Every failing item has its row in `signoff/pending`.
- Top run 26 (`build/ptw_top_run26`), this RTL from synthesis on slice run 19's views, is routed, through its ECO and
  to GDS. Before its ECO the routed top read -44.8 ps of setup at SS and -6.6 ps of hold at FF. The ECO's incremental
  global route then sent 16 walker nets in the congested walker band round through the slices' columns (up to 115 um
  out of their pins' box), and its sign-off ([runs/ptw_top/signoff_run26.txt](runs/ptw_top/signoff_run26.txt), every
  group, the function groups in a run of their own) misses setup by 1,158.7 ps at SS over 72 endpoints, with slews
  of up to 2.08 ns on those nets. Hold is met at every corner. The layout groups' run is SIGNOFF FAIL with 17 checks passed (gatesim, equivalence, crossings, clocks,
  IR drop, power among them); it fails on macros, routing, DRC, slack, electrical and goals and is open on LVS and
  levels, and the function groups pass (mutants 27 of 30 and 17 of 20). Every failing item has its row in
  `signoff/pending`.

The design's figures are in `runs/signoff.csv` and in the run records ([runs/index.rst](runs/index.rst)).

## Targets and measured results

Figures name their run ([runs/index.rst](runs/index.rst)). Timing is at SS with 5% OCV and 35 ps of setup
uncertainty. Every figure is of the present RTL: slice run 19 and top run 26.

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
| hit latency | at most 9 cycles | 7 cycles (`bench_hit_latency_cycles`) | bench, commit ea8f3fe |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles | bench, commit ea8f3fe |
| sustained workload | every slice offered a quad, a fill every cycle | 824 quads per 1,000 cycles accepted per slice | bench, commit ea8f3fe |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 44,363 at synthesis (sign-off's count); top's own 19,548 at synthesis | slice 19, top 26 |
| BIST | March FD, 35 operations per word, both backgrounds | all eight SRAMs pass on the final netlist in 9,152 cycles (`make bist-netlist`) | slice 19 |
| coverage | 90% of lines and branches | top 99.4% lines, 98.8% branches; slice 99.3%, 99.0% | `signoff`, top 26 and slice 19 |
| mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30) and 85% (17 of 20); slice 86.7% (26 of 30) and 95% (19 of 20) | `signoff`, top 26 and slice 19 ([runs/bench.rst](runs/bench.rst)) |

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
`build/ptw_slice` linked to `ptw_slice_run19`, `build/ptw_top` to `ptw_top_run26`, and `build/signoff/ptw_slice` and
`build/signoff/ptw_top` to the sign-off runs `ptw_slice19` and `ptw_top26`, which the top's levels check and `make
ir-maps` read.

- Top setup: the ECO's incremental global route (`flow/ptw_top/eco.tcl`, `global_route -end_incremental
  -allow_congestion` with five congestion passes) gave 16 walker nets guides that leave their pins' box by 41 to
  115 um, round the walker band's congestion through the slices' columns. They carry every failing path
  (-1,158.7 ps) and the slews. The next step is to keep the ECO's rerouted nets inside their box, or to relieve the
  band's M6 (3,218 gcells over at global route, 2,860 on M6 at x 400 to 500 um and in the trunk corridors); before
  the ECO the routed top read -44.8 ps.
- Top `macros`: the slice's pins in the top's database are those of the views written from slice run 19's filled
  database, on which the top was placed and routed; 18 pins' M5 extensions differ in the final views that sign-off
  reads (the pins' shapes on the slice's edge are the same). A top placed and routed on the final views, or an ECO
  that gives the slice's master the final pins, closes it.
- Top routing, DRC and LVS: 45 shorts (43 M7, 2 M6) and most other markers lie in the walker band at x 433 to 452 um,
  y 124 to 128 um, and at the die's north and south edges where the M7 straps end; 144 M6 spacing markers beside the
  clock trunks' double-width wires; LVS finds 12 shorts; DRC finds 59 markers on its sampled windows.
- Slice: 14 routing markers left by the ECO's route at the miss table on the south edge (2 M3 shorts, 1 LVS short,
  1 V4.S.1-2-3), where the slice keeps the strip below 13.5 um free of its own M6 for the top's lane; setup -58.3 ps
  from the key registers through the key compare into the miss request's VPN select; 94 slews over 320 ps, worst
  the lookup's VPN register into 24 key-compare inputs. Global route reads the slice about 110 ps better than the
  filled route, as on earlier runs.
- Flat: `make clock-insertion` fails on skew (116.3 ps against 100 ps; the slices' own 91.6 ps plus 23.7 ps between
  their clock pins), and `make flat-timing` on the top's setup miss. Hold passes flat in every mode (+5.2 ps at FF), and the capture-mode hold miss of top run 23 is
  gone.
- `make signoff` has not run as a whole target, and `make handoff` has not run.
- The CI dry run of commit e1cb2e5 passed 11 of 11 steps in a clean clone; the one commit after it changes this
  line only.

Weaknesses found and not mended:

- The bench's `resets` test fails on seeds 15 and 19 (2 of 24 seeds tried on the present RTL, none of 24 on the
  earlier RTL; the listed seed 9 passes): quads taken before a `ring_rst_n` get FAULT from walks that read with a
  table base of zero, which the scoreboard allows until the next base write replaces the allowed result. Reads
  at address 0 were seen while `ring_rst_n` was still low, which the interface's Resets section does not give.
  From the RTL, the top's configuration toggle is itself reset by `ring_rst_n`, so when it stood at 1 the clk side
  takes the reset configuration as the reset falls rather than when it ends. Not traced in simulation.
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
