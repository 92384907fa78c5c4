Run 6: first clock tree and the SRAM clock pins
===============================================

The placed database of run 5 was taken through ``flow/cts.tcl`` in four
attempts (8 threads each, about 8 minutes), with the slow and fast corners
loaded and the clock wires estimated on M5. Each attempt builds one tree with
the SRAM clock pins taken off, and then hangs the 20 SRAMs back on it. Only the
way the SRAMs are hung differs. Slack is read on the built tree before repair.

Attempts 1 to 3
---------------

The first attempt put each SRAM on the input net of the nearest leaf buffer.
The SRAM arrivals spread from 287 to 533 ps against a register mean of 454 ps,
and the north-row SRAMs of banks 0 and 3 came 75 ps late. Their nearest leaf
was 32 to 41 um away and fed from a high tree level. The worst setup path then
entered bank 3 way 3 at ``addr_in``, whose SRAM was clocked 167 ps early.

The second attempt chose, for each SRAM, the nearest tree net whose driver
switches 35 to 65 ps before the mean. Those nets were 50 to 83 um away, and
three SRAMs shared one of them. The SRAMs came at 417 to 539 ps, later than the
registers, and the registers on the loaded nets were slowed as well (a hold
path captured at 550 ps):

.. code-block:: text

   sram clock core.bank\[0\].pipeline.way\[0\].macro.macro on clknet_3_2_0_dir_clk_regs, driver at 388.6 ps, 71.1 um away
   sram clock arrival core.bank\[0\].pipeline.way\[0\].macro.macro dir_clk slow 538.8 ps

The kit's SRAM clock pin takes 25 fF, so a far tap pays for the wire and for
the slope that the pin gives the whole net. The third attempt gave each SRAM a
buffer of its own and modelled the wire at 1 ps an um. The model chose taps up
to 197 um away and missed by up to 70 ps (330 to 476 ps).

Fix
---

The fourth attempt, now in ``flow/cts.tcl``, gives each SRAM a BUFx12 beside
its clock pin and picks the tap twice. The first pick allows 25 ps for the
buffer and its wires, from taps within 40 um (80 um where none is nearer).
After legalization the delay from tap to buffer output is measured, and the
tap is picked again with that delay. The SRAMs then arrive 20 to 84 ps before
the registers' mean, most of them 30 to 55 ps early:

.. code-block:: text

   mean register clock arrival dir_clk slow 442.2 ps
   sram clock arrival core.bank\[1\].pipeline.way\[3\].macro.macro dir_clk slow 358.4 ps   (earliest)
   sram clock arrival core.bank\[2\].pipeline.way\[3\].macro.macro dir_clk slow 422.5 ps   (latest)

Timing on the tree
------------------

With the SRAMs hung this way, 1,391 endpoints missed setup before repair and
3,343 missed hold. The setup misses were 42 clock-gate enables, 1,219
flip-flop inputs and about 120 SRAM address and data pins. The hold misses
were mostly scan shift inputs (2,367) between registers of different clock
gates. The clock gates' own clock pins arrive 26 to 195 ps before the
registers' mean (median 85 ps), since each feeds a subtree of its own, and
every enable path loses that much.

.. code-block:: text

   viol   -166.1 core.results.result_queue[1].entry[0].gate.gate/ENA  <- acc_snp_ready
   viol   -157.8 core.results.result_queue[2].entry[2].gate.gate/ENA  <- acc0_cmp_ready
   viol   -126.9 core.tracker.entry[15].status_gate.gate/ENA  <- acc1_cmp_ready
   viol    -81.5 core.results.output_stage[0].out_held[21]$_DFF_P_/D  <- acc_snp_ready

The worst 18 paths ran from the output pins' ready, through the output
arbiter and the pop of a bank's result queue, into the clock gate of every
entry of that queue, because a shifting queue loads every entry on a pop. The
result queues were made rings with read and write pointers in commit a2b4578,
so an entry's gate now follows the push alone. The testbench passes 16 of 16
items on that RTL with unchanged figures.

=====================================  ============  ============
Figure                                 Attempt 1     Attempt 4
=====================================  ============  ============
SRAM clock, earliest and latest (ps)   287, 533      358, 423
register mean arrival, slow (ps)       454           442
worst setup slack before repair (ps)   -205.5        -162.6
worst hold slack before repair (ps)    -143.5        -82.4
=====================================  ============  ============

Not done in this run: setup and hold repair, which ``flow/cts_repair.tcl``
does next. The tracker's status gates (enables from the completion ports'
ready, -127 ps) and the output holding registers (-81 ps) are left to repair
and are judged again on the frozen RTL.
