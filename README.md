# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed slice, run 11](runs/ptw_slice/final_run11.png)

**Status: not signed off.** The slice is routed with no marker, extracted, through its ECO stage and to GDS
(slice run 11); its `signoff` run misses setup, IR drop and three slews, and gatesim now passes 24 of 24 on its
netlists. A slice with the clock balance redone on global-route parasitics (run 13) routes with no marker and reads
-146.0 ps after extraction against run 11's -235.5 ps, but its ECO stage stopped with an error of the resizer. The top (run 8, on slice run 11's views) is through a bounded global
route that leaves 50,191 of overflow: its band and the slices' lanes do not hold its horizontal wiring once the
clock trees and hold buffers are in. `signoff/pending` lists every miss with its figure.

## Targets and measured results

Figures name their run ([runs/index.rst](runs/index.rst)). Slice run 11 is the final slice of the flow of commit
062a841 ([runs/ptw_slice/signoff_run11.txt](runs/ptw_slice/signoff_run11.txt)); slice run 9 is the one before the
M6 lane, of commit e8c0d9d ([runs/ptw_slice/signoff_run1.txt](runs/ptw_slice/signoff_run1.txt)); top run 7 is the
clock tree of commit f61297d on placement parasitics, with the slice views of run 9. Timing is at SS with 5% OCV
and 35 ps of setup uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice -245.0 ps with the M6 lane (run 11), -58.6 ps without it (run 9, all from clock skew), on extracted parasitics; top +21.4 ps on placement parasitics | slice 11 and 9 (`signoff`), top 7 |
| hold | at SS and FF, 8 ps uncertainty | slice met at every corner and mode (+4.4 ps worst); top +20.6 ps SS, +7.8 ps FF on placement parasitics | slice 11 (`signoff`), top 7 |
| ring clock, scan shift | 100 MHz, asynchronous; shift its own mode | slice met in `shift` and `capture`; every chain of the slice's final netlist shifts; `signoff --early` passes at both levels | slice 11, CI |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | slice alone 205 to 281 ps, skew 77 ps; top and slices 624 to 764 ps, skew 140 ps on placement estimates with clock wires on M5 (the flat check needs the routed top) | slice 11, top 7 |
| port budgets | quad 530 ps, translation 470 ps, AXI 640 ps, ring 4 ns | slice: `signoff` clocks and SDC checks pass; the worst setup path is internal | slice 11 (`signoff`) |
| SLVT share | at most 32% of cells | slice 21.1% (routed) | slice 8 |
| utilization | 54% per slice | 53.18% (routed), a listed miss of the project's check (53.5% to 54.5%) | slice 8 |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um | top 7 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2 to M6 with no marker, DRC and LVS pass; top not routed | slice 11 (`signoff`) |
| static IR drop | at most 3% per rail at 1.25 x peak, shared 0.6% slice and 1.8% top at peak | slice VDD 0.81%, VSS 0.70% at the workload's 40.2 mW (1.01% and 0.87% at 1.25 times); 1.68% before the denser grid (run 9); top not measured | slice 11 (`signoff`, `make ir-maps`) |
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
| `make top-synth top-floorplan top-place top-scan top-cts top-grt top-route top-eco top-gds` | the top's flow stages, under `build/ptw_top/` |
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

- Slice run 11 (every fix of run 9's sign-off, and the M6 lane from the floorplan) is routed with no marker, through
  its ECO and to GDS. `signoff` passes DRC and LVS among its other checks. It misses setup (-245.0 ps over 2,155
  endpoints: the miss table sits in the lane's strip and its compare nets lost M6, and 56 ps of the worst path is
  skew from a late clock gate), three pins of slew on that path (334 ps against 320 ps) and static IR drop (0.81%
  against 0.6%, in bank channel B). Records: [runs/ptw_slice/route.rst](runs/ptw_slice/route.rst).
- Gatesim's `+test=bist_fault` failed on the slice's netlists because `signoff`'s flattening renames the slice's
  macros (`u_u_lookup...`), so the bench planted no fault; the SRAM model now matches the path in parts, and
  `signoff --only gatesim` passes 24 of 24 on run 11's netlists.
- Keeping every cell out of the lane's strip (slice run 12) made timing worse at every stage and congested global
  route; it was stopped and dropped. Slice run 13 redoes the clock balance on global-route parasitics and moves late
  clock gates up the tree: -92.5 ps / -71.1 ns at global route against run 11's -160.9 ps / -166.4 ns, and
  -146.0 ps / -163.7 ns after routing and extraction (run 11: -235.5 ps / -277.5 ns), with no marker. Its worst path
  still carries 62 ps of skew between a miss-table register and a resolve-stage register. Its ECO stage stopped in
  setup repair (`RSZ-0074`, a net whose global route no longer reaches its pins), so run 13 has no final database;
  the slice's sign-off figures stay those of run 11.
- The top does not route clean. Top run 8 (slice run 11's abstract with the lane) ends global route with 50,191 of
  overflow, mostly in cells of no capacity over the slices (M6 24,385, M7 17,344), and goes on with bounded routers
  (5 global iterations, 3 and 2 detailed) so that a first pass reaches GDS and sign-off with its markers listed.
  Its detailed route left 26,369 violations after four iterations (2 h 45 min), then the stage stopped at filler
  placement (`DPL-0050`, no RVT fillers listed) before writing its database; the filler lists are fixed but not run.
  The fixes named in [runs/ptw_top/route.rst](runs/ptw_top/route.rst) (table-base data at the band's centre, the
  slices' scan ports on their far edges, M7 straps off the pin columns) have not been tried.
- The top's clock misses both targets on global-route parasitics: insertion up to 813 ps (limit 595 ps) and skew
  186 ps (limit 100 ps).
- `make signoff` and `make handoff` have not passed. RTL freeze is not declared.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst); no bench run races a walk against a
  table-base write.
- The CI dry run of commit d5dc66d passed 11 of 11 steps in a clean clone; the commits after it change records, this
  README and the top's route and ECO scripts (filler lists), which CI does not run.
