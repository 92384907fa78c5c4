Integration notes
=================

Each accelerator cluster gets one ``sdir`` block between the host snoop link
and the cluster's coherence ports, with an AXI4 master to the adjacent memory
controller and a node on the register ring. The SoC places four copies. This
document lists what a copy needs from its surroundings. The pin-level
behaviour is given in the interface specification and is not repeated here.

Clocks
------

``dir_clk`` is a quarter of the DDR5-7200 memory clock, 900 MHz, and also
clocks the memory controller. The memory port is synchronous and has no clock
crossing, so the controller's AXI registers must be clocked by the same
divided clock and in phase with the block at the boundary. Skew between the
two clock arrivals counts against the top level's share of the memory port
budget.

``ring_clk`` runs at 100 MHz and is asynchronous to ``dir_clk``. The crossing
is inside the block.

In scan shift both clock pins run at 100 MHz, with ``scan_en`` and
``test_mode`` at 1. Both must be 0 in functional operation.

Resets
------

``dir_rst_n`` must also reset the host link layer of this port, the cluster's
port logic and the memory controller's AXI port, and be released for all of
them together. A directory reset drops every credit, transaction and queued
flit inside the block. A partner that kept its state would hold credits that
the block no longer counts, or would return AXI responses for transactions
that the block has forgotten. The agents' caches are not reset and keep their
lines.

``ring_rst_n`` resets the ring node only. It can be asserted alone without
disturbing the directory or its registers.

Both resets may be asserted asynchronously. Each is released inside the block
through a synchronizer in its own domain.

Memory
------

DRAM directory region
~~~~~~~~~~~~~~~~~~~~~

The block keeps one byte for each 64-byte line at byte address
``DIR_BASE + line``, where ``line`` is physical address bits 45 to 6. The
region is therefore 1/64 of the physical range that the cluster can cache
(16 GiB for a 1 TiB range). ``DIR_BASE`` is 64-byte aligned. The part of the
region that covers lines the cluster can request must hold zeros before
filtering is enabled for the first time. The region is used by this block
only, so it must not be cached by any agent and must not be written by another
master while filtering is enabled.

AXI signals not driven
~~~~~~~~~~~~~~~~~~~~~~

The block drives only the AXI4 signals listed in the interface specification.
The others must be tied at the top level.

============================  ===============================================
Signal                        Tie
============================  ===============================================
``AxCACHE``                   a normal non-cacheable type, such as 0b0011
                              (bufferable)
``AxPROT``                    as the system's security rules give for the
                              directory region
``AxLOCK``                    0, because the block makes no exclusive access
``AxQOS``                     as the system's QoS plan gives. Fills lie on the
                              directory miss path
``AxREGION``, ``AxUSER``      0, where the controller has them
============================  ===============================================

A fill is issued only after the write responses of older spills, and relies on
a later read returning the written byte. A bufferable, non-cacheable write
meets that rule, because a read of that type returns data from the final
destination or from a write still on its way there. A cacheable type is
allowed only where every read of the region from this port sees the same
cache.

Software bring-up
-----------------

The directory comes out of reset in broadcast mode. It is correct from the
first cycle, but every host snoop goes to all 16 agents. Filtering is turned on
over the register ring in this order:

#. Zero the DRAM directory region.
#. Write ``DIR_BASE_LO``, ``DIR_BASE_HI`` and ``NODE_ID``.
#. Write ``CTRL`` with ``init`` set and ``enable`` clear.
#. Read ``STATUS`` until ``init_done`` is 1. The walk takes 256 ``dir_clk``
   cycles, about 0.28 us. During the walk every access to the node is
   answered with ``error`` set and ``data`` 2, and must be repeated.
#. Make sure the cluster's caches are empty. After a cold reset of the whole
   cluster they are.
#. Write ``CTRL`` with ``enable`` set, and read ``STATUS`` to see
   ``broadcast`` at 0.

Host responses carry ``NODE_ID`` as their source ID, and ``NODE_ID`` resets to
0. The host side should not activate the snoop channel until ``NODE_ID`` has
been written, or must accept responses with source ID 0 until then.

After a directory reset
~~~~~~~~~~~~~~~~~~~~~~~

A directory reset clears every register, including ``DIR_BASE`` and
``NODE_ID``, and the agents keep their lines. Software flushes the cluster's
caches and then repeats the bring-up from step 2. The DRAM region does not
need to be zeroed again, because every byte in it still describes a superset
of the agents that can hold its line.

Absent agents (ECO revision of B0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the ECO revision of B0, a cluster built with fewer than 16 agents, or one
with an agent powered down, clears that agent's bit of ``AGENT_ENABLE``. After
every directory reset the register is back at 0xFFFF, so it is written after
the walk and before the host activates the snoop channel and before the
cluster presents a request, as ``NODE_ID`` is. An agent is powered down only
after the ring response to the write that cleared its bit, once it has
written back and evicted its lines, and powered up before the write that sets
it. A0 and B0 as released have no such register.

After an uncorrectable error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An uncorrectable ECC error, an AXI write error on a spill, an AXI read error
on a fill or a DRAM byte with bad parity sets ``STATUS.poisoned`` and puts the
directory in broadcast mode, where it stays correct. Software recovers as
follows:

#. Read ``ERR_LOG``, ``ERR_LINE_LO``, ``ERR_LINE_HI`` and ``ECC_UE`` for the
   record, then write 1 to ``ERR_LOG[0]`` to clear the log.
#. Flush the cluster's caches.
#. Write ``CTRL.init``, read ``STATUS`` until ``init_done`` is 1, and write
   ``CTRL.enable``. The walk clears ``poisoned``.

Correctable errors need no action. They are counted in ``ECC_CE``.

Dirty data on host snoops
~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's port logic must return dirty data found by a host snoop to the
host in its own SnpRespData, with the ``txn_id`` and ``src_id`` that the
filtered snoop carries, and must report the agent's answer with ``pass_dirty``
set. The block then sends no SnpResp for that snoop.

Pins and outline
----------------

============================================  =====  =======================================
Pins                                          Edge   Rule
============================================  =====  =======================================
``host_*``                                    west   on the band between the macro rows
``acc*``                                      north  within the west 84.6% of the A0 edge
``mem_*``, ``dir_clk``, ``dir_rst_n``         south  within the west 84.6% of the A0 edge
``ring_*``, ``scan_*``, ``test_mode``         east   any position
============================================  =====  =======================================

The accelerator and memory pins stand on M5, spread evenly over the two SRAM
pairs of banks 1 and 2 (x 70.32 to 103.76 um and 112.76 to 146.20 um in the
routed A0 of run 11), so that their wires cross those SRAMs straight to the
logic between the macro rows. The west and east pins stand on M4.

The A0 die is 218.646 x 157.680 um (core 214.326 x 153.360 um), fixed at RTL
freeze from the measured cell area.

For B0 the neighbouring L2 slice takes a full-height strip of 6% of the width
from the east side, so the B0 die is 205.527 x 157.680 um. West, north and south pins keep
their A0 coordinates and layers, and B0 is checked against A0 for them. East
pins move with the new edge and keep their order along it. No macro lies in the
strip, so the macro positions are the same in both revisions. The 84.6% rule
(90% of 94%) keeps every north and south pin within the west 90% of the B0 edges
as well as the A0 edges. In the routed B0 of runs 29 and 31, ``make check-b0-pins``
found all 898 west, north and south pins on A0's coordinates and layers and the
120 east pins in A0's order on the new edge, 13.119 um west of A0's.

The two revisions differ only in the outline, the east pins' x coordinate and
their own placement, clock tree, repair buffers and sizes, and routing. Both
come from one synthesized netlist (67,196 cells after scan insertion), and B0
takes A0's scan chains register by register, so that each register keeps its
scan input and the chains' order in test patterns is the same for both.

Clock insertion
---------------

The port budgets count from the mean clock arrival of the block's registers,
so the top level sees the block's insertion delay at that mean. On the
extracted parasitics at SS it is 477.3 ps for A0 and 462.3 ps for B0 (runs 29 and 31),
from the ``dir_clk`` pin, with the registers between 457.3 and 515.3 ps in A0
and between 442.7 and 529.1 ps in B0. The SRAMs are clocked about 40 ps
before the mean (431.9 and 422.7 ps). The routed ECO delays a few registers
that capture the worst paths by one buffer each (3 on A0, 10 on B0 in runs 29 and 31),
so those registers stand up to 36.8 ps after the mean.

Port timing budgets
-------------------

The budget is the external input and output delay, counted from the mean
clock arrival at the block's port registers. It is the time that the top level
may use between the partner's register and the block's pin.

========  =====  ==========  ============  ===========
Ports     Edge   Clock       Budget (ps)   Of period
========  =====  ==========  ============  ===========
``host``  west   dir_clk     722           65%
``acc``   north  dir_clk     555           50%
``mem``   south  dir_clk     444           40%
``ring``  east   ring_clk    5,000         50%
========  =====  ==========  ============  ===========

The host mesh stop sits beyond the accelerator cluster, and its wires cross
the top level without a register to save a cycle. The host port therefore
takes 65% of the cycle outside the block, and the block keeps its host port
flip-flops at the west edge. The memory controller is adjacent, so the memory
port has the shortest budget. In scan shift every port has 5 ns.

The budgets assume that each input is driven by a ``BUFx4_ASAP7_75t_L`` and
that each output sees 5 fF. A heavier load must be buffered outside the block.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9 at a 10.8 um pitch,
with M8 straps at 5.4 um below them, and signals use M1 to M7. In runs 29 and 31 the
worst static drop was 1.12% on VDD and 1.41% on VSS in A0 (1.20% and 1.41% in
B0), on VSS at a PFT slot SRAM, with 138.9 mW of estimated power (B0
138.8 mW). Static IR drop inside the block is held to 2% of the supply on each rail,
measured from the block's pins. The drop of the SoC grid adds to it, so the
SoC budget must allow for the block's 2% or the two levels must agree a new
share.

Hand-off views
--------------

``make handoff`` writes the views of both revisions under ``build/handoff/A0``
and ``build/handoff/B0``, and of the ECO revision of B0 under
``build/handoff/B0_ECO``, from the routed databases, which ``make signoff``
builds. None of them is committed. All twelve views of each revision were
built from the routed databases of run 31, release 1.1, by ``make handoff``
(about 10 minutes for both).

========================  ==================================================================
File                      Content and how it is made
========================  ==================================================================
``sdir.odb``              the routed and filled OpenROAD database
``sdir.gds``              the layout, streamed by the platform's KLayout script with the
                          cells' layouts merged; the SRAMs stay empty cells, since the kit
                          gives them no layout
``sdir.lef``              abstract by ``write_abstract_lef``: pins, supply pins on M9 and
                          obstructions of the occupied layers
``sdir_slow.lib``,        timing models by ``write_timing_model``, one corner a session
``sdir_fast.lib``         (SS 0.63 V 100 C, and FF 0.77 V 0 C), with the inputs driven
                          ideally so that no driving cell counts into an arc; the
                          integrator applies the real drive
``sdir.v``                gate-level netlist after scan insertion, as placed and routed
``sdir_logical.v``        the same without fillers, taps and end caps
``sdir_physical.v``       every cell with its supply connections, for LVS
``sdir_slow.spef``,       parasitics extracted by OpenRCX from the routed wires; the kit
``sdir_fast.spef``        has one set of extraction rules, so both files hold the same
                          extraction
``sdir_func.sdc``,        the constraints of each mode as the tools read them against the
``sdir_shift.sdc``        built tree: port delays refer to a register clock pin at the mean
                          arrival (``-reference_pin``), so they suit the block alone and
                          not a top level, which takes the Liberty models
========================  ==================================================================

The models and the SPEF treat the SRAMs by the kit's typical view with the
project's derates, so every timing figure through them is an estimate.
