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
registers and the ring registers.

Clock tree
~~~~~~~~~~

``dir_clk`` enters at the south edge. One tree is balanced over all
flip-flops and the clock pins of the 20 SRAM macros.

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
the ASAP7 scan flip-flops have no asynchronous reset. Every ready, credit,
valid and link output of a port is gated by its domain's reset pin directly,
so nothing is offered or accepted from the moment a reset is asserted.

The configuration and status registers are in the ``dir_clk`` domain. A ring
reset alone therefore never disturbs lookups. The ring node reaches the
registers through a four-phase request and acknowledge handshake with two-flop
synchronizers, which returns to idle whichever side is reset. While the
directory domain is in reset or running its initialization walk, a
synchronized flag makes the ring node answer accesses with an error.

A directory reset loses every transaction in flight. The host link layer, the
cluster's port logic and the memory controller's AXI port are reset with it,
which is an integration rule. The directory then serves requests at once in
broadcast mode. The agents keep their lines across a directory reset, so
filtering is enabled again only after software has run the initialization walk
with the cluster's caches empty. What each reset does at the pins is given in
the interface specification.

Units
-----

Cell counts are estimates for the scan-inserted netlist with PFT_ENTRIES at 32.

======================  ==============================  =================================================  ==========
Unit                    Modules                         Contents                                           Cells
======================  ==============================  =================================================  ==========
Host link               ``sdir_host_link``              CHI link activation, 8-flit snoop queue,                2,500
                                                        credits, response flits
Accelerator ingress     ``sdir_skid``, ``sdir_core``    skid buffers, request decode and checks                 1,500
Arrival CAM             ``sdir_arrival``                40-bit compare of each of the three port heads          7,000
                                                        against every PFT line, lines allocated since
                                                        arrival for each bank
Pending-fill table      ``sdir_pft``                    PFT_ENTRIES line entries in flops, 64 request           6,500
                                                        slots in two SRAMs, slot write queues, replay
Crossbar, bank queues   ``sdir_core``                   routing of up to three requests a cycle into            4,500
                                                        four in-order queues of 4 entries
Bank pipelines (4)      ``sdir_bank``, ``sdir_ecc_*``,  arbiter, SRAM interface, write-back register,          13,000
                        ``sdir_output``                 ECC, compare, way select, busy check, merge,
                                                        victim choice, result queues
Response tracker        ``sdir_tracker``                16 entries, busy lines, snoop multicast,                5,000
                                                        response merge
Spill and fill          ``sdir_spill_fill``             256-victim spill queue, spill fence, AXI4               4,500
                                                        master, DRAM byte packing
Ring node, registers    ``sdir_ring_node``,             ring transport, handshake, registers, error             2,500
                        ``sdir_regs``                   log, ECC counters, injection
Infrastructure          ``sdir_clock_gate``,            clock gates, synchronizers, reset                         500
                        ``sdir_sync``,
                        ``sdir_reset_sync``
Total                                                   about 9,500 flip-flops                                 47,500
======================  ==============================  =================================================  ==========

Memories
--------

==================  ===================  =====  ============  ===============================================
Use                 Macro                Count  Size (um)     Organization
==================  ===================  =====  ============  ===============================================
Directory ways      ``fakeram_256x64``   16     16.72 x 42.0  bank b, way w, one entry for each set
Spill queue         ``fakeram7_128x64``  2      16.72 x 21.6  256 victims, even and odd queue positions
PFT request slots   ``fakeram_32x46``    2      6.08 x 11.2   64 slots, slot bit 5 selects the macro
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
tag       30     ``line[39:10]``
state     2      I, S or U
sharers   16     one bit for each agent
coarse    1      the set came from a group entry in DRAM and may be a superset
dirty     1      the entry differs from its DRAM copy
spare     7      written as 0
check     7      SEC-DED over the 57 bits above
========  =====  ============================================================

A DRAM entry is one byte for each line, in the format of the interface
specification. A spill is one 16-byte write with a single strobe bit, and a
fill is one 64-byte read from which one byte is taken.

Pipeline
--------

A request from any port is registered at its pin and compared in the arrival
stage against every PFT line. The compare tags the request with the matching
PFT entry, or with none, and the request is written into its bank's in-order
queue. A port accepts a request only while its bank queue has room, so
requests to one bank are queued in acceptance order. Requests accepted in one
cycle are ordered host snoop, ``acc0``, ``acc1``.

=====  ==========  ==========================================================
Cycle  Stage       Work
=====  ==========  ==========================================================
1      input       flit or request registered at the pin
2      arrival     CAM compare against all PFT lines, bank decode
3      bank queue  head registered, arbiter drives SRAM address and enables
4      lookup      SRAM data, write-back bypass, tag compare, way select,
                   busy check, sharer merge, ECC syndrome in parallel
5      result      tracker allocation, snoop built, into the result queue
6      output      ``acc_snp_valid`` at the pin
=====  ==========  ==========================================================

A snoop hit on an idle bank takes 6 cycles of the 7 allowed, which leaves one
stage for wire delay across the block if it is needed. Each bank has a result
queue of 4 entries in front of the common output ports (filtered snoop, the two
completion ports and the host response), which are served round-robin.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank makes one SRAM access a cycle, either a lookup (all four ways read)
or a write (one way written). The arbiter takes, in order:

#. a pending write-back,
#. a fill install whose set has an eligible victim,
#. a PFT replay,
#. the head of the bank queue.

A head that is tagged with a live PFT entry is appended to that entry's slot
list without an SRAM access. An append is allowed only while no lookup of the
bank is in the lookup or result stage, and never between an install's read and
its first replay. A miss found in the lookup stage joins or allocates before
any append of the same cycle. When a PFT entry is freed, its tag is cleared in
the arrival stage and in every queued request in the same cycle, and an append
also checks that the entry's line equals the request's own.

A head is issued only while the PFT can take one more line and one more slot
for every lookup in flight, and while the bank's result queue has room. A miss
or a result therefore never waits inside the bank pipeline. Installs and
replays are exempt from the PFT condition, because they never allocate.

Write-back register and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back register holds the merged entry of the last lookup that changed
its set. It drives the SRAM write data and replaces the SRAM data of the same
set and way in the next lookup, which keeps read, compare, select and merge
within one cycle. A pending write-back takes the next SRAM slot. With every
lookup updating, a bank therefore runs lookup, lookup, write, write, or with
requests every second cycle lookup, write. Either way it sustains half a
lookup a cycle. Lookups that change nothing run one a cycle.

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

A line is busy from the lookup of a request to it until that request is
finished, which is when its completion or host response has been accepted at
the pin and every agent that it snooped has answered. The tracker holds every
busy line with its bank, set and way. A lookup that hits a busy line, or the
line in the result stage ahead of it, parks in the PFT on the line's slot list,
and the list is replayed in order when the tracker entry frees.

This serializes transactions on a line. An agent is never snooped for a line
whose completion it has not yet received, and a later requester never takes
ownership while an earlier one is still invalidating.

Misses, fills and replays
-------------------------

A lookup that misses allocates a PFT line. If an entry for the line was
allocated after the request's arrival compare, the miss joins that entry
instead. A line lives in one bank, so each bank checks a miss only against its
own short list of lines allocated since the request's arrival compare. The miss
and every later request to the line wait on the line's slot list in bank order.

The two slot macros each have a write queue in flops and a port arbiter.
Writes go to the macro that is not being read, and a replay never reads a slot
that is still in a write queue. The PFT takes one missed request a cycle.

A fill is issued only when every spill queued before the miss has its write
response. This spill fence keeps DRAM reads behind older updates of the same
byte. A victim enters the spill queue in the cycle its install writes, before
any later lookup of that line can record a miss. The AXI read ID is the PFT
entry number.

When the fill returns, the bank installs the entry. It reads the set, chooses a
victim, writes the new entry with the first waiting request applied, and queues
the victim for spill if it differs from DRAM. The victim is an invalid way if
there is one, and otherwise the next way in round-robin order. A way is never
chosen while a tracker entry or a replaying PFT entry names it, or while it is
poisoned. An install whose set has no eligible way yields to replays, which
free ways. The rest of the slot list is then replayed in order, each as an
ordinary lookup that hits on its tag whatever the entry's state. A PFT entry is
freed after its last replay is issued.

Snoops, completions and errors
------------------------------

A host snoop that hits a line with sharers sends one filtered snoop, with a
16-bit target vector, and allocates a tracker entry. The tracker merges the
agents' responses into one CHI response to the host. ReadUnique and
CleanUnique invalidate the other sharers through the same tracker before their
completion is sent. A snoop whose entry shows no sharer is answered without a
filtered snoop.

The ECC syndrome is computed beside the compare. A correctable error cancels
the lookup's result, the corrected word is written back, and the lookup is
issued again. An uncorrectable error is logged, poisons its way so that it is
never a victim and never spilled, and switches the directory to broadcast until
software flushes the cluster and runs a new initialization walk. In broadcast,
host snoops go to all 16 agents and unique requests invalidate all 15 others.
A DRAM byte with bad parity, or a fill with an AXI error response, is taken as
all 16 agents and logged.

Ring node
---------

The ring node forwards every packet that is not for it, one ring cycle a node,
and performs one register access at a time through the handshake into the
``dir_clk`` domain. The registers hold the enable, the DRAM directory base, the
CHI node ID, the first-error log, corrected and uncorrectable ECC counters for
each bank, the broadcast status and an error injection control. Injection
inverts one or two chosen bits of the next SRAM write of a bank, which is how
the testbench reaches the ECC paths.

Sizing
------

PFT_ENTRIES sets the number of pending lines and so the number of outstanding
directory misses. It is 32 by default, and any value from 24 to 48 is accepted.
The arrival CAM and the PFT control grow by about 340 cells for each entry, which
gives about 44,800 cells at 24 entries and 52,900 at 48. The 64 request slots
do not change, because the two slot macros are fixed. The AXI ID width of 6
bits covers every accepted count.

The value is set once, from the first synthesis, before the outline is fixed at
RTL freeze. The chosen value and the measured cell count are recorded in the
run records.

Floorplan
---------

Outline
~~~~~~~

The outline is set at RTL freeze from the standard-cell area S of the
scan-inserted netlist. Utilization is S over the core area less the macro area
and is 48% in A0. This is the project's own figure and not the sign-off
command's ``utilisation_pct``, which counts the macros.

The core area is M + S / 0.48, with M = 12,094 um2 of macros. The estimate of
S is about 6,500 um2, which gives about 25,600 um2, or 189 x 135 um at 1.4:1.
This outline is an estimate until S is measured.

B0 removes 6% of the width, about 11.4 um, and is 178 x 135 um. With the same
cells its utilization is S / (0.94 A - M), where A is the A0 core area, about
54%. It stays within the 55%
allowed for B0 whenever S is above about 5,180 um2.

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
deadlock. Each counterexample becomes a testbench case. A model that runs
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
reset_ring     ring reset alone in mid-traffic, access in the first cycle after
stalls         credit and ready stalls on every channel
link           CHI link activation and deactivation, credit return
random         constrained random traffic on all ports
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

No model, testbench run or sign-off check has been run yet, so every figure in
this document is an estimate derived from the numbers above.
