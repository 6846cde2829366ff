Top run 31: the closure stage on top run 30's ECO database
==========================================================

Top run 31 is top run 30 (``run30.rst``) from its ECO's final database on,
with the closure stage of commit c42ee91 (``flow/ptw_top/closure_*.tcl``,
``top.mk``): the ECO's final views are now ``eco_final.*``, and the
closure stage makes ``6_final.*`` from them. Sessions ran with
``TOP_ROUTE_THREADS=12`` (``build/ptw_top``). Figures are read from the
stage's reports and logs named below. No ``signoff`` run of the whole
layout has been made on it (see the end).

Sessions
--------

.. list-table::
   :header-rows: 1

   * - session
     - figure
     - report
   * - first session, try 1 (a form of ``closure_trunk.tcl`` not kept: the
       broken stretches and 340 signal nets along the rails lose their
       wires, the signal nets are taken off their pins, and the detailed
       router routes the stretches alone for 4 rounds)
     - every corridor stretch was classed broken, since the rail was
       compared with the wire's centre to 2 nm and the rail property is the
       cell row's line, 28 nm off the M6 track (mended in the kept form).
       Routed again: ``clk_trunk_stage0`` 146 vias (before: 184),
       ``ring_clk_trunk_stage2`` 227 (before: 115), ``clk_trunk_root`` 84
       (96), the whole stretches unchanged in kind; the new M6 pieces jog
       between tracks up to 0.5 um off the rail with nothing of another
       net on the rail. The database was not used.
     - the session's report, kept outside the tree
   * - first session, try 2 (``closure_trunk.tcl`` as in the tree)
     - 3 corridor stretches broken: ``clk_trunk_root`` (35.8 um of 0.16 um
       M6 along the rail over an 83.9 um span, 96 vias),
       ``clk_trunk_stage0`` (112.1 of 180.3 um, 184 vias),
       ``ring_clk_trunk_stage2`` (130.5 of 179.9 um, 115 vias); none has a
       whole stretch with the same pins (the stage buffers' rows,
       orientations and the taps' offsets differ by one row or one site),
       so all three keep their wires
     - ``reports/closure_trunk.txt``
   * - second session (``closure_route.tcl``), try 1
     - 183 wide trunk M6 shapes; 224 signal nets within 0.096 um of them
       lose their wires; 2,912 M6 blockage pieces, 112 left out near
       another trunk or supply shape; stopped in its third round with
       DRT-1231 on ``g_link[1].u_queue/g_entry[2].key_q[29]/D``, the pin
       that stopped run 30's ECO route in its first try
     - ``closure_route_1.log``
   * - second session, try 2 (the 109 nets of 111 near that pin lose
       their wires too)
     - 333 nets without a wire before the route; 4,605 markers after round
       0, 648 after round 1, 69 after round 8: 68 in the walker band at x
       415 to 450 um and 1 elsewhere, none at the die's north and south
       edges and none with a trunk net; 14 shorts (6 M4, 4 M2, 3 M3, 1 M5;
       run 30's ECO route: 35)
     - ``closure_route_2.log``, ``reports/closure_drc.rpt``
   * - trunk spacing, read on the final database in a session of its own
       with the closure's procedures (``closure_wide_trunk_shapes``,
       ``closure_nets_in_zones`` at 0.071 um), not by ``signoff``
     - 2 signal nets with M6 closer than 0.072 um to one of the 183 wide
       trunk M6 shapes (top run 30's ECO database, read the same way: 184)
     - not kept in the build folder
   * - extraction, opens
     - no open among 32,919 extracted nets
     - ``reports/final_opens.txt``
   * - setup swaps (``final_swaps.tcl``)
     - setup -103.2 ps at SS before and after (46 swaps written), hold
       -7.3 ps at FF
     - ``final_swaps.log``
   * - hold swaps (``closure_hold.tcl``)
     - 1 swap; hold -7.3 ps to +0.4 ps at FF, setup unchanged
     - ``closure_hold.log``, ``closure_hold.txt``
   * - final report, each mode and corner in a session of its own
     - func at SS: setup -103.2 ps (TNS -2.61 ns), hold +16.7 ps; func at
       FF: hold +0.4 ps; shift and capture met at SS and FF (hold +5.8 ps
       and +0.4 ps at FF)
     - ``reports/final_*_*.rpt``

Of the first session's two attempts at the broken stretches, a
route of the stretches alone did not lay them whole, and the copy of a
whole stretch's wire found no stretch with the same pins. Not tried: a
wire built from the M6 run along the rail and each pin's own stack, which
would serve pins at any offset.

Sign-off
--------

The whole ``signoff --record`` run of this layout was not made: the
closure stage ended at 15:20 and the run takes some 2 h 25 min on this
machine (top run 30's: 06:04 to 08:29), which did not fit before this
session's landing. ``signoff run signoff/ptw_top.toml --only slack,clocks``
was run on it (``build/signoff/ptw_top31_timing``, SIGNOFF FAIL); such a
run is no sign-off. It reads:

- setup at SS in func mode: -103.2 ps over 51 of 13,428 endpoints, by
  2.61 ns in all, the path of top run 30 (``g_link[4].u_queue/count_q[1]``
  to ``u_walker/stage1_base_q[9]``);
- hold at FF met in func, shift and capture mode (+0.4 ps): the three hold
  rows of ``signoff/pending`` fail as rows with nothing under them;
- port skew on ``clk``: 69.4 ps at SS, 85.5 ps at TT, 97.5 ps at FF against
  58.8 ps, 3 of 150 port registers, the earliest link 7's
  ``fill_word_q[14]`` (top run 30: 71.7, 87.9 and 99.9 ps).

The design's own short-edge deck (``signoff/rules/short_edges.drc``), run
by hand with KLayout on the whole GDS (5 min 19 s, not inside ``signoff``),
marks 8 gaps under 18 nm between M3 edges, 7 in the walker band at x 423.8
to 426.6 um, y 117.2 to 121.3 um, and 1 at (456.76, 116.37) um; none on M1
or M2 (top run 30: 4 M3 gaps).

Until a whole run is made, top run 30's sign-off run stays the run of
record, and ``signoff/pending`` keeps its rows.

How the stage was run
---------------------

The first session's try 2 and the second session's try 1 ran from
``make``. After try 1 stopped with DRT-1231, the retry loop was added to
``top.mk`` (commit c42ee91), and the rest of the recipe, from the route's
try 2 with that pin in ``closure_access_pins.txt``, was run by a shell
script with the recipe's commands, which is what ``make`` gives after its
own try 1. The header comments of ``closure_lib.tcl`` were mended after the
sessions had read it, so the stage's two digests were written by hand with
``top.mk``'s formula on the present files, and a ``make`` of the top's GDS
then went to the GDS without running the stage again.

Pictures: ``wires_run31.png`` (the whole top, M2 to M6) and
``wires_channel_run31.png`` (around the walk cache's channel), made by
``make top-wires-image`` (``flow/common/gds_image.py``) from this run's GDS.
