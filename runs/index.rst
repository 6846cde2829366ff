Runs
====

Every run that decided something, at both levels. Timing is at SS (0.63 V,
100 C) with 5% OCV and 35 ps of setup uncertainty, placement parasitics and
ideal clocks up to placement; the slice's clock tree and global route rows
use propagated clocks (``runs/ptw_slice/cts.rst``). DRC stays empty until
detailed routing runs. The records
with the tool's lines, causes and fixes are ``ptw_slice/placement.rst`` and
``ptw_top/placement.rst``; cell counts by unit are in the ``synth_units.txt``
files beside them.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - slice 1 (``REPLAY_DEPTH`` 16, first synthesis)
     - placed
     - -260 ps
     - -713 ns
     - not run
     - not routed
     - not routed
     - 54,463 cells, 184.95 x 115.83 um, 52%
   * - slice 2 (update bus in the replay buffer)
     - placed
     - +12 ps
     - 0
     - not run
     - not routed
     - not routed
     - 46,017 cells, 184.95 x 115.83 um, 46%
   * - slice 3 (outline derived again)
     - placed
     - +14 ps
     - 0
     - not run
     - not routed
     - not routed
     - 46,017 cells, 175.99 x 110.43 um, 51%
   * - slice 4 (RTL as listed in its design description)
     - placed
     - +13 ps
     - 0
     - not run
     - not routed
     - not routed
     - 46,067 cells, 175.99 x 110.43 um, 51%
   * - slice 5 (``REPLAY_DEPTH`` 12, outline derived again)
     - placed
     - +14 ps
     - 0
     - not run
     - not routed
     - not routed
     - 42,445 cells, 170.69 x 107.19 um, 51%
   * - slice 6 (clock tree, ``runs/ptw_slice/cts.rst`` run 5)
     - clock tree
     - -28 ps
     - -10.7 ns
     - +22 ps SS, +10 ps FF
     - not routed
     - not routed
     - 47,885 cells, 53%
   * - slice 7 (global route, run 2)
     - global route
     - -31 ps
     - -17.7 ns
     - +21 ps SS, +10 ps FF
     - 0
     - not routed
     - 47,885 cells, 53%
   * - slice 8 (detailed route and fill, ``ptw_slice/route.rst``)
     - routed, extracted
     - -70.7 ps
     - -48.8 ns
     - +13.0 ps SS, +4.3 ps FF
     - 0
     - 4
     - 53.18%
   * - slice 9 (ECO; first ``signoff`` run)
     - final database, GDS
     - -58.6 ps
     - -42.8 ns
     - +13.3 ps SS, +3.4 ps FF
     - 0
     - 4
     - 42,445 cells at synthesis, 40.1 mW
   * - slice 10 (M6 lane by ECO)
     - stopped in detailed route
     - not read
     - not read
     - not read
     - 0
     - 8,334 after 2 iterations
     - as run 9
   * - slice 11 (every fix, lane from the floorplan; ``signoff`` run)
     - final database, GDS
     - -245.0 ps
     - -290.5 ns
     - +16.9 ps SS, +5.6 ps FF
     - 0
     - 0
     - 450 port buffers, 40.2 mW
   * - slice 12 (no cell in the lane's strip; stopped)
     - global route, stopped in congestion iterations
     - -83.3 ps at the clock tree
     - not read
     - +18 ps SS at the clock tree
     - not converged after 45 min
     - not routed
     - 65.5% in global placement outside the strip
   * - slice 13 (clock balance on global-route parasitics)
     - ECO (threshold swaps) routed after one DRT-1231 retry, GDS, ``signoff`` (no abstract)
     - -139.7 ps (-146.0 ps before the ECO)
     - -144.7 ns
     - +17.8 ps SS, +4.8 ps FF
     - 0
     - 0
     - 9 gates moved up, 6 delay buffers
   * - slice 14 (row-end strap pairs, useful skew at the translation registers)
     - ECO (threshold swaps) routed after one DRT-1231 retry, GDS, abstract, whole ``signoff`` run
     - -152.7 ps (-148.3 ps before the ECO, -95.0 ps at global route)
     - -198.4 ns, 1,976 endpoints
     - +16.4 ps SS, +3.8 ps FF (``signoff``: +5.3 ps)
     - 0
     - 0
     - 40.3 mW, IR 0.40% / 0.50%
   * - slice, frozen RTL placed again by the flow of commit f4dfa21 (``build/ptw_slice_rtl0``, ``ptw_slice/resolve.rst``)
     - placed
     - +8.6 ps (-48.9 ps before setup repair)
     - 0 (-22.4 ns before setup repair)
     - not run
     - not routed
     - not routed
     - 42,453 cells at synthesis, 9,301 um2 placed, 52%
   * - slice, RESOLVE restructured (``build/ptw_slice_rtl2``, ``ptw_slice/resolve.rst``)
     - placed
     - +46.2 ps (+43.9 ps before setup repair)
     - 0
     - not run
     - not routed
     - not routed
     - 42,644 cells at synthesis, 9,174 um2 placed, 51%
   * - slice 15 (RESOLVE restructured, flow of commit bd4e28a, ``build/ptw_slice_rtl2g``, ``ptw_slice/resolve.rst``)
     - final database after the ECO, GDS, abstract, whole ``signoff`` run with ``--record`` (a first global route at +15.5 ps stopped detailed route with DRT-0222)
     - -101.6 ps (``signoff``, 1,037 endpoints; -148.7 ps before the ECO, -69.7 ps at global route)
     - -41.8 ns
     - +21.9 ps SS, +4.0 ps FF (+5.6 ps in ``signoff``)
     - 0
     - 0 after route, 11 after the ECO's route; ``signoff`` routing and LVS: 2 shorts; DRC passes
     - 42,644 cells at synthesis, 6,614.3 um2 of cells after the ECO, 53.27% of the core
   * - slice 15b (run 15's filled database through the ECO of commit c716e22: slow drivers on failing paths buffered, ``build/ptw_slice_run15b``)
     - final database, GDS; no abstract, no ``signoff``
     - -82.7 ps (a replay probe's clock-gate enable, from a key register)
     - -2.7 ns
     - +22.0 ps SS, +4.1 ps FF
     - 0
     - 138 after the ECO's route, at the south edge, where the ECO routed again 16 nets for the top's lane
     - 13 buffers added
   * - slice 15c (run 15b's ECO with the lane nets found by their wires, commit 8c24912, ``build/ptw_slice_run15c``)
     - final database, GDS, abstract, whole ``signoff`` run with ``--record`` (its ECO's first route was stopped by the out-of-memory killer and run again)
     - -85.1 ps (``signoff``, 125 endpoints; a replay probe's clock-gate enable)
     - -2.84 ns
     - +22.0 ps SS, +4.0 ps FF
     - 0
     - 8 after the ECO's route (26 nets rerouted, against 42 on run 15b); ``signoff`` routing 3 (M3 spacing and end-of-line against VSS), no short; LVS and DRC pass
     - 13 buffers added; 53.28% of the core
   * - slice 15d (run 15c's ECO with ``SLICE_ECO_DRIVER_SLEW=100``, ``build/ptw_slice_run15d``)
     - final database; no GDS, no ``signoff``
     - -80.5 ps (flow's report; a replay probe's clock-gate enable, from a miss-table key register)
     - -2.80 ns
     - +22.2 ps SS, +4.0 ps FF
     - 0
     - 139 after the ECO's route (192 nets rerouted), shorts among them, at the south edge
     - 96 buffers added
   * - slice 15e (run 15c's ECO with scan flops and clock gates free for threshold swaps, ``build/ptw_slice_run15e``)
     - final database; no GDS, no ``signoff``
     - -85.2 ps (flow's report; the failing paths' flops and gates kept their thresholds)
     - -2.95 ns
     - +22.0 ps SS, +4.2 ps FF
     - 0
     - 5 after the ECO's route (28 nets rerouted)
     - 14 buffers added; 316 swaps in place
   * - slice 15f (run 15's filled database through the ECO of commit 7f13ede: buffers ahead of the failing clock gates and at drivers of pins over 290 ps, ``build/ptw_slice_run15f``)
     - final database; no GDS, no ``signoff``; the ECO additions taken out again
     - -329.1 ps (flow's report; three slew buffers' nets routed 150.8 to 476.6 um)
     - -434.9 ns
     - -7.2 ps SS, -1.5 ps FF
     - 0
     - 1 after the ECO's route (875 nets rerouted)
     - 187 gate delay buffers, 23 driver buffers, 315 hold buffers; clock 204.0 to 400.1 ps (196.1 ps of skew), port registers 59.1 ps from the mean
   * - slice 16 (synthesis of commit 6fd4bce's RTL with useful skew on the probe data and sent bits and a last repair at global route, flow of commit c716e22, ``build/ptw_slice_run16``)
     - clock tree; global route stopped with GRT-0116
     - +24.3 ps (clock tree)
     - 0
     - +19.7 ps SS, +9.2 ps FF (clock tree)
     - 62 (662,325 um of wire, against 562,274 um on run 15; 596,825 um and no overflow when its placement is routed alone)
     - not routed
     - 42,963 cells at synthesis; 445 useful-skew buffers; clock skew 127.6 ps at the clock tree stage, port registers 51.3 ps from the mean
   * - slice 17 (commit eab018c's RTL, the replay probes' enable from the one-hot entry match, from synthesis; global route at an adjustment of 0.20, commit 7215c99; ``build/ptw_slice_run17``, ``ptw_slice/fill_enable.rst``)
     - detailed route stopped with its session in round 20 (1,341 markers after round 11, 412 after 16, 289 after 19, all at x 92 to 133 um, y 2 to 24 um); no routed database
     - +18.3 ps (global route; +13.7 ps at the clock tree stage)
     - 0
     - +29.4 ps SS, +10.0 ps FF (global route)
     - 0 (559,518 um; 644,306 um and 2 gcells over at 0.25)
     - not finished
     - 44,066 cells at synthesis
   * - slice 18 (run 17's synthesis and floorplan, second global placement pass routability- and timing-driven, commit 513c5ef, ``build/ptw_slice_run18``, ``ptw_slice/fill_enable.rst``)
     - GDS, abstract, ``signoff`` with ``--record`` (``ptw_slice/signoff_run18.txt``)
     - +10.3 ps at global route; -90.1 ps after detailed route and fill (TNS -28.9 ns, 1,134 endpoints); -44.2 ps after the ECO and at sign-off (338 endpoints)
     - -5.19 ns at sign-off
     - +10.0 ps FF at global route; -4.0 ps FF after fill; +5.9 ps FF after the ECO, met at every corner at sign-off
     - 0 at 0.20 (579,948 um)
     - 0 markers after 15 rounds (1 h 50 min, 482,662 um); 3 after the ECO's route, 2 in sign-off's check (M3 and M4 spacing), 2 M4.S.1 in DRC; LVS passes
     - 54% at global route (9,711 um2 of 17,997.7 um2); 53.97% of the core on the final database (``make utilization-channels`` passes); 48 slews over 320 ps at SS (scan enable of the miss table's key registers)
   * - slice 19 (commit a726e1a's RTL from synthesis, the flow of commit e14977e with scan flops open to sizing and the slice SDC of commit 4fc500b, ``build/ptw_slice_run19``, ``ptw_slice/port_defects.rst``)
     - GDS, abstract, ``signoff`` with ``--record`` (``ptw_slice/signoff_run19.txt``)
     - +11.2 ps at global route; -98.4 ps after fill (TNS -32.5 ns); -58.3 ps after the ECO and at sign-off (223 endpoints)
     - -2.78 ns at sign-off
     - +10.0 ps FF at global route; -4.6 ps FF after fill; +4.1 ps FF after the ECO, met at every corner at sign-off
     - 0 (592,320 um)
     - 0 markers after 32 rounds (2 h 56 min, 487,971 um); 14 after the ECO's route (15 rounds, 1 h 29 min, second try after DRT-1231), 14 items in sign-off's check (2 M3 shorts), 1 V4.S.1-2-3 in DRC, LVS 1 short
     - 44,363 cells at sign-off's synthesis count; clock 209.1 to 300.7 ps, skew 91.6 ps after the ECO; 94 slews over 320 ps at SS; ``make bist-netlist`` and ``make slice-scan-shift-final`` pass
   * - slice 20 (commit 6ef1dca's RTL, which the slice keeps at commit 5a9e8da, and that commit's flow from synthesis: the ring reset mend, the miss link's key chosen after the flops, the clock balance on late arrivals; ECO, final swaps, GDS and views by the flow of commit fecc76a; ``build/ptw_slice_run20``, ``ptw_top/ring_reset.rst``, ``ptw_slice/signoff_run20.txt``)
     - GDS, views, whole ``signoff`` with ``--record`` (``build/signoff/ptw_slice20c``); an earlier ECO (``build/ptw_slice_run20/eco_try3``) read -147.7 ps after rerouting 1,214 nets whose wires its session had lost
     - +29.2 ps at the clock tree stage; +10.1 ps at global route; -72.8 ps after fill (TNS -14.4 ns, 734 endpoints); -53.3 ps after the ECO's threshold swaps; -36.4 and -35.9 ps after two rounds of swaps on the final parasitics; -35.9 ps at sign-off over 71 of 12,084 endpoints
     - -0.94 ns at sign-off
     - +10.0 ps FF at global route; +5.3 ps FF after fill; +5.0 ps FF in the final report; +4.4 ps at sign-off
     - 0 (578,914 um)
     - 0 markers after 27 rounds (2 h 12 min, 480,744 um); no routing marker, DRC finding or LVS short at sign-off; 29 slews over 320 ps at SS
     - clock skew 67.6 ps at the clock tree stage, 62.9 ps at global route and 65.3 ps final (run 19: 77.0, 79.6 and 91.6 ps), sinks 234.4 to 299.7 ps final; 345 delay buffers ahead of early leaves at the clock tree stage, 91 at global route
   * - slice 17d (run 17's clock tree database, global route with a region adjustment of 0.35 on M2 to M5 over x 85 to 135 um, y 0 to 30 um, a trial not committed, ``build/ptw_slice_run17d``)
     - first global route stopped after 13 rounds in 29 minutes
     - not read
     - not read
     - not read
     - not converged
     - not routed
     - as run 17
   * - slice 17b (run 17's RTL with each probe's index decoded and ANDed with the match, a trial not committed, ``build/ptw_slice_run17b``, ``ptw_slice/fill_enable.rst``)
     - global route
     - +12.2 ps (global route; +15.1 ps at the clock tree stage, -96.4 ps there before repair)
     - 0
     - +10.0 ps FF
     - 0 (558,142 um)
     - not routed
     - 44,039 cells at synthesis
   * - top 1 (stand-in slice views)
     - placed
     - -116 ps (scan out); +25 ps otherwise
     - not read
     - not run
     - not routed
     - not routed
     - 19,789 own cells, 624 x 202 um
   * - top 2 (placed slice views, depth 16)
     - placed
     - +73 ps
     - 0
     - not run
     - not routed
     - not routed
     - 744.77 x 243.0 um
   * - top 3 (placed slice views, depth 12)
     - placed
     - +106 ps
     - 0
     - not run
     - not routed
     - not routed
     - 744.77 x 243.0 um
   * - top 4 (slice outline of run slice 5)
     - placed
     - +27 ps
     - 0
     - not run
     - not routed
     - not routed
     - 724.03 x 236.52 um
   * - top 5 (table bases at the band's centre)
     - placed
     - +41 ps (func), +676 ps (shift, capture)
     - 0
     - not run
     - not routed
     - not routed
     - 19,852 own cells at synthesis, 23,892 placed, 724.03 x 236.52 um

   * - top 6 (scan, clock tree run 6, ``ptw_top/route.rst``)
     - clock tree
     - -36.9 ps (func)
     - -0.34 ns
     - +11.3 ps SS, -5.9 ps FF
     - 87,661 (bounded trial)
     - not routed
     - 39,017 own cells
   * - top 7 (a register tree for each slice column)
     - clock tree
     - +21.4 ps
     - 0
     - +20.6 ps SS, +7.8 ps FF
     - see ``ptw_top/route.rst``
     - not routed
     - 3,884 hold buffers
   * - top 8 (slice run 11's lane abstract; bounded routers)
     - detailed route, stopped at fill (DPL-0050); the second route was stopped for run 9
     - -32.5 ps at global route
     - -36.3 ps
     - +14.5 ps SS, +0.6 ps FF at global route
     - 50,191
     - 26,369 after 4 iterations
     - 454 repair and 10 hold buffers at global route
   * - top 9 (slice obstructions as the top's own; no repair after routing)
     - final database, GDS, ``signoff``
     - -140.9 ps
     - -843.0 ps
     - -74.8 ps SS, -70.6 ps FF (shift, capture)
     - 4,519
     - 16,746 after 4 iterations
     - 33,643 own cells placed, 724.03 x 236.52 um
   * - top 10 (M6 closed over the slices outside their lanes)
     - global route
     - +9.8 ps at global route
     - 0
     - +18.1 ps SS, +3.3 ps FF at global route
     - 8,770
     - not routed
     - 724.03 x 236.52 um
   * - top 11 (register file at the centre, walk cache in a channel, new grid)
     - global route
     - +19.3 ps at global route
     - 0
     - +16.9 ps SS, +0.9 ps FF at global route
     - 2,387
     - not routed
     - 724.03 x 236.52 um
   * - top 12 (run 11 with a BUFx24 trunk and a fixed balance target)
     - final database without repair (the ECO with repair stopped), GDS, ``signoff``
     - -56.9 ps
     - -595.9 ps
     - -10.8 ps SS, -21.0 ps FF (func); -41.6 ps SS, -43.6 ps FF (shift, capture)
     - 1,773
     - 3,569 after 8 iterations
     - 724.03 x 236.52 um
   * - top 13 (M7 straps of 0.544 um every 1.69 um, 0.16 um trunk on M6, slice pins with their M5 wire)
     - route stage; written out without repair as run 13b (GDS, ``signoff``, DRC)
     - -60.1 ps
     - -328.6 ps
     - +24.8 ps SS, +2.1 ps FF (func); about -42 ps (shift, capture: the resets)
     - 2,415
     - 2,576 after 8 iterations (2,404 by ``signoff``)
     - 724.03 x 236.52 um
   * - top 13c (run 13 with the ECO's threshold swaps alone)
     - final database, GDS, ``signoff``
     - +12.4 ps
     - 0
     - +24.8 ps SS, +2.1 ps FF (func); -61.4 ps SS, -52.3 ps FF (shift: the resets)
     - 2,415
     - 2,576 (run 13's wires)
     - 724.03 x 236.52 um
   * - top 14 (slice run 13's views, core M7 straps every 3.38 um, scan ports spread over their slice's pins)
     - global route, then stopped
     - +14.2 ps (global route)
     - 0
     - +25.6 ps SS, +8.9 ps FF (global route)
     - 2,123
     - not routed
     - 724.03 x 236.52 um
   * - top 15 (run 14 with M5 closed over the slices)
     - final database after a full ECO, GDS, ``signoff``
     - -77.7 ps
     - -3,603 ps
     - met at every corner and mode
     - 1,710
     - 279 after 8 iterations, 316 after the ECO (434 by ``signoff``)
     - 724.03 x 236.52 um
   * - top 16 (run 15's placement, clk columns ending at the channels' west edges)
     - final database after a full ECO, GDS, ``signoff``
     - met (+4.3 ps in the flow's report)
     - 0
     - -0.96 ps at one SI endpoint and -7.6 ps at ``scan_out[71]``, FF
     - 1,864
     - 86 after 16 iterations, 138 after the ECO (288 by ``signoff``)
     - 724.03 x 236.52 um
   * - top 17 (run 16's routed database, ECO with via resistances, 12 ps hold margin and open trunks routed again)
     - final database after a full ECO and one reroute of open nets, GDS, ``signoff`` by groups
     - met (+0.0 ps, ``signoff``)
     - 0
     - met at every corner and mode (+9.0 ps at FF)
     - 1,864 (run 16's global route)
     - 79 after the ECO's ten iterations, 8 after the reroute of three open trunk nets; one trunk net open
     - 724.03 x 236.52 um
   * - top 18c (run 16's placement and scan, trunk corridors in the band's grid, five-stage trunk, ``ptw_top/cts.rst``)
     - global route
     - +28.4 ps (global route)
     - 0
     - +25.8 ps SS, +7.2 ps FF (global route)
     - 1,321 (1,456 after the balance's second route)
     - not routed
     - 724.03 x 236.52 um
   * - top 18 (run 18c through detailed route, the ECO and a reroute of five trunk nets that the ECO's route opened, ``ptw_top/route.rst``)
     - final database, GDS, whole ``signoff`` run with ``--record``
     - -14.3 ps (``signoff``; reset synchronizer into the walker's slot valid bits)
     - -0.04 ns, 11 endpoints
     - met at every corner and mode (+1.4 ps at FF)
     - 1,321 (run 18c's global route)
     - 74 after route, 81 after the ECO, 10 after the reroute; ``signoff`` 183, no open, no short; DRC 1,220 M5.AUX.3 at the corridors' jumpers
     - 724.03 x 236.52 um
   * - top 18s (run 18's final database with the final threshold swaps of commit 29986b8, ``build/ptw_top_run18s``)
     - final database, GDS, whole ``signoff`` run with ``--record``
     - +12.4 ps in the flow's session (15 swaps); ``signoff``: see ``ptw_top/route.rst``
     - 0
     - +1.4 ps at FF
     - as run 18
     - as run 18 (the swaps keep every wire)
     - 724.03 x 236.52 um
   * - top 19 (slice run 15's views, corridor jumpers as the bounding box of their pads, flow of commit c716e22, ``build/ptw_top_run19``)
     - detailed route; its ECO was stopped
     - +23.4 ps at global route; -87.7 ps after route
     - -0.56 ns after route
     - +7.5 ps FF at global route; -77.6 ps FF after route
     - 1,360
     - 78 after route
     - slices' clock pins 257.0 to 275.1 ps at global route, 391.1 to 474.5 ps after route (trunks off their corridors)
   * - top 20 (run 19's clock tree with trunk guides along the corridors, commit 96a9372, ``build/ptw_top_run20``)
     - detailed route; its ECO started, not finished
     - +23.4 ps at global route; -65.1 ps after route
     - -0.23 ns after route
     - +7.5 ps FF at global route; -23.5 ps FF after route
     - 1,360
     - 65 after route
     - 10 trunk nets guided; slices' clock pins 443.6 to 479.1 ps after route (the trunks' middle stages still in M2 and M4 pieces)
   * - top 21 (the flow of commit b8be98a, corridors reserved at global route, slice run 15c's views, ``build/ptw_top_run21``)
     - final database with ``TOP_ECO_REPAIR=0`` and the final swaps, GDS, whole ``signoff`` run without ``--record``
     - +17.9 ps at global route; -43.2 ps after route; +8.0 ps after 81 final swaps (``signoff``: setup passes)
     - 0 after the swaps
     - -78.8 ps FF (``signoff``: 741 endpoints at FF)
     - 1,420
     - 80 after route; ``signoff`` 54 (20 shorts, 18 of them M7 at the die's edges), LVS 2 shorts; DRC 17, no M5.AUX.3
     - slices' clock pins 268.0 to 277.1 ps at global route, 380.9 to 472.7 ps after route (the tree's nets share the corridor)
   * - top 22 (run 21's scan database through the chain trunks of commit 706a773, ``build/ptw_top_run22``)
     - final database (ECO of commit 9b8294b, ``TOP_ECO_REPAIR=1``), GDS, ``signoff`` run without the function groups and without ``--record``
     - +0.2 ps at global route; -46.6 ps after route; +5.5 ps after the ECO (``signoff``: setup passes in every mode)
     - 0 after the ECO
     - +2.8 ps FF at global route; -4.8 ps FF after route; -29.5 ps FF after the ECO (``signoff``: 2 ``ring_clk`` scan inputs)
     - 1,329
     - 139 after route, 152 after the ECO's route, 41 after the reroute of three opened trunk nets; ``signoff`` routing 148 M6 spacing and 11 shorts at the band's east end, LVS 4 shorts, DRC 2 M4.S.1
     - 81 column delay buffers; 606 ECO cells; slices' clock pins 310.9 to 360.6 ps and ``clk`` skew 130.0 ps after the ECO; flat ``clk`` 487.9 to 605.0 ps, skew 117.1 ps
   * - top 22c (run 22's routed database through the ECO of commit bf43aa7, delay steps ahead of the early columns' slice pins, ``build/ptw_top_run22c``)
     - final database; no GDS, no ``signoff``; the balance taken out again
     - -526.8 ps after the ECO (-59.9 ps after the final swaps' estimate)
     - -1.85 ns
     - -113.1 ps FF
     - 1,329
     - its ECO's route needed three tries, its reroute of three opened trunk nets three more
     - 4 delay steps; slices' clock pins 356.4 to 473.4 ps with up to 373.9 ps of clock slew; ``clk`` skew 188.0 ps
   * - top 22e (the flow of commit d3134b2 from synthesis with the east edge's ports spread, ``build_east/ptw_top_east``, against run 22b, main's flow run the same way, which matched run 22, ``ptw_top/route.rst``)
     - global route
     - -50.1 ps before repair, +20.0 ps after
     - 0 after repair
     - +6.8 ps FF
     - 1,929 (124 gcells in the report, none at the east end)
     - not routed
     - 430,299 um of wire; slices' clock pins 266.3 to 367.1 ps, skew 170.4 ps
   * - top 22f (run 22e's scan database through the trunk estimated at M6 of commit 22eee6b, ``build_clock2/ptw_top_c1``, ``ptw_top/route.rst``)
     - global route
     - -66.0 ps before repair, -4.1 ps after
     - -50.8 ps after repair
     - +1.4 ps FF
     - 2,811
     - not routed
     - slices' clock pins 288.8 to 308.2 ps after the tree; at global route 319.6 to 364.5 ps as the stretches were laid, 299.9 to 312.4 ps along the corridors
   * - top 22g (the same with the trunk's stretches assigned along their corridors, commit 194e33b, ``build_clock2/ptw_top_c3``)
     - global route
     - -15.4 ps before repair, +12.1 ps after
     - 0 after repair
     - +4.1 ps FF
     - 2,480
     - not routed
     - 417,749 um of wire; slices' clock pins 299.4 to 311.8 ps, top's registers 486.7 to 551.7 ps, skew 93.9 ps
   * - top 26 (commit ea8f3fe's RTL from synthesis, the flow of commit cabb0ac; placed and routed on views of slice run 19's filled database, ECO (commit 8c54eb5), GDS and sign-off on its final views; ``build/ptw_top_run26``, ``ptw_slice/port_defects.rst``, ``ptw_top/signoff_run26.txt``)
     - GDS, ``signoff`` of every group with ``--record`` in two runs (function groups apart)
     - +33.2 ps at placement; +27.8 ps at the clock tree stage; +29.1 ps at global route; -44.8 ps after detailed route; -1,158.7 ps after the ECO (16 nets detoured by its incremental global route)
     - -66.38 ns at sign-off (72 endpoints)
     - +9.0 ps FF (clock tree); +4.4 ps FF (global route); -6.6 ps FF (detailed route); +8.8 ps FF after the ECO's 1,108 hold buffers
     - 3,218 (2,860 on M6; 417,695 um)
     - 199 markers after 16 rounds (2 h 11 min); 144 after the ECO's route (10 rounds); 45 shorts and 222 other markers in sign-off's routing check, LVS 12 shorts, DRC 59 on 351 sampled windows; IR 2.080% and 1.957%
     - 19,548 own cells at synthesis; slices' ``clk`` pins 282.3 to 306.0 ps after the ECO
   * - slice 20 rebuilt (run 20's synthesis and flow again from synthesis on a machine without the build folder, the slice flow of commit 6e664c3, unchanged since; ``build/ptw_slice``, ``ptw_top/short_edges.rst``)
     - final database, views, GDS; ``signoff --only drc`` (``build/signoff/slice20r_drc``) passes, the own deck included
     - +10.1 ps at global route; -36.4 ps and -35.9 ps after the two rounds of final swaps, as run 20
     - not read
     - +5.0 ps FF after the final swaps
     - not read
     - 0 markers after 27 rounds of detailed route; no gap under 18 nm on M1 to M3 (own deck)
     - 44,435 cells at synthesis
   * - top 31 (top 30's ECO database and the closure stage of commit c42ee91; 12 route threads; ``build/ptw_top``, ``ptw_top/run31.rst``)
     - GDS; ``signoff --only slack,clocks`` (no sign-off); no whole ``signoff`` run
     - -103.2 ps at SS in the final report, before and after the setup swaps (46 swaps)
     - -2.61 ns (final report, func at SS)
     - -7.3 ps FF before the hold swaps, +0.4 ps FF after one swap, in every mode
     - not run again (top 30's global route)
     - 69 markers after the closure route (try 2 after DRT-1231, 9 rounds): 68 in the walker band, none at the die's edges, none with a trunk net; 14 shorts; no open
     - trunks: 3 corridor stretches broken, none repaired (no whole stretch with the same pins); signal nets moved off the 0.072 um spacing of the trunks' 0.16 um M6 (224 nets' wires taken, 2,912 M6 blockage pieces during the route)
   * - top 30 (commit 5a9e8da's RTL from synthesis, the flow of commit 8e23f9f: the link boxes of commit bb1d7ae and M7 closed at the slices' die-side edges; on the final views of slice 20 rebuilt; 12 threads; ``build/ptw_top``, ``ptw_top/run30.rst``, ``ptw_top/signoff_run30.txt``)
     - GDS, whole ``signoff`` with ``--record`` in one run (``build/signoff/ptw_top30r``, SIGNOFF OPEN on per-item rows, ``ptw_top/signoff_run30.txt``); ``make signoff`` as a whole
     - -32.3 ps at the clock tree stage; +50.3 ps at global route after repair (-104.7 ps before); -109.3 ps after detailed route; -78.8 ps after the ECO's resizes; -101.9 ps in the final report, before and after the final swaps (56 swaps)
     - not read
     - -0.2 ps FF (global route); -45.0 ps FF (detailed route); -6.8 ps FF at one endpoint in the final report after the ECO's 1,733 hold buffers
     - 1,844 (1,610 on M6; 426,804 um; 303 of listed horizontal overflow at x 420 to 440 um)
     - 77 markers after 15 rounds of detailed route (2 h 03 min): 44 in the band (39 at x 420 to 440 um), 33 at the die's north and south edges; 38 shorts; 68 after the ECO's route (try 2 after DRT-1231, 10 rounds): 35 shorts, 16 in the band and 19 at the die's edges; no open
     - top ``clk`` registers 500.6 to 646.6 ps at SS after detailed route (461.5 to 575.7 ps at global route); sign-off: setup -101.9 ps over 49 endpoints, hold -6.8 ps FF at one endpoint, port skew 99.9 ps FF, 16 shorts, LVS 9 shorts, DRC 22 on 351 sampled windows, 4 M3 gaps (own deck); flat ``clk`` 501.3 to 648.9 ps, skew 147.6 ps (``make clock-insertion`` fails)
   * - top x0 to x5 (commit 5a9e8da's RTL, the flow of commit 3c8a3ee, on slice views written from the rebuilt slice's clock-tree database, exploration only; ``build/ptw_top_x0`` to ``build/ptw_top_x5``, ``ptw_top/short_edges.rst``)
     - global route (x5: global placement diverged)
     - after the stage's repair: x0 +50.1 ps, x1 (routability-driven placement) +85.7 ps, x3 (link boxes ending at their pins on the centre's side, commit bb1d7ae) -3.3 ps, x4 +30.5 ps
     - 0 except x3 (-0.003 ns)
     - x0 +8.5 ps SS, x3 +5.5 ps SS after repair
     - after the clock balance: x0 2,795 (415,870 um; 522 of listed horizontal overflow at x 420 to 440 um), x1 2,443, x2 (walker grouped) 61,025, x3 1,419 (430,675 um; 170 at x 420 to 440 um), x4 1,490
     - x3 routed in detail (15 rounds, 6 threads): 49 markers, 7 in the band at x 421.9 to 429.7 um (M7, M4), 42 at the die's north and south edges, none on M1 to M3; the own deck on its GDS (slices empty) marks no gap
     - x3 taken into the flow
   * - top 29 (commit 5a9e8da's RTL from synthesis, the flow of commit c7fd9bd with setup repaired to 60 ps at global route; placed and routed on slice run 20's final views, ECO, GDS and sign-off; ``build/ptw_top_run29``, ``ptw_top/signoff_run29.txt``)
     - GDS, whole ``signoff`` with ``--record`` in one run (``build/signoff/ptw_top29``)
     - +10.3 ps at the clock tree stage; +53.2 ps at global route; -93.1 ps after detailed route (arbiter into the walker's stage-1 key); -42.2 ps after the ECO's route; -20.6 ps in the final report after its threshold swaps; -20.6 ps at sign-off over 3 of 13,428 endpoints, met at TT and FF
     - -0.03 ns at sign-off
     - +1.7 ps FF (global route); -12.5 ps FF (detailed route); +8.4 ps in the final report after the ECO's 1,151 new cells; met at sign-off in every mode and corner
     - 2,243 (1,792 on M6; 435,289 um)
     - 373 markers after 16 rounds of detailed route; 454 after the ECO's route (10 rounds, 2,321 nets rerouted, none needing the detour guides); at sign-off 131 shorts and 29 rules with markers in the walker band at x 425 to 442 um, y 108 to 127 um, DRC 133 findings on 351 sampled windows; LVS 33 shorts
     - slices' ``clk`` pins 290.2 to 310.7 ps; flat ``clk`` 492.1 to 589.4 ps, skew 97.3 ps (``make clock-insertion`` passes)
   * - top 28 (commit 5a9e8da's RTL from synthesis, placed on slice run 19's final views to judge the walker before the slice's views of this RTL exist, ``build/ptw_top_run28``, ``ptw_top/ring_reset.rst``)
     - global route; two detailed-route sessions ran in its folder at once (a first launch had survived its stop), and both were stopped with no result and no figure read
     - +16.0 ps at the clock tree stage; +17.6 ps at global route
     - 0 at global route
     - +9.1 ps FF (clock tree); +3.5 ps FF (global route)
     - 2,563 (418,574 um)
     - stopped
     - top's registers 490.8 to 542.1 ps at global route, slices' ``clk`` pins 288.8 to 301.2 ps
   * - top 27t (commit 6ef1dca's RTL with the walker's stage-1 key compare a cycle earlier, a trial not committed, ``build/ptw_top_run27t``, ``ptw_top/ring_reset.rst``)
     - clock tree
     - -133.2 ps at the clock tree stage (arbiter to the early compare's registers)
     - -1.93 ns
     - +8.6 ps FF
     - not routed
     - not routed
     - dropped
   * - top 26 ECO trials (run 26's routed database, ``build/top26_eco0``, ``build/top26_eco1``, ``build/top26_rt``, ``ptw_top/ring_reset.rst``)
     - eco0: the ECO's global route with no congestion pass; eco1: eco0 with the detoured nets guided over their pins' box, routed; rt: the routed top read back from DEF
     - eco1: -31.7 ps at SS in the final report (run 26: -1,259.1 ps)
     - eco1: -0.16 ns
     - eco1: -0.8 ps FF in the final report
     - eco0: the same 17 nets over 20 um outside their box as run 26; eco1: none
     - eco1: 196 markers after the ECO's route
     - rt: 18,237 drivers without parasitics (the hierarchy's names lost), dropped
   * - top 25 (commit a726e1a's RTL, ``build/ptw_top_run25``)
     - synthesis
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - waits for slice run 19's views
   * - top 25e (commit ea8f3fe's RTL, views written from slice run 19's global route without the pins' M5 extensions, an exploration, ``build/ptw_top_run25e``, ``ptw_slice/port_defects.rst``)
     - global route
     - +26.0 ps at placement (-136.1 ps and -94.6 ps before commits 910c5aa and c6626b2); +10.7 ps at the clock tree stage; -74.7 ps at global route
     - -0.26 ns at global route
     - +8.7 ps FF (clock tree); -3.4 ps FF (global route)
     - 2,631 (2,267 on M6; 416,359 um)
     - not routed
     - ``clk`` skew 99.6 ps, slices' clock pins 317.0 to 326.9 ps (clock tree stage)
   * - top 24 (the flow of commit 349d338 from synthesis on slice run 18's views, ``build/ptw_top_run24``)
     - global route
     - +26.0 ps at the clock tree stage; +29.6 ps at global route
     - 0
     - +3.7 ps FF (global route)
     - not read
     - not routed
     - 422,371 um of wire; slices' clock pins 288.6 to 309.7 ps, top's registers 492.1 to 546.4 ps, skew 107.0 ps
   * - top 23 (run 22g's scan database, clock tree and global route again by commit 6cfd753, detailed route, the ECO of commit 73b263d with the trunk nets' wires encoded FIXED, GDS; slice run 15c's views; ``build/ptw_top_run23``, ``ptw_top/route.rst``, ``ptw_top/signoff_run23.txt``)
     - GDS, ``signoff`` with ``--record``
     - -39.1 ps after detailed route; +6.3 ps final (func, SS)
     - 0 final
     - -18.2 ps FF after detailed route; -2.1 ps FF final (2 endpoints, TNS -3.5 ps)
     - not read
     - 71 markers after detailed route, 76 after the ECO's route; sign-off: 160 M6 spacing, 31 M7 shorts, 12 M7 spacing, 2 M7 end-of-line, no open; LVS 7 shorts; DRC 18 M7.AUX.3 and 10 M7.S.1 on the sampled windows
     - 942 hold buffers in the ECO; no net open in the final extraction; slices' clk pins 297.8 to 311.3 ps, top's registers 488.9 to 566.2 ps

The figures of slice 5 and top 5 come from commits bbae1da and 1e9eeba. SLVT
cells at placement, counted on the placed databases of those runs: slice
7,865 of 42,410 placed cells (18.5%), top 3,308 of 23,892 (13.8%), against
the specification's 32%. Taps, the SRAMs and the slices are not counted.
