# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed top, run 23, with the eight slices of run 15c: M2 to M6](runs/ptw_top/wires_run23.png)

**Status: not signed off.** The RTL of commit a726e1a mends four defects seen at the top's ports (with commit
9698d73, the same function written for Icarus, and commits 910c5aa and ea8f3fe, which reshape the walker's merge
decision and `axi_rready` for the top's timing): the retry lane left most parked probes waiting while later quads came,
two probes of one quad on one page could park apart and get two walks and two results, a quad and an AXI read beat
could be taken at the edge at which their logic was in reset, and with every walk slot taken a request for a page
already being walked waited and walked it again. Each has a directed test in the bench that fails on the RTL before
the change and passes on it (commit c0b3c1c). Neither level has been signed off on this RTL:

- Slice run 19 is this RTL from synthesis (`build/ptw_slice_run19`), by the flow of commit e14977e, which lets
  repair size scan flops, and the slice SDC of commit 4fc500b, which gives `rst_n` 250 ps so that its new gate
  into `quad_ready` can cross the slice. Global route read +11.2 ps setup at SS and +10.0 ps hold at FF with no
  overflow. Detailed route ended with no marker after 32 rounds (2 h 56 min). After fill setup is -98.4 ps at SS,
  and the ECO's sizing took it to -56.7 ps before its buffers. The ECO's route stopped with DRT-1231 and was being
  retried at this commit; GDS, abstract and `signoff` have not run.
- No top has been laid out on this RTL. Top run 25 (`build/ptw_top_run25`) is synthesized only. An exploratory
  top, run 25e, on views written from slice run 19's global route, showed the first forms of the walker's merge
  and of `axi_rready` failing setup at placement (-136.1 ps and -94.6 ps); after commits 910c5aa and ea8f3fe it
  met setup at placement (+26.0 ps) and at the clock tree stage (+10.7 ps), and read -74.7 ps with 2,631 gcells
  over at global route on those views ([runs/ptw_slice/port_defects.rst](runs/ptw_slice/port_defects.rst)).

The last routed and signed-off layouts are of the RTL before commit a726e1a: slice run 18 (sign-off OPEN on setup,
-44.2 ps over 338 endpoints, 48 slews and 2 routing markers, FAIL on 2 M4.S.1) and top run 23 on slice run 15c's
views (setup met, hold -2.1 ps at FF at 2 endpoints, 31 M7 shorts, 160 M6 spacing markers beside the trunks, LVS 7
shorts, 28 M7 DRC markers). Their figures are in `runs/signoff.csv` and in the run records
([runs/index.rst](runs/index.rst)); the layout picture above is top run 23's.

## Targets and measured results

Figures name their run ([runs/index.rst](runs/index.rst)). Timing is at SS with 5% OCV and 35 ps of setup
uncertainty. Rows marked "earlier RTL" are of the RTL before commit a726e1a.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice run 19 +11.2 ps at global route, -98.4 ps after detailed route and fill, -56.7 ps after the ECO's sizing (its route not finished); earlier RTL: slice -44.2 ps over 338 endpoints (run 18, `signoff`), top +6.3 ps in func and met in every mode (run 23, `signoff`), flat with slice run 15c -83.7 ps (inside the slices) | slice 19, 18, top 23 |
| hold | at SS and FF, 8 ps uncertainty | slice run 19 +10.0 ps at FF at global route; earlier RTL: slice met at every corner (run 18), top -2.1 ps at FF at 2 endpoints (run 23), flat -23.9 ps at FF in capture over 800 endpoints (top 23 with slice 15c) | slice 19, 18, top 23 |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | slice run 19 alone 222.9 to 302.5 ps, skew 79.6 ps (flow's report at global route); earlier RTL, flat, top run 23 with slice run 15c: `clk` 474.9 to 566.2 ps, skew 91.3 ps, `ring_clk` skew 87.3 ps (`make clock-insertion` passes) | slice 19, top 23 |
| SLVT share | at most 32% of cells | earlier RTL: slice 16.5%, top 15.1%, chip 16.4% (`make slvt-share` passes) | top 23 with slice 15c |
| utilization | 54% per slice | earlier RTL: 53.97% (slice run 18, `make utilization-channels` passes) | slice 18 |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um | top 18 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | earlier RTL: slice run 18 2 routing markers and 2 M4.S.1, LVS passes; top run 23 31 M7 shorts, 160 M6 and 12 M7 spacing, 2 M7 end-of-line, LVS 7 shorts, DRC 18 M7.AUX.3 and 10 M7.S.1 | slice 18, top 23 |
| static IR drop | at most 3% per rail at 1.25 x peak | earlier RTL: top 1.963% and 1.941% against 2.25%, with the slice's drop 2.463% and 2.492% against 3% (`make ir-maps` passes) | top 23 with slice 15c |
| hit latency | at most 9 cycles | 7 cycles (`bench_hit_latency_cycles`) | bench, commit ea8f3fe |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles | bench, commit ea8f3fe |
| sustained workload | every slice offered a quad, a fill every cycle | 824 quads per 1,000 cycles accepted per slice | bench, commit ea8f3fe |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 44,371 at synthesis (run 19); top's own 19,852 at synthesis (earlier RTL) | slice 19 |
| BIST | March FD, 35 operations per word, both backgrounds | earlier RTL: all eight SRAMs pass on the final netlists of slice runs 9, 11, 15, 15c and 18 in 9,152 cycles (`make bist-netlist`) | slice 18 |
| coverage | 90% of lines and branches | top 99.4% lines, 98.8% branches; slice 99.3%, 99.0% | `--only coverage`, commit ea8f3fe |
| mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30) and 85% (17 of 20); slice 86.7% (26 of 30) and 95% (19 of 20) | `--only mutants`, commit ea8f3fe ([runs/bench.rst](runs/bench.rst)) |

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
`build/ptw_slice` linked to `ptw_slice_run19` and `build/ptw_top` to `ptw_top_run25`. The machine's build folder
was empty at the start of this work, so the earlier runs' databases are not at hand.

- Slice run 19 on the present RTL: the ECO's route (retried after DRT-1231), GDS, abstract and `signoff`. Its setup
  after fill (-98.4 ps) repeats run 18's gap between global route and the extracted route; the ECO's sizing left
  -56.7 ps. Slice run 19 was synthesized from commit a726e1a; commit 9698d73 rewrote one loop of
  `rtl/ptw_slice_replay.sv` with the same function, so a slice target on run 19 re-synthesizes unless its
  database is named old with `-o`, and sign-off's equivalence check is the proof that the netlist matches.
- A top on the present RTL: top run 25 is synthesized only. It needs slice run 19's views, then the flow from the
  floorplan on, its ECO, GDS, `signoff` and the flat scripts (`make clock-insertion flat-timing ir-maps
  slvt-share utilization-channels bist-netlist`).
- Pending rows: the routing and DRC rows are keyed to the items that fail on the latest sign-off runs, slice run 18
  and top run 23, both of the earlier RTL. They are to be written again from the sign-off runs of the present
  RTL's layouts.
- Earlier RTL, carried over until the present RTL is laid out: top M7 shorts at the die's north and south edges and
  in the walker band (top run 23), top hold -2.1 ps at two entries of `g_link[7]`'s queue, flat capture-mode hold
  at FF (-23.9 ps over 800 endpoints, not traced), `ring_clk_trunk_stage2` in eleven pieces off its M6 rail
  (`ring_clk` column 3 44 ps late), slice scan-enable slews at the miss table's key registers (up to 389 ps).
- `make signoff` has not passed as a whole target, and `make handoff` has not run.
- The CI dry run of commit 1abb2b2 passed 11 of 11 steps in a clean clone; the later commits change documents and
  records only.
- Slice run 19 resumes from its filled database with `make slice-gds slice-abstract
  SLICE_BUILD=build/ptw_slice_run19 -o build/ptw_slice_run19/1_synth.v`, if the cache folder still holds it.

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
- The slice's `rst_n` now reaches `quad_ready` through a gate: a path from an input to an output of the slice,
  budgeted at 250 ps for `rst_n` (specification, Timing). Its timing on a routed slice is not yet read.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst); no bench run races a walk against a
  table-base write.
- A later session needs the slice's own `signoff` run under `build/signoff/ptw_slice`, which the top's levels
  check reads. A script or RTL file that a running session reads must not be edited until the session ends.
