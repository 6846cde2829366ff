# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![placed slice](runs/ptw_slice/placed.png)

**Status: not signed off.** The slice is routed with its ECO stage run; the top has its scan and clock tree but does
not route. See the open items below.

## Targets and measured results

Figures come from commit bbae1da (bench, slice placement) and 1e9eeba (top placement). Bench figures are from
`signoff run signoff/ptw_top.toml --only design,bench,mutants` and `--only coverage`; placement figures from the runs
listed in [runs/index.rst](runs/index.rst). Timing is at SS with 5% OCV and 35 ps uncertainty, placement parasitics
and ideal clocks: no clock tree has been built yet.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice +14 ps, top +41 ps worst setup slack after placement | slice 5, top 5 |
| hold | at SS and FF, 8 ps uncertainty | slice +21 ps SS, +10 ps FF after global route; top not measured | slice 7 |
| ring clock, scan shift | 100 MHz, asynchronous; shift its own mode | constrained in `func`, `shift`, `capture`; `signoff --early` passes at both levels; top shift and capture +676 ps | CI, top 5 |
| insertion delay, skew | at most 595 ps, 100 ps | slice alone 238 to 286 ps, skew 48 ps at SS after global route (slice budget 230 ps, 50 ps); top tree not built | slice 7 |
| port budgets | quad 530 ps, translation 470 ps, AXI 640 ps, ring 4 ns | quad +154 ps, translation +368 ps at the slice boundaries (ideal clocks) | top 5 |
| SLVT share | at most 32% of cells | slice 18.5%, top 13.8% (placed) | slice 5, top 5 |
| utilization | 54% per slice | 51% placed, sized for 54% after the clock tree | slice 5 |
| top channels | at most 12 um | channels 10.31 um, walker band 11.88 um | top 5 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | set in the flow; not routed yet | none |
| static IR drop | at most 3% per rail at 1.25 x peak | not measured | none |
| hit latency | at most 9 cycles | 7 cycles (`bench_max_hit_latency_cycles`) | bench |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles (`bench_min_quads_per_kcycle`) | bench |
| sustained workload | every slice offered a quad, a fill every cycle | 827 quads per 1,000 cycles accepted per slice (installs take bubbles) | bench |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 42,445, top's own 19,852 at synthesis | slice 5, top 5 |
| BIST | March FD, 35 operations per word, both backgrounds | passes in all slices and fails on an injected fault, on RTL; not yet on a final netlist | bench `+test=bist`, `+test=bist_fault` |
| coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | `--only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7% and 85%; slice passes | CI |

## Using the repository

| command | what it does |
| --- | --- |
| `bash .ci/run` | the landing checks (runs `make ci`); this is the project's test command |
| `make ci` | `signoff` lock, design, bench and mutants at both levels, the unit and case checks, the slice through global placement with its floorplan and scan checks, and `signoff --early` at both levels |
| `make slice-synth slice-floorplan slice-gpl slice-place slice-abstract` | the slice's flow stages, under `build/ptw_slice/` |
| `make top-synth top-floorplan top-place` | the top's flow stages, under `build/ptw_top/` |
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

State at this commit (figures from the runs named; the CI dry run of this commit's code passed, 11 of 11 steps):

- Slice: clock tree run 7 (root delay chain removed: insertion 207 to 267 ps, setup -20 ps after the tree), global
  route run 3 (no overflow, -23 ps), detailed route (4 markers left: a pin of each upper SRAM way against the lower
  way's obstruction on M4, since the stacked ways abut; fix is a gap between them in the floorplan), fill, and the
  ECO stage on the routed database (`make slice-eco`: setup -70.7 to -58.6 ps at SS on extracted parasitics, hold
  +3.4 ps at FF). Records: [runs/ptw_slice/cts.rst](runs/ptw_slice/cts.rst). The slice's GDS, its views from the
  routed database and the full `signoff run` of the slice have not been run yet.
- Top: scan inserted (chains 64 to 71, at most 756 flops), clock tree built (insertion 541 to 674 ps, skew 134 ps at
  SS, over 595 ps and 100 ps), and global route does not converge: the 12 um walker band cannot carry the top's
  wiring while the slice abstract blocks M1 to M6 ([runs/ptw_top/route.rst](runs/ptw_top/route.rst)). No detailed
  route, GDS or full `signoff` run of the top exists. Fixing it needs a floorplan change (routing over the slices
  with the routed slice's real obstructions, or wider strips).
- Written but not yet run on final files: `make signoff`, `make handoff`, flat timing, clock insertion, IR maps,
  SLVT share, utilization and channels, BIST on the final netlist (on the routed slice netlist: all eight SRAMs pass,
  SLVT 21.1%, utilization 53.18% against 54%), and the top's scan shift.
- Full `signoff run` of the top without layout: lock, size, design, bench, coverage, mutants and goals pass; gatesim
  on the synthesized netlist passes all 12 runs from random and all-ones starts since the bench judges outputs only
  after the first reset; every layout check fails for want of the top's final database.
- RTL freeze is not declared: the top's routing may still call for RTL changes.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst); no bench run races a walk against a
  table-base write.
