# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed top, run 18, with the eight slices of run 13: M2 to M6](runs/ptw_top/wires_run18.png)

**Status: not signed off.** Both levels are routed to GDS and have been through `signoff`, with their misses listed
in `signoff/pending`. The slice of record (run 13, frozen RTL) routes with no marker, and its whole `signoff` run is
OPEN on setup (-139.7 ps), IR drop (0.79% against 0.6%) and 17 slews. The top of record is run 18 (the clock trunk in
corridors of the grid, on slice run 13's views). Its whole `signoff` run passes clocks, LVS, parasitics, IR drop,
gatesim and mutants, with 183 routing markers and no open or short. It misses DRC (1,220 M5.AUX.3 markers where the
corridors' M5 jumpers meet the grid's pads, fixed in the flow since but not yet run), setup by 14.3 ps, four slew pins
and the levels check. Flat with the slices, its `clk` reaches every sink at 518.6 to 600.3 ps with 81.7 ps of skew
(limits 595 and 100; run 17: 609.0 to 727.0 ps, 118.0 ps). The slice's RESOLVE stage was restructured after the RTL
freeze to close its setup miss (merged at ac6a13b). The restructured slice (run 15) is routed through its ECO and GDS
at -101.6 ps of setup and -41.8 ns of TNS (run 13: -139.7 ps, -144.7 ns), and has not been through sign-off.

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
`build/ptw_slice_rtl2g` ([runs/ptw_slice/resolve.rst](runs/ptw_slice/resolve.rst)).
Timing is at SS with 5% OCV and 35 ps of setup uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice -139.7 ps over 1,948 endpoints after its ECO (run 11: -245.0 ps; run 14: -152.7 ps), 1,914 of them from the miss-table keys (`tests/probes/slice_setup_classes.tcl`); restructured slice (run 15) -101.6 ps over -41.8 ns after its ECO, in the flow's report (run 13: -144.7 ns); top -14.3 ps at SS over 11 endpoints, from the reset synchronizer into the walker (run 17: met); flat, top and slices, -137.5 ps at SS on top run 18 (inside the slices) | slice 13, 15, top 18 (`signoff`, `make flat-timing`) |
| hold | at SS and FF, 8 ps uncertainty | slice met at every corner and mode; top met at every corner and mode, +1.4 ps at FF (run 17: +9.0 ps); flat, top and slices, on top run 18 in all three modes: +1.4 ps at FF, +20.0 ps at SS (run 16: -21.8 ps at `scan_out[71]` and about -6 ps at 202 slice intake registers) | slice 13, top 18 (`signoff`, `make flat-timing`) |
| ring clock, scan shift | 100 MHz, asynchronous; shift its own mode | slice met in `shift` and `capture`; every chain of the slice's final netlist shifts, and all eight top chains (64 to 71) of the top's final netlist shift (1,011 cycles); `signoff --early` passes at both levels | slice 11, top 16, CI |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | slice alone 204 to 271 ps, skew 67 ps (run 13 after routing); flat, top and slices, on top run 18: `clk` 518.6 to 600.3 ps, skew 81.7 ps, 826 sinks over 595 ps, and `ring_clk` 473.7 to 602.0 ps, skew 128.3 ps (`make clock-insertion` fails; run 17: `clk` 609.0 to 727.0 ps, 118.0 ps); `signoff` clocks passes on run 18 (run 17: five pins' clock slew at TT) | slice 13, top 18 |
| port budgets | quad 530 ps, translation 470 ps, AXI 640 ps, ring 4 ns | slice: `signoff` clocks and SDC checks pass; the worst setup path is internal | slice 11 (`signoff`) |
| SLVT share | at most 32% of cells | top 15.2%, top and slices 21.0% (`make slvt-share` passes; run 17: 14.0%, 20.9%) | slice 13, top 18 |
| utilization | 54% per slice | 54.02% (`make utilization-channels` passes) | slice 13 |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um (`make utilization-channels` passes) | top 18 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2 to M6 with no marker, DRC and LVS pass; top run 18 routed on M2 to M7 with 74 markers, 81 after its ECO and 10 after the reroute of five trunk nets that the ECO's route opened; `signoff` finds 183 markers (169 M6 spacing beside the trunks' wires, held to the LEF's spacing), no short and no open, and LVS passes (run 17: 212 markers, one open net); DRC on the deck's 351 sampled windows finds 1,220 M5.AUX.3 at the corridors' jumpers and 2 M4.S.1 (run 17: passes) | slice 13, top 18 (`signoff`) |
| static IR drop | at most 3% per rail at 1.25 x peak, shared 0.6% slice and 1.8% top at peak | slice VDD 0.79%, VSS 0.68% at the workload (run 14: 0.40% and 0.50%); top VDD 1.58%, VSS 1.56% at the workload on run 18 (run 17: 1.66% and 1.56%); at 1.25 times the top's VDD 1.972% and VSS 1.951% against 2.25%, and with the slice's own drop VDD 2.964% and VSS 2.807% against 3% (`make ir-maps-top` passes; run 17: 3.072%); the slice alone 0.99% and 0.86% at 1.25 times against 0.75%, so `make ir-maps` fails on the slice | slice 13, top 18 (`signoff`, `make ir-maps`) |
| hit latency | at most 9 cycles | 7 cycles (`bench_hit_latency_cycles`) | bench |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles (`bench_quads_per_kcycle`) | bench |
| sustained workload | every slice offered a quad, a fill every cycle | 827 quads per 1,000 cycles accepted per slice (installs take bubbles) | bench |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 42,445 at synthesis (frozen RTL), 42,644 with the RESOLVE restructure; top's own 19,852 at synthesis (`signoff` size counts 19,477) | `signoff` size, slice 15 |
| BIST | March FD, 35 operations per word, both backgrounds | all eight SRAMs pass on the final netlists of slice runs 9 and 11 in 9,152 cycles; an injected fault fails on RTL, in `make bist-netlist-test` and in gatesim's `+test=bist_fault` on both slice netlists of run 11 | `make bist-netlist`, bench `+test=bist_fault` |
| coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | `--only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7% (26 of 30) and 85% with the restructured RESOLVE and the bench's fill-queue bypass case (25 of 30 without it); slice 86.7% and 95% | top 18 `signoff`, `--only mutants` |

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
build. The slice of record (run 13) and the tops built on it are of the frozen RTL; slice run 15 was synthesized
before that rewrite.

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

State at this commit:

- Slice run 13 is the slice of record, on the frozen RTL: slice run 11's placement with the clock balance on
  global-route parasitics, routed with no marker, through its split ECO and GDS. Its whole `signoff` run (figures in
  `runs/signoff.csv`) is OPEN: it misses setup (-139.7 ps over 1,948 endpoints), IR drop (0.79% and 0.68% against
  0.6%) and 17 slews. Records: [runs/ptw_slice/route.rst](runs/ptw_slice/route.rst).
- Slice setup. 1,914 of run 13's 1,948 failing endpoints start at the miss table's key registers
  (`tests/probes/slice_setup_classes.tcl`). Threshold swaps gain only 7.1 ps, the keys miss 49.0 ps into
  themselves, and the slice has about 85 um2 left before its utilization stops rounding to 54%. The RESOLVE
  restructure, merged at ac6a13b, takes the compare off the translation path. Its first global route read +15.5 ps
  (run 14: -95.0 ps). After the fix for emptied clock leaves, the global route read -69.7 ps from one net that the
  last incremental route lengthened. Slice run 15 then routed with no marker and, after its ECO, reads -101.6 ps over
  -41.8 ns, with 11 markers left by the ECO's route. Its worst paths run through long wires that a key register and an
  LVT `OR4x1` drive unbuffered, under the 320 ps slew limit, with 73 ps of skew against them. Its abstract and
  `signoff` run were not made, and a global route with `repair_design` at half the slew limit
  (`build/ptw_slice_rtl2s`) had not finished. Its equivalence with the frozen RTL is not proved (208 of 611 induction
  checks undecided), and 32 co-simulation runs agree.
- Slice run 14 (frozen RTL, flow of commit f4dfa21) is through GDS, abstract and a whole `signoff` run. It passes IR
  drop (0.40% and 0.50%), has 10 slew pins at 358 ps and misses setup by -152.7 ps.
- Top run 18's whole `signoff` run ([runs/ptw_top/signoff_run18.txt](runs/ptw_top/signoff_run18.txt)) misses:
  - DRC: 1,220 M5.AUX.3 markers at the trunk corridors' M5 jumpers, which meet the grid's 0.102 um pads at their
    ends. The clock tree stage now draws each jumper as the bounding box of its pads (design review row 40,
    `tests/probes/corridor_jumpers.tcl`), but no top has been built with it. Two M4.S.1 markers sit at a routing
    marker.
  - Setup by 14.3 ps, from `u_reset/core_rst_n` (clocked at 545.3 ps) into the walker's slot valid bits (485.6 ps).
    The reroute of five trunk nets after the ECO moved the slices' clock pins 30 ps earlier and left this skew.
  - Four slew pins at SS, among them `ring_clk_trunk_east_buffer/A` at 354.6 ps at every corner.
  - 183 routing markers (169 of them M6 spacing beside the trunks' NDR wires, held to the LEF's spacing), and the
    levels check.
- The ECO's detailed route opens clock trunk nets that it was not asked to touch: five on run 18, four on run 16.
  The stage finds them in its final SPEF and routes them again, and the reroute then changes the clock. A way to
  keep the trunks out of the ECO's route was not found.
- Scripts on run 18: `make clock-insertion` fails on `clk` (600.3 ps at 826 sinks; its skew of 81.7 ps passes) and on
  `ring_clk` (skew 128.3 ps). `make ir-maps-top` passes (VDD 2.964% with the slice's drop; run 17: 3.072%), while the
  slice's own maps still fail (0.99% against 0.75%). `make slvt-share` and `make utilization-channels` pass.
  `make flat-timing` fails only in `func` at SS, by 137.5 ps inside the slices; its other five sessions pass, with
  hold met in every mode (+1.4 ps at FF).
- `make signoff` has not passed as a whole target, and `make handoff` has not run. The top's whole `signoff` run
  has now recorded its figures (`runs/signoff.csv`).
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst); no bench run races a walk against a
  table-base write.
- The CI dry run of commit 6fd4bce passed 11 of 11 steps in a clean clone, after the run before it had found
  `make xcheck` unable to build the restructured RTL in Icarus. The later commits change records and the README.
