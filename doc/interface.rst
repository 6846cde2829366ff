Interface of ptw_top and ptw_slice
==================================

Brainerd-PTW translates the texture page probes of one graphics cluster.
``ptw_top`` holds eight identical ``ptw_slice`` partitions, one for each
texture pipeline, together with the shared page-table walker, its AXI4 read
port and the register ring. A slice takes a quad of four probes, forms a
virtual page for each, looks the pages up in its translation cache and returns
the translations tagged by quad. Pages that miss are sent to the walker, which
reads the page table from the L2 and broadcasts each result to every slice.

This document gives what is seen at the ports and registers of both levels.
The internal structure is given in the specification.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/ready pair takes place in a cycle at whose closing rising edge of
``clk`` both are 1. Cycle numbers count rising edges of ``clk`` from the edge
that accepted a quad, which closes cycle 0.

A per-probe field of width W holds probe p (p = 0 to 3) in bits
[W*p+W-1 : W*p]. For example, ``quad_x`` holds the column of probe 2 in bits
[35:24].

Virtual addresses have 48 bits and physical addresses 40 bits. A page is
64 KB, so a virtual page number (VPN) has 32 bits and a physical page number
(PPN) has 24 bits (PA[39:16]). Four contexts (``ctx``) each have their own
table base.

Clocks
------

=============  ================  =============================================
clock          period            use
=============  ================  =============================================
``clk``        1.176 ns          every port except the ring and its reset
``ring_clk``   10 ns or longer   register ring, asynchronous to ``clk``
=============  ================  =============================================

In the scan modes (``shift`` and ``capture``) both clocks run at 10 ns.

Ports of ptw_slice
------------------

Per-probe fields are marked with their width per probe.

=======================  =====  ===  ==========  ==============================
port                     width  dir  clock       meaning
=======================  =====  ===  ==========  ==============================
``clk``                  1      in               main clock
``ring_clk``             1      in               ring clock
``rst_n``                1      in   clk         clk-domain reset, synchronous
``ring_rst_n``           1      in   ring_clk    ring-domain reset, synchronous
``test_mode``            1      in   static      1 in scan test
``scan_en``              1      in   clk         scan shift enable
``scan_in``              8      in   by chain    chains 0 to 6 on ``clk``,
                                                 chain 7 on ``ring_clk``
``scan_out``             8      out  by chain    as ``scan_in``
``quad_valid``           1      in   clk         a quad is offered
``quad_ready``           1      out  clk         the slice accepts a quad
``quad_tag``             6      in   clk         returned with the translation
``quad_ctx``             2      in   clk         context
``quad_base``            32     in   clk         VPN of the resource's first
                                                 page
``quad_width_log2``      4      in   clk         level-0 width is 2^w tiles
``quad_height_log2``     4      in   clk         level-0 height is 2^h tiles
``quad_tail_level``      4      in   clk         first packed mip level T
``quad_level``           16     in   clk         mip level L, 4 per probe
``quad_x``               48     in   clk         tile column in level L,
                                                 12 per probe
``quad_y``               48     in   clk         tile row in level L,
                                                 12 per probe
``xlat_valid``           1      out  clk         a translation is returned
``xlat_tag``             6      out  clk         the quad's tag
``xlat_status``          8      out  clk         status, 2 per probe
``xlat_ppn``             96     out  clk         PPN, 24 per probe
``xlat_attr``            32     out  clk         page attributes, 8 per probe
``miss_valid``           1      out  clk         a miss-table entry's request
``miss_ctx``             2      out  clk         its context
``miss_vpn``             32     out  clk         its VPN
``miss_credit``          1      in   clk         returns one miss credit
``fill_valid``           1      in   clk         a walk result is broadcast
``fill_ctx``             2      in   clk         its context
``fill_vpn``             32     in   clk         its VPN
``fill_status``          2      in   clk         OK, FAULT or ERROR
``fill_ppn``             24     in   clk         PPN when OK
``fill_attr``            8      in   clk         attributes when OK
``fill_install``         1      in   clk         the result may be cached
``ring_in_valid``        1      in   ring_clk    ring beat in
``ring_in_data``         8      in   ring_clk    ring data in
``ring_out_valid``       1      out  ring_clk    ring beat out
``ring_out_data``        8      out  ring_clk    ring data out
=======================  =====  ===  ==========  ==============================

The slice has one parameter, ``REPLAY_DEPTH`` (12), which is never overridden.

Ports of ptw_top
----------------

The top has the quad and translation ports of each slice K (K = 0 to 7) under
the prefixes ``quadK_`` and ``xlatK_``, with the fields, widths and meaning of
the slice's ``quad_`` and ``xlat_`` ports. They pass straight to the slice's
pins, so every statement about a slice's quad and translation ports holds at
the top's ports of that slice.

=======================  =====  ===  ==========  ==============================
port                     width  dir  clock       meaning
=======================  =====  ===  ==========  ==============================
``clk``                  1      in               main clock
``ring_clk``             1      in               ring clock
``rst_n``                1      in   async       clk-domain reset, also the
                                                 ARESETn of the AXI4 port
``ring_rst_n``           1      in   async       ring-domain reset
``test_mode``            1      in   static      1 in scan test
``scan_en``              1      in   clk         scan shift enable
``scan_in``              72     in   by chain    bits [8K+7:8K] are slice K's
                                                 chains, bits [71:64] the top's
                                                 own (64 to 70 on ``clk``,
                                                 71 on ``ring_clk``)
``scan_out``             72     out  by chain    as ``scan_in``
``quadK_valid``          1      in   clk         quad of slice K offered
other ``quadK_`` inputs  164    in   clk         as the slice's ``quad_``
                                                 fields
``quadK_ready``          1      out  clk         slice K accepts a quad
``xlatK_`` fields        143    out  clk         translation of slice K
``axi_arvalid``          1      out  clk         read address valid
``axi_arready``          1      in   clk         read address ready
``axi_arid``             4      out  clk         walk slot 0 to 15
``axi_araddr``           40     out  clk         16-byte aligned address
``axi_arlen``            8      out  clk         constant 0
``axi_arsize``           3      out  clk         constant 3'b100
``axi_arburst``          2      out  clk         constant 2'b01
``axi_arprot``           3      out  clk         constant 3'b001
``axi_rvalid``           1      in   clk         read data valid
``axi_rready``           1      out  clk         1 outside reset
``axi_rid``              4      in   clk         walk slot of the beat
``axi_rdata``            128    in   clk         read data
``axi_rresp``            2      in   clk         response
``axi_rlast``            1      in   clk         last beat
``ring_in_valid``        1      in   ring_clk    ring beat in
``ring_in_data``         8      in   ring_clk    ring data in
``ring_out_valid``       1      out  ring_clk    ring beat out
``ring_out_data``        8      out  ring_clk    ring data out
=======================  =====  ===  ==========  ==============================

The AXI4 port has read channels only, since the walker never writes. ARLOCK,
ARCACHE, ARQOS and ARREGION are not driven and take their default values at
the L2 port.

Quad transfer
-------------

A quad is offered with ``quad_valid`` and taken in a cycle in which
``quad_ready`` is also 1. ``quad_valid`` must not depend on ``quad_ready``.
An offer may be withdrawn or changed before it is taken. ``quad_ready`` comes
from a flip-flop and the slice's reset. It is the flip-flop's output gated by
the slice's ``rst_n`` input, so no quad is taken at an edge at which the
slice's logic is in reset. The slice has a two-entry skid buffer behind the
port. The sender must not reuse a tag before the translation with that tag
has returned, and the slice does not check this.

Page formation
~~~~~~~~~~~~~~

A resource is stored as 64 KB tiles. Each mip level is laid out in groups of
2x2 tiles, groups in row-major order, and each level starts on a four-page
boundary. Levels from the tail level T on are packed into one page as up to
eight entries. With w = ``quad_width_log2``, h = ``quad_height_log2``, and for
each level i::

    w_i  = max(w - i, 0)            h_i  = max(h - i, 0)
    gw_i = max(w_i - 1, 0)          gh_i = max(h_i - 1, 0)
    pages(i)  = 4 * 2^(gw_i + gh_i)
    offset(L) = pages(0) + pages(1) + ... + pages(L - 1)      offset(0) = 0

A probe at level L, column x and row y is RANGE-faulted when x >= 2^w_L, when
y >= 2^h_L, or when L >= T and L - T >= 8. If w or h is above 12, every probe
of the quad is RANGE-faulted. Otherwise its VPN is, modulo 2^32::

    L <  T:  vpn = base + offset(L) + 4 * ((y >> 1) * 2^gw_L + (x >> 1)) + 2 * y[0] + x[0]
    L >= T:  vpn = base + offset(T)

Every probe of the tail therefore maps to one page (tail entry L - T, which
the texture pipeline uses within the page). Software aligns ``quad_base`` to
four pages, and the slice adds it as given.

Examples with w = 3, h = 2, T = 2 and ``quad_base`` = 0x100 (pages(0) = 32,
pages(1) = 8):

=====  ===  ===  ===========  ==========================================
level  x    y    result       reason
=====  ===  ===  ===========  ==========================================
0      5    3    VPN 0x11B    group 1 * 4 + 2 = 6, page 4 * 6 + 2 + 1
1      3    1    VPN 0x127    offset 32, group 1, page 4 + 2 + 1
1      4    0    RANGE        level 1 is 4 tiles wide
2      0    0    VPN 0x128    tail page, offset 40
9      0    0    VPN 0x128    tail entry 7
10     0    0    RANGE        tail entry 8
=====  ===  ===  ===========  ==========================================

Lookup
~~~~~~

A page's bank is VPN[1:0], its row VPN[8:2] and its tag {ctx, VPN[31:9]}.
Since VPN[1:0] is {y[0], x[0]}, the four tiles of a 2x2 footprint fall in four
different banks. Probes of one quad with the same VPN are merged into one
lookup and get the same result. RANGE-faulted probes are not looked up.

The unique pages of a quad that share a bank form a bank conflict. The slice
then issues the quad over as many cycles as the largest number of unique
pages in one bank (its issue cycles, 1 to 4), and ``quad_ready`` stays low
while the quad is issued.

Latency
~~~~~~~

A quad with one issue cycle, all of whose probes hit or are RANGE-faulted,
returns exactly 7 cycles after it was accepted (``xlat_valid`` is 1 in cycle
7) unless it was held behind an earlier quad. The specification's limit is 9
cycles.

The slice holds a quad only in its skid buffer and the stages before the
cache read, and only while an earlier quad is issued over several cycles. Each
hold cycle adds one cycle to the latency of every quad behind it. At most six
quads can wait ahead of a new quad, each for at most three hold cycles, so a
quad accepted when no quad with several issue cycles was accepted in the 24
cycles before it is never held. Every other quad, and every quad with a miss,
returns later and in any order.

Translation transfer
--------------------

The slice returns exactly one translation for each accepted quad, with
``xlat_valid`` high for one cycle. The port has no ready, since the texture
pipeline keeps a slot for every tag in flight. Translations of different
quads return in any order, and the probes within a translation keep their
order.

======  ========  ==================================================
status  name      meaning
======  ========  ==================================================
0       OK        ``xlat_ppn`` and ``xlat_attr`` hold the translation
1       FAULT     the page-table entry was invalid at some level
2       ERROR     the L2 answered the walk with an error
3       RANGE     the probe lies outside its level or the tail
======  ========  ==================================================

A probe's PPN and attributes are 0 unless its status is OK.

Cache word
----------

Each bank has two ways, each one 128x64 SRAM, and row r of a way holds one page
whose row is r. A word holds:

=======  =============  ================================================
bits     field          meaning
=======  =============  ================================================
[0]      valid          1 for a cached translation
[24:1]   ppn            PA[39:16]
[32:25]  attr           leaf entry bits [47:40]
[55:33]  vpn_high       VPN[31:9]
[57:56]  ctx            context
[63:58]                 0 when written, ignored when read
=======  =============  ================================================

A lookup hits when a way's word is valid and its ctx and vpn_high equal the
page's tag. The two ways of a row never hold the same tag. Only OK results are
cached.

Each set (bank and row) has one replacement bit. A result is written into the
way that the bit names, whatever that way holds, and the bit is then
inverted. The invalidate sweep writes every word of every way as 0 and clears
every replacement bit.

Miss and fill links
-------------------

These links join each slice to the walker inside the top and run on ``clk``.

A slice sends the request of each new miss-table entry on ``miss_valid``
with its context and VPN, at most one per cycle and only while it holds a
credit. An invalidate-all or a table-base write makes every entry that the
slice holds wait to be sent again (see `Invalidate-all and table-base
writes`_), so one entry can be requested twice. An entry that a fill answers
before its request has been sent is not requested. The slice holds 4 credits
after ``rst_n``, spends one for each request sent and regains one for each
cycle in which ``miss_credit`` is 1. The order in which waiting entries are
sent is free.

The walker broadcasts at most one fill per cycle, and every slice sees it in
the same cycle, two cycles after the top's fill register. A fill carries the
walk's context, VPN and result. ``fill_install`` is 1 only for an OK result.
The PPN and attributes are 0 unless the status is OK. A walk made stale by an
invalidate-all or a table-base write broadcasts no fill.

A slice takes a fill when its miss table holds an entry with the same context
and VPN. Taking the fill writes its result into every probe waiting on the
entry and frees the entry. The result is then queued for writing into the
cache when ``fill_install`` is 1 and the entry was not allocated by the retry
lane. The queue has eight entries, and a result that finds it full is not
cached. A fill that matches no entry is ignored.

A probe that finds the miss table full is parked and allocates its entry
later through the retry lane. Such an entry's result is never cached, because
the page may have been cached since the probe read its bank.

Page table and walk
-------------------

Each context has a table base, PA[39:12], set over the ring. A page-table
entry has 64 bits, and bit 0 is its valid bit. The three levels are indexed
as follows, with addresses taken modulo 2^40:

=====  ===========  ==========================================  ==============
level  index        entry address                               entry gives
=====  ===========  ==========================================  ==============
1      VPN[31:22]   {base, 12'b0} + 8 * VPN[31:22]              next base,
                                                                entry[39:12]
2      VPN[21:11]   {level-1 entry[39:12], 12'b0} + 8 * index   leaf base,
                                                                entry[39:12]
3      VPN[10:0]    {level-2 entry[39:12], 12'b0} + 8 * index   PPN entry[39:16],
                                                                attr entry[47:40]
=====  ===========  ==========================================  ==============

Other entry bits are ignored. An invalid entry at any level ends the walk
with FAULT.

The walker takes misses from eight queues of four entries, one per slice, in
round-robin order, one request per cycle. A queue entry is a slice's credit,
and the credit is returned (``miss_credit`` for one cycle) when the request
leaves the queue. A request whose context and VPN equal those of a walk in
flight that is not stale is merged into that walk. Otherwise it takes one of
16 walk slots. A finished walk waits in its slot for its turn at the fill
broadcast, so the walker never waits on a slice. Its slot is freed in that
turn, which sends the fill unless the walk is stale. While the walker is
disabled it takes no request, and walks in flight finish.

While every walk slot is taken, the walker takes the arbiter's request only
when it can merge into a walk in flight that is not stale. The arbiter holds
each choice for two cycles, so that the walker can compare it, and then
passes to the next queue in round-robin order without taking a request that
cannot merge. A request that can merge is therefore taken within 16 cycles,
and one that cannot waits for a free slot. The merge is decided two
stages after the request is taken. If that walk has by then been freed at its
fill broadcast or made stale by an invalidate-all, a request taken while
every slot was taken is dropped and takes no slot. The broadcast fill has
already answered the slice's entry, or the slice sends the request again
after it acts on the invalidate-all, since the top's node acts first.

Walk cache
~~~~~~~~~~

The walk cache has 16 fully associative entries of directory results, keyed
by context, level and VPN prefix. A level-1 entry is keyed by VPN[31:22] and
holds the level-2 table base. A level-2 entry is keyed by VPN[31:11] and
holds the leaf table base. A new walk that hits a level-2 entry reads only
the leaf. One that hits only a level-1 entry reads levels 2 and 3, and any
other walk reads all three. Only valid directory entries read by walks that
are not stale are inserted, and only when their key is not yet held.
Replacement is round robin. The walk cache is cleared by ``rst_n``, by
invalidate-all and by every table-base write.

AXI4 read port
--------------

Every read is a single 16-byte beat. ``axi_arid`` is the walk slot, and each
slot has at most one read outstanding, so at most 16 reads are outstanding and
their IDs differ. ``axi_araddr`` is the entry address with bits [3:0] cleared,
and the entry is ``axi_rdata[63:0]`` when address bit 3 is 0, else
``axi_rdata[127:64]``. At most one read address is issued per cycle.

``axi_rready`` is 1 in every cycle outside reset. Beats of different IDs may
return in any order. A beat whose ``axi_rresp`` is not OKAY or whose
``axi_rlast`` is 0 ends the walk with ERROR. A beat whose ID has no read
outstanding is ignored and sets bit 2 of the top's STATUS register.

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk``. It runs from the top's
``ring_in`` through the top's node and slices 0 to 7 to the top's
``ring_out``. Each node registers every beat, so a beat leaves ``ring_out``
nine ``ring_clk`` cycles after it entered ``ring_in``. A slice's
``ring_in`` and ``ring_out`` are the links of that chain.

Packet format
~~~~~~~~~~~~~

A packet is six consecutive valid beats, and packets are separated by at
least one idle beat. Data is sent least significant byte first.

====  ==============================  ==========================================
beat  content                         meaning
====  ==============================  ==========================================
B0    hop                             a node acts on a unicast packet whose hop
                                      is 0 when it arrives, and every node
                                      forwards hop - 1 (mod 256)
B1    {op[1:0], st[1:0], reg[3:0]}    operation (00 read, 01 write,
                                      10 broadcast write, 11 reserved),
                                      status set by the nodes, and register
B2    data[7:0]                       replaced by a read
B3    data[15:8]                      replaced by a read
B4    data[23:16]                     replaced by a read
B5    data[31:24]                     replaced by a read
====  ==============================  ==========================================

Hop 0 addresses the top's node and hop K + 1 addresses slice K. The ring
master sends st as 00. A node that acts on a packet sets st to 01 (done) or
10 (rejected), and a later node never turns 10 back into 01. A broadcast write
is acted on by every node whatever its hop, so it returns with st 01 only if
every node accepted it. A packet that reaches no node returns with st 00.
Broadcast writes are allowed only to registers 0x4 to 0x8, and a broadcast to
another register is rejected. Op 11 is rejected by the node it addresses.

Commands
~~~~~~~~

A write that acts on the clk domain is a command. Commands are writes to
CONTROL, TABLE_BASE0 to TABLE_BASE3, INVALIDATE and BIST_CONTROL. Reads, and
writes to STATUS, act in the ring domain alone and are not commands.

A node rejects a command whose first beat arrives less than 16 ``ring_clk``
cycles after the first beat of its previous accepted command, and sets STATUS
bit 1. It also rejects every command while it sees its clk domain in reset
or not yet reloaded, which ends at most 12 ``ring_clk`` cycles after ``rst_n``
rises at the top's port, and STATUS bit 0 is then set. A rejected command has
no effect.

The ring master must leave at least 16 ``ring_clk`` cycles between the first
beats of any two commands that it sends, whatever nodes they address. Every
packet passes every node, so each node then sees the same spacing and no node
rejects a broadcast that another accepts. If a slice rejects an invalidate-all
or base write that the top accepted, the misses of that slice that merged into
walks the top has made stale are never answered, and only ``rst_n`` clears
them. STATUS bit 1 shows the violation.

Top node registers
~~~~~~~~~~~~~~~~~~

============  ==============  ================  ================================
reg           name            access            bits
============  ==============  ================  ================================
0x0           CONTROL         read, write       [0] walker enable, reset 0
0x1           STATUS          read, write 1     sticky flags: [0] clk domain
                              to clear          was in reset or not yet
                                                reloaded, [1] command
                                                rejected for spacing, [2] AXI
                                                R beat with no read outstanding
0x4 to 0x7    TABLE_BASE0     broadcast write,  [27:0] base PA[39:12] of
              to TABLE_BASE3  read              context 0 to 3, reset 0 (a
                                                write is also an
                                                invalidate-all)
0x8           INVALIDATE      broadcast write   invalidate-all
============  ==============  ================  ================================

Slice node registers
~~~~~~~~~~~~~~~~~~~~

============  ==============  ================  ================================
reg           name            access            bits
============  ==============  ================  ================================
0x0           CONTROL         read, write       [0] slice enable, reset 0
0x1           STATUS          read, write 1     sticky flags: [0] clk domain
                              to clear          was in reset or not yet
                                                reloaded, [1] command
                                                rejected for spacing
0x2           BIST_CONTROL    write             [0] start, [1] abort (abort
                                                wins when both are 1)
0x3           BIST_RESULT     read              see `Memory BIST`_
0x4 to 0x8    (broadcast)     broadcast write   every write acts as
                                                invalidate-all
============  ==============  ================  ================================

Bits not listed read as 0. A read of a register that is not listed, or that
is write-only, returns 0 with st 01. A unicast write to a register that is
not listed, that is read-only, or whose access is broadcast write
(TABLE_BASE, INVALIDATE, the slice's 0x4 to 0x8) is rejected.

STATUS bit 0 is set in every ``ring_clk`` cycle in which the node sees its clk
domain in reset or not yet reloaded, so it reads 1 after power-up until it is
cleared.

Configuration across the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enables and table bases are kept in the ring domain and copied into the
clk domain. A node sends its copy after every configuration write, after its
own ``ring_rst_n`` ends, and whenever its clk domain asks for it after
``rst_n``. A copy reaches the clk domain within four ``clk`` cycles of the
``ring_clk`` edge that sent it. A reload is not an invalidate-all.

Invalidate-all and table-base writes
------------------------------------

A broadcast write to INVALIDATE, or to any TABLE_BASE register, is an
invalidate-all. It acts at the top's node first. The top sets the new base
(for a base write), clears its walk cache and marks every walk in flight
stale, finished walks waiting for their broadcast included. A stale walk
takes no merges and inserts nothing into the walk cache. It still reads its
remaining levels but broadcasts no fill.

When a slice acts on the packet, it empties its fill queue, sweeps every row
of every way invalid, which takes 128 cycles, and marks every miss-table entry
it holds as not sent. Each entry's request then goes to the top again, one
per cycle with the usual credits, and is answered by a new walk, since the
top has already acted. ``quad_ready`` is low during the sweep and otherwise
follows the conditions of `Enables`_. On an idle slice ``quad_ready`` is low
for 129 cycles. An invalidate-all that reaches a slice during a sweep, the
closing sweep of BIST included, starts the sweep again from row 0.

A fill broadcast before the top's node acts on a packet reaches every slice
before that slice acts on it, and the last slice acts on a packet before the
next command reaches the top. Every fill that a slice takes after it has
acted therefore comes from a walk that started after the top acted.

A quad accepted more than 32 ``ring_clk`` cycles after the packet has left
``ring_out`` is translated from the page table and bases as they stood when
the packet entered ``ring_in``. Each probe of a quad accepted earlier may be
translated from the old or the new tables, independently of the probes on
other pages.

A FAULT or ERROR result is never cached and an invalid directory entry never
enters the walk cache. A page that is mapped after a fault is therefore found
by the next walk of that page without an invalidate-all.

Memory BIST
-----------

A write of 1 to BIST_CONTROL bit 0 starts a run on that slice. The slice stops
accepting quads and waits until it is idle, with no sweep running and its
pipeline, miss table, replay buffer and fill queue empty. It then runs March
FD, as given in "Automating the design of the March FD test program", section
1, on all eight SRAMs at once with one operation per cycle. The run has 15
elements and 35 operations per word, where up counts rows 0 to 127 and down
counts rows 127 to 0::

    up(w0) up(r0) up(r0,w1,w1,r1) up(r1,w0,r0,w1) up(r1,w1) up(r1) up(r1)
    up(r1,w0,w0,r0) up(r0,w1,r1,w0) up(r0,w0) up(r0) down(r0,w1,w1,r1)
    up(r1) down(r1,w0,w0,r0) up(r0)

It runs first with a solid background (0 is all zeros) and then with a
checkerboard (0 is 0x5555_5555_5555_5555 on even rows and
0xAAAA_AAAA_AAAA_AAAA on odd rows), with 1 the inverse of 0 in both. The two
passes take 2 x 35 x 128 = 8,960 cycles plus a few cycles of start and end.
The run ends with an invalidate sweep, and ``quad_ready`` stays low until the
sweep is done. Busy falls and done is set, with pass if no macro failed, when
the March elements end, before the closing sweep.

Macro m is way (m mod 2) of bank (m div 2). A read that differs from the
expected word in any bit marks its macro failed.

=========  ===============  ====================================================
bits       field            meaning
=========  ===============  ====================================================
[0]        busy             a run is waiting for idle or in its March elements
[1]        done             the last run finished
[2]        pass             the last run finished with no failure
[3]        aborted          the last run was stopped
[11:4]     fail             bit m is 1 if macro m failed
[18:12]    fail_row         row of the first failing read
[21:19]    fail_macro       lowest failing macro at the first failing read
=========  ===============  ====================================================

A start clears the result and sets busy. BIST_RESULT can be read at any
time. A start while busy is 1, and an abort while busy is 0 (during the
closing sweep, for example), have no effect. An abort stops the run, also
while it waits for idle, sets aborted and runs the invalidate sweep. After an
abort, done and pass read 0. ``rst_n`` stops a run and clears the result, so
BIST_RESULT reads 0 after it. The result survives ``ring_rst_n``.

Enables
-------

A slice accepts quads only while its enable is 1, no sweep or BIST run is in
progress, and its replay buffer has a free entry for every quad in its
pipeline, counting the next one. Clearing the enable lowers ``quad_ready``,
and quads already accepted are still translated. The walker takes miss
requests only while its enable is 1. Both enables are 0 after
``ring_rst_n``.

Resets
------

The top synchronizes ``rst_n`` in ``clk`` and ``ring_rst_n`` in ``ring_clk``
with two flip-flops each, and distributes each through three register stages
of equal depth to every slice and to its own logic. Each reset therefore
reaches the logic five cycles of its clock after it falls at the top's port,
and leaves it five cycles after it rises. A slice's ``rst_n`` and
``ring_rst_n`` are synchronous inputs. In ``test_mode`` the synchronizers are
bypassed from the port.

=================  ===================================================
reset              minimum length at the top's port
=================  ===================================================
``rst_n``          64 ``clk`` cycles and 4 ``ring_clk`` cycles
``ring_rst_n``     8 ``ring_clk`` cycles
both together      each its own minimum, in either order
=================  ===================================================

Between two resets ``rst_n`` may be high for any number of cycles. ``rst_n``
must last 4 ``ring_clk`` cycles so that the ring side of every node sees it
through its synchronizer, rejects commands and asks for a reload. ``rst_n`` is
also the ARESETn of the AXI4 port, so no read survives a reset on either side.

``rst_n`` alone clears all clk-domain state: pipelines, miss tables, replay
buffers, fill queues, walk slots, the walk cache and the AXI4 state. It stops
a BIST run. Each slice regains its four credits. Quads accepted before the
reset that have not returned never return. The SRAM contents are then
unknown, so every slice runs its 128-cycle invalidate sweep when the reset
ends. The ring domain keeps the configuration, and each node reloads it into
the clk domain before its slice raises ``quad_ready``. Ring reads are answered
during the reset, and commands are rejected.

``ring_rst_n`` alone returns every node and the ring-domain configuration to
its reset values (enables 0, bases 0). Beats that arrive while a node is in
reset are dropped. When the reset ends, each node reloads the reset values
into the clk domain. The walker and the slices become disabled. Walks in
flight finish, and misses that the walker has not taken wait until it is
enabled again. The BIST result survives. The ring master must not send a
beat until 8 ``ring_clk`` cycles after ``ring_rst_n`` rises at the top's
port. A packet cut by the reset is lost, and whether a node acted on it is
free.

Both resets together clear both domains. Whichever ends last, each slice
sweeps its banks and then keeps ``quad_ready`` low until its enable is
written.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - outputs
     - during reset
     - reset
   * - ``quad_ready``, ``quadK_ready``
     - 0
     - ``rst_n``
   * - ``xlat_*``, ``xlatK_*``
     - 0
     - ``rst_n``
   * - ``miss_*``
     - 0
     - ``rst_n``
   * - ``axi_arvalid``, ``axi_arid``, ``axi_araddr``, ``axi_rready``
     - 0
     - ``rst_n``
   * - ``ring_out_valid``, ``ring_out_data``
     - 0
     - ``ring_rst_n``

An output takes its reset value at the first rising edge at which its logic is
in reset, which at the top's ports is the sixth rising edge after the reset
falls, and keeps it until the logic leaves reset. ``quadK_ready`` and
``axi_rready`` are 0 in every cycle in which the reset of their logic is
asserted, so they fall earlier, after the fifth rising edge after ``rst_n``
falls at the top's port, in the cycle that ends at the sixth. No quad or read
beat is therefore taken at an edge at which the logic behind the port is in
reset. ``quad_ready`` stays low for at least the 128-cycle sweep after the
logic leaves reset.

Outputs outside a transfer
--------------------------

When ``xlat_valid`` is 0, ``xlat_tag``, ``xlat_status``, ``xlat_ppn`` and
``xlat_attr`` are 0. When ``miss_valid`` is 0, ``miss_ctx`` and ``miss_vpn``
are 0. When ``axi_arvalid`` is 0, ``axi_arid`` and ``axi_araddr`` are 0. When
``ring_out_valid`` is 0, ``ring_out_data`` is 0. The fill fields that the
top drives carry no meaning while ``fill_valid`` is 0 (a dropped stale walk's
word can be seen there), and the slice ignores them. ``axi_arlen``, ``axi_arsize``,
``axi_arburst`` and ``axi_arprot`` are constant. ``scan_out`` has no meaning
outside ``shift``.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one page, entry
or resource. "Either" means that the order is free and both outcomes are
correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two probes of one quad on the same page
     - One lookup, one miss-table entry at most, and the same status, PPN and
       attributes in both probes, whether or not they park.
   * - Two quads of one slice on the same missing page
     - The later probe merges with the miss-table entry, the fill queue, the
       fill taken in its own cycle or a fill written since its read, and one
       fill answers both quads.
   * - The same page missing in two slices
     - Each slice sends its own miss. The walker merges the second request
       into the walk in flight, and one fill answers both slices. A request
       that arrives after that fill was broadcast starts a second walk, whose
       fill answers whatever entry then waits and is otherwise ignored.
   * - One VPN in two contexts
     - Two separate pages everywhere. Each fill answers only entries of its
       own context, in either order, and both may occupy the two ways of one
       set.
   * - A fill meeting a lookup of the same page
     - A probe that read its bank before the fill was written takes the
       fill's result from the fill queue or the installs written since its
       read and sends no miss. If the fill is not cached, such a probe may
       walk again. When the fill and the probe's compare fall in the same
       cycle, either the probe takes the fill or it walks again.
   * - A fill for an entry already answered
     - Ignored by every slice that holds no entry it may answer.
   * - A retried parked probe on a page cached meanwhile
     - The probe walks again and its fill is not cached, so a set never holds
       one tag twice.
   * - A full fill queue
     - The result answers its probes and is not cached. The page misses again
       later.
   * - Invalidate-all or a base write meeting walks in flight
     - The walks become stale, still read their remaining levels and
       broadcast no fill. Every slice requests the pages of its waiting
       entries again, and new walks answer them with the new tables.
   * - A fill broadcast just before the top acts on an invalidate-all
     - The fill reaches every slice before that slice acts, answers the
       entries waiting on it, and is not cached if it is still in the fill
       queue when the slice acts.
   * - Invalidate-all or a base write meeting quads in the pipeline
     - Quads accepted up to 32 ``ring_clk`` cycles after the packet left
       ``ring_out`` get the old or the new tables. Later quads get the new
       tables.
   * - Invalidate-all meeting a BIST run
     - The March elements are not disturbed. The closing sweep serves the
       invalidate-all, and starts again from row 0 if the invalidate-all
       reaches the slice during it.
   * - Two commands closer than 16 ``ring_clk`` cycles
     - The second is rejected at every node that accepted the first, with
       STATUS bit 1 set.
   * - A command while the clk domain is in reset or not yet reloaded
     - Rejected, with STATUS bit 0 set. Configuration written before the
       reset is reloaded when it ends.
   * - BIST start while quads or misses are in flight
     - Every accepted quad is translated first. The run starts when the slice
       is idle, which needs the walker enabled if misses wait.
   * - BIST abort
     - The run stops, aborted is set, the banks are swept, and the slice
       accepts quads again if it is enabled.
   * - ``rst_n`` during a ring crossing
     - A configuration write is reloaded after the reset. A command may be
       lost, and the reset clears everything an invalidate-all would. A BIST
       start is lost or stopped, and BIST_RESULT reads 0 either way.
   * - ``ring_rst_n`` during a ring crossing
     - A command in crossing may act or not. The configuration returns to
       its reset values in both domains.
   * - AXI R beats of different IDs
     - Taken in any order, each by its own walk slot.
   * - An R beat with no read outstanding
     - Ignored, and bit 2 of the top's STATUS is set.
   * - A miss request meeting a walk of the same page as its fill is
       broadcast
     - Either merged, in which case the broadcast fill answers the entry,
       or a new walk. While every walk slot is taken, a request that can
       no longer merge is dropped, and that fill has answered the entry.
   * - Two walks inserting the same walk-cache key
     - The first inserts and the second inserts nothing.
