Slice clock tree and global route
=================================

The slice's clock tree (``make slice-cts``) starts from the placed database
of placement run 5. The SRAM clock pins are taken off ``clk``, the tree is
built from the ``clk`` pin at the middle of the south edge and from
``ring_clk``, and each SRAM is then put on the leaf net of the register tree
whose buffer is nearest to its clock pin. The trunk of both trees (every
clock net above the leaves outside the clock gates' own trees) gets a rule
of double width and spacing. The SDC is read again with the tree built, so
port delays count from the register nearest the mean arrival, and setup and
hold are repaired with the slow and fast corners loaded. Global route
(``make slice-grt``) routes signals on M2 to M6, keeps the clock on M4 to M6,
repairs again on global-route parasitics and checks antennas.

Figures come from ``flow/ptw_slice/clock_report.tcl`` at the end of each
stage. Insertion is the late arrival of the rising edge at each sink (every
flip-flop and SRAM clock pin) from the clock port, with placement parasitics
and the clock wires estimated on M5. The port offset is the largest distance
of a register on a port path from the registers' mean (``scan_en`` and
``test_mode`` left out, since both are held in every sign-off mode).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - insertion at SS (min, mean, max)
     - skew SS / FF
     - clock-pin slew SS / FF
     - port offset SS
     - setup WNS / TNS at SS
     - hold WNS SS / FF
   * - placed
     - ideal
     -
     -
     -
     -
     - +14 ps / 0
     - not judged
   * - 1
     - LVT BUFx12, SRAMs on the gates' tree
     - 276, 304, 347 ps
     - 72 / 64 ps
     - 32 / 23 ps
     - 43 ps
     - -67 ps / -27.8 ns
     - -66 / -60 ps
   * - 2
     - LVT BUFx12, clusters of 40
     - 264, 288, 332 ps
     - 68 / 45 ps
     - 110 / 71 ps
     - 35 ps
     - -85 ps / -66.7 ns
     - -74 / -50 ps
   * - 3
     - LVT BUFx12, SRAMs on the register tree
     - 265, 283, 306 ps
     - 41 / 25 ps
     - 51 / 30 ps
     - 18 ps
     - -77 ps / -23.9 ns
     - -49 / -33 ps
   * - 4
     - SLVT BUFx12
     - 233, 255, 282 ps
     - 50 / 36 ps
     - 48 / 30 ps
     - 20 ps
     - -63 ps / -33.4 ns
     - -55 / -39 ps
   * - 5
     - run 4, repaired
     - 233, 255, 282 ps
     - 50 / 36 ps
     - 48 / 30 ps
     - 20 ps
     - -28 ps / -10.7 ns
     - +22 / +10 ps

Rows 1 to 4 give each tree before timing repair, and row 5 the stage's
result (``4_cts.odb``). Runs 1 to 3 were stopped
during setup repair once the tree's figures were read.

Run 1 (tree only, read from ``4_cts_tree.odb``) put the SRAMs on the leaf
nets of ``clk``. The builder had split ``clk`` into a tree for the 84 clock
gates (``clk``) and one for the registers (``clk_regs``), so the SRAMs sat
on the gates' tree, about 150 ps ahead of the registers. The leaf nets are
now taken from ``clk_regs`` only.

The worst setup paths after the tree end at the clock gates' enables:

.. code-block:: text

   u_fill_queue.arrival_key[31]/CLK   clock network delay 308.2
   ... key compare, replay update enable ...
   u_replay.g_entry[5].g_probe[0].u_probe_gate.u_icg/ENA   1274.5 arrival
   u_icg/CLK   clock network delay 127.4, library setup time -79.0
   slack (VIOLATED)  -85.2

Each gate's own tree is two or three BUFx12 levels deep for 7 to 67
registers, so the gate is clocked about 180 ps ahead of the registers that
launch its enable. Run 2 raised the leaf clusters to 40 sinks to shorten
those trees. It did not change their depth, and the larger clusters raised
the clock-pin slew to 110 ps at SS, so run 3 went back to the builder's own
clusters. Run 3's insertion (306 ps at most) was 76 ps over the slice's
230 ps, and run 4 builds the tree from SLVT buffers, which took 24 to 32 ps
off every figure of insertion.

Setup repair did not close the misses. On run 4's tree, with 20% of the
1,779 failing endpoints as its goal, it took about 8 s an endpoint and
moved the worst slack from -63 to -39 ps in three minutes, with TNS from
-33.4 to -23.4 ns, mostly by sizing on the replay buffer's probe results.
It was stopped twice (``-max_iterations`` and ``-max_passes`` did not bound
it), and the stage now repairs the worst endpoint only. The misses come from
the clock structure, not from logic depth: the replay buffer's gated probe
registers are captured 60 to 65 ps before the ungated registers that launch
into them, and the gates themselves about 130 ps before.

Run 5 is run 4's tree with setup repair on the worst endpoint (464 cells
swapped to a faster Vt, 4 buffers) and hold repair with a 10 ps margin at
both corners (1,352 hold buffers, +1.5% area). The slice stands at 53%
with 47,885 cells. The stage's report (``4_cts_clock.txt``):

.. code-block:: text

   corner check      WNS (ps)     TNS (ps)
   slow   setup         -28.2     -10719.4
   slow   hold           22.0          0.0
   fast   setup         309.5          0.0
   fast   hold           10.0          0.0

   clock     corner  sinks     min     max    mean    skew    SRAM  slew max   port regs  port off
   clk       slow     5511   232.6   282.2   254.8    49.5 268-282      48.3         902      19.5
   clk       fast     5511   138.9   174.9   154.8    36.0 166-175      29.6         902      17.0
   ring_clk  slow      100    88.7    89.8    89.3     1.1       -      19.1          96       0.6
   ring_clk  fast      100    50.8    51.8    51.4     0.9       -      12.2          96       0.5

Insertion at SS is at most 282 ps against the slice's 230 ps. With the
top's planned 330 ps that comes to 612 ps, over the limit of 595 ps, so
either the slice loses 17 ps or the top keeps to 313 ps. Skew is
49.5 ps at SS against 50 ps inside a slice. The SRAMs are clocked 13 to 27
ps after the registers' mean at SS. Every port register lies within 20 ps
of the mean (limit 30 ps), and the clock-pin slew is at most 48 ps at SS,
under the 60 ps that sign-off allows at typical.

The setup misses left are the replay buffer's gated probe registers
(``u_lookup.c_vpn`` into ``u_replay.g_entry[*].g_probe[*].probe_data_q``,
-28 ps), whose capture clock arrives at 207 ps against the launch's 260 ps.
Every ``ring_clk`` path and every crossing bound meets with over 990 ps to
spare. The next run
delays the clock gates' branch by about 50 ps (a delay cell ahead of each
gate's clock pin, or the builder's ``-balance_levels``), which takes the
same amount off both the gate-enable and the probe-register misses.

Runs 6 and 7: the gated branches
--------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - insertion at SS (min, mean, max)
     - skew SS / FF
     - setup WNS / TNS at SS
     - hold WNS SS / FF
   * - 5
     - builder's tree (above)
     - 233, 255, 282 ps
     - 50 / 36 ps
     - -28 ps / -10.7 ns
     - +22 / +10 ps
   * - 6
     - run 5, 160 BUFx2 ahead of the clock gates
     - 250, 277, 305 ps
     - 55 / 27 ps
     - -24 ps / -0.25 ns
     - +22 / +10 ps
   * - 7
     - root delay chain removed, no gate buffers needed
     - 207, 236, 267 ps
     - 59 / 34 ps
     - -20 ps / -0.34 ns
     - +22 / +10 ps

The builder's ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132)
and changed nothing. The tree itself explained the gated registers'
early clock: to meet its own estimate of the gated branches, the builder
had put a chain of two delay buffers (``delaybuf_14_clk``,
``delaybuf_15_clk``) between the ``clk`` port and the register tree, which
made every ungated register about 45 ps later than the gated ones. Run 6
delayed the gates to match, one BUFx2 for each 20 ps of the early capture
edge at SS, which cleared nearly all the TNS but raised the insertion to
305 ps. Run 7 removes the chain and then measures again: the gated
registers' capture edge is then within 15 ps of the register mean, no gate
needs a buffer, and the insertion falls by about 20 ps everywhere. Run 7 is
the stage's result. The worst setup paths left (-20 ps) run from the
lookup's compare into ``u_resolve.xlat_attr``.

Runs 5 and 6 measured a gate's branch from its late arrival at first. At SS
the gated registers' late arrival runs up to 35 ps after the early one that
captures, so the stage compares the early arrival in the slow scene with the
register mean.

Detailed route run 1, on run 5's tree, was stopped at its 17th iteration
with 575 markers left, 556 of them RECTONLY on M4 and M5 at the jogs of the
trunk's double-width wires (``clknet_3_3_0_clk_regs`` and the like). The
trunk now has double spacing at the default width. Run 7's database was
given that rule by setting the width of ``clock_root`` back to each layer's
default, which is what the stage now writes, and global route starts again
from it.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - router
     - overflow
     - setup WNS / TNS at SS
     - hold WNS SS / FF
     - insertion at SS (max), skew SS
     - antenna violations
   * - 1
     - M2 to M6, adjustment 0.25
     - 0
     - -178 ps / -196.9 ns
     - +20 / +10 ps
     - 293 ps, 53 ps
     - 0
   * - 2
     - run 1, resistance-aware
     - 0
     - -31 ps / -17.7 ns
     - +21 / +10 ps
     - 286 ps, 48 ps
     - 0
   * - 3
     - run 2 on tree run 7
     - 0
     - -23 ps / -4.0 ns
     - +20 / +10 ps
     - 280 ps, 63 ps
     - 0

Run 1 routed without overflow after 12 of its 30 extra iterations, in
2 min 40 s. Usage was 53% on M2, 43% on M3, 39% on M4, 19% on M5 and 25% on
M6, 535,430 um in all. Timing on global-route parasitics, before any repair
in that stage, read -374 ps. Repair took 99 slew misses (154 buffers), one
endpoint's setup (269 cells swapped) and 77 hold buffers, and left -178 ps
over 2,005 endpoints. The clock moved little (mean 264 ps at SS against 255
after the tree), so the loss is in data wires. The worst path runs from
``u_lookup.c_vpn[77]`` through the tag compare into the replay buffer's
probe results, and three of its stages are single wires across the slice:

.. code-block:: text

   24   51.4   25.4   46.6  439.4 v wire11145/Y (BUFx24_ASAP7_75t_R)
    1    0.8   21.3  103.5  542.9 v _47717_/Y (XNOR2x2_ASAP7_75t_SL)
   12   33.8   42.7   43.9 1165.4 v place4644/Y (BUFx5_ASAP7_75t_SL)
    1    0.7   24.1  154.1 1319.5 v _52921_/Y (OR3x1_ASAP7_75t_SL)
                            -177.7   slack (VIOLATED)

The router left those long nets on M2 and M3 while M5 and M6 stood under a
quarter full, so run 2 routes with resistance-aware layer assignment
(``global_route -resistance_aware``). It also routed without overflow, in
5 min 27 s against 2 min 40 s, and moved wire up: M2 47%, M3 36%, M4 35%,
M5 24%, M6 36%, 523,945 um in all. Before setup repair the worst slack read
-55.5 ps over 1,804 endpoints, against -283 ps in run 1 at the same point.
Repair (121 slew buffers, 198 cells swapped, 41 hold buffers) left -31.4 ps
over 1,723 endpoints, 3 ps worse than after the tree, with hold met at both
corners and no overflow after the incremental route. Clock-pin slew is
51 ps at SS and 36 ps at FF, and the port registers lie within 22 ps of
the mean. The misses are the same gated probe registers of the replay
buffer (capture clock 210 ps against the launch's 271 ps), so the clock
gates' early branch is the next fix, at the tree.

Not checked: the typical corner (clock-pin slew is read at SS, which bounds
it), detailed routing and extraction, the SLVT share after the tree, and
sign-off's own timing. Insertion at SS (286 ps at most) is over the
slice's 230 ps share of the 595 ps limit.
check_antennas found no violation (ASAP7's LEF has no antenna rules, so
this check proves little).

Run 3 is global route on tree run 7, with the trunk at double spacing and
default width. It routed without overflow (35% of the resources used,
526,628 um). Repair left -23.4 ps at SS over 1,383 endpoints
(``u_resolve.xlat_attr`` and the replay buffer's probe results), TNS
-4.0 ns, hold +19.5 ps at SS and +10.0 ps at FF. The clock's wires at
the default width added 13 ps to the insertion at SS (267 to 280 ps at
most), and the skew at SS is 63 ps over the slice's share of 50 ps.
