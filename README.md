# Brainerd-PTW

Brainerd-PTW is the virtual-texture page-table walker and translation cache of one graphics cluster of a desktop GPU,
built in ASAP7 at 850 MHz (1.176 ns). Eight hardened slice partitions (`ptw_slice`) each translate one texture
pipeline's quads of four page probes through a 1,024-entry, four-bank, two-way cache of eight `fakeram7_128x64`
macros. The top (`ptw_top`) holds the shared three-level walker with its walk cache, the AXI4 read master to the L2,
the fill broadcast and the register ring. The specification is in [doc/](doc/index.rst).

![routed slice, run 9](runs/ptw_slice/final_run9.png)

**Status: not signed off.** The slice is routed, extracted and through its ECO stage, and its first full
`signoff` run (slice run 9) fails five checks, each with a fix now in the flow. The top is placed, scanned and
clock-tree built, but not yet routed: its band needs the slices' new M6 lane, which the slice run now in progress
is the first to carry. `signoff/pending` lists every miss with its figure.

## Targets and measured results

Figures name their run ([runs/index.rst](runs/index.rst)). Slice run 9 is the routed and extracted slice of commit
e8c0d9d (its sign-off summary is [runs/ptw_slice/signoff_run1.txt](runs/ptw_slice/signoff_run1.txt)); top run 7 is
the clock tree of commit f61297d on placement parasitics, with the slice views of run 9. Timing is at SS with 5% OCV
and 35 ps of setup uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slice -58.6 ps (1,815 endpoints, all from clock skew) on extracted parasitics; top +21.4 ps on placement parasitics | slice 9 (`signoff`), top 7 |
| hold | at SS and FF, 8 ps uncertainty | slice met at every corner and mode; top +20.6 ps SS, +7.8 ps FF on placement parasitics | slice 9 (`signoff`), top 7 |
| ring clock, scan shift | 100 MHz, asynchronous; shift its own mode | slice met in `func`, `shift` and `capture`; `signoff --early` passes at both levels | slice 9 (`signoff`), CI |
| insertion delay, skew | at most 595 ps, 100 ps, to every sink | slice alone 201 to 270 ps, skew 69 ps; top and slices 624 to 764 ps, skew 140 ps on placement estimates with clock wires on M5 (the flat check needs the routed top) | slice 9, top 7 |
| port budgets | quad 530 ps, translation 470 ps, AXI 640 ps, ring 4 ns | slice met (`signoff` clocks and slack, port registers within 30 ps of the mean) | slice 9 (`signoff`) |
| SLVT share | at most 32% of cells | slice 21.1% (routed) | slice 8 |
| utilization | 54% per slice | 53.18% (routed), a listed miss of the project's check (53.5% to 54.5%) | slice 8 |
| top channels | at most 12 um | channels 10.314 um, walker band 11.88 um | top 7 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2 to M6; top not routed | slice 9 |
| static IR drop | at most 3% per rail at 1.25 x peak, shared 0.6% slice and 1.8% top at peak | slice VDD 1.68%, VSS 1.57% at the workload's 40.1 mW (2.10% and 1.96% at 1.25 times); top not measured | slice 9 (`signoff`, `make ir-maps`) |
| hit latency | at most 9 cycles | 7 cycles (`bench_hit_latency_cycles`) | bench |
| hit throughput | one quad per cycle per slice | 1,000 quads per 1,000 cycles (`bench_quads_per_kcycle`) | bench |
| sustained workload | every slice offered a quad, a fill every cycle | 827 quads per 1,000 cycles accepted per slice (installs take bubbles) | bench |
| cells | slice about 26,000 (limit file: 52,000), top about 15,000 | slice 42,445 at synthesis, top's own 19,852 at synthesis | `signoff` size |
| BIST | March FD, 35 operations per word, both backgrounds | all eight SRAMs pass on slice run 9's final netlist in 9,152 cycles; an injected fault fails | `make bist-netlist`, bench `+test=bist_fault` |
| coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | `--only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7% and 85%; slice passes | CI |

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

State at this commit (the CI dry run of this commit's code is named in the last item):

- Slice run 9 (routed, ECO, final views) fails `signoff` in five checks: setup (-58.6 ps, clock skew between the gated
  miss table and replay registers and the resolve stage), static IR drop (1.68% against 0.6%, in the bank channels),
  four M4 markers between stacked SRAM ways, 29 fill inputs without a port buffer, and gatesim (an RTL check of the
  top's walker fired before the first reset). Each cause has a fix in the flow or the RTL
  ([runs/ptw_slice/route.rst](runs/ptw_slice/route.rst)); the slice run that carries them is in progress.
- The top does not route yet. Its band needs about 864 horizontal tracks and has about 540, so each slice now keeps an
  M6 lane of 13.5 um along its band edge and the slice's abstract gives its real M5 and M6 shapes (design review row
  25). In bounded trials the top's global overflow fell from 87,661 to 5,332 with the lane
  ([runs/ptw_top/route.rst](runs/ptw_top/route.rst)). The lane costs the slice timing on the miss table's paths,
  which cross the lane.
- The top's clock tree misses both targets on placement estimates: insertion up to 764 ps (limit 595 ps) and skew
  140 ps (limit 100 ps). The trunk's estimate uses M5 resistance, though it routes on M6 at double width.
- No top GDS, final netlist, flat timing, flat clock insertion or top IR result exists, so `make signoff` has not
  passed at either level, and `make handoff` has not run.
- RTL freeze is not declared.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst); no bench run races a walk against a
  table-base write.
