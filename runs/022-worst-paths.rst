Run 22: the worst paths
=======================

``scripts/path_anatomy.tcl`` reads the 20 worst setup endpoints of a routed
database at the slow corner on its SPEF and gives for each path its logic
levels (buffers and inverters counted apart), cell and wire delay, clock
latencies, the distance from launch to capture and the distance walked
through the path's cells, and its largest net. It was run on run 18's routed
A0 and B0 and on A0's database before the ECO.

==================================================  =====  ======  ======  =====  =====  ==========  =====  =====
Class (run 18)                                      Paths  Worst   Levels  Cell   Wire   Launch/cap  Dist   Walk
==================================================  =====  ======  ======  =====  =====  ==========  =====  =====
A0 bank 1 queue_valid, r_kind to bank 0 queue tags  12     -73.2   18      830    201    534/449     31     424
A0 results read_pointer to out_held                 2      -27.8   13      848    195    509/465     12     354
A0 spill pick_byte to mem_araddr                    4      -15.7   20      948    51     525/450     91     210
B0 bank 0 r_flushed to way 2 and 3 addr_in          14     -46.4   12      777    138    548/378     88     518
B0 spill pick_byte to mem_araddr                    3      -41.9   23      968    48     522/435     93     247
B0 pft section 3 state to section 0 state           1      -36.8   14      995    66     527/461     168    226
==================================================  =====  ======  ======  =====  =====  ==========  =====  =====

Times in ps, distances in um, medians over each class. Launch and capture are
the clock arrivals as timed (late and early).

Bank 1 into bank 0's queue tags
-------------------------------

.. code-block:: text

     533.6  clock network delay (propagated)
      44.8  core.bank[1].pipeline.queue_valid[0]$_SDFF_PN0_/QN   (86.5, 90.0)
      32.8  _063680_/Y OA21x2                                   (58.3, 90.6)
      23.8  place12327/Y BUFx12f                                (77.6, 87.1)
      30.3  _069649_/Y OR3x1                                    (14.1, 87.3)
      28.2  place11240/Y BUFx10, 43.0 fF                        (15.7, 86.0)
     166.6  _069664_/Y OR3x1                                    (158.8, 85.7)
      44.3  place9460/Y BUFx12, 42.9 fF                         (161.1, 87.9)
     135.1  rebuffer18623/Y BUFx6f                              (62.7, 96.3)
      20.7  _112741_/Y OA21x2                                   (62.4, 96.8)
            core.bank[0].pipeline.queue_tag[0]$_DFFE_PP_/D      (63.3, 96.8)
     448.0  capture clock, -73.2 slack

The two ends are 30 um apart and the path walks 424 um: from bank 1 west to
the PFT's head and tail registers at x 14, east to the pending-line compare at
x 159, and back to bank 0 at x 63. Two wires of 218 um and 190 um cost 176 of
its 205 ps of wire. The logic is the arrival stage's tag: each port was tagged
from its own bank's pending lines and PFT operation (bank 1's consume frees an
entry that the port may match), and each bank then took the tag of the port it
chose. Bank 0 takes only ports whose line is in bank 0, but the netlist joins
every bank's PFT operation to every bank's queue tag.

Fix: each bank tags every port from its own pending lines, free and allocate
operation only, and keeps the tag of the port it chooses. The tag of a pushed
request is unchanged, so the specification and the reference model stay as
they are. This removes bank 1's PFT operation from bank 0's tags, and with it
the trip across the band. No work moves between pipeline stages.

Bank 0's broadcast into the SRAM address (B0)
---------------------------------------------

.. code-block:: text

     548.4  clock network delay (propagated)
      56.7  core.bank[0].pipeline.r_flushed$_DFF_P_/QN          (31.7, 89.5)
      39.2  _063531_/Y OR2x6                                    (39.7, 70.6)
      49.7  _063533_/Y AND2x6                                   (98.1, 68.2)
      63.0  _063534_/Y AND2x4                                   (143.0, 67.6)
      47.9  _063535_/Y AND5x2                                   (163.7, 48.7)
      88.8  place13027/Y BUFx12f                                (97.1, 66.6)
      42.4  _066231_/Y AND4x2                                   (42.9, 94.6)
      40.0  place10347/Y BUFx24                                 (26.6, 84.1)
            core.bank[0].pipeline.way[2].macro.macro/addr_in[4] (10.5, 23.2)
     377.9  capture clock, -46.4 slack

An uncorrectable ECC error turns the core to broadcast in its own cycle, as
the interface specification requires, so the bank's error reaches the
broadcast term at the register block (x 164) and comes back to every bank's
address mux. The same path had +71.8 ps in A0. In B0 it lost 66 ps to the
clock (launch 548 against 515, capture 378 against 411; bank 0's ways 2 and 3
are clocked earliest) and 50 ps to the data path. The cause is placement and
the SRAM clock arrival, not logic depth (12 levels); the broadcast term cannot
move to the next cycle.

Spill pick byte into the memory read address
--------------------------------------------

Twenty levels with 51 ps of wire: logic depth. The byte's parity decides
whether the error report takes the line table's single read port ahead of the
read address, and the address adder follows the read. A fix would give the
error report its own read of the table. It was not made here: on A0 the class
was -15.7 ps after run 18's ECO, and the change would touch the spill
engine's specified error behaviour.

Other classes, from the figures only: A0's result read pointer into the
output registers walks 354 um for 12 um apart (placement); B0's PFT state
paths are logic depth (13 to 14 levels); the accelerator completion ready
into the tracker's status gates is 3 to 4 levels against an early gate clock.
