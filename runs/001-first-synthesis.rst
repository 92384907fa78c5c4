Run 1: first synthesis
======================

The whole RTL was synthesized at PFT_ENTRIES 32 by ORFS at the slow corner
(``make synth``), flat, with LVT first and RVT and SLVT available.

.. code-block:: text

   80460 2.24E+04 cells
   12617 3.68E+03   DFFHQNx1_ASAP7_75t_L
     298   78.207   ICGx1_ASAP7_75t_L
      16  1.1E+04   fakeram_256x64
   Chip area for module '\sdir': 22430.960300

The count is 1.6 times the planned 50,000 cells and within the locked limit
of 100,000. The flip-flops alone are 12,600 against the 9,500 planned. A
separate synthesis of the directory core gave 13,445 cells for the PFT,
27,500 for the four banks and 6,900 for the arrival stage, so every unit of
the core overshoots the plan, and the PFT most.

PFT_ENTRIES moves about 340 cells an entry in the plan, so no accepted value
brings the block near 50,000. It was set to 24, the lowest accepted value,
which gave 67,596 cells in the next synthesis (run 3). The difference is
larger than 8 entries times 340 cells because the PFT's per-entry state is
wider than planned.

============================  ========  ========
Figure                        PFT 32    PFT 24
============================  ========  ========
cells after synthesis         80,460    67,596
flip-flops                    12,617    11,699
standard-cell area (um2)      10,337    8,868
============================  ========  ========

Not checked here: timing, which is judged after placement.
