Run 5: placement of the current RTL
===================================

The RTL with the snoop response register in place of its skid buffer was
taken through the main flow (``make place``, 8 threads, timing-driven global
placement), 30 minutes in all, 16 of them in global placement.

.. code-block:: text

   floorplan: 66681 cells, scan-inserted cell area S 9914.4 um2, macro area 12094.3 um2
   floorplan: die 217.890 x 157.680 um, core 213.570 x 153.360 um (568 rows), utilization 48.0%
   worst slack max -230.4           (after global placement)
   worst slack max 0.7              (after repair and detailed placement)
   tns max 0.0

The worst path now enters at ``mem_rid`` with its 444 ps budget and picks the
returning byte of a fill in 13 levels:

.. code-block:: text

   444.0  444.0 v input external delay
    17.9  461.9 v mem_rid[0] (in)
    ...
    44.2 1048.2 ^ spill_fill.picked[3]$_SDFFE_PN0P_/D
                 0.7   slack (MET)

Behind it, within 2 ps, are ``acc_snp_ready`` into the output holding
register and the bank 3 loop from the SRAM read data to the write-back
register. The snoop-response change removed about 900 cells and did not move
the limiting paths, which are the same kinds as in run 3.

=====================================  ===========  ===========
Figure                                 Run 3        Run 5
=====================================  ===========  ===========
cells after synthesis                  67,576       66,681
worst slack after placement (ps)       +2.1         +0.7
TNS after placement (ps)               0            0
die (um)                               218.97 x     217.89 x
                                       157.68       157.68
utilization, S over core less macros   48.0%        48.0%
band density after placement           59.3%        59.7%
channel density after placement        8.3 to 33%   9.9 to 33%
SLVT share of cells                    14.1%        8.0%
=====================================  ===========  ===========

``scripts/check_floorplan.tcl`` passes on this database (outline 1.382:1,
north and south pins end at 62.6% of the edge, nine chains, signal layers M2
to M7, supply pins on M9).

.. image:: images/place.png

Flip-flops are coloured by unit (banks 0 to 3 orange, sky blue, green and
vermilion, PFT pink, tracker yellow, arrival purple, result queues olive,
spill and fill blue, host link red, registers and ring grey). Flat synthesis
renames the other cells, which are light grey. ``make images`` draws the
picture with ``scripts/layout_image.py``. Much of the core's logic sits east
of the macro rows, in the part of the band that B0 narrows.

Not run: hold, the fast corner, the shift mode, the clock tree and routing.
Slack margins of a few picoseconds on ideal clocks leave no room for clock
skew, so the clock tree will need the SRAM clocks early as planned.
