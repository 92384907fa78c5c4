Design specification
====================

Shishi-DIR (``sdir``) is the snoop directory of one coherent accelerator port.
The server SoC places four copies, one for each accelerator cluster, and each
copy tracks which of its cluster's 16 caching agents may hold each line. Host
snoops are filtered down to those agents, and the cluster's own coherence
requests are serialized line by line.

The directory is non-inclusive. An entry that is evicted on chip is compressed
and spilled to a directory region in DRAM, and no agent is invalidated for it.
A lookup that misses on chip fetches the line's entry from that region. This is
the multilevel directory of "Reducing the Latency of L2 Misses in Shared-Memory
Multiprocessors through On-Chip Directory Integration" (section 3): precise
entries on chip, a complete directory with a compressed sharing code in memory,
ordered buffers between the levels, and no replacement of an entry that has a
transaction pending. Here the on-chip level is set-associative and the memory
level keeps one byte for each line.

What is seen at the pins and registers is given in the interface
specification, and the module boundaries in the unit list.

The block is implemented flat, as one partition named ``sdir`` with top module
``sdir``, on ASAP7. The flow is OpenROAD-flow-scripts through synthesis,
followed by the project's own Tcl stages. Two revisions are built from one
netlist. A0 is the first tapeout. B0 gives a full-height east strip of 6% of
the outline to the neighbouring L2 slice and keeps the A0 netlist, proved
equivalent.

Clocks and modes
----------------

=============  ===========  ================================================
Clock          Frequency    Contents
=============  ===========  ================================================
``dir_clk``    900 MHz      everything except the ring transport
``ring_clk``   100 MHz      ring node transport, asynchronous to ``dir_clk``
=============  ===========  ================================================

``dir_clk`` is a quarter of the DDR5-7200 memory clock (3,600 MHz) and also
clocks the memory controller, so the AXI4 port is synchronous. Timing
closes at SS, 0.63 V and 100 C with 5% OCV, and hold is also checked at FF.
Clock uncertainty is 33 ps for setup and 8 ps for hold. The ring crossings
and the asynchronous reset paths have no common clock and are constrained to a
maximum delay of 1.0 ns.

There are two modes. In ``func`` the clocks run as above. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clock pins run at 100 MHz.

Every flip-flop is a scan flip-flop except those of the reset synchronizers.
There are nine chains, eight in the ``dir_clk`` domain and one in the
``ring_clk`` domain, so no chain crosses a clock domain. ``test_mode``
bypasses the reset synchronizers and holds the clock-domain handshake idle.

Every register group with a load enable is clock gated through the clock gate
wrapper (ICGx1, with its test enable on ``scan_en``). This covers the PFT
entries, tracker entries, bank queue entries, skid buffers, the write-back
registers and the ring registers. At PFT_ENTRIES 32 the core holds 206 gates
and the other units 62. Each PFT entry adds three gates in the core and one in
the spill and fill engine, so at 24 entries the counts are 182 and 54.

Clock tree
~~~~~~~~~~

``dir_clk`` enters at the south edge. One tree is balanced over all
flip-flops and the clock pins of the 20 SRAM macros.

With 5% late and early derates, a setup path pays 5% of its launch branch and
5% of its capture branch below the point where the two part. Between units
the branches part near the root, so the derate takes about a tenth of the
insertion delay from every such path, 40 ps at 400 ps, which is about the
setup uncertainty. The targets below are at SS unless stated, over the
flip-flops of ``dir_clk``.

=====================================  ==============================================
Item                                   Target
=====================================  ==============================================
Insertion delay, mean register         400 ps or less (derate cost 40 ps or less)
Skew, latest less earliest register    40 ps or less; port registers within 30 ps
                                       of the mean
Clock transition at TT                 45 ps or less at every clock pin, 15 ps under
                                       the 60 ps limit for the rise from estimated
                                       to routed wires
Leaf                                   up to 15 registers within 30 um (half-perimeter
                                       of their box), about 16 fF of pins and wire
Buffers                                BUFx12 SLVT in the tree and at the SRAMs,
                                       BUFx4 SLVT for balancing delays
=====================================  ==============================================

A BUFx12 SLVT at TT gives 21 ps of output slew into 23 fF, so the clock slew
at a leaf is set by the leaf's wire, not by its buffer. The builder leaves a
gated net of up to 15 registers on one buffer wherever the registers stand,
so a leaf whose registers span more than 30 um is split after the tree is
built: the far half gets a copy of the leaf buffer fed from the same net,
which adds no level.

Each clock gate stands where the placer puts it, beside its enable logic, and
the builder gives its gated net a tree of its own below it, of two levels
where the gate has more than about 15 registers. The gated branches are
therefore the latest, and the other branches are delayed to meet them by
buffers placed as high in the tree as the latest register below allows, to the
90th percentile of the arrivals. Gates are not cloned per leaf. The tracker
entries' registers are not kept together: an entry's 76 registers span about
140 um of the band, because its fields are written from its bank's pipeline
and read by the result paths of all four banks. The leaf split holds their
clock slew.

SLVT buffers took the mean arrival from 480 to 428 ps on A0's placement, and
hold repair after the tree from 1,691 buffers to 487, since the hold derate
falls with the insertion delay. The 400 ps target is not met on that
placement, and the skew there was 71 ps.

The SRAM clock pins are targeted 30 to 60 ps early. The lookup loop starts at
the SRAM clock, so every picosecond of early arrival is added to the loop (see
`Bank loop timing`_). The SRAM inputs also need 50 ps of hold at every corner.
With 8 ps of hold uncertainty, a flop launching at the mean arrival must reach
a macro input no sooner than 58 ps after its clock, which would need hold
buffers on most of the 1,436 SRAM inputs. With the macro clock 30 to 60 ps
early, that requirement falls to 28 ps or less and is mostly met by the flop
clock-to-output delay. The cost is on the short path from the bank arbiter into
the SRAM address and enables, which loses the same 30 to 60 ps.

Port registers must be within 30 ps of the mean clock arrival. The port budgets
count from the mean arrival, so any skew at a port register is taken from the
time left inside the block or given to a boundary that the block does not own.

``ring_clk`` enters at the east edge and has its own small tree over the ring
node.

Resets
------

Each domain has an active-low reset, ``dir_rst_n`` and ``ring_rst_n``. A reset
is asserted asynchronously and released through a reset synchronizer in its
own domain. Flip-flops behind the synchronizer use synchronous reset, because
the ASAP7 scan flip-flops have no asynchronous reset. The exceptions are the two
stages of each reset synchronizer and the handshake flip-flops that the other
domain reads (``access_request`` and the ring node's access state in
``ring_clk``, ``access_acknowledge`` and ``directory_ready`` in ``dir_clk``).
They are reset asynchronously from the synchronized reset, so that a reset
asserted while its clock is stopped still clears them and the other domain
stops taking accesses once its synchronizer passes the change on, without
waiting for the stopped clock. Every ready, credit, valid
and link output of a port is ANDed with its domain's synchronized reset, which
falls together with the pin, so nothing is offered or accepted from the moment
a reset is asserted.

The configuration and status registers are in the ``dir_clk`` domain. A ring
reset alone therefore never disturbs lookups. The ring node reaches the
registers through a four-phase request and acknowledge handshake, which
returns to idle whichever side is reset. There are three two-flop
synchronizers: ``access_request`` into ``dir_clk``, and ``access_acknowledge``
and ``directory_ready`` into ``ring_clk``. While the directory domain is in
reset or running its initialization walk, ``directory_ready`` is low and the
ring node answers accesses with an error. ``test_mode`` holds the handshake
idle and bypasses both reset synchronizers.

A directory reset loses every transaction in flight. The host link layer, the
cluster's port logic and the memory controller's AXI port are reset with it,
which is an integration rule. The core's ``init_busy`` flop resets to 1 and
stays high for the 256 cycles of the initialization walk. Its inverse drives
an ``accept_enable`` input of the host link, the three skid buffers and the
spill and fill engine, which withholds snoop credits, the skid readies,
``mem_bready`` and ``mem_rready`` while the walk runs. The directory then
serves requests in broadcast mode. The agents keep their lines across a
directory reset, so filtering is enabled again only after software has run the
initialization walk with the cluster's caches empty. What each reset does at
the pins is given in the interface specification.

Units
-----

The estimate was made for the scan-inserted netlist before the RTL existed. The measured
total is the flat netlist of the first synthesis (ORFS, slow corner,
PFT_ENTRIES 32). The unit figures beside it come from a separate mapping of
``sdir_core`` alone with LVT cells at the same size, which totals about 57,300
cells. The units outside the core were not mapped separately. The bank queues
are part of ``sdir_bank`` and the crossbar is part of the arrival stage, so
the estimates of the crossbar, the banks and the result queues are given as
one row.

=======================  ==============================  ================================================  ========  =================
Unit                     Modules                         Contents                                          Estimate  First synthesis,
                                                                                                                     PFT_ENTRIES 32
=======================  ==============================  ================================================  ========  =================
Host link                ``sdir_host_link``              CHI link activation, 8-flit snoop queue,             2,500
                                                         credits, response flits
Accelerator ingress      ``sdir_skid``                   skid buffers of the two request ports and of         1,500
                                                         the snoop responses
Arrival                  ``sdir_arrival``                compare of each port's head against the PFT          7,000  6,904
                                                         lines of its bank, one request a bank a cycle
Pending-fill table       ``sdir_pft``                    PFT_ENTRIES line entries in flops, 64 request        6,500  13,445
                                                         slots in two SRAMs, slot write queues, replay
                                                         registers, fill request register
Banks (4) and outputs    ``sdir_bank``, ``sdir_ecc_*``,  bank queues, arbiter, SRAM interface,               17,500  31,722
                         ``sdir_output``                 write-back register, ECC, compare, way select,
                                                         busy check, merge, victim choice, spill
                                                         register, result queues, output registers
Response tracker         ``sdir_tracker``                16 entries, busy lines, response merge,              5,000  5,205
                                                         sharer corrections
Spill and fill           ``sdir_spill_fill``             256-victim spill queue, fill request queue,          4,500
                                                         spill fence, AXI4 master, DRAM byte packing
Ring node, registers     ``sdir_ring_node``,             ring transport, handshake, registers, error          2,500
                         ``sdir_regs``                   log, ECC counters, injection
Infrastructure           ``sdir_clock_gate``,            clock gates, synchronizers, reset                      500
                         ``sdir_sync``,
                         ``sdir_reset_sync``
Total                                                    9,500 flip-flops estimated, 12,617 measured         47,500  80,460
=======================  ==============================  ================================================  ========  =================

In the core mapping each bank takes 6,867 cells (734 flip-flops) and the
result queues and output registers 4,254 (1,267 flip-flops). The PFT holds
3,723 flip-flops and the tracker 1,312. The first synthesis gives a
standard-cell area of about 10,337 um2 beside the 12,094 um2 of macros, 22,431
um2 in all. Why the count exceeds the estimate, and how PFT_ENTRIES was set in
consequence, is given under `Sizing`_.

Constant outputs and unread inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ==============================================
Port                                            Reason
==============================================  ==============================================
``mem_awid``, ``mem_awlen``, ``mem_awsize``,    every spill is one beat of 16 bytes with ID 0
``mem_awburst``
``mem_arlen``, ``mem_arsize``, ``mem_arburst``  every fill is four beats of 16 bytes
``mem_arid[5]``                                 read IDs end at 23 with PFT_ENTRIES 24
``scan_out``                                    driven when the chains are stitched
``mem_bid``                                     unread, because ``mem_awid`` is always 0
``scan_in``                                     read only after the chains are stitched
==============================================  ==============================================

Memories
--------

==================  ===================  =====  ============  ===============================================
Use                 Macro                Count  Size (um)     Organization
==================  ===================  =====  ============  ===============================================
Directory ways      ``fakeram_256x64``   16     16.72 x 42.0  bank b, way w, one entry for each set
Spill queue         ``fakeram7_128x64``  2      16.72 x 21.6  256 victims, even and odd queue positions
PFT request slots   ``fakeram_32x46``    2      6.08 x 11.2   16 slots of each bank, banks 0 and 1 in the
                                                               first, banks 2 and 3 in the second
==================  ===================  =====  ============  ===============================================

The macros occupy 12,094 um2. All are single-port, with one read or one write a
cycle, and are reached only through their wrappers (``sdir_sram_256x64``,
``sdir_sram_128x64``, ``sdir_sram_32x46``). The kit gives a typical timing view
only, so every timing figure through a macro is an estimate and the macros are
derated by 10%. The kit has no simulation model for ``fakeram7_128x64``, so the
project provides one (``tb/models/fakeram7_128x64.sv``).

Entry formats
~~~~~~~~~~~~~

A line address is 40 bits (physical address bits 45 to 6). The bank is
``line[1:0]``, the set is ``line[9:2]`` and the tag is ``line[39:10]``, so
consecutive lines fall in different banks.

========  =====  ============================================================
Field     Bits   Meaning
========  =====  ============================================================
tag       30     ``line[39:10]``, bits 29 to 0
state     2      I, S or U, bits 31 and 30
sharers   16     one bit for each agent, bits 47 to 32
dirty     1      the entry differs from its DRAM copy, bit 48
spare     8      written as 0, bits 56 to 49
check     7      SEC-DED over the 57 bits above
========  =====  ============================================================

A way whose state is I but whose dirty bit is set still matches its tag,
because its DRAM byte is stale until the way is spilled. A DRAM entry is one
byte for each line, in the format of the interface specification. A spill is one 16-byte write with a single strobe bit, and a
fill is one 64-byte read from which one byte is taken.

Pipeline
--------

A request from any port is registered at its pin and compared in the arrival
stage against the PFT lines of its bank. The compare tags the request with the
matching PFT entry, or with none, and the request is written into its bank's
in-order queue. The arrival stage takes at most one request for each bank in a
cycle. A port is refused while its bank queue is full or another port wins the
bank. Among the ports that present a request to one bank, a refused port goes
ahead of one that has not been refused, and of two refused ports the one that
was refused first goes first. Ports first refused in the same cycle, and ports
not yet refused, take the order host snoop, ``acc0``, ``acc1``. A request that
is presented therefore enters its bank queue within three openings of that
queue.

=====  ==========  ==========================================================
Cycle  Stage       Work
=====  ==========  ==========================================================
1      input       flit or request registered at the pin
2      arrival     compare against the PFT lines of the bank, bank choice
3      bank queue  head registered, arbiter drives SRAM address and enables
4      lookup      SRAM data, write-back bypass, tag compare, way select,
                   busy check, sharer merge, victim choice, ECC syndrome in
                   parallel
5      result      tracker allocation, snoop built, into the result queue
6      output      ``acc_snp_valid`` at the pin
=====  ==========  ==========================================================

A snoop hit on an idle bank takes 6 cycles of the 7 allowed, which leaves one
stage for wire delay across the block if it is needed. Each bank has a result
queue of 4 entries in front of the four output ports (filtered snoop, the two
completion ports and the host response). Each output port has one register and
chooses round-robin among the four result queues and, for the completion and
response ports, the tracker. The tracker offers one completion or response at a
time and takes its entries in turn, starting after the entry whose completion
or response it sent last. The choice is made without the pin's ready, which
only enables the register load and the pop of the chosen entry. The ready
therefore passes through a few gates only, and no skid register is needed.

The pending-fill table and the tracker are divided among the banks. Each bank
has PFT_ENTRIES/4 PFT lines, 16 request slots and 4 tracker entries of its
own. A PFT entry is numbered local entry x 4 + bank, which is also its AXI
read ID, and a tracker entry bank x 4 + local entry, which is the ``tracker``
field of the filtered snoop. A bank's issue rule, victim choice and busy check
see only its own entries.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank makes one SRAM access a cycle, either a lookup (all four ways read)
or a write (one way written). The arbiter takes, in order:

#. a pending write-back,
#. a sharer correction from the tracker,
#. the replay in the bank's replay register,
#. the head of the bank queue.

An install is the first replay of a filled PFT entry. The PFT stages filled
entries ahead of the other ready entries into the replay register, and within
each group the oldest entry first. An entry's age counts from its allocation
and starts again after each successful replay that leaves it live, so the lines
that wait in one bank are replayed in turn. An install is issued only while no
other install is in the lookup or result stage and the bank's spill register is
empty.

A head that is tagged with a live PFT entry is appended to that entry's slot
list without an SRAM access. An append is allowed only while no lookup of the
bank is in the lookup or result stage. The PFT takes one operation for each
bank a cycle, from the result stage, or otherwise an append. In the cycle a
PFT entry is allocated, every request of its line in the arrival stage, the
bank queue and the lookup stage takes its tag. In the cycle an entry is freed,
its tag is cleared in the same places.

A head or a replay is issued only while the bank's result queue and its
tracker entries have one free place for it and for every head or replay in
the lookup and result stages. A head also needs a free PFT line, a free slot
and a free place in the bank's slot write queue for itself and for every head
in those stages. A miss or a result therefore never waits inside the bank
pipeline. Replays are exempt from the PFT condition, because they keep their
own slot. Sharer corrections allocate nothing and need no room.

Write-back register and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back register holds the merged entry of the last lookup that changed
its set. It drives the SRAM write data and replaces the SRAM data of the same
set and way in the next lookup, which keeps read, compare, select and merge
within one cycle. A pending write-back takes the next SRAM slot. With every
lookup updating, a bank therefore runs lookup, lookup, write, write, or with
requests every second cycle lookup, write. Either way it sustains half a
lookup a cycle. Lookups that change nothing run one a cycle. Installs, sharer
corrections and corrected ECC words are written through the same register, so
it always holds the newest value of its way.

On bank-spread traffic, as defined in the interface specification, each port
sends one updating request a cycle and steps through the banks, so each bank
receives one request every second cycle and is busy every cycle. The four banks
then give exactly two lookups a cycle, the target, with no margin. Random bank
choice and mixes with misses are measured and reported beside it. A miss costs
three bank slots: its lookup and the install's read and write, because the
install applies the first waiting request as it writes the entry.

Bank loop timing
~~~~~~~~~~~~~~~~

The loop is SRAM clock to output, bypass, tag compare, way select and sharer
merge, back into the write-back register and the next lookup. The figures are
estimates from the typical SRAM view and a count of about 12 gate levels.

==================================================  ============
Item                                                ps
==================================================  ============
Period at 900 MHz                                   1,111
Setup uncertainty                                   33
Available                                           1,078
SRAM clock to output at SS                          218
Same with the 10% macro derate                      240
Bypass, compare, select, merge (about 12 levels)    about 400
Loop with 5% OCV and register setup                 about 680
Left for wires inside the bank slice                about 400
==================================================  ============

The 30 to 60 ps of early SRAM clock adds to the margin of this loop and is
taken from the arbiter path into the SRAM.

Busy lines
----------

Every transaction holds a tracker entry of its bank from its result stage until
it is finished, including a transaction that sends no snoop. It is finished
when its completion or host response has been accepted at the pin, every agent
that it snooped has answered and its sharer correction, if any, has been
written. The line is busy for that time. The tracker entry holds the set and
way, and a lookup is busy when a valid entry of its bank names the same set and
a way whose tag is the lookup's line, whatever that way's state. A way that a
valid entry names is never a victim, so it keeps the line's tag until the
transaction is finished. This holds also for a line installed with no holder,
whose way is written in state I with the dirty bit clear and so no longer hits.
A lookup that finds its line busy, or that has the same line as the request in
the result stage ahead of it, parks in the PFT on a new or joined slot list and
waits for that tracker entry to free.

This serializes transactions on a line. An agent is never snooped for a line
whose completion it has not yet received, and a later requester never takes
ownership while an earlier one is still invalidating.

In broadcast mode no way is read, so a lookup served in broadcast, and a
tracker entry allocated in broadcast, compare by set only, and two lines of one
set wait for each other. The PFT keeps that wait in order. A head looked up in
broadcast is also busy while any live PFT entry of its bank holds a line of the
same set, and a replay is busy while an older one does (see `Bank arbitration`_
for the age of an entry). Such a lookup parks until a tracker entry of its bank
frees. When the set becomes free, only the oldest entry of the set can take it,
and after its replay that entry becomes the youngest. A parked line therefore
waits for the transactions that already hold its set and for at most one
transaction of each line parked before it.

Misses, fills and replays
-------------------------

A lookup that misses allocates a PFT line, and a lookup that carries a tag,
whether it hits or misses, joins the tagged entry. Because tags are updated in
the cycle an entry is allocated, a request that was compared before the entry
existed still joins it, and no list of lines allocated since arrival is kept.
The miss and every later request to the line wait on the line's slot list in
bank order.

Each bank has a slot write queue of 4 entries in flops. Each slot macro has a
rotating grant among the slot reads and the slot writes of its two banks. A
bank stages a replay only when its write queue is empty, so a replay never
reads a slot that is still in the queue. The staged slot is read into the
bank's replay register, which holds one replay at a time.

A replay keeps its slot until it succeeds. A replay that finds its line busy
waits for the tracker entry, one that misses requests the fill again, and an
install that finds no eligible victim waits until a tracker entry of its bank
frees. Each then runs again. One replay of an entry is in flight at a time.
After a replay succeeds, the entry's next slot waits until the tracker entry
of that replay frees. A PFT entry is freed in the result stage of its last
successful replay.

A PFT entry that waits on a busy line does not pin a way. If its line is
evicted meanwhile, its replay misses and the entry is fetched from DRAM again.

Fill requests leave the PFT from a fill request register, a cycle or more after
the miss, rotating over the banks and taking the oldest entry of a bank first.
A bank keeps its turn through a cycle in which its PFT reads a slot for the
replay register. A fill request is held while any bank has a victim between its
install and its acceptance by the spill queue. The spill and fill engine then
passes it only when every spill that it accepted before the fill request has
its write response. These two rules form the spill fence, which keeps DRAM
reads behind older updates of the same byte. The AXI read ID is the PFT entry
number.

When the fill returns, the bank installs the entry. The install is a lookup of
the set that chooses a victim in the lookup stage and writes the new entry,
with the first waiting request applied, through the write-back register. The
victim is the lowest-numbered invalid way that no transaction pins, if there
is one, and otherwise the next way in round-robin order. A way is never chosen
while a tracker entry of the bank names it, or while the lookup in the result
stage serves it. A victim that is
marked dirty, in state I or not, goes into the bank's one-entry spill
register, and from there to the spill queue, lowest bank first. An install
waits only while that register is full. The rest of the slot list is then
replayed in order, each as an ordinary lookup.

An install is issued, like every replay, only while the bank has a free tracker
entry for it and for each lookup in the lookup and result stages. In its lookup
stage the pinned ways are those of the entries that were valid at its issue, of
the entry that the lookup then in the result stage allocated, and of the lookup
now in the result stage. Because the install found a free entry for itself as
well, these are at most three ways, and a victim is always left among the four.
Contended lines that keep taking the bank's tracker entries therefore cannot
leave an install without a victim. Only an entry allocated in broadcast mode,
which names every way of its set, can do so. None is allocated while filtering,
so the install runs again once that entry frees. The PFT stages filled entries
first, and a replay in the replay register goes ahead of the bank queue head,
so a new request takes a freed tracker entry ahead of the install only while
the bank's spill register is full.

Snoops, completions and errors
------------------------------

A host snoop that hits a line with sharers sends one filtered snoop, with a
16-bit target vector, and allocates a tracker entry. The tracker merges the
agents' responses into one CHI response to the host. The filtered snoop also
carries the host's ``txn_id`` and ``src_id``, which the output stage reads
from the tracker entry named by the head of each result queue as it loads the
snoop register. When an answer passes dirty data, the cluster responds to the
host itself, so the tracker sends no response and the entry is marked as sent
with the last answer. ReadUnique and CleanUnique invalidate the other sharers
through the same tracker before their completion is sent. A snoop whose entry
shows no sharer is answered without a filtered snoop.

When an agent answers a sharing snoop with I, the tracker issues a sharer
correction before the entry frees. It is a read-modify-write lookup of the
entry's set and way that removes the agents that answered I and gives state I
if the set becomes empty. The on-chip set is therefore exact. Corrections are
dropped in broadcast mode, where entries are not kept.

The ECC syndrome of every way is computed beside the compare. A correctable
error cancels the lookup and the one behind it. Both are issued again, a
request through the PFT and a sharer correction from the tracker. The
corrected word, from one corrector for each bank working on the registered
word, is written back. The error is counted once. An
uncorrectable error is logged and switches the directory to broadcast in the
same cycle, so the request that met it is replayed in broadcast. No install or
spill is made in broadcast, so the poisoned way is never a victim and never
spilled before software flushes the cluster and runs a new initialization
walk. In broadcast, host snoops go to all 16 agents and unique requests
invalidate all 15 others.

A spill whose write response is an error leaves a DRAM byte that may list too
few agents. The registers set ``poisoned`` on the edge that accepts the
response, the same edge that counts the spill as answered for the fence, so
broadcast mode holds in every bank from the next cycle, the first in which the
fence can pass. A fill released in that cycle leaves the replay register nine
cycles later at the earliest (read address, read data, return queue, staging
and slot read), so it is served in broadcast.

A DRAM byte with bad parity, or a fill with an AXI read error response, leaves
the line's holders unknown, because one agent may hold the line unique and
dirty. It is taken as all 16 agents in state S, logged, and poisons the
directory as a write error does. The engine registers the error on the edge
that writes the fill's return entry, and the registers set ``poisoned`` on the
next edge, which is the earliest at which the entry can become ready in the
PFT. Broadcast mode therefore holds from the first cycle in which the entry can
be staged, and its first request reaches the replay register two cycles later.
That request, the others merged on the entry and every later request are
served in broadcast.

Spill and fill engine
---------------------

The spill and fill engine queues up to 8 fill requests and lowers
``fill_req_ready`` when the queue is full. Each request records the spill
queue position at its acceptance and passes the fence once every spill up to
that position has its write response. A read ID is not issued again until the
last beat of the earlier burst with that ID has arrived. A write response
other than OKAY keeps its spill queue slot from reuse until the line has been
read back from the spill macro for ``ERR_LINE``. The error takes ``ERR_LOG`` in
the cycle of the response, and register accesses wait for the few cycles until
its line and bank are written. ``mem_bready`` and
``mem_rready`` are held low while the initialization walk runs.

Ring node
---------

The ring node forwards every packet that is not for it, one ring cycle a node,
and performs one register access at a time through the handshake into the
``dir_clk`` domain. The registers hold the enable, the DRAM directory base, the
CHI node ID, the first-error log, corrected and uncorrectable ECC counters for
each bank, the broadcast status and an error injection control. Injection
inverts one or two chosen bits of the next SRAM write of a bank, which is how
the testbench reaches the ECC paths. During the walk all four ways of a bank
are written in one cycle, so an injection armed for that bank inverts the
chosen bits in all four words. A double injection that names the same bit
twice inverts it once.

Sizing
------

PFT_ENTRIES sets the number of pending lines and so the number of outstanding
directory misses. Any multiple of four from 24 to 48 is accepted, because each
bank takes a quarter of the entries. The 64 request slots do not change,
because the two slot macros are fixed. The AXI ID width of 6 bits covers every
accepted count.

The first synthesis, at PFT_ENTRIES 32, gives 80,460 cells against the 47,500
estimated and the 50,000 planned. The main causes are these:

* The netlist holds about 12,600 flip-flops against the 9,500 estimated.
* The PFT keeps its line, list pointers, wait index and fill result in flops
  for every entry, with a replay register, a slot write queue and link pointers
  for each bank. In the core mapping it takes 13,445 cells against the 6,500
  estimated.
* The ECC logic is wider than estimated. Each bank has four syndrome decoders
  on the read path, 16 in all, with a corrector and an encoder, and each is a
  tree of XOR gates over the word.

No accepted value brings the block down to the planned size, so PFT_ENTRIES
was set to 24, the lowest accepted value, before the outline is fixed at RTL
freeze. The cell count at 24 entries is recorded in the run records.

Floorplan
---------

Outline
~~~~~~~

The outline is set at RTL freeze from the standard-cell area S of the
scan-inserted netlist. Utilization is S over the core area less the macro area
and is 48% in A0. This is the project's own figure and not the sign-off
command's ``utilisation_pct``, which counts the macros.

The core area is M + S / 0.48, with M = 12,094.3 um2 of macros. The RTL is
frozen at the netlist of commit a2b4578 (PFT_ENTRIES 24), and from then on an
RTL change needs a reason from a report, a review or a failing test. Its
scan-inserted netlist has 67,121 cells and S = 9,971.6 um2, as measured by the
floorplan stage (run 6). The outlines follow from it.

=================================  ======================  ======================
Figure                             A0                      B0
=================================  ======================  ======================
Core area from M + S / 0.48        32,868 um2              30,857 um2
Core (um)                          214.326 x 153.360       201.207 x 153.360
Die (um)                           218.646 x 157.680       205.527 x 157.680
Aspect ratio of the die            1.387                   1.303
S over core less macros            48.0%                   53.1%
=================================  ======================  ======================

The core height is a whole number of 0.27 um rows and the width is set for
1.4:1, so the A0 core area is 32,869 um2. B0 keeps the height and removes
6% of the die width, 13.119 um, from the east side. Its utilization is
S / (0.94 A - M) with the same cells, within the 55% allowed for B0.

Macro placement
~~~~~~~~~~~~~~~

The 16 directory macros stand in two rows, flush with the north and south core
edges. Bank b takes the b-th slice from the west, with ways 0 and 1 in the
north row and ways 2 and 3 in the south row. In each row the two ways of a bank
are mirrored so that their pins face one channel of about 9 um, and
neighbouring banks stand back to back. A row is 8 x 16.72 + 4 x 9 = 170 um
long, inside the west 94% of the A0 core (178 um). No macro lies in the strip
that B0 gives away, so B0 keeps every macro in place.

The band between the rows is 135 - 2 x 42 = 51 um tall. Ingress is placed at
its west end, the arrival CAM and PFT east of it, each bank pipeline under its
slice, the tracker on the north side and the spill and fill engine on the
south-west side. The two spill macros and the two slot macros stand against
the macro rows at the band's edges, near their logic, with pins facing into
the band. The ring node is placed at the east end next to its pins and moves
west with the edge in B0.

Channel rows between facing macros get tap cells of their own.

Density budget
~~~~~~~~~~~~~~

The floorplan is budgeted on placeable area. The channels are placeable under
a partial placement blockage, with soft blockages over their mouths only, and
hold each way pair's SRAM-side logic (write data, address and enable drivers,
read data capture).

===============================================  =========  =========
Item                                             A0         B0
===============================================  =========  =========
Core (um2)                                       25,600     24,100
Macros (um2)                                     12,094     12,094
Channels, 8 x 9 x 42 (um2)                       3,024      3,024
Density of S over core less macros               48%        54%
Density of S without the channels                62%        72%
===============================================  =========  =========

Clock tree and repair add 8 to 24% to S, so without the channels the B0 band
would reach about 90%. The floorplan stage reports the density of the band and of each channel.
B0 is judged at global placement, before any routing.

Pins
~~~~

North and south pins stay within the west 84.6% of the A0 edges. That is 90% of
94%, so a pin that keeps its coordinates in B0 is also within the west 90% of
the B0 edge. Both limits fall at about 160 um.

=====================================  =====  =====  =============================================
Pins                                   Edge   Count  Placement
=====================================  =====  =====  =============================================
``host_*``                             west   118    on the band between the macro rows, port
                                                     flip-flops at the edge
``acc*``                               north  320    west 84.6% of the A0 edge, over the north
                                                     macro row on M5 and M7
``mem_*``, ``dir_clk``, ``dir_rst_n``  south  436    west 84.6% of the A0 edge, over the south
                                                     macro row
``ring_*``, scan, ``test_mode``        east   120    anywhere on the edge, same order in B0
=====================================  =====  =====  =============================================

On about 160 um of usable edge the north pins need one pin every 0.50 um and
the south pins one every 0.37 um, which is 0.73 um on each of two layers. The
west pins need one every 0.43 um on the 51 um band.

Port timing budgets
-------------------

Budgets are external delays, counted from the mean clock arrival at the port
registers, with a ``BUFx4_ASAP7_75t_L`` driver and 5 fF on every port. The
time left inside is the period less the budget and the setup uncertainty.

========  =====  ================  ==============  ============  ==============
Ports     Edge   Clock             Budget (ps)     Of period     Inside (ps)
========  =====  ================  ==============  ============  ==============
``host``  west   ``dir_clk``       722             65%           356
``acc``   north  ``dir_clk``       555             50%           523
``mem``   south  ``dir_clk``       444             40%           634
``ring``  east   ``ring_clk``      5,000           50%           4,967
========  =====  ================  ==============  ============  ==============

The host mesh stop sits past the accelerator cluster, and its wires cross the
top level unregistered to save a cycle. That leaves 356 ps inside the block,
so the host port flip-flops are placed at the west edge. The memory controller
is adjacent and shares ``dir_clk``, which gives the south port its short
budget. In ``shift`` every port has half the shift period, 5 ns.

Port paths are timed like every other path, with 5% OCV on cells and the 10%
derate on macros, for setup at SS and for hold at SS and FF.

Power grid
----------

Signals route on M1 to M7. The supply pins are M9 straps with M8 below them.
The grid has M1 and M2 rails, intermediate straps, and macro grids on M5 and M6
over each SRAM's M4 supply pins.

Static IR drop is limited to 2% on each rail, 12.6 mV at 0.63 V. The block is a
single level, so the whole limit belongs to its own grid, measured from its M9
pins. If the block is later placed under a parent level, the two drops add and
the limit must be divided between the levels.

The macros are counted at 4 mW for each 256x64, 3 mW for each 128x64 and
1.5 mW for each 32x46, 73 mW in all. The standard-cell power comes from the
workload run's activity and is not known before the first netlist.

The sign-off power run of run 11 gave each 32x46 PFT slot SRAM 4.05 mW, on
68 um2, six times the density of a directory way. The two slot SRAMs stand
back to back, and each macro grid keeps clear of the other macro's halo, so
they are fed from M7 at their outer edges only. Their own macro grid has M6
straps at 2.7 um, half the pitch of the other SRAM grids, and the core's M8
straps stand at 5.4 um, half the M9 pitch, so that every M6 to M7 tie is
within 2.7 um of M7 from an M8 strap.

Threshold voltage
-----------------

LVT is used for flip-flops, clock buffers and most logic. SLVT is allowed on
critical paths for at most 32% of the cells. RVT is used where timing allows.

Verification
------------

The specification and a reference model (``tb/sdir_ref_pkg.sv``) come before
the RTL. The self-checking testbench (``tb/sdir_tb.sv``) is written from the
interface specification, independently of the RTL.

Protocol models
~~~~~~~~~~~~~~~

The protocol and the bank pipeline are model-checked with Rumur before their
RTL is written, and ``make model`` runs both.

================================  ============================================================
Model                             Scope
================================  ============================================================
``model/sdir_messages.m``         two agents, one of them with a request pending while it is
                                  snooped, the host, one set of one way, two lines, directory,
                                  tracker and PFT with one or two entries
``model/sdir_pipeline.m``         one bank cycle by cycle: queue, write-back register, result
                                  queue, busy check, PFT with tags, appends, joins and frees,
                                  installs, spill fence, full PFT, set with every way pinned
================================  ============================================================

Both check ownership, sharer soundness, per-line order and freedom from
deadlock. Each counterexample becomes a testbench case. Where the RTL settles a
decision or a counterexample in another way than the model, this is given in
the protocol models document under Relation to the RTL. A model that runs
longer than five minutes is cut down, and what it leaves out is stated here.

Testbench runs
~~~~~~~~~~~~~~

Each run is selected with ``+test=NAME``.

=============  ==================================================================
Run            Content
=============  ==================================================================
workload       bank-spread traffic, prints ``FIGURE lookups_per_cycle``, reports
               random-bank and miss mixes beside it, gives activity for power
latency        isolated snoop hits, prints ``FIGURE snoop_hit_cycles``
races          same-line races across ports and against pending completions
pft_full       misses that fill every PFT line and slot, five lines in one set
spill_fill     spills and fills through the spill fence
ecc            single and double error injection
ring           register access across the crossing and during a directory reset
reset_dir      directory reset alone in mid-traffic, access in the first cycle
               after it
reset_ring     ring reset alone in mid-traffic, access in the first cycle
               after it
clock_stop     directory reset with dir_clk stopped, from power-up and in
               mid-traffic, reads answered not ready at once and access after
               the clock restarts. Ring reset with ring_clk stopped during a
               write. Run with reset_ring, every flip-flop powered up at 1
stalls         credit and ready stalls on every channel
link           CHI link activation and deactivation, credit return
random         constrained random traffic on all ports
issue          issue and replay rules of the banks: a miss looked up while held
               completions fill all but one result-queue place, an install into
               the one way of its set that no tracker entry names, a parked
               request's wait index, and a replay staged behind an install
fairness       every request and host snoop answered within a bound under
               contention: both request ports and the host on one bank, a
               ReadShared among host snoops of its line, requests and host
               snoops that load one set in broadcast, and a ReadUnique of a line
               whose host response waits 3,000 cycles for a credit
=============  ==================================================================

Sign-off
~~~~~~~~

A0 is signed off with ``signoff/sdir.toml``, which includes the specification's
limits from ``signoff/sdir.limits.toml``.
B0 has a configuration of its own with the same limits, a frozen table against
the A0 netlist and pin order, and its own outline. The project's own scripts
cover the scan shift simulation through every chain, the four-state reset
simulation, utilization, the threshold voltage mix, the outline and pin rules
(``scripts/check_floorplan.tcl``) and the B0 check of the west, north and south
pins against A0.

Both models report no error, and the RTL passes all twelve testbench runs.
Figures in this document that do not name the run that measured them are
estimates.

Agent-enable ECO of B0
----------------------

B0 gets ``AGENT_ENABLE`` (see the interface specification, Agent enable) as an
ECO of its signed-off database. A0 and B0 as released are rebuilt unchanged
from the frozen sources, and the ECO is a patch of the RTL and testbench
(``eco/*.patch``, applied by ``make eco-source`` to a copy under
``build/eco/src``) and a script on B0's routed database
(``eco/agent_enable_edit.tcl``), followed by the flow's ECO route and its
final stage. Its level is ``sdir_b0_eco`` (``signoff/sdir_b0_eco.toml``), with
the same limits as A0 and B0.

Insertion point
~~~~~~~~~~~~~~~

The enable is ANDed with each bank's ``r_targets`` register, which feeds both
the tracker's pending set and the test of whether a snoop is sent. The AND
costs one gate, about 20 ps at SS, and goes at the register's input or output,
whichever has at least 30 ps of setup slack at SS on B0's extracted database
of release 1.1. It never goes into the bank loop. ``make eco-slack`` reports
the slack at both points for each bank and each group of four agents
(``eco/agent_enable_slack.tcl``).

The input of ``r_targets`` ends the lookup's way select and sharer merge, so
it shares the bank loop's start at the SRAM read and has little slack. Its
output feeds the tracker and the snooped test through a few gates and has
hundreds of picoseconds, so the AND goes at the output. The RTL patch puts it
at the same point, so that equivalence pairs every register with the edited
netlist.

The register has a copy in each bank, placed beside that bank's
``r_targets``, because the four banks stand across the width of the die.
Synthesis of the patched RTL merges the four equal copies into one, and the
edit clones it under each bank's name. The copies are written from the ring
node's data register through a shared write strobe, and bank 3's copy, the
nearest to the register block, gives the read term.

The edit
~~~~~~~~

The netlist is edited with the new logic only, built from the nets that the
released netlist already has (the ring node's address, data and write
registers, ``regs.access_now``, ``regs.access_refused``, the request
synchronizer, the tracker's valid registers, the reset synchronizer and the
pins), and the changed registers get their new next state from their old one.
No fan-in cone is copied.

======================================  =====================================
Part                                    Cells
======================================  =====================================
Enable copies, 4 banks of 16 bits       64 flops, 64 hold gates, 64 ORs that
                                        mask ``r_targets``
Write strobe, decode and shared terms   23
Write-response wait                     19 flops, 16 wait gates, 11 for the
                                        end of the wait, hold and samples
Acknowledge, directory ready            7
Read term                               34
Reset, rebuilt from the synchronizer    3
Scan run buffers                        16
======================================  =====================================

SDFH has only QN, so each AND is an OR of two inverted outputs. Fillers are
removed, and the new cells are legalized into free sites with every cell of
the signed-off database locked. New flops are scan flops on the directory
clock. Each takes its clock from the nearest leaf of the ungated tree that
holds fewer than 15 registers within 26 um (half-perimeter), and is placed
inside that leaf's register box, which keeps the leaf within the tree's
bounds of 15 registers and 30 um after legalization. The new flops are cut
in order of x into one run for each directory chain, so that the eight
chains end with lengths that differ by at most one, and each run enters its
chain beside the chain flop nearest to it, through a buffer at each end.

Each entry's wait flop and gate stand at the tracker's valid register of that
entry, and the AND gates that gather the wait flops stand at their centroid,
so that four new nets, not sixteen, reach the register block. The new term
that reads ``init_busy`` takes it through a buffer beside its flip-flop, since
that flip-flop's net also reaches SRAM inputs and may not be repaired.

Repair is by sizing first and then by buffering, on the new nets only: every
net of the signed-off database is dont_touch, and so is every cell but the
loads of new nets, which may be sized up only. Only the nets whose pins were
added, removed or moved lose their wires and are routed again.

Checks of the edit
~~~~~~~~~~~~~~~~~~

Sign-off's ``sdir_b0_eco`` level compares the edited netlist with a synthesis
of the patched RTL (``equiv``) and with the patched RTL itself (``rtl``). It
also compares the database with B0's routed one (``frozen``), and the goals
count the cells added, removed and moved and the nets rerouted.

Equivalence's reference is an incremental synthesis of the patched copy
(``make eco-synth-reuse``), as an ECO flow keeps the released gates where the
logic has not changed:

1. The released RTL and the patched RTL go through the frozen synthesis
   script up to the point where it hands the logic to ABC
   (``eco/synth_premap.tcl``). There the flip-flops are mapped and named after
   their RTL registers, and the rest is Yosys's own gates.
2. ``scripts/eco_premap_compare.py`` compares the two designs there. Each
   compare point (a flip-flop, clock gate or macro input, or an output port)
   and each named net gets its fan-in cone hashed as an and-inverter graph with
   XOR and multiplexer nodes, back to flip-flops, macros and ports. Registers
   and clock gates that only one design has under their name are paired when
   their input cones are equal (the 64 ``r_targets`` registers, which the
   released synthesis named after the bank's ``tracker_alloc_targets`` port,
   and 26 clock gates). A point or net whose cone differs in structure goes
   into one miter. Its pairs that agree on 256 random patterns are proved
   equal or not by ABC's SAT sweep (``&fraig -x``). Up to eight pairs that
   differ in simulation go in as guards, and the script fails if ABC proves
   one of them equal.
3. ``scripts/eco_reuse_netlist.py`` starts from the patched synthesis. Each
   compare point and named net with equal logic is driven by a copy of the
   released synthesis's gates for it, back to the patched netlist's own
   flip-flops, macros and ports. Gates that then drive nothing are removed.
   Output ports keep the patched gates. So do points whose released cone ends
   at a clock gate that synthesis named anew.

Every point that the patch changes is compared with the patched synthesis's
own gates. For example, each bank's result item, the tracker's pending
targets and the register block's decode, read data and write path are
compared this way. The ECC syndrome, correction and check-bit logic is
compared with the released gates, which the edited netlist keeps. The
released synthesis is the netlist that B0's sign-off proved equal to B0's
routed database.

Equivalence against the full synthesis of the patched copy left 96 ECC points
undecided at patience 10 (run 34). Its ECC parity trees differ in shape from
the released ones, and the SAT sweep cannot prove two XOR trees of different
shape equal. Against the incremental synthesis it decides every point (run
35). ``make eco-premap-bad`` gives the comparison a patched design in which
the XOR gate that drives bank 0's check bit 57 is an XNOR. That macro input
and its named net must then take the patched synthesis's gates.

``make eco-cones`` also compares the edited netlist with B0's routed one. For
every compare point, it follows the fan-in cone to flip-flops, macros and
ports and checks that each cell is B0's, with the same master and nets. The
ECC registers and the SRAM check-bit inputs must all keep their cones.
