# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed top, run 16, with the eight slices of run 13: M2 to M6](runs/ptw_top/wires_run16.png)

**Status: not signed off.** Both levels are routed to GDS and have been through `signoff`, with their misses listed
in `signoff/pending`. The slice (run 13) is routed with no marker and passes DRC, LVS and gatesim, and misses setup
(-139.7 ps), IR drop (0.79% against 0.6%) and 17 slews. The top (run 16, on slice run 13's views) routes to 86
markers (run 13: 2,576) after a grid that leaves the band's horizontal tracks open, M5 closed over the slices and
clock columns that keep the walk cache in one tree. Its `signoff` run meets setup in every mode, passes the logic,
crossing, grid, power, IR, corner, SDC, constraint and exception checks, and misses hold by 0.96 ps at one endpoint
and 7.6 ps at one scan output at FF, two pins' slew by up to 3.9 ps, four clock pins' slew at TT, and routing,
LVS and parasitics: four clock trunk nets are open in sign-off's trace though the router reported none, and LVS finds
11 shorts (run 13b: 84). Its clock, flat with the slices, reaches 712.8 ps with 135.1 ps of skew (limits 595 and
100). The RTL is frozen.

## Targets and measured results

Figures name their run ([runs/index.rst](runs/index.rst)). Slice run 13 is slice run 11's placement with the
clock balance of commit 0c6590a, through its ECO and GDS in `build/ptw_slice_run13`
([runs/ptw_slice/signoff_run13.txt](runs/ptw_slice/signoff_run13.txt)); slice run 11 is the one before
([runs/ptw_slice/signoff_run11.txt](runs/ptw_slice/signoff_run11.txt)). Top run 16 is placed by the flow of commit
26c79c8 (run 15's placement and scan), built from its clock tree on by the flow of commit 788a44d, and taken
through the ECO of commit fdd2c68 with `TOP_ECO_REPAIR=1` and `TOP_DRT_ITERATIONS=15`, on slice run 13's views, in
`build/ptw_top_run16` ([runs/ptw_top/signoff_run16.txt](runs/ptw_top/signoff_run16.txt),
[runs/ptw_top/route.rst](runs/ptw_top/route.rst)). Top run 13c is the one before the grid, crossing and clock
column changes ([runs/ptw_top/signoff_run13.txt](runs/ptw_top/signoff_run13.txt)). Timing is at SS with 5% OCV
and 35 ps of setup uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice -139.7 ps over 1,948 endpoints after its ECO (run 11: -245.0 ps), from a miss-table key compare into the resolve stage with 53 to 62 ps of skew against it; top met in every mode (run 13c: one scan output -0.03 ps); flat, top and slices, -139.2 ps at SS (inside the slices; `make flat-timing`, with four trunk nets read without parasitics) | slice 13, top 16 (`signoff`, `make flat-timing`) |
| hold | at SS and FF, 8 ps uncertainty | slice met at every corner and mode; top met at SS, and at FF but for one SI endpoint (-0.96 ps) and `scan_out[71]` (-7.6 ps) in every mode (run 13c: -42 ps at the resets in shift and capture); flat, top and slices, -21.8 ps at FF at `scan_out[71]` and about -6 ps at 202 slice intake registers from the `quad2_*` and `quad5_*` ports, in every mode | slice 13, top 16 (`signoff`) |
| ring clock, scan shift | 100 MHz, asynchronous; shift its own mode | slice met in `shift` and `capture`; every chain of the slice's final netlist shifts, and all eight top chains (64 to 71) of the top's final netlist shift (1,011 cycles); `signoff --early` passes at both levels | slice 11, top 16, CI |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | slice alone 204 to 271 ps, skew 67 ps (run 13 after routing); flat, top and slices: `clk` 577.7 to 712.8 ps, skew 135.1 ps, 44,234 sinks over 595 ps, and `ring_clk` skew 154.8 ps, with four trunk nets read without parasitics (`make clock-insertion` fails; run 13c: 587.4 to 717.9 ps, 130.4 ps); `signoff` clocks fails on four pins' clock slew at TT | slice 13, top 16 |
| port budgets | quad 530 ps, translation 470 ps, AXI 640 ps, ring 4 ns | slice: `signoff` clocks and SDC checks pass; the worst setup path is internal | slice 11 (`signoff`) |
| SLVT share | at most 32% of cells | top 14.8%, top and slices 21.0% (`make slvt-share` passes) | slice 13, top 16 |
| utilization | 54% per slice | 54.02% (`make utilization-channels` passes) | slice 13 |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um (`make utilization-channels` passes) | top 16 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2 to M6 with no marker, DRC and LVS pass; top routed on M2 to M7 with 138 markers left by its ECO (86 after the route stage); `signoff` finds 288 markers, 39 shorts and four open clock trunk nets, LVS 11 shorts and the same opens (run 13b: 2,404 markers, 519 shorts, LVS 84 shorts); DRC fails 7 of 10 items with 38 markers at routing markers on the sampled windows (run 13b: 15 of 18) | slice 13, top 16 (`signoff`) |
| static IR drop | at most 3% per rail at 1.25 x peak, shared 0.6% slice and 1.8% top at peak | slice VDD 0.79%, VSS 0.68% at the workload; top VDD 1.63%, VSS 1.56% at the workload (run 13c: 1.60% and 1.58%), 2.035% and 1.952% at 1.25 times against 2.25%, and with the slice's own drop VDD 3.027% against 3% (`make ir-maps` fails; the slice alone 0.99% and 0.86% at 1.25 times against 0.75%) | slice 13, top 16 (`signoff`, `make ir-maps`) |
| hit latency | at most 9 cycles | 7 cycles (`bench_hit_latency_cycles`) | bench |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles (`bench_quads_per_kcycle`) | bench |
| sustained workload | every slice offered a quad, a fill every cycle | 827 quads per 1,000 cycles accepted per slice (installs take bubbles) | bench |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 42,445 at synthesis, top's own 19,852 at synthesis | `signoff` size |
| BIST | March FD, 35 operations per word, both backgrounds | all eight SRAMs pass on the final netlists of slice runs 9 and 11 in 9,152 cycles; an injected fault fails on RTL, in `make bist-netlist-test` and in gatesim's `+test=bist_fault` on both slice netlists of run 11 | `make bist-netlist`, bench `+test=bist_fault` |
| coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | `--only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7% and 85%; slice passes | CI |

## RTL freeze

The RTL is frozen at commit 24610fc, the last change under `rtl/`: the slice synthesizes to 42,445 cells (5,603
flip-flops) with `REPLAY_DEPTH` 12, the top's own logic to 19,852 cells, and the slice's outline is 170.694 x
107.19 um. Coverage runs in CI at both levels (`--only coverage`). From here an RTL change needs a reason from a
report, a review row or a failing test, named in its commit.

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
| `make unit`, `make cases` | unit testbenches of the shared blocks; the reference model against the committed case files |

Every stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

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

State at this commit:

- Slice run 13 is the slice of record: slice run 11's placement with the clock balance on global-route parasitics,
  routed with no marker, through its split ECO (one `DRT-1231` retry) and GDS. Its `signoff` run passes routing,
  DRC, LVS and gatesim and misses setup (-139.7 ps over 1,948 endpoints, a miss-table key compare of about 25 cells
  into the resolve stage with 53 to 62 ps of skew against it), IR drop (0.79% and 0.68% against 0.6%) and 17 slews
  (worst 438 ps, scan-enable pins of `u_lookup`). Its sign-off run was made with `--only`, so the top's levels
  check reads it as partial. Records: [runs/ptw_slice/route.rst](runs/ptw_slice/route.rst).
- Slice run 14 (the slice flow at this commit: strap pairs at the row ends, M5 straps every 2 um over the SRAMs,
  useful skew at the translation registers, `repair_design` on the final global routes) reached global route only.
  There its IR drop was estimated at 0.40% and 0.54% and no pin was over the slew limit, but setup read -95.0 ps
  (run 13: -92.5 ps): the slice's miss lies in the miss table's compare path to the replay buffer, which useful
  skew does not reach. Its detailed route was stopped twice by the out-of-memory killer (17 to 19 GB while the
  top's jobs ran) and once with the session.
- Top runs 14 to 16 (design review rows 32 to 34, [runs/ptw_top/route.rst](runs/ptw_top/route.rst)): the core grid's
  M7 straps stand every 3.38 um in the band and channels and the slices keep 1.69 um straps in their own grid; each
  slice's scan ports stand 3 um apart over its pins; M5 is closed over the slices; the `clk` columns end at the
  channels' west edges. Global-route overflow fell from 2,415 to 1,710 (run 15), the detailed route from 2,576
  markers after eight iterations to 279 (run 15) and to 86 after sixteen (run 16), and the full ECO now routes
  without the detours of run 13.
- Top run 16's `signoff`: setup met, hold missed by 0.96 ps at one SI endpoint and by 7.6 ps at `scan_out[71]` at
  FF, two pins' slew at SS by up to 3.9 ps, clock slew at four register pins at TT (79.8 ps against 60 ps),
  routing (288 markers, 39 shorts), LVS (11 shorts) and the levels check. DRC on its GDS fails 7 of 10 items with 38 markers on the deck's sampled windows, at routing markers (run 13b: 15
  of 18, with 112 V8.AUX.1 cuts that the 1.6 um M8 straps no longer leave).
- Four clock trunk nets of run 16 are open in sign-off's trace and extraction: each route stops at a lone M6 patch
  and resumes tens of microns on, and the detailed router reported no marker for it (run 15 had three such nets).
  This fails the routing, LVS and parasitics checks and leaves those nets without parasitics in `make
  clock-insertion` and `make flat-timing`. The cause is not found; routing the trunks on their own ahead of the
  signal nets is the next step.
- A trial on run 16's final database (`flow/ptw_top/trunk_reroute.tcl`, not yet a stage of the flow; run 16r in
  `build/ptw_top_run16r`) took the wires off the four open trunk nets and routed them again with every other net in
  place: all four came out whole, the router's markers fell from 138 to 52, and `signoff` then passes parasitics
  and finds no LVS open, with 6 shorts (one joins VDD to `clk_trunk_centre`). Its other checks were not run, so
  run 16 stays the top of record.
- Top clock, flat at SS: 577.7 to 712.8 ps with 135.1 ps of skew (limits 595 and 100). The trunk from the west edge
  reaches the slices' clock pins at 398.6 to 466.4 ps against the plan's 330 ps, and the slices add 159 to 229 ps.
- `make ir-maps` fails by 0.027%: the top's VDD drop at 1.25 times peak power is 2.035%, now worst at the trunk's
  buffers in the band where the core M7 straps are sparser, and with the slice's 0.99% it reaches 3.027%.
- `make signoff` has not passed as a whole target: its sign-off and script steps were run one by one for top run
  16. `make handoff` has not run. Top stages were run with `make -o` on earlier stages' files where a build folder
  was copied, since a top stage's digest names its input files' paths.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst); no bench run races a walk against a
  table-base write.
- The CI dry runs of commits fdd2c68 and 558735d passed 11 of 11 steps in a clean clone; the commits after
  558735d change records, the README and the trial script `flow/ptw_top/trunk_reroute.tcl`, which CI does not run.
