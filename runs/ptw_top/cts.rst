ptw_top clock tree
==================

The top's clock tree stage and global route are ``make top-cts top-grt``
(``flow/ptw_top/cts.tcl``, ``cts_repair.tcl`` and ``grt.tcl``). The earlier
clock runs are recorded in ``route.rst``.

Run 18: clock insertion
-----------------------

Run 18 takes top run 16's placement and scan and builds the clock tree and
the global route again, on slice run 13's views and 4 threads
(``build/ptw_top_run18``). It was made three times: run 18a with the flow
of commit e0db6d0, run 18b with that of ec7e72c (cc0563d and 4f114e8 after
it change comments only), and run 18c with that of 1725cca. The folder
holds run 18c's databases and reports, and the reports and logs of runs
18a and 18b are kept in its ``run18a`` and ``run18b`` folders. Run 18c's
clock tree stage gave exactly run 18b's report, so the two differ at
global route alone. None was routed in detail.

Run 16's final report put ``clk`` at the slices' pins at 398.6 to 466.4 ps
and at the top's registers at 587.1 to 701.6 ps at SS, while its global
route had estimated 291.3 to 330.7 ps and 467.5 to 566.3 ps. Timed stage by
stage on its global-route and its extracted parasitics, the trunk's buffers
took 25 to 43 ps each on both, and most of the difference lay in the
trunk's wires (arrival at each stage's input, SS):

.. code-block:: text

   stage              run 16, global route   run 16, extracted   run 18b, global route
   repeater 1                 43.9                  59.3                 49.7
   repeater 2                 82.8                 146.0 (slew 156)       -
   centre                    124.8                 206.8                101.5
   middles               171.3 to 171.6        265.5 to 276.5            -
   sides                 211.3 to 211.4        329.5 to 331.6        170.9 to 171.8
   taps                  251.5 to 257.9        384.7 to 399.4        221.2 to 226.1
   slice pins            291.3 to 330.7        435.7 to 482.6        261.7 to 266.7

The routed trunk was no straight M6 wire. In run 16's final DEF,
``clk_trunk_repeater1`` (120 um) is drawn in 374 pieces, of which 30 are
0.16 um M6, and the route stage extracted it at 5,131 ohm and 19.8 fF. Each M7 strap of the band
stacks down to every rail of its net, which puts a pad 0.054 um tall on M6
on every rail (0.27 um apart) every 3.38 um. A 0.16 um wire with its
0.072 um spacing needs 0.304 um, so the trunk left M6 for M5, M4 and M3 at
each pad:

.. code-block:: text

   NEW M5 ( 148956 113196 ) ( * 113936 )
   NEW M4 ( 148956 113196 ) ( 150588 * )
   NEW M5 ( 150588 113196 ) ( * 113936 )
   NEW M6 ( 157068 114000 80 ) ( 159612 * 80 )

Global route saw none of this. It also dropped the rule on ten trunk nets
in run 16 and in run 18b (``GRT-0273``), and estimated those at the minimum
width, which is why run 18b's sides read 107 to 109 ps of input slew. Run
16's DEF keeps the rule on every trunk net, so the detailed router still
drew them wide.

The top's registers follow the slice pins by some 190 ps by design. The
balance brings each column's tree to the mean of the slices' registers,
which follow their pin by 159.2 to 229.0 ps (slice run 13's view). Four
other causes added delay or skew:

- Run 16's column balance stepped both sides by 18 ps. Slices 1 to 3, 9 to
  12 ps early, each took a BUFx12 of about 30 ps, and their pins spread
  over 39 ps at global route.
- The balance of gated and free branches judged gated registers by their
  early arrival and free ones by their late arrival, about 50 ps apart
  with the 5% derates. It found no free leaf early, while free registers
  arrived 40 to 60 ps before gated ones at global route.
- Under each column buffer the tree builder put a root buffer for the
  gates' tree and a fanout-1 buffer ahead of the register tree's root,
  mostly beside the column buffer, so a gated register sat seven cells
  below its tap.
- The repair session after the tree took the platform's 51 ohm/um for
  clock wires, where the tree had been built against M5 (19 ohm/um). Its
  report put the slice pins at 533.5 to 569.0 ps (376.1 to 410.3 ps on M5),
  and its hold repair (5,057 buffers) worked on skews of that estimate.

Run 16's worst clock slews were at leaves whose registers spread far in x.
The 13 leaves spanning 80 um or more read up to 85.4 ps at SS on its
extracted parasitics, and sign-off's 79.8 ps at TT is at one of them
(``clkbuf_2_0_0_g_link[1].u_queue/g_entry[0].gated_clk``, 7 sinks).

The fixes, all in the clock tree stage:

- On each trunk's rail (y = 118.26 um for ``clk`` and 115.02 um for
  ``ring_clk``, both VDD) the grid's stacks stop at M5, and a 0.024 um M5
  jumper on the nearest track joins each to the stack on the next VDD rail,
  away from the other trunk (189 and 164 stacks). OpenROAD's
  ``check_power_grid`` finds every VDD and VSS shape of run 18b's global
  route connected.
- The trunk has one repeater on the way to the centre (segments of up to
  180 um) and no middle buffers, so a tap is five BUFx24 stages from the
  port (run 16: seven). The tree builder's repair of long clock wires is
  left out, as it would buffer those segments. It found none in run 16's
  register trees.
- The tree builder's buffers on each column net come out (run 18b).
- A column step counts the delay of its side's buffer (22 ps for a group's
  BUFx2, 30 ps for the slices' BUFx12), and the slices' steps stand at
  their tap (run 18b). Run 18a's stood at the column buffer, which
  legalisation had moved 31 um from column 0's pins (60.9 ps of slew at its
  global route).
- Gated and free branches are both judged by their late arrival.
- A leaf whose registers span more than 40 um is split in two (58 leaves).
- The repair session estimates clock wires on M5.
- Global route checks the columns' steps on its own parasitics and takes
  out those of a group that lies past the latest group without steps (run
  18c). It adds none, since a slices' step takes some 38 ps there. In run
  18b column 2, which the tree stage had delayed by one step to reach
  column 0, came out 12 ps after the next latest column. Column 0's gates'
  tree hangs 110 um east of its column buffer, and the placement estimate
  puts that wire on M5.

Results at SS. The clock tree rows are on placement parasitics with clock
wires on M5, read for run 16 by ``final_report.tcl`` on its ``cts.odb``
(func mode) and for run 18 by the stage's own report. The tree's setup,
hold and hold-buffer rows are the stage's own, and for run 16 they rest on
51 ohm/um. Global route rows are after its repair. Slews are the largest
at a register or slice clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18a
     - run 18b
     - run 18c
   * - clk at the slice pins, tree
     - 376.1 to 410.3 ps
     - 406.2 to 433.4 ps
     - 380.5 to 383.9 ps
     - 380.5 to 383.9 ps
   * - clk at the top's registers, tree
     - 534.8 to 647.4 ps
     - 573.9 to 628.7 ps
     - 557.2 to 612.1 ps
     - 557.2 to 612.1 ps
   * - clk at every sink, largest, and skew, tree
     - 647.4 ps, 112.6 ps
     - 662.4 ps, 97.0 ps
     - 612.9 ps, 73.2 ps
     - 612.9 ps, 73.2 ps
   * - clock slew, tree
     - 83.4 ps
     - 95.8 ps
     - 41.9 ps
     - 41.9 ps
   * - ring_clk skew, tree
     - 76.5 ps
     - 54.2 ps
     - 18.4 ps
     - 18.4 ps
   * - setup WNS, hold WNS SS / FF, tree
     - +15.5 ps, +12.6 / +9.3 ps
     - +43.0 ps, +19.8 / +4.8 ps
     - +35.4 ps, +24.0 / +8.5 ps
     - +35.4 ps, +24.0 / +8.5 ps
   * - hold buffers, tree
     - 5,057
     - 4,827
     - 4,082
     - 4,082
   * - clk at the slice pins, global route
     - 291.3 to 330.7 ps
     - 297.0 to 300.2 ps
     - 261.7 to 266.7 ps
     - 264.6 to 277.1 ps
   * - clk at the top's registers, global route
     - 467.5 to 566.3 ps (mean 518.0)
     - 470.3 to 520.3 ps (mean 503.8)
     - 448.5 to 505.3 ps (mean 473.5)
     - 450.6 to 498.3 ps (mean 474.5)
   * - clk at every sink, largest, and skew, global route
     - 566.3 ps, 115.8 ps
     - 529.2 ps, 73.0 ps
     - 505.3 ps, 84.4 ps
     - 506.1 ps, 82.3 ps
   * - clock slew, global route
     - 59.9 ps
     - 60.9 ps
     - 41.9 ps
     - 38.1 ps
   * - ring_clk at its registers and skew, global route
     - 386.2 to 426.7 ps, 77.2 ps
     - 336.5 to 350.1 ps, 44.3 ps
     - 317.4 to 329.2 ps, 19.4 ps
     - 319.1 to 330.7 ps, 24.5 ps
   * - setup WNS, hold WNS SS / FF, global route
     - +47.5 ps, +27.5 / +8.6 ps
     - +56.4 ps, +29.0 / +5.4 ps
     - +28.9 ps, +24.5 / +6.8 ps
     - +28.4 ps, +25.8 / +7.2 ps
   * - buffers at global route (design rules, hold)
     - 359, 78
     - 385, 0
     - 358, 0
     - 356, 1
   * - overflow (first route, route after the balance)
     - 1,864, none
     - 1,484, 1,619
     - 1,321, 1,722
     - 1,321, 1,456

The registers inside the slices are counted at their pin plus the
insertion of slice run 13's view, so the figures for every sink are
estimates. On them runs 18b and 18c meet the plan's 330 ps to the slice
pins and 30 ps between them, and the limits of 595 ps and 100 ps, at
global route. Their skew is 9 to 11 ps worse than run 18a's. The slices'
own registers span 70 ps, and in run 18b the mean of the top's registers,
4 ps after that of the slices' registers on the tree stage's estimates, on
which the columns are balanced, came out 15 ps after it at global route.
Run 18c took column 2's step out, and its top registers end at 498.3 ps
(run 18b: 505.3 ps). Its second global route, though, put the east half of
the trunk 10 ps behind the west half (``clk_trunk_tap3_buffer/A`` at
234.2 ps, ``clk_trunk_tap0_buffer/A`` at 224.0 ps), where run 18b's had
them within 5 ps. The trunk is symmetric as built, and both routes dropped
the rule on the same ten trunk nets, so this is the router's estimate of
one route against another, and the skew gained only 2.1 ps.

Each mode and corner of the tree stage's database in a session of its own,
with ``scan_en`` and ``test_mode`` held as sign-off holds them and clock
wires on M5 (``make top-cts-report`` for run 18b, which holds for run 18c
too, and the same script on run 16's ``cts.odb``), worst setup and hold
slack:

.. code-block:: text

   mode      corner   run 16 setup / hold      run 18b setup / hold
   func      SS         +49.7 / -1.6 ps           +35.4 / +24.0 ps
   func      FF        +251.2 / -1.4 ps          +272.9 / +8.5 ps
   shift     SS        +950.9 / +28.8 ps         +946.1 / +27.6 ps
   shift     FF       +1061.9 / -2.6 ps         +1059.3 / +8.5 ps
   capture   SS        +950.9 / -1.6 ps          +946.1 / +24.0 ps
   capture   FF       +1061.9 / -1.4 ps         +1059.3 / +8.5 ps

Run 16's hold misses on this estimate are those that its repair, on
51 ohm/um, did not see.

The setup slack before repair at global route was -60.3 ps in run 18b and
-65.1 ps in run 18c, both from the walker to
``g_link[1].u_queue/count_q[1]``, and repair closed it (one threshold swap
in run 18b). Hold repair at global route left endpoints inside its 10 ps
margin in every run (``RSZ-0064``), at +25.8 ps (SS) and +7.2 ps (FF) in
run 18c. Run 18c is the database to route next.

Not run or not checked:

- Detailed routing. Whether the router keeps each trunk on its corridor,
  among the band's other M6 nets, decides the final insertion, and only a
  route and its extraction show it. The numbers of pieces of the trunk nets
  and their extracted resistance are the first thing to read there. With
  two stages fewer and segments of up to 181 um, a trunk taken off its
  corridor again would cost more than run 16's did.
- The tree builder's repair of long clock wires, now left out. Run 18b's
  longest clock net outside the trunks is column 0's own, 149 um from its
  column buffer to its gates' tree at x = 234 um, as in run 16, where that
  repair buffered nothing.
- Clock slew at TT, which sign-off judges against 60 ps. The flow times SS
  and FF only, where run 18c reads 38.1 ps and 31.2 ps at global route.
- Sign-off's DRC, grid and IR drop checks on the M5 jumpers, its check
  that the registers on port paths lie within 30 ps of the mean arrival,
  and the project's ``make clock-insertion`` and flat timing, which need
  the routed top.
- The shift and capture modes at global route, which the flow's stages do
  not time apart.
