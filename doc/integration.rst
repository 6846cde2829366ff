Integration notes
=================

``ptw_top`` is the page-table walker and translation cache of one graphics
cluster. It connects to the cluster's eight texture pipelines through the
quad and translation ports, to the L2 through an AXI4 read port, and to the
chip's register ring master through an 8-bit ring. The ports and registers
are specified in the interface document, and these notes give what the chip
must provide and the order in which to bring the block up.

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - ports
     - connect to
     - die edge
   * - ``quadK_*``, ``xlatK_*``
     - texture pipeline K
     - north for slices 0 to 3, south for slices 4 to 7
   * - ``axi_*``
     - L2 read port
     - east
   * - ``ring_in_*``, ``ring_out_*``
     - ring master, or the next block on the ring
     - west
   * - ``clk``, ``ring_clk``
     - cluster clock root
     - west
   * - ``rst_n``, ``ring_rst_n``
     - reset controller
     - west
   * - ``scan_in`` and ``scan_out`` bits 8K to 8K+7
     - chip test controller
     - beside slice K's quad ports
   * - ``scan_in`` and ``scan_out`` bits 64 to 67 and 71
     - chip test controller
     - west
   * - ``scan_in`` and ``scan_out`` bits 68 to 70
     - chip test controller
     - east
   * - ``scan_en``, ``test_mode``
     - chip test controller
     - west

Resets
------

``rst_n`` resets the ``clk`` domain and is also the ARESETn of the L2 port.
It must be the same signal at both ends, because AXI4 has one reset for each
interface and the walker reuses its read IDs after a reset. No read survives
a reset on either side. The block synchronizes both resets itself, but AXI4
requires ARESETn to rise synchronously with the clock at the L2, so the reset
controller should release ``rst_n`` on a ``clk`` edge.

The block drives ``axi_rready`` low after the fifth ``clk`` edge after
``rst_n`` falls and ``axi_arvalid`` low from the sixth, and the L2 port must
ignore the read channels until the sixth. The earliest read address follows
the release of ``rst_n`` by many cycles, since walks start only after a slice
has swept its banks and taken a quad.

==============  =============================================  ================
reset           minimum length                                 clears
==============  =============================================  ================
``rst_n``       64 ``clk`` cycles and 4 ``ring_clk`` cycles    ``clk`` domain
``ring_rst_n``  8 ``ring_clk`` cycles                          ring domain
==============  =============================================  ================

At power-up both resets are asserted together and may be released in either
order. ``rst_n`` alone keeps the configuration, which the ring reloads into
the ``clk`` domain, so the texture pipelines resume once the slices have
swept their banks. ``ring_rst_n`` alone disables the walker and every slice
and sets every table base to 0, so the ring must then be programmed again as
after power-up. Quads in flight at a ``rst_n`` never return, so the texture
pipelines should take the same reset.

Programming after power-up
--------------------------

The ring master brings the block up in this order:

1. Release both resets, each after its minimum length.
2. Wait at least 12 ``ring_clk`` cycles after the later of the two releases,
   so that every node is out of reset and has reloaded its configuration into
   its ``clk`` domain.
3. Write 0x7 to STATUS at every node (hop 0 to 8) to clear the reset flag
   that power-up leaves set. Bits that a node does not have are ignored.
4. Write each context's table base by a broadcast write to TABLE_BASE0 to
   TABLE_BASE3. Each of these writes is an invalidate-all.
5. Write 1 to CONTROL at the top's node (hop 0) to enable the walker, and at
   each slice's node (hop 1 to 8) to enable the slices.

Every packet returns on ``ring_out`` nine ``ring_clk`` cycles after it was
sent, with st 01 when it took effect. A packet that returns with st 10 was
rejected and has had no effect, and STATUS at the rejecting node says why. It
can be sent again once the spacing below is met.

A command is a write to CONTROL, TABLE_BASE, INVALIDATE or BIST_CONTROL.
Each node rejects a command that arrives less than 16 ``ring_clk`` cycles
after the previous command it accepted, and every command while its ``clk``
domain is in reset or not yet reloaded. The ring master must send every
command at least 16 ``ring_clk`` cycles after the previous one, whatever
nodes they address.

Invalidation and mapping changes
--------------------------------

A FAULT result is never cached, and an invalid directory entry never enters
the walk cache. Mapping a page after a fault therefore needs no
invalidate-all. The driver writes the page-table entries, and the next miss
of that page walks the new entries. Probes that joined a walk already in
flight may still return FAULT.

Changing or removing a valid mapping, at any level, needs an invalidate-all
or a table-base write:

1. Write the new page-table entries and wait until the writes are visible to
   reads at the L2.
2. Send a broadcast write to INVALIDATE, or to the context's TABLE_BASE when
   the base changes. Every base write is a full invalidate-all.
3. Wait until the packet has returned on ``ring_out`` with st 01, and then
   32 more ``ring_clk`` cycles.

Every quad accepted after that is translated from the new tables. Quads
accepted earlier may get the old translation. Each slice keeps ``quad_ready``
low for its 128-cycle sweep, so an invalidate-all costs each texture pipeline
about 128 cycles (150 ns). Misses that were waiting at the invalidate-all are
walked again from the new tables, so their quads return later. The walks that
were in flight still read their remaining levels from the L2, and their
results are dropped.

Memory BIST
-----------

BIST is started for one slice by writing 1 to bit 0 of its BIST_CONTROL. The
slice stops taking quads, finishes the quads it holds, and then runs March FD
on its eight SRAMs, which takes about 9,100 ``clk`` cycles (11 us) including
the closing sweep. BIST_RESULT is polled until done or aborted is 1. The
slices can be started 16 ``ring_clk`` cycles apart and run in parallel. A
slice with misses outstanding waits for their fills before the run starts, so
the walker must stay enabled.

Clocks
------

``clk`` (850 MHz) and ``ring_clk`` (100 MHz or slower) must come from the same
root as the texture cache and filter, with the chip's tree balanced so that
the block's registers and those of the texture pipelines, the L2 port and the
ring master see the same insertion delay. The port budgets count from the mean
clock arrival at the block's registers and hold only under that balance.
Inside the block the insertion delay is at most 595 ps to every sink and the
skew at most 100 ps. The measured insertion delay at the slow corner will be
added here from the top's clock tree run. ``ring_clk`` is asynchronous to
``clk``. In the scan modes both clocks run at 10 ns.

Supply
------

Supply enters only at VDD and VSS bumps on a 50 um checkerboard over the
whole outline, 14 columns by 5 rows (35 bumps of each) on the die of
724.032 um x 236.52 um. The chip's bump map must place them over the block's
M9 pads, whose positions are listed in ``signoff/ptw_top.bumps.toml``. The block keeps its static drop
within 2.4% from the bumps to every cell at the workload's peak power, which
is 3% at 1.25 times that power. The peak power will be added here from the
sign-off power check of the ``+test=workload`` run.

Scan
----

The block has 72 scan chains of at most 1,000 flip-flops. Chains 8K to 8K+6
belong to slice K's ``clk`` domain and chain 8K+7 to its ring domain, chains
64 to 70 to the top's ``clk`` domain and chain 71 to its ring domain. The
test controller holds ``test_mode`` at 1 in shift and capture, which bypasses
the reset synchronizers and holds every SRAM idle, and at 0 in function.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and writes them
under ``build/handoff/``, one folder for each level.

============  ==========================================  ====================
view          file                                        use
============  ==========================================  ====================
GDS           ``ptw_top/ptw_top.gds``                     final layout
LEF           ``ptw_top/ptw_top.lef``                     abstract for the
                                                          chip's floorplan
Liberty       ``ptw_top/ptw_top_ss.lib``,                 timing model at the
              ``ptw_top_ff.lib``, ``ptw_top_tt.lib``      three corners
netlist       ``ptw_top/ptw_top.v``                       final netlist, with
                                                          the slices
SPEF          ``ptw_top/ptw_top_ss.spef``,                parasitics at each
              ``ptw_top_ff.spef``, ``ptw_top_tt.spef``    corner
SDC           ``ptw_top/ptw_top_func.sdc``,               constraints of each
              ``ptw_top_shift.sdc``,                      mode
              ``ptw_top_capture.sdc``
============  ==========================================  ====================

The folder ``ptw_slice/`` holds the same views of the slice, which the top's
views reference.

Project sign-off checks
-----------------------

Three targets of the specification are not measured by ``signoff``, so the
project checks them with its own scripts on the final databases. The scripts
read the files that they are given and build nothing. A missing or
unreadable input fails them, as does a figure outside its limit.

=============================  ======================================  =====================================
make target                    reads                                   passes when
=============================  ======================================  =====================================
``slvt-share``                 slice and top databases (or netlists)   SLVT cells are at most 32% of the
                                                                       cells in the slice, among the top's
                                                                       own cells and in the whole chip
``utilization-channels``       slice and top databases                 slice utilization is 54% and every
                                                                       channel at the top is at most 12 um
``bist-netlist``               slice netlist                           March FD passes in all eight SRAMs
=============================  ======================================  =====================================

The inputs are the final files by default and can be set on the make
command line.

=========================  ================================
make variable              default
=========================  ================================
``FINAL_SLICE_DB``         ``build/ptw_slice/6_final.odb``
``FINAL_SLICE_NETLIST``    ``build/ptw_slice/6_final.v``
``FINAL_TOP_DB``           ``build/ptw_top/6_final.odb``
=========================  ================================

SLVT share
~~~~~~~~~~

``scripts/slvt_share.py`` counts the standard cells of each level by
threshold, a cell being SLVT when its name ends in ``_SL``. The judged share
is by count over the logic cells, with tap, filler and decap cells and the
macros left out, since they carry no logic. The share with tap and fill
cells counted and the share by area are printed beside it. The chip's
figure adds eight times the slice's counts (the number of slice instances
found in the top) to the top's own. A netlist can stand in for a database,
and then the cell areas come from the kit's LEF.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_utilization_channels.py`` takes the slice's utilization as
the area of its standard cells, tap cells and macros over its core area,
with filler and decap cells left out. The specification states 54% to the
whole percent and gives no tolerance, so the figure must lie from 53.5% up
to, but not including, 54.5%. At the top it measures, for every slice, the
gap to the nearest slice that it faces to the east and to the north. These
are the six channels between slices in a row and the walker band between
the rows, measured once for each column. Every gap must be positive and at
most 12 um. The port strips at the die edge are not channels and are held
by the floorplan check instead.

BIST on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/bist_netlist.sh`` simulates the slice's netlist in Icarus with the
kit's Verilog cell models, the SRAM model ``tb/fakeram7_128x64.sv`` and the
kit's model of the clock gate. The kit ships RVT models only, so the script
makes run-time copies for LVT and SLVT, as the scan shift simulation does.
The testbench (``tests/bist/ptw_slice_bist_tb.sv``) drives only the slice's
ports. It holds both resets for 200 ``clk`` cycles, writes 1 to
BIST_CONTROL at hop 0, and reads BIST_RESULT over the ring until done or
aborted is set. The run passes when done and pass are 1, busy, aborted and
every fail bit are 0, and at least 2 x 35 x 128 = 8,960 ``clk`` cycles
passed between the start and done. The simulation takes well under a
minute. ``BIST_FAULT=MACRO:ROW:BIT:VALUE`` plants a stuck read bit in one
SRAM model, where the macro is numbered 2 x bank + way as in BIST_RESULT.

Failing inputs
~~~~~~~~~~~~~~

Each check has a target NAME-test that plants a fault in a copy of its input
under ``build/checks/`` and passes only when the check fails with the
expected message.

===============================  ==========================================  ======================================
make target                      planted input                               expected failure
===============================  ==========================================  ======================================
``slvt-share-test``              slice netlist with every LVT logic cell     slice and chip over 32%, top not;
                                 made SLVT, and a truncated netlist          the truncated netlist cannot be read
``utilization-channels-test``    slice core and die 10.8 um lower,           utilization above 54.5%, channel
                                 ``u_slice1`` moved 2.592 um east            ``u_slice0-u_slice1`` over 12 um, and
                                                                             no other channel
``bist-netlist-test``            bit 40 of row 100 stuck at 0 in macro 2     macro 2 fails with first failing
                                                                             row 100, the other seven pass
===============================  ==========================================  ======================================

Sign-off scripts
----------------

Three of the project's own scripts judge what ``signoff`` does not measure
across the hierarchy. ``signoff`` times each level on its own, with the
slices as abstracts at the top, so timing through the slice boundaries and
the clock tree from the top's ``clk`` port to the registers inside the slices
are checked here on the flat design. The IR maps scale ``signoff``'s static
drop to the specification's 1.25 times peak power. Every script fails when an
input is missing or cannot be read, and its ``-test`` target plants a fault in
a copy of the inputs and expects the failure by its message.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - target
     - reads
     - fails when
   * - ``make flat-timing``
     - ``build/ptw_top/6_final.v`` and ``6_final.spef``; the slice's
       ``6_final.v`` as the module of ``u_slice0`` to ``u_slice7`` and its
       ``6_final.spef`` once for each of them (``read_spef -path``); the cell
       and SRAM Liberty of one corner, as ``flow/common/libraries.tcl`` lists
       them; ``sdc/ptw_top.sdc``
     - any setup or hold slack is negative, or a pulse width or period check
       fails, in ``func``, ``shift`` or ``capture`` at SS or FF; an endpoint
       is unconstrained or a register pin has no clock; a loaded net has no
       parasitics; ``scan_en`` or ``test_mode`` does not reach the pins
       inside a slice at the value that the mode holds
   * - ``make clock-insertion``
     - the same files, ``func`` at SS
     - the late arrival of the rising edge from the ``clk`` or ``ring_clk``
       port exceeds 595 ps at any flip-flop or SRAM clock pin, in the top or a
       slice, or the spread of those arrivals (skew) exceeds 100 ps
   * - ``make ir-maps``
     - the ``signoff`` results of each level with the checks ``power`` and
       ``ir`` (``build/signoff/NAME/``): ``report.json``,
       ``power/instances.tsv``, ``ir/VDD.voltage.csv`` and
       ``ir/VSS.voltage.csv``
     - the drop of a rail at 1.25 times peak power exceeds the level's share,
       or the top's and the slice's drops together exceed 3%

Each OpenSTA session loads one corner, as ``signoff`` does, since with
several corners loaded a clock's latency mixes them. A session takes two
threads (``FLAT_THREADS``) and is stopped at 20 GB or after an hour. The
environment variables ``FLAT_TOP_NETLIST``, ``FLAT_SLICE_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_SLICE_SPEF`` and ``FLAT_SDC`` replace the final
files, and ``FLAT_MODES`` and ``FLAT_CORNERS`` narrow the sessions.

The top's SDC is complete for the flat design. Its clocks are created on the
top's ports and reach the slices' registers through the slices' own trees.
The bounds between ``clk`` and ``ring_clk`` are set between the clocks, not on
pins, so they hold inside the slices as well, and the SRAM derate is set on
the Liberty cell. The case analysis on ``scan_en`` and ``test_mode`` is set on
the top's ports, and the script checks that it reaches every slice. The
slices' port delays do not apply, since every path through a slice boundary
is timed whole. Note that the port budgets count from the mean clock arrival
over all registers of the flat design, slices included, where the top's
``signoff`` run counts only the top's own. The reset synchronizers' first
stages are reported by the timer as unconstrained, because the reset ports
have no input delay; their ``set_max_delay`` gives them a finite slack, and
the script counts them as constrained.

The insertion delay is the derated late arrival, so it includes the 5% OCV
of the SDC. The script lists the 20 latest and 20 earliest sinks of each
clock, and fails when ``clk`` does not reach all 64 SRAM clock pins.

Peak power is the workload's power plus 1.5 mW for each SRAM. ``signoff``
already analyses that power: the slice's configuration adds 1.5 mW to each
``fakeram7_128x64`` (``power.macro_mw``), and the top counts each slice at
the power of the slice's own run. The script checks this against the cells'
Liberty power in ``power/instances.tsv`` and then multiplies every drop by
1.25, since static drop is linear in current. The supply is the one that
``signoff``'s drop figures use (0.7 V at the typical corner), and the
script's worst drop of each rail must agree with the one that ``signoff``
states. The limits are the locked ones of each level times 1.25.

=========  ====================  ====================
level      limit at peak power   limit at 1.25 x peak
=========  ====================  ====================
slice      0.6%                  0.75%
top        1.8%                  2.25%
together   2.4%                  3%
=========  ====================  ====================

The map of each rail is drawn in tiles of 1/120 of the outline's longer side,
each coloured by the worst scaled drop of the cells in it, in ten steps up to
the level's limit and red above it.

==================================================  ===================================
output                                              contents
==================================================  ===================================
``build/scripts/flat_timing/MODE_CORNER.txt``       slack, counts, verdict, worst paths
``build/scripts/flat_timing/summary.txt``           one line for each mode and corner
``build/scripts/clock_insertion/insertion.txt``     arrivals, skew, latest and earliest
                                                    sinks
``build/scripts/ir_maps/LEVEL_summary.txt``         worst drop of each rail, verdict
``build/scripts/ir_maps/LEVEL_RAIL.png``            map of each rail
==================================================  ===================================

``make ir-maps-slice`` and ``make ir-maps-top`` run one level each. The
results folders default to ``build/signoff/ptw_slice`` and
``build/signoff/ptw_top`` and are set by ``IR_SLICE_RESULTS`` and
``IR_TOP_RESULTS``.
