Run 3: placement meets timing
=============================

With PFT_ENTRIES 24 and the scan fixes of run 2, the flow ran from synthesis
to detailed placement (``make place``, 8 threads).

=================  ==========
Stage              Time (s)
=================  ==========
synthesis          404
floorplan          30
taps               15
power grid         101
scan swap          17
global placement   1,069
scan stitch        19
placement          152
=================  ==========

Global placement ended at -187 ps and -62.6 ns of TNS before repair. The
placement stage buffered the ports, repaired slew and setup, and closed every
endpoint:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area | WNS | ...
      0*|       0 |       0 |        0 |      0 |   0 | +0.0% | -251.256
   final|       2 |     677 |       37 |     14 |  28 | +0.1% |    0.050
   worst slack max 2.1
   tns max 0.0

The worst path is an accelerator ready pin into the result queues, 16 levels
after its 555 ps input budget:

.. code-block:: text

   555.0  555.0 ^ input external delay
    16.3  571.3 ^ acc_snp_ready (in)
    ...
    29.2 1052.8 v core.results.result_queue[2].entry[2].item[6]$_DFF_P_/D
                 2.1   slack (MET)

The next ones are the bank 3 write-back loop (22 levels, +3.3 ps), the tree
from the directory reset synchronizer to the gated outputs (+3.4 ps), and a
path from a bank 0 cancel to bank 1's SRAM address (+3.6 ps). Each is within
4 ps of zero, so the clock tree and routing will land on them first.

===================================  ========================
Figure                               Value
===================================  ========================
die                                  218.970 x 157.680 um
core                                 214.650 x 153.360 um
S, scan-inserted cell area           9,996.2 um2
macro area                           12,094.3 um2
utilization (S over core less        48.0%
macros)
band density after placement         59.3%
channel density after placement      8.3 to 33.3%
chains                               8 of 1,445 or 1,446, 1 of 132
SLVT share of cells                  14.1%
===================================  ========================

The layout picture in the records is that of run 5, whose placement differs
from this one only by the snoop response change.

Open after this run: two slew misses of 336 and 330 ps against 320 ps on
buffers of the reset tree, and the early sign-off run, which found the scan
inputs behind the snoop response skid buffer unconstrained (fixed in the RTL
after this run). Hold, the fast corner and the shift mode were not timed.
