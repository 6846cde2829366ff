ptw_slice detailed route, ECO and first sign-off
================================================

The slice's stages after global route are ``make slice-route slice-fill
slice-eco slice-gds``, each a script under ``flow/ptw_slice/`` that writes
its database under ``build/ptw_slice/``. Run numbers continue those of
``runs/ptw_slice/cts.rst``.

Slice run 8: detailed route and fill
------------------------------------

Detailed route on global route run 3 (8 threads) took 54 min and ended
with 4 markers after its iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19579.
   ...
   [INFO DRT-0199]   Number of violations = 4.

All four are M4 spacing between a pin of the upper SRAM way (``rdata[0]``
on its lower edge) and the lower way's obstruction, at y = 54.0 um in each
bank, since the two ways of a bank abutted. The fill stage then placed
fillers and decaps of all three thresholds and extracted the SPEF with
OpenRCX. On extracted parasitics setup read -70.7 ps at SS with a TNS of
-48.8 ns, and hold +13.0 ps at SS and +4.3 ps at FF.

Slice run 9: ECO and the first sign-off run
-------------------------------------------

The ECO stage (``flow/ptw_slice/eco.tcl``) repairs setup and hold on the
extracted parasitics with the placed cells locked, legalizes, routes the
nets of the 232 new, resized or moved cells again, and writes the final
database, DEF, netlist and SPEF. It left setup at -58.6 ps at SS, hold at
+3.4 ps at FF and +13.3 ps at SS, and the same 4 markers.

``signoff run signoff/ptw_slice.toml`` on that database, all checks but the
function checks that CI runs (lock, design, bench, coverage, mutants), took
40 min with ``-j 4``. Its summary is ``signoff_run1.txt``:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
   FAIL  slack        53 of 54 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  ir           0 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
   SIGNOFF FAIL ptw_slice (not signed off): 17 passed; failed: gatesim,
   routing, ir, slack, electrical; not applicable: antenna

Placement, grid, size, structure, LVS, crossings, equivalence, macros,
parasitics, corners, RTL, power, DRC (40 of 198 windows, the check's
default draw), exceptions, constrained, clocks and SDC passed. The power
check gives 40.1 mW for the slice on the ``+test=workload`` activity.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - fix, in the flow since
   * - slack
     - setup -58.6 ps at SS, 1,815 endpoints, -42.8 ns
     - Clock skew. Every failing path passes with zero skew: the launch
       and capture clocks differ by 30 to 181 ps (mean 81 ps). The gated
       registers of the miss table and the replay buffer are clocked up
       to 270 ps, the ungated ``u_resolve`` registers from 180 ps.
     - the clock tree stage delays every early leaf of the register tree
       and every early clock gate to the gated registers' mean
   * - ir
     - VDD 1.68% (11.8 mV), VSS 1.57%, against 0.6%
     - The bank channels (16 um between the SRAM halos) hold the slice's
       densest logic and were fed by one M5 strap pair per row, since the
       straps stood 10.8 um apart. The average drop was 0.76 mV.
     - M5 straps every 5.4 um
   * - routing
     - 4 M4 spacing markers
     - abutting SRAM ways, as above
     - a gap of 2.16 um between the ways of a bank
   * - electrical
     - 29 ``fill_ppn`` inputs with no buffer
     - The slice had no port buffers of its own, and setup repair took out
       the buffers that repair had put there.
     - ``buffer_ports`` at placement, and setup repair skips buffer removal
   * - gatesim
     - every run fails from every start
     - An assertion of the top's RTL walker (``response for a slot not
       waiting``) fired in the first cycle: from a random or all-ones start
       the top's registers and its distributed reset begin deasserted, so
       the checks ran on a state that no reset had set.
     - the top's RTL checks start once their block has seen a reset

Slice run 10: the M6 lane by ECO
--------------------------------

The top's global route needs horizontal tracks over the slices (see
``runs/ptw_top/route.rst``), so each slice keeps a lane of 13.5 um of M6
along its south edge free of its own signals. The ECO stage adds the lane
as a routing obstruction to a database routed without one and routes the
nets that crossed it again. On run 9's database 487 nets crossed the lane.
Run 10 was stopped. The incremental route of those 487 nets and the ECO's
own (991 in all) began at 52,345 markers and stood at 8,334 after its 2nd
iteration, mostly shorts on M2 (2,467) and M4 (1,120) where the rerouted
nets crowded the south strip, and its 3rd iteration ran for 45 min without
finishing. The lane is now made at the floorplan, so that placement,
global route and detailed route all see it (run 11).

Slice run 11: the flow with every fix
-------------------------------------

Run 11 is the whole flow of commit 062a841 with its fixes: the way gap, M5
straps every 5.4 um, port buffers (450) kept through repair, early leaves
delayed at the clock tree, and the lane from the floorplan. The floorplan
check passes (19,670 checks) and still fails on its planted faults.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold SS / FF
     - insertion at SS, skew
     - other
   * - clock tree
     - -31.8 ps / -1.24 ns
     - +18.8 / +10.0 ps
     - 214 to 282 ps, 68 ps
     - 4 delay buffers ahead of early leaves and gates
   * - global route
     - -160.9 ps / -166.4 ns
     - +20.5 / +9.8 ps
     - 218 to 291 ps, 74 ps
     - no overflow; M5 29%, M6 38% used

At the clock tree the gated registers' mean (221 ps) was below the
register mean (227 ps) on placement estimates, so the new step found
little to delay; the gated branches come out late only on routed wires.
Global route lost 130 ps against run 8's. The worst path runs from the miss
table (placed along the south edge, inside the lane) to the resolve stage's
translation registers at the north edge, and one of its stages is a
146 ps wire that M6 no longer carries:

.. code-block:: text

   2   2.1   37.8   69.7  317.4 v u_miss_table.g_entry[3].entry_key_q[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   4  40.5   23.6   39.6  396.3 v place6916/Y (BUFx10_ASAP7_75t_L)
   2   3.2   28.0  146.3  542.6 v place6915/Y (BUFx2_ASAP7_75t_L)

Detailed route reached 0 markers in 54 min (22,131 after its first
iteration, 46 after the sixth). After fill and extraction setup read
-235.5 ps. The ECO changed 296 cells, routed 746 nets again and ended with
0 markers, setup -245.0 ps (TNS -290.5 ns), hold +16.9 ps at SS and
+5.6 ps at FF, insertion 205 to 281 ps with 77 ps of skew at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold SS / FF
     - insertion at SS, skew
     - markers
   * - detailed route, fill, extraction
     - -235.5 ps / -277.5 ns
     - +17.0 / +4.2 ps
     - 204 to 281 ps, 78 ps
     - 0
   * - ECO (final)
     - -245.0 ps / -290.5 ns
     - +16.9 / +5.6 ps
     - 205 to 281 ps, 77 ps
     - 0

``signoff`` on run 11 (``signoff_run11.txt``, same checks as run 9):

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - run 11
   * - routing
     - 4 M4 markers
     - clean
   * - electrical
     - 29 inputs without a port buffer
     - port buffers pass; 3 pins at 334 ps of slew against 320 ps, on the
       miss-table wire above
   * - ir
     - VDD 1.68%, VSS 1.57%
     - VDD 0.81%, VSS 0.70% (limit 0.6%)
   * - gatesim
     - 0 of 24
     - 22 of 24
   * - slack
     - -58.6 ps
     - -245.0 ps
   * - others
     - 17 checks pass
     - the same 17 pass (DRC, LVS, equivalence, clocks, SDC and the rest)

The two gatesim misses are ``+test=bist_fault`` on both netlists: slice 6
reports BIST pass although the bench asks the SRAM model for a stuck bit in
its bank 2, way 1. The model finds the macro by its instance path, and
Verilator gives a flattened netlist's path without the escape (checked on a
small case), so that is not the cause; a change made on that guess did not
help and was reverted. The project's own BIST test on the final netlist
(``make bist-netlist-test``, a separate bench) does catch its planted fault.
Cause, found after this run: ``signoff``'s gate-level
flattening names the slice's macros ``u_u_lookup.u_bankB_wayW.u_ram``
(``build/signoff/ptw_slice/gatesim/final/flat.sv``), so the bench's path
``u_slice6.u_lookup.u_bank2_way1.`` matched no macro and no fault was
planted. The SRAM model now takes the path as parts found in order
(``u_slice6.*u_bank2_way1.``), and ``signoff run --only gatesim`` on run
11's netlists passes 24 of 24 runs (``build/signoff/slice_gatesim_fix``,
225 s); the top's bench still passes 16 of 16 on RTL. ``make ir-maps`` on
run 11 gives 1.01% (VDD) and 0.87% (VSS) at 1.25 times peak power, both in
bank channel B at a clock leaf buffer (``ir_vdd_run11.png``). BIST on the
final netlist passes in all eight SRAMs, and every scan chain of the final
netlist shifts (``make bist-netlist``, ``scripts/scan_shift.sh``).

So the lane, as placed, trades the slice's timing for the top's
routability. The IR drop needs a denser grid still in the bank channels.

Where run 11's time goes
------------------------

On run 11's final database (``6_final_setup.txt`` and its SPEF) the worst
path starts at a miss-table register clocked at 243.7 ps and ends at a
resolve-stage register clocked at 187.6 ps, so 56 ps of the miss are skew.
The register and its compare gates sit in the lane's strip (y 8 to 19 um),
and the key's net ``net6911`` (46 fF, four loads up to 70 um apart along
the strip) has 130 ps of wire delay to one of its loads; its SPEF has a
single resistor of 1,122 ohm. Of the 651 miss-table registers, 350 lie in
the strip, with 5,321 of the 40,064 gates.

Slice run 12: no cell in the lane's strip (stopped)
---------------------------------------------------

Run 12 kept every cell out of the strip during global placement (a
placement blockage over the lane, taken off before legalization), with run
11's flow otherwise. A placement region for the miss table alone was tried
first and refused: the global placer keeps every other cell out of a region
(``GPL-0301: Utilization 320.660 % exceeds 100%``). With the strip empty
the rest of the core ran at 65.5% in global placement (55.6% in run 11) and
timing got worse at every stage:

.. list-table::
   :header-rows: 1

   * - stage
     - run 11
     - run 12
   * - global placement (placement parasitics, before repair)
     - -48.9 ps / -22.4 ns
     - -214.8 ps / -270.0 ns
   * - placement
     - +8.6 ps / 0
     - -52.6 ps / -42.5 ns
   * - clock tree
     - -31.8 ps / -1.24 ns, skew 68 ps
     - -83.3 ps, skew 76 ps
   * - global route
     - no overflow, -160.9 ps
     - still in congestion iterations (12 of 30) after 45 minutes; stopped

At the clock tree its worst path again started at a gated miss-table
register clocked 64 ps after the resolve-stage register that captured it
(278.3 ps against 214.0 ps), although the gated and free means were level
(234.8 and 236.2 ps). The strip's area is needed for cells; the approach
was dropped and the flow's global placement is unchanged.

Slice run 13: the clock balance on global-route parasitics
----------------------------------------------------------

Run 13 starts from run 11's placement. Its clock tree stage moves a clock
gate whose registers arrive more than 15 ps after the gated mean one
buffer nearer the root, and the global route stage runs the balance again
on global-route parasitics (``flow/ptw_slice/clock_balance.tcl``). At the
clock tree one gate moved (``u_fill_queue.g_entry[6]``, 15.5 ps late), no
leaf needed delay (gated mean 220.6 ps, free mean 227.0 ps), and setup
read -31.9 ps / -0.94 ns with 64 ps of skew, level with run 11.

The first global route of run 13 stopped with ``[ERROR EST-0104]
inconsistent parasitics state`` when ``insert_buffer`` ran inside the
incremental router, and a second try stopped the same way at the clock
tree, where the buffers went in on parasitics estimated before the gates
moved. The balance now makes every decision on one timing, moves the late
gates, estimates placement parasitics again and only then inserts buffers;
at global route its edits come before a whole second route instead of an
incremental one. In the run that passed, the clock tree stage moved 9
gates up (up to 20.4 ps late against a gated mean of 221.2 ps) and put 4
delay buffers ahead of 4 leaves and gates; the global route stage found
no late gate and put 2 buffers ahead of 2 early leaves (gated mean 225.6
ps, free mean 230.6 ps).

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS / TNS at SS
     - hold SS / FF
     - insertion at SS, skew
   * - run 11
     - -160.9 ps / -166.4 ns
     - +20.5 / +9.8 ps
     - 218 to 291 ps, 74 ps
   * - run 13
     - -92.5 ps / -71.1 ns
     - +21.1 / +9.8 ps
     - 218 to 276 ps, 58 ps

The worst path of run 13 at global route is the same kind: a miss-table
register clocked at 250.4 ps into a resolve-stage register at 197.7 ps, so
53 ps of its miss are still skew between those two registers, which the
balance of group means does not see.

Run 13 then routed with no marker (73 minutes on 6 threads; 21,215 after
the first iteration, 31 after the second). After fill and extraction:

.. list-table::
   :header-rows: 1

   * - detailed route, fill, extraction
     - setup WNS / TNS at SS
     - hold SS / FF
     - insertion at SS, skew
     - markers
   * - run 11
     - -235.5 ps / -277.5 ns
     - +17.0 / +4.2 ps
     - 204 to 281 ps, 78 ps
     - 0
   * - run 13
     - -146.0 ps / -163.7 ns
     - +17.6 / +4.5 ps
     - 204 to 271 ps, 67 ps
     - 0

The worst path is again a miss-table register (clocked at 247.8 ps) into
a resolve-stage register (185.9 ps). The ECO stage then stopped in its
first setup repair with an internal error of the resizer, so run 13 has
no final database, GDS or ``signoff`` run:

.. code-block:: text

   0* | ... | -146.020 | -69526.9 | -163721.8 | 2008 | u_resolve.xlat_attr\[30\]$_SDFF_PN0_/D
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_miss_table.g_entry\[10\].entry_key_q\[26\]$_DFF_P_/QN' and net '_03377_'
   at grid (127395, 24225): found route to 1 pins, expected 3

Run 11 passed the same ECO script. The net's global route no longer
reaches its pins after the route stage; the cause and a workaround are
open.

Run 13's ECO, four attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/ptw_slice/eco.tcl``) was run four times on run 13's
filled database (6 threads, logs ``build/ptw_slice_run13/logs/6_eco*.log``).
None reached a final database:

.. list-table::
   :header-rows: 1

   * - attempt
     - repair
     - nets rerouted
     - end
   * - 1 (commit ab962ef)
     - setup by sizing and threshold swaps only (no buffering, pin swaps or
       cloning): -146.0 to -120.8 ps on global-route parasitics, 285 cells
       (275 threshold swaps, 10 sized up); 1 hold buffer
     - 699
     - detailed route stopped in its third pass with ``DRT-1231``: pin
       ``u_fill_queue.g_entry[6].entry_data_q[0]$_DFF_P_/SE`` has no access
       point
   * - 2
     - as 1, the route retried in the same session after clearing the
       named pin's net
     - 699
     - the router had taken the database's wires in, so no net near the pin
       had wires left; stopped (``FLW-0046``)
   * - 3 (commit 2e3a9ec)
     - as 1, sizing limited to the same footprint; threshold swaps keep
       their wires
     - 58
     - ``DRT-1231`` on the same pin, third pass
   * - 4 (commit 9de7788)
     - threshold swaps only (9 sized cells given their old masters back),
       no hold repair (hold met)
     - 24, the nets that cross the top's lane
     - ``DRT-1231`` on the same pin, third pass

The buffering move's ``RSZ-0074`` is thus avoided, but the route of the
ECO stops on one scan flop at (91.69, 59.13) um, outside the lane, whose
``SE`` net (``net824``, 24 pins) must be one of the 24 nets that attempt 4
rerouted, since they alone had lost their wires; those nets cross the
top's lane on M6. The same pin routed in run 13's
route stage. The cause is not found; run 13 has no final database, GDS or
``signoff`` run, and the slice's sign-off figures stay those of run 11.

Run 13's ECO in two sessions
----------------------------

The ECO now repairs in one session (``flow/ptw_slice/eco.tcl``, which
writes ``6_eco_grt.odb``) and routes in another (``eco_route.tcl``). When
the router stops with ``DRT-1231``, the Makefile records the named pin and
runs the route session again, which first clears the wires of every net
within 2 um of that pin's cell. On run 13 (attempt 4's repair: threshold
swaps only, 272 cells, the 24 nets that cross the lane routed again, 4
threads) the first route session stopped on the same ``SE`` pin as
before. The second, with 203 of the 205 nets near that flop cleared,
routed with no marker in 8 passes (5,500, 987, 706, 117, 17, 12, 12, 0). After
extraction:

.. code-block:: text

   run                     setup WNS (SS)   setup TNS (SS)   hold SS / FF    routing markers
   11 (final, signed off)  -245.0 ps        -290.5 ns        met             0
   13 before the ECO       -146.0 ps        -163.7 ns        +17.6 / +4.5    0
   13 after the ECO        -139.7 ps        -144.7 ns        +17.8 / +4.8    0

``clk`` reaches the slice's 5,511 sinks at 204.2 to 271.2 ps at SS (skew
67.0 ps). The worst path is the one of run 13's route stage: from a miss
table entry's key register through its compare, about 25 cells, to a
resolve stage register (``u_resolve.xlat_attr[30]``), with the launch
clock 62 ps later than the capture clock. Threshold swaps and repair
cannot close 140 ps on a path of that depth; it needs a register in the
compare path or useful skew.

Run 13 then went to GDS and through ``signoff``
(``runs/ptw_slice/signoff_run13.txt``). It passes 19 checks, routing, DRC,
LVS and gatesim (24 of 24) among them. Open: setup (-139.7 ps over 1,948
endpoints, against run 11's -245.0 ps over 2,155), IR drop (0.79% and
0.68% against 0.6%; run 11: 0.81% and 0.70%) and slews (17 pins at SS,
worst 438 ps on the scan enable pins of ``u_lookup.c_vpn``, against run
11's 3 pins at 334 ps). Its abstract was not written, so the top is still
built on run 11.

Slice run 14: row-end straps, useful skew at the translation registers
----------------------------------------------------------------------

Run 14 starts again from the floorplan, since the grid changed, with the
flow of run 13 otherwise. Its placement stage ends at +8.6 ps, as run 11's
did.

On run 13's final database (its SPEF, ``func`` at SS) 1,728 of the 1,948
failing endpoints are the replay buffer's probe registers (worst
-116.2 ps), 128 are the translation registers of ``u_resolve``
(``xlat_ppn``, ``xlat_attr``, ``xlat_status``, worst -139.7 ps), and the
rest lie in the miss table and the retry lane. All but 34 of their worst
paths start at a miss-table key register (``entry_key_q``, late arrival
about 251 ps), and the others at the miss table's valid bits, at
``u_lookup.c_valid`` and at the replay state. The translation
registers were clocked about 30 ps ahead of the registers' mean (early
arrival near 186 ps), and they drive only the ``xlat`` ports, whose paths
had 376 ps of slack. The replay registers are clocked at the gated mean
(219 ps early), so their misses come from the length of the compare path
itself: about 25 cells, with a key net whose wire takes 127 ps.

The clock tree stage now gives the translation registers of each leaf a
delay buffer (``BUFx2``) of their own, one for each 27 ps that the group
lies below the registers' mean plus 20 ps (``useful_skew`` in
``flow/ptw_slice/clock_balance.tcl``), so that they stay within 30 ps of
the mean. On run 14 one buffer went in at each of the 14 leaves, and the
registers' late arrival on placement parasitics moved from 225.9 ps (run
13) to 261.6 ps, against a mean of 243.3 ps. The balance at global route skips
the delay buffers. Two ways of clocking the key registers earlier were
tried on run 13's clock tree database and dropped: hanging the 16 key
gates one buffer nearer the root made their registers later (248.4 ps to
251.7 ps), since the gates then sat on a longer and heavier net, and
taking out each gate's own root buffer made them later still (310 ps, or
253 ps with ``ICGx3``).

The drop of run 13 came from two places. Rows end at the macros' halos,
and where a regular M5 strap fell inside a halo the rail's last feed was up
to 5 um from the row end. At the west end of a channel B row the clock leaf
buffer ``clkbuf_leaf_192_clk_regs`` dropped 5.55 mV, and the drop fell by
about 0.75 mV per micron toward the next strap. The upper ways' supplies
dropped 4.36 mV (0.62%), most of it in the few M5 to M6 vias over each
macro's middle, one of which carried 1.15 mA. The grid now puts a strap
pair 0.6 um inside every row end that lies more than 2 um from a regular
pair (both ends of channel B, the east end of the middle column and the west
end of the east strip), and the M5 straps over the macros run every 2 um.
A first try with every core strap at a 3.6 um pitch stopped in global
route:

.. code-block:: text

   Total          1991451        869778           43.68%             3 /  0 /  8
   [INFO GRT-0018] Total wirelength: 624746 um
   [ERROR GRT-0116] Global routing finished with congestion.

Its via stacks took M3 and M4 tracks (M3 demand +22%, wire length +11%
against run 13's 561,147 um). With the row-end pairs the first global route
of run 14 has no overflow and 560,437 um of wire. The drop was estimated
with run 13's workload power on each clock tree database, with the solver
and supply sources of ``signoff``'s IR check:

.. list-table::
   :header-rows: 1

   * - grid, on a clock tree database
     - VDD
     - VSS
   * - run 13
     - 6.09 mV, ``clkbuf_leaf_192_clk_regs``
     - 4.90 mV, the same buffer
   * - straps every 3.6 um, SRAM straps every 2 um (run 13's placement)
     - 2.80 mV, upper SRAM ways
     - 3.49 mV, ``clkbuf_leaf_155_clk_regs``
   * - run 14: row-end pairs, SRAM straps every 2 um
     - 2.80 mV (0.40%), upper SRAM ways
     - 3.81 mV (0.54%), ``clkbuf_leaf_155_clk_regs`` above bank 1

Of the 17 slew pins of run 13, seven are scan-enable pins of ``u_lookup``
on ``net743`` (22 loads, up to 438 ps) and nine are loads of ``net4714``
(21 loads, up to 329 ps). The first already read 384 ps on run 13's final
global route, since the stage ran ``repair_design`` only ahead of timing
repair and its incremental routes. The global route stage now runs
``repair_design`` once more on its final routes: on run 14 it found 3
violations and added 4 buffers, and no pin of the final global route is
over 320 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold SS / FF
     - insertion at SS, skew
   * - clock tree, run 13
     - -21.0 ps / -0.42 ns
     - +17.9 / +10.0 ps
     - 214.0 to 273.7 ps, 59.8 ps
   * - clock tree, run 14
     - -2.4 ps / -0.01 ns
     - +17.9 / +10.0 ps
     - 214.0 to 273.7 ps, 59.8 ps
   * - global route, run 13
     - -92.5 ps / -71.1 ns
     - +21.1 / +9.8 ps
     - 217.6 to 276.1 ps, 58.4 ps
   * - global route, run 14
     - -95.0 ps / -117.5 ns
     - +22.6 / +6.3 ps
     - 218.6 to 277.7 ps, 59.1 ps

At global route the translation registers of run 14 capture at about
227 to 234 ps (early arrival) against 197 to 203 ps on run 13, but their
worst path moved only from -92.5 ps to -90.2 ps: its data path, from
another key register, is 1,197 ps against 1,156 ps on run 13, with a 130 ps
key wire to its XOR, as in run 13's routed worst path. The key-to-replay
paths set the worst slack (-95.0 ps over 1,632 endpoints, against -87.3 ps
on run 13) and raised the TNS from -71.1 ns to -117.5 ns. The placement is
run 11's in both runs, so the longer paths come from the repair at the
clock tree and global route stages. Why they came out longer is not found.
Useful skew at the translation registers takes back their own skew but not
the slice's miss, which lies in the compare path from the miss table to the
replay buffer.

Detailed route of run 14 was stopped twice by the machine's out-of-memory
killer, while the router held 17 to 19 GB and other jobs ran on the same
machine: 15 minutes in (0th iteration, 14,518 markers at 90%) and
40 minutes in (1st iteration, 6,653 markers at 60%). A third start was
stopped with the session. The fourth, on 6 threads and started with 39 GB
free, routed with no marker in 13 iterations and 89 minutes, at a peak of
19.1 GB (``build/ptw_slice_run14/make_gds_try2.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23132.
   [INFO DRT-0199]   Number of violations = 7702.
   [INFO DRT-0199]   Number of violations = 6436.
   [INFO DRT-0199]   Number of violations = 725.
   ...
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:47:35, elapsed time = 01:29:01, memory = 15607.65 (MB), peak = 19083.11 (MB)

From run 14 on, the fill and ECO stages give each cut layer the platform's
via resistance before they extract (``flow/ptw_slice/extract.tcl``), as
sign-off's extraction does. Run 13's flow figures after routing counted
every via as 0 ohm, so they compare with run 14's only roughly. The
sign-off figures of both runs come from the same extraction.

After fill and extraction setup read -148.3 ps at SS with a TNS of
-196.0 ns over 2,025 endpoints (run 13: -146.0 ps, -163.7 ns, 2,008), and
hold +17.4 ps at SS and +4.1 ps at FF. The ECO swapped the threshold of
386 cells in place (11 cells that repair had sized up got their old masters
back) and routed again the 24 nets that cross the top's lane. Its first
route session was killed by the out-of-memory killer after its 0th
iteration (10,129 markers), with a top ECO route and a top route beside
it. Started again with 30 GB free, the route stopped with ``DRT-1231`` on
the same scan flop's ``SE`` pin as in run 13
(``u_fill_queue.g_entry[6].entry_data_q[0]``). The retry, with 203 of the
205 nets near that flop cleared, routed with no marker in 10 passes
(11,613, 2,305, 1,590, 365, 125, 74, 11, 9, 9, 0) and 52 minutes.

.. code-block:: text

   before ECO: setup -148.3 ps at SS, hold 4.1 ps at FF, 17.4 ps at SS
   after ECO: setup -152.7 ps at SS, hold 3.8 ps at FF, 16.4 ps at SS

The swaps were judged on global-route parasitics, where repair reached
-123.8 ps. Routed and extracted, the slice lost 4.4 ps instead. Which of
the nets routed again (24 across the lane, 203 near the flop) cost it was
not traced. The worst path is run
13's kind: a miss-table key register (``g_entry[14].entry_key_q[33]``,
clocked at 242.2 ps) through a 139.9 ps key wire to its XOR and about 25
cells into ``u_resolve.xlat_attr[25]``, clocked at 215.7 ps. ``clk``
reaches the 5,511 sinks at 204.0 to 271.1 ps at SS (skew 67.1 ps), as in
run 13 (204.2 to 271.2 ps).

.. list-table::
   :header-rows: 1

   * - stage of run 14
     - setup WNS / TNS at SS
     - failing endpoints
     - hold SS / FF
     - markers
   * - global route
     - -95.0 ps / -117.5 ns
     - not counted by the flow; 1,879 on a fresh global route of
       ``5_grt.odb`` (-105.2 ps / -128.5 ns)
     - +22.6 / +6.3 ps
     - not routed
   * - detailed route, fill, extraction
     - -148.3 ps / -196.0 ns
     - 2,025
     - +17.4 / +4.1 ps
     - 0
   * - ECO (final)
     - -152.7 ps / -198.4 ns
     - 1,976
     - +16.4 / +3.8 ps
     - 0

Its abstract was written with each corner's timing view in a session of
its own (``make slice-abstract``, ``build/ptw_slice_run14/abstract``).
``xlat_valid``'s clock-to-output at the smallest load reads 234.7 ps in the
FF view, 301.6 ps at TT and 421.7 ps at SS.

A whole ``signoff`` run on run 14's final database
(``signoff_run14.txt``, ``-j 6``, 24 minutes) ends in ``SIGNOFF FAIL``. The
one failed check is IR, and only because the pending rows for run 13's
drop now have nothing under them. Setup and slews stay open:

.. code-block:: text

   OPEN  slack        53 of 54 items passed, 610 s
           fail setup/func/SS: -0.15269 ns (at least 0), u_miss_table.g_entry[14].entry_key_q[33]$_DFF_P_/QN to u_resolve.xlat_attr[25]$_SDFF_PN0_/D; 1976 of 11874 endpoints miss, by 198.4 ns in all
   FAIL  ir           2 of 4 items passed, 1334 s
           fail pending/drop/VDD: nothing fails under the pending row ptw_slice:ir:drop/VDD: remove the row
   SIGNOFF FAIL ptw_slice (not signed off): 25 passed; failed: ir; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off's setup figures equal the flow's after the ECO, to the tenth of a
picosecond, now that both extract with the same via resistances. Of the
1,976 failing endpoints (counted on the flow's SPEF), 1,742 are the replay buffer's probe registers, 108
the translation registers of ``u_resolve``, 117 the miss table's and 9 in
the fill queue and the replay state. The drop is 0.40% on VDD (2.8 mV at
the SRAM of bank 3, way 1) and 0.50% on VSS (3.53 mV at
``u_fill_queue.install_valid``), against 0.6%. The ten slew pins at SS are
``A2`` inputs of ``OA222x2`` gates on ``net4573``, which a ``BUFx8``
(``place4578``) at the south edge drives over about 55 um to 32 such
gates, at up to 357.9 ps against 320 ps. Run 13's scan-enable pins in
``u_lookup`` are no longer over.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 13
     - run 14
   * - setup WNS / TNS at SS
     - -139.7 ps / -144.7 ns, 1,948 endpoints
     - -152.7 ps / -198.4 ns, 1,976 endpoints
   * - hold, worst
     - +5.0 ps
     - +5.3 ps at FF
   * - slew pins over 320 ps (SS / TT / FF)
     - 17 / 14 / 24, worst 437.7 ps
     - 10 / 10 / 17, worst 357.9 ps
   * - static IR drop, VDD / VSS
     - 0.79% / 0.68% (fail)
     - 0.40% / 0.50% (pass)
   * - routing markers, DRC, LVS
     - 0, pass, pass
     - 0, pass (40 of 198 windows), pass
   * - gatesim, power
     - 24 of 24, 40.2 mW
     - 24 of 24, 40.3 mW
   * - checks passed
     - 24 (whole run)
     - 25 (whole run)

So the grid of run 14 meets the slice's share of the drop, and the
scan-enable slews are gone since the second ``repair_design``. Setup is
13 ps worse than run 13's, and the useful skew did not keep the
translation registers off the worst path (captured at 215.7 ps, against
185.9 ps on run 13's routed worst path). The miss stays in the key compare
from the miss table to the replay buffer and the resolve stage.

Not run or not checked on run 14: flat timing of the top with this slice,
the top's build on its abstract, ``make ir-maps`` at 1.25 times peak power,
the scan shift and BIST simulations on its final netlist
(``scripts/scan_shift.sh``, ``make bist-netlist``), the SLVT share and
utilization scripts, and DRC on the 158 windows that the deck did not
draw. The slice of record stays run 13.

Setup misses of run 13 by register class
----------------------------------------

``tests/probes/slice_setup_classes.tcl`` reads a routed slice's final
database and SPEF, counts every failing endpoint at SS by its start and end
register class, and gives each class of the RESOLVE window its clock range
and its worst slack in and out. It then tries, in memory only, to swap
every LVT and RVT cell on the failing paths to SLVT. On slice run 13
(``setup_classes_run13.txt``; excerpt):

.. code-block:: text

   failing endpoints at SS: 1948
    worst ps  count  start class -> end class
      -139.7     26  u_miss_table.g_entry.entry_key_q -> u_resolve.xlat_attr
      -126.1     71  u_miss_table.g_entry.entry_key_q -> u_resolve.xlat_ppn
      -116.2   1632  u_miss_table.g_entry.entry_key_q -> u_replay.g_entry.g_probe.probe_data_q
      -114.5      6  u_miss_table.g_entry.entry_key_q -> u_resolve.xlat_status
      -100.6     96  u_miss_table.g_entry.entry_key_q -> u_replay.g_entry.g_probe.probe_state_q
       -70.9     22  u_miss_table.valid_q -> u_resolve.xlat_ppn
       -49.0     41  u_miss_table.g_entry.entry_key_q -> u_miss_table.g_entry.entry_key_q
       -42.9     21  u_miss_table.g_entry.entry_key_q -> u_replay.g_entry.g_probe.u_probe_gate.u_icg
       -22.9      7  u_replay.g_entry.g_probe.probe_state_q -> u_replay.retry_key
   (7 smaller pairs, down to -2.9 ps)
   class           cells  clock at SS ps   worst in ps  worst out ps
   miss_keys         544     242.2-270.9         -49.0        -139.7
   xlat              143     211.0-221.0        -139.7         376.3
   probe_state        96     236.0-269.3        -100.6         -22.9
   probe_data       1632     231.9-269.3        -116.2         278.6
   retry_key          34     206.5-224.7         -22.9         -77.3
   threshold swap round 1: 5413 cells on failing paths, 509 swapped to SLVT; setup SS -136.0 ps, hold FF 4.8 ps, hold SS 17.8 ps
   threshold swap round 2: 4639 cells on failing paths, 34 swapped to SLVT; setup SS -132.6 ps, hold FF 4.8 ps, hold SS 17.8 ps
   threshold swap round 3: 4563 cells on failing paths, 19 swapped to SLVT; setup SS -132.6 ps, hold FF 4.8 ps, hold SS 17.8 ps
   threshold swap round 4: 4509 cells on failing paths, 10 swapped to SLVT; setup SS -132.6 ps, hold FF 4.8 ps, hold SS 17.8 ps

What this says about closing the slice:

- 1,914 of the 1,948 failing endpoints start at a miss-table key register. The
  keys are clocked 242 to 271 ps, behind their entry's clock gate, and
  are the latest class in the window.
- Threshold swaps are spent: the paths are SLVT already but for 572
  cells, and swapping those gains 7.1 ps.
- Clock skew alone cannot close it. The key registers miss 49.0 ps into
  themselves (the compare feeds the allocate, which writes the keys), so
  moving their clock moves one miss onto the other. The translation
  registers drive the ``xlat`` ports, and sign-off holds port registers
  within 30 ps of the mean at ASAP7, so they can take at most about 30 ps
  of useful skew. The replay buffer's data registers (1,632 endpoints)
  have 278.6 ps of slack out and could take about 120 ps.
- Sizing has room in the logic: the worst key-to-key path drives the
  allocate through two ``BUFx2_ASAP7_75t_L`` in series with fanouts of 15
  and 19 and 148 and 171 ps of slew, 196 ps for the pair. But the slice
  stands at 54.02% against the specification's 54%, which rounds away at
  54.5%: about 85 um2 of growth is left.
- The setup that the flow reads at the clock tree stage (-2.4 ps on run
  14) is 93 ps better than at global route (-95.0 ps), so the stages
  before global route repair against parasitics that are far too light.

So the slice needs a shorter compare (the RESOLVE restructure on branch
``slice-compare`` gained 37.6 ps at placement), useful skew on the replay
buffer's data registers, and repair against parasitics that match global
route, together. A placement and global route of the restructured RESOLVE
on the present flow was started to judge the first
(``build/ptw_slice_rtl2g``).
