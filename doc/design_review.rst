Design review
=============

The design was reviewed against its requirements before any design work, by
working concrete cases through it and recomputing its budgets. Every finding
below was fixed in the specification. The covering runs are testbench runs
named by their plusargs, sign-off checks, the protocol models
(``make model``) or the project's own scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Sixteen quads wait on one missing page during a stream of hits. The
       fill completes all sixteen, and each return held the pipeline for a
       cycle, so a hit accepted just before came back after 23 cycles. Fill
       writes and a full miss table held it too.
     - serious
     - No stage from READ to OUT holds. Fill writes and replay returns use
       bubbles made at IN, IN reserves a replay entry for every quad in
       flight, and a probe that finds the miss table full parks and retries
       later.
     - hit latency in every run, ``+test=full``, ``make model`` (pipeline)
   * - 2
     - A probe of page 0x1000 sat in a held CMP while a fill of page 0x1004
       wrote row 1 of bank 0. The macro output now showed row 1, whose tag
       matched, and the probe returned the PPN of 0x1004.
     - serious
     - As in 1, no stage after MERGE holds, so CMP always sees the read of
       the cycle before. Fills write only in bubbles.
     - ``+test=merge``, ``make model`` (pipeline)
   * - 3
     - Slice 2 waited on VPN 0x12345 in context 0. The fill of the same VPN
       in context 1 arrived first, answered the context-0 probes and freed
       the entry.
     - serious
     - Fills, the fill bypass and the miss-table compare all match on
       context and VPN.
     - ``+test=merge``, with fills in both orders
   * - 4
     - A probe read its bank just before the fill of its page was written,
       then waited nine cycles behind a full miss table, missed the bypass
       window and walked again. The second fill put the page in the other
       way of the set.
     - moderate
     - With no holds after MERGE the window is exact, and RESOLVE also
       compares the fill queue.
     - ``+test=merge``, assertion on every fill write that the other way
       does not hold the tag
   * - 5
     - A walk read its level-2 entry, the driver changed the table and sent
       invalidate-all, and the walk's fill arrived after a slice's sweep and
       installed the old PPN. The walk cache kept the old directory entries.
     - serious
     - The top acts first, clears the walk cache and marks walks in flight
       stale. Stale walks take no merges, insert nothing and broadcast no
       fill. Each slice sweeps and requests its waiting pages again (13, 18).
     - ``+test=invalidate``
   * - 6
     - After the minimum ``rst_n`` a quad in the first cycle read an unknown
       valid bit. After BIST the checkerboard left valid-looking words, and a
       BIST started during traffic let lookups read March data.
     - serious
     - An invalidate sweep runs after every ``rst_n`` and at the end or abort
       of every BIST run, with ``quad_ready`` low. BIST starts only on an
       idle slice.
     - four-state reset simulation, ``+test=resets`` and ``+test=bist``
   * - 7
     - Walk slot 3 had a read outstanding when ``rst_n`` alone was pulsed. A
       new walk in slot 3 took the old read's data and broadcast a wrong
       PPN.
     - serious
     - ``rst_n`` is also the ARESETn of the L2 port, as the integration notes
       require.
     - ``+test=resets``, whose L2 model fails on an R beat with no read
       outstanding
   * - 8
     - With the slices' sinks at 560 ps and port budgets taken from an ideal
       clock edge, ``quad_ready`` missed by about 89 ps and the AXI4
       address outputs by about 64 ps.
     - serious
     - Port delays count from the mean clock arrival at the level's
       registers, and the port registers sit within 30 ps of it.
     - sign-off timing at both levels (sdc, clocks and slack checks)
   * - 9
     - The 30 um walker band was 2.5 times the 12 um channel limit, while the
       top's own logic needs only a 12 um band.
     - serious
     - The band is 12 um and the outline 624 um x 202 um.
     - floorplan check in CI, which measures every channel
   * - 10
     - With single-port macros an install takes its bank from a lookup, so at
       one fill per cycle at most seven of eight slices took a quad in any
       cycle, and the stated peak could not be reached.
     - moderate
     - The workload offers every slice a quad in every cycle with a fill in
       every cycle, and prints the accepted rate as the basis of the power.
     - ``+test=workload``, sign-off power check
   * - 11
     - At ``REPLAY_DEPTH`` 24 about 1,100 more scan flip-flops and 2,000
       cells raise the slice's utilization to about 58%, and the middle
       column runs out of width.
     - moderate
     - The outline and middle column are derived again from synthesis at
       the final depth, before RTL freeze.
     - utilization check of the placed slice in CI
   * - 12
     - The clock trunk runs about 560 um east and west along the band, but
       M7 is vertical in ASAP7.
     - moderate
     - The trunk runs on M6 with double width and spacing, and short M7 taps
       reach the slices' pins.
     - sign-off clock check of insertion and skew on every tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - After an invalidate-all a stale walk of page X was still in flight. A
       slice that had no entry for X when the packet arrived missed X again
       and allocated a new entry, and the stale fill answered it with the
       old translation.
     - serious
     - A stale walk broadcasts no fill. When a slice acts on the
       invalidate-all it marks every entry it holds unsent, so each page is
       requested again and answered by a walk of the new tables.
     - ``+test=invalidate``, ``make model`` (messages_stale_any)
   * - 14
     - A walk ended in FAULT and its result was cached, so after the driver
       mapped the page, lookups kept returning the fault until an
       invalidate-all.
     - serious
     - FAULT and ERROR results are never cached, and invalid directory
       entries never enter the walk cache, so a page mapped after a fault
       needs no invalidate-all.
     - ``+test=invalidate``, ``make model`` (messages_fault_install)
   * - 15
     - A parked probe of page X retried after X had been installed by
       another quad's fill. Its new entry walked again, and the second fill
       put X in the other way of the set.
     - serious
     - The result of an entry allocated by the retry lane is never cached.
     - ``+test=full``, assertion on every fill write that the other way does
       not hold the tag, ``make model`` (messages_retry_install)
   * - 16
     - ``rst_n`` alone cleared the enables and bases held in the ``clk``
       domain, so the slices stayed disabled and the walker used base 0. A
       ring write during the reset was acknowledged and lost.
     - serious
     - The configuration is kept in the ring domain and reloaded into
       ``clk`` after every ``rst_n``. Commands are rejected while the ring
       side sees the ``clk`` domain in reset.
     - ``+test=resets``, ``make model`` (messages_config_lost)
   * - 17
     - A table-base write cleared the top's walk cache and made its walks
       stale, but the slices kept the translations cached from the old
       table and kept hitting on them.
     - serious
     - Every table-base write is a full invalidate-all at every node.
     - ``+test=invalidate``, ``make model`` (messages_base_write)

Protocol models
---------------

The Murphi models of the slice pipeline and of the messages between the
slices and the walker, described in the protocol models document, found the
faults below and found rows 13 to 17 again. A ``make model`` run named in
either table turns that row's rule off and must give its counterexample
again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - Under the first fix of 13 (a stale fill answers only entries marked
       old at the invalidate-all), two slices waited on one walk of page 0. An
       invalidate-all acted at the top and made the walk stale, and the
       walk's fill reached both slices before either had acted on the
       packet. Neither entry was old yet, so the fill answered nothing. Both
       slices then marked their entries old and kept ``quad_ready`` low for
       a fill that never came. The testbench's invalidate run stalled in the
       same way at cycle 32,545.
     - serious
     - Stale walks broadcast no fill, and no entry is marked old. Each slice
       requests the pages of all its entries again at the invalidate-all,
       and ``quad_ready`` is low for the sweep only. A fill broadcast before
       the top acts reaches every slice before that slice acts, since the
       link takes 2 ``clk`` cycles against at least 6.5 ns.
     - ``+test=invalidate``, ``make model``
       (messages_stale_old_deadlock)
   * - 19
     - Under the same rule, slice 0's entry for page 0 waited, marked old,
       on a walk made stale by a first invalidate-all. Slice 1, done with
       that packet, took a quad on page 0 and allocated an entry, which a
       second invalidate-all then marked old. The stale fill answered it with
       the table from before the first invalidate-all, although the quad was
       accepted after that had completed. One old flag cannot tell two
       packets apart.
     - serious
     - As in 18, no old flag and no stale fill. The command spacing of 16
       ``ring_clk`` cycles makes the last slice act on a packet before the
       next one reaches the top.
     - ``+test=invalidate``, ``make model``
       (messages_stale_old_two_packets)
   * - 20
     - A probe of page 0 reached RESOLVE in the cycle in which the slice
       took the fill of page 0. RESOLVE compared the miss table as it stood
       at the start of the cycle and joined the entry, which the fill freed
       at the end of it. The probe was left waiting on a free entry and its
       quad never returned.
     - serious
     - RESOLVE compares the fill taken in its own cycle, so no probe joins
       an entry that the fill frees.
     - ``+test=merge``, ``make model`` (pipeline_fill_same_cycle)
   * - 21
     - A probe of page 0 read its set in the cycle before a bubble wrote
       page 0 from the fill queue. RESOLVE compared only the install of its
       own cycle, missed the one of the cycle before, and allocated a new
       entry. The second fill put page 0 in the other way of the set.
     - moderate
     - RESOLVE compares the install written in its own cycle and the one
       written in the cycle before, which are every install since the
       probe's read.
     - ``+test=merge``, assertion on every fill write that the other way
       does not hold the tag, ``make model`` (pipeline_bypass_short)
   * - 22
     - IN accepted a quad whenever one replay entry was free. A quad with a
       bank conflict on pages 0 and 1 and then two quads on page 0 were
       accepted and missed. The first two took both entries, and the third
       reached RESOLVE with none free, where no stage may hold.
     - serious
     - IN accepts a quad only while the free replay entries outnumber the
       quads between IN and RESOLVE. A quad with a bank conflict is counted
       once over all its issue cycles, since it takes one entry.
     - ``+test=conflicts``, ``+test=full``, hit latency in ``+test=hits``,
       ``make model`` (pipeline_no_reserve)
   * - 23
     - A base write issued its invalidate at the top two ``ring_clk`` cycles
       after the new base had crossed, so slice 0 acted on the packet before
       the walker did. A miss that slice 0 sent again could merge into a walk
       that the top was about to make stale, and would never be answered.
     - serious
     - The top issues a base write's invalidate as soon as the write ends
       and loads the new base with the command, so the walker acts about
       seven ``clk`` cycles before slice 0 on both kinds of packet.
     - seen in a simulation probe of the two command pulses; no testbench
       run races a walk against a base write (listed as open)
   * - 24
     - A ring master sent a unicast command to slice 3 and, 10
       ``ring_clk`` cycles later, an invalidate-all. The top accepted the
       invalidate and made its walks stale, slice 3 rejected it for spacing,
       and slice 3's misses that had merged into those walks were never
       answered.
     - moderate
     - None in the design. The spacing of 16 ``ring_clk`` cycles is a rule
       on every pair of commands that the master sends, whatever nodes they
       address, so every node sees the same spacing. A violation shows in
       STATUS bit 1, and ``rst_n`` recovers.
     - ``+test=ring`` checks rejection for spacing at one node; the deadlock
       itself is not tested

Review of the top's routing plan
--------------------------------

The plan was reviewed again when the top's first global route did not
converge, with the same method.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - The placed top's nets that cross a vertical cut through the band,
       counted by bounding box, reach 864 near the walker, while the band's
       M2, M4 and M6 give about 540 usable horizontal tracks in 11.88 um. The
       slice's abstract blocked M1 to M6 over every slice, so the top had no
       other horizontal layer below M8, and global route ended with an
       overflow of 87,661.
     - serious
     - Every slice keeps M6 free of its own signals in a lane of 13.5 um
       along its south edge, which faces the band, and the slice's abstract
       gives its real M5 and M6 shapes, so the top routes along the band on
       the two lanes beside it (about 420 more M6 tracks) and reaches the
       slice pins on free M5 tracks. The band stays at 12 um.
     - the top's global route run; ``signoff`` routing check of both levels
   * - 26
     - With the slice's real M5 and M6 shapes as obstructions of the
       ``ptw_slice`` macro, the global router also took capacity from the
       layer above them: M7 over a slice kept about 43% of its tracks, though
       only the top's straps use M7 there, and vertical crossings of a slice
       overflowed along its whole height (top run 8: 50,191 of overflow, M7
       17,344).
     - serious
     - The top places and routes on a copy of the slice's abstract without
       its M5 and M6 obstructions, and its floorplan gives the same
       rectangles to the top's block as routing obstructions over each slice
       (``flow/ptw_top/slice_route_lef.py``). The detailed router sees the same
       shapes. The final stage gives the slice's master its obstructions back
       (``flow/ptw_top/restore_slice_obs.tcl``), so sign-off compares the full
       abstract, and reads the slice's GDS.
     - ``tests/probes/grt_macro_capacity.py``; top run 9's global route
       (4,519 of overflow); ``signoff`` routing and DRC checks of the top
   * - 27
     - With M6 closed over the slices outside their lanes (top run 10),
       global route ended with 8,770 of overflow, 5,172 of it within
       x = 240 um to 280 um and 1,644 within 400 um to 440 um. At
       x = 270 um, 882 nets cross the band, 218 of them inside the register
       file: its ring side sat at the west end and its table bases at the
       centre, so the bases and their load multiplexers ran both ways along
       the west half. At x = 420 um to 500 um, 261 to 279 of the crossing
       nets were the walker's own, spread with the walk cache over 280 um
       of the band.
     - serious
     - The register file and its ring node sit at the band's centre, and
       only the ring's 18 wires run from the west end. The walk cache fills
       the channel east of the third column, beside the walker, where its
       wiring runs on the vertical layers.
     - top run 11's global route; ``signoff`` routing check of the top
   * - 28
     - The top's grid joined each bump to one 1.6 um M9 strap 17 um away
       through a 16 um pad, with M8 and M7 straps every 10 um and 10.8 um.
       Sign-off's solver found 4.71% (VDD) and 4.64% (VSS) of drop on top
       run 9, against the top's 1.8%, and the 16 um pads broke M9's 2 um
       width limit at 51 places.
     - serious
     - Under each bump's 16 um pad, six 1.6 um M9 strips of its own net
       run 44 um, cut between the bumps of a column. Full-height M9 straps
       of both nets fill the space between the columns, M8 straps of both
       nets stand 1 um apart, and the M7 straps are 0.864 um wide every
       5.408 um. On top run 9's database, the same solver and power give
       1.47% and 1.40%.
     - ``signoff`` IR drop and DRC checks of the top; ``make ir-maps``
   * - 29
     - Row 28's grid read 2.31% and 2.10% on top run 12 itself, with the
       worst points at the slices' centres. Its 0.864 um M7 straps broke
       M7's 0.64 um width limit at 269 places of the sampled DRC windows.
       Each stack from the rails to M7 was as wide as its strap (11 cuts),
       so its M3 to M6 shapes on every rail of its net closed about 22 M3
       tracks under each strap, and 880 of run 12's 970 M3 shorts were
       signal wires against these stacks.
     - serious
     - M7 straps are 0.544 um, a width on the kit's M7 table, every
       1.69 um, since M7 carries few signals (2% of its tracks at run 12's
       global route). The stacks from the rails are two cuts wide. With
       sign-off's solver and power, the drop is 1.60% and 1.58% on top run
       13 (with 1.984 um M8 straps, which left 112 M8 to M9 cuts outside
       their metal, so M8 is back at 1.6 um: 1.64% and 1.57% on run 12's
       database).
     - ``signoff`` IR drop and DRC checks of the top; ``make ir-maps``
   * - 30
     - The plan's clock trunk at double width cannot be drawn in ASAP7. M5
       to M7 may not be an even multiple of their minimum width (the deck's
       W.3 rules), and their width tables allow 0.024 um, 0.12 um and up on
       M5 and 0.032 um, 0.16 um and up on M6 and M7. Top run 12's trunks
       left 537 M5 Rect Only markers and most of its W.3 markers.
     - moderate
     - The trunk takes 0.16 um with 0.072 um spacing on M6, where it runs
       along the band, and the minimum width at double spacing on every
       other layer.
     - ``signoff`` routing and DRC checks of the top
   * - 31
     - The slice's abstract kept the M5 wire that runs on from each signal
       pin, on the pin's own track, as an obstruction overlapping the pin. A
       top wire that ends on the pin ends against it, and the router's M5
       end-of-line keep-out rule marks it, though both are one net: 1,387
       markers on top run 12.
     - moderate
     - The abstract gives each such rectangle to its pin
       (``flow/ptw_slice/abstract_pins.py``), which is the same net's metal.
     - ``signoff`` routing check of the top
   * - 32
     - Row 29's 1.69 um M7 straps stacked down to every rail of their net
       in the band and the channels as well, and each stack's M3 to M6
       shapes closed the horizontal tracks that it stood on. The walk
       cache's channel ran out of horizontal capacity (about 300 of top run
       13's reported global-route overflow) and 171 of its M6 shorts lay
       beside it.
     - serious
     - The core grid's M7 straps stand every 3.38 um. The slices keep
       1.69 um straps in a macro grid of their own, joined to their M6
       pins and to M8. With sign-off's solver and power on run 12's
       database, the drop is 1.58% and 1.56%.
     - ``signoff`` routing and IR drop checks of the top
   * - 33
     - The top saw the slice's own M5 shapes over it as obstructions, and
       the global router counted the gaps between them as tracks. The
       scan chains that cross a slice on M7 zigzagged through those gaps
       with jogs on M6 against the slice's closure: 408 of top run 13's
       583 M6 shorts lay over the slices.
     - serious
     - M5 is closed over each slice from 1.2 um inside its edges, with a
       notch beside each pin that runs deeper, and each slice's scan ports
       stand 3 um apart in the order of its pins. Top run 15 routes to 279
       markers (run 13: 2,576).
     - ``signoff`` routing check of the top
   * - 34
     - The top's clk columns split at the middles of the channels, which
       is where the walk cache sits. One of its clock gates fell to the
       column west of its neighbours and took its clock from a leaf 140 um
       away, 40 to 70 ps after the other gated registers at top run 15's
       global route.
     - moderate
     - A clk column ends at the east edge of its slices, so a channel's
       cells join the column east of it. Top run 16's registers span
       99 ps at global route (run 15: 148 ps).
     - ``make clock-insertion``; ``signoff`` timing of the top
   * - 35
     - Each core M7 strap stacks down to every rail of its net, so the band
       holds an M6 pad on every rail every 3.38 um, and no M6 line in it
       leaves the 0.304 um that a 0.16 um trunk needs with its spacing. Top
       run 16's router took the trunks round each pad on M3 to M5, and the
       slices' clock pins came 398.6 to 466.4 ps after the port, against
       330 ps planned and 291.3 to 330.7 ps at its global route.
     - serious
     - On each trunk's rail the band's stacks stop at M5, and an M5 jumper
       joins each of them to the stack on the next rail of its net. Every
       VDD and VSS shape of top run 18b stays connected.
     - ``make clock-insertion`` on the routed top; ``signoff`` grid, IR
       drop and DRC checks of the top
   * - 36
     - Four clock trunk nets of top run 16 were open in sign-off's trace
       and extraction, each broken between lone M6 patches, and the
       detailed router had reported no marker for them. They failed the
       routing, LVS and parasitics checks and were timed without
       parasitics.
     - serious
     - The ECO stage reads its final SPEF for nets whose resistors do not
       join all their pins (``flow/common/spef_opens.py``), takes their
       wires off and routes them again on the final database
       (``flow/ptw_top/open_reroute.tcl``), and fails while one is left
       open. Routed again so on run 16's database, all four came out whole.
     - ``make spef-opens-test``; the ECO stage; ``signoff`` routing, LVS
       and parasitics checks of the top
   * - 37
     - The flow's OpenRCX extraction counted every via as 0 ohm, since the
       technology LEF gives the cut layers no resistance, while sign-off's
       extraction gives each cut layer the platform's via resistance. The
       ECO repaired on parasitics lighter than the ones that sign-off
       times.
     - moderate
     - Both levels set the cut layers' resistances from the platform's
       values before every extraction.
     - ``signoff`` timing and electrical checks of both levels
   * - 38
     - The port budgets count from a register at the mean clock arrival,
       chosen when the SDC is read. The flow read the SDC before the
       parasitics, so its sessions chose on arrivals without wires: top
       run 16's final report and sign-off named different registers for
       ``scan_out[71]``, and the ECO left that port's hold miss.
     - moderate
     - The ECO and the final reports read the SPEF before the SDC, as
       sign-off does.
     - ``signoff`` hold check of the top
   * - 39
     - OpenRCX orders the wires of the nets that it extracts. An ECO that
       extracted the routed top in its own session and saved the database
       afterwards gave its route session some 100,000 violations in the
       first pass, against 90 on run 16.
     - moderate
     - Every extraction follows the last write of its database, and the
       ECO's parasitics come from a session of their own that writes none
       (``flow/ptw_top/extract.tcl``).
     - the ECO stage's route log
   * - 40
     - Each trunk corridor joins the grid's stacks across rails by M5
       jumpers one track wide. They meet the 0.102 um M5 pads of the stacks
       at both ends, and top run 18's DRC found 1,220 M5.AUX.3 markers (M5
       may not bend) at those corners.
     - serious
     - Each jumper is the bounding box of the M5 pads that it joins, so
       pads and jumper make one straight shape.
     - ``tests/probes/corridor_jumpers.tcl`` on a top floorplan (fails on
       the single-track jumpers); DRC of the next top run
   * - 41
     - A clock-tree leaf whose every gate the slice's clock balance moves
       one buffer up is left driving nothing, and detailed route stops on
       its output with DRT-0222.
     - moderate
     - The balance removes such a leaf buffer with its net.
     - slice run 15's route
   * - 42
     - Nothing repairs timing after the top's reroute of open nets. On top
       run 18 that reroute moved the slices' clock pins 30 ps earlier and
       left setup at -14.3 ps from the reset synchronizer into the walker,
       which the ECO's repair had met.
     - serious
     - The ECO stage ends with setup repair by threshold swaps alone on the
       final database, which keep every wire and the SPEF
       (``flow/ptw_top/final_swaps.tcl``). On a copy of run 18's final
       database it made 15 swaps and read +12.4 ps at SS, hold unchanged.
     - the ECO stage's log of the next top run; ``signoff`` setup check
   * - 43
     - The slice's ECO swaps thresholds only, and slice run 15 kept
       -101.6 ps after it, through an OR4x1 driving 27.9 fF and key
       registers driving 18.4 fF at up to 269 ps of slew. Paths out of the
       replay probe data and the miss-table sent bits, which end most
       failing paths, have 297.3 ps and 169.3 ps of slack.
     - serious
     - The ECO buffers each output over 150 ps of slew on a failing path.
       The clock tree stage delays the sent bits by 60 ps past the
       registers' mean, and the global route stage repairs setup and hold
       once more on its final routes. The probe data's 80 ps (slice run 16)
       came out again with row 46.
     - slice runs 15b (ECO only) and 16; ``signoff`` setup check of the
       slice
   * - 44
     - The slice's ECO routed again every net whose global-route guide
       crossed the top's M6 lane, though the detailed router keeps to the
       lane's obstruction: on slice run 15, 16 nets with no M6 wire in the
       lane were routed again, and the ECO's route left 11 markers, 2 of
       them shorts, where they crowded M2 to M5 at the south edge.
     - serious
     - The ECO routes again only nets whose routed wires run on M6 inside
       the lane (``top_lane_wired_nets``).
     - slice run 15c's ECO log (0 such nets); ``signoff`` routing and LVS
       checks of the slice
   * - 45
     - The top's global router leaves a trunk's corridor for a gcell row
       beside it, and the detailed router breaks the 0.16 um M6 trunk into
       M2 and M4 pieces among that row's signals. On top run 19 the slices'
       clock pins came 391 to 475 ps after the port once routed, against
       257 to 275 ps at global route.
     - serious
     - The global route stage gives each trunk net in a corridor guides of
       its own along the corridor's row, and keeps other nets' M6 routes
       out of the corridor's rows. On top runs 20 and 21 the roots held to
       M6 but not the middle stages, and routed alone on run 21 they still
       left the rail: the tree of a feed, a centre and two sides put three
       of its nets over the same 90 um of a corridor one wire wide. Each
       trunk is now a chain of stages along its corridor, one net to each
       stretch, with the early columns delayed by the column balance.
     - the route stage's clock report of top runs 20 and 21 (fail) and of
       run 22 (every chain stage on M6; the slices' clock pins 306.8 to
       361.1 ps after route against 330 to 366 ps at global route);
       ``make clock-insertion`` on run 22 (fail: skew 117.1 ps, latest
       sink 605.0 ps); the clock report of run 22g at global route, with
       the trunk timed as laid along its corridors (slices' pins within
       12.4 ps, skew 93.9 ps), not yet routed, so the balance is still
       open
   * - 46
     - A replay probe's clock-gate enable took the fill's encoded miss-table
       index and compared it with the probe's own: the fill's 34-bit key
       compare, the encode, its broadcast to 48 probes and the 4-bit compare
       in one cycle, ahead of a gate clocked about 100 ps before the
       registers that launch into it. Slice run 15c missed setup by 85.1 ps
       there, and delaying the gates' clocks (slice run 15f) needs more than
       the 100 ps skew limit leaves.
     - serious
     - The miss table gives the replay buffer its one-hot entry match, and
       each probe picks its own entry's bit by the index that it holds. The
       miss table asserts in simulation that no two valid entries hold one
       key, so the match is one-hot and the enable keeps its function.
     - slice bench, coverage and mutants; slice run 17's ``signoff`` setup
       check

Defects found at the top's ports
--------------------------------

Four defects were shown at the top's ports with legal input after both
levels had been laid out. Each has a directed test that fails on the RTL
before its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 47
     - A slice is offered new pages of one region in every cycle with the
       miss table full. The retry lane picked the lowest parked probe other
       than the one in flight, so two probes alternated while they could not
       allocate, and every later parked probe was never compared. Their
       quads stayed open while hundreds of later quads returned.
     - serious
     - The retry lane picks parked probes round robin, starting after the
       last pick.
     - ``+test=full+retry_fair``
   * - 48
     - Two probes of one quad on one page find the table full. Each parked
       on its own and the retry lane answered only its target, so the second
       was retried after the first entry's fill, walked the page again and
       could return another result.
     - serious
     - A retry's outcome is written into every parked probe of the replay
       entry with the same page leader.
     - ``+test=conflicts+dup_park``
   * - 49
     - ``quad_valid`` held at 1 while ``rst_n`` falls. ``quad_ready`` was
       loaded with 1 at the fifth edge, so a quad was taken at the sixth,
       where the intake is in reset, and lost. ``axi_rready`` took an R beat
       the same way.
     - serious
     - ``quad_ready`` is gated by the slice's ``rst_n``, and ``axi_rready``
       takes the reset one stage ahead as well as its own.
     - ``+test=resets+reset_ready``; ``make xcheck``
   * - 50
     - Every walk slot is taken, one of them by a walk of page P, and
       another slice misses P. The request waited for a free slot, which P's
       own walk freed at its broadcast, and walked P again.
     - moderate
     - While every slot is taken, the arbiter holds each choice two cycles
       and the walker takes it when stage 1's compare finds a walk that is
       not stale. A request whose walk is freed or made stale before stage 2
       is dropped, since the fill has answered its slice or the slice sends
       it again after the invalidate.
     - ``+test=merge+walk_merge_full``
