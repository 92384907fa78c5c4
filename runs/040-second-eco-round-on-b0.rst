Run 40: a second timing ECO round on run 39's routed B0
=======================================================

The stages ``eco_2`` and ``eco_2_route`` of commit d0e15b0 ran by hand on
run 39's B0 (its ``eco_route.odb``), with that commit's scripts, followed by
``final.tcl``. The run is a trial of the second round, not a layout of the
current RTL. The same ``eco_2`` stage on run 39's A0 found setup +4.2 ps and
hold +2.7 ps on the extracted wires, made no edits, and its route stage copied
the database, as intended.

Result
------

.. code-block:: text

   eco: before the repairs          worst slack max -13.5   min 3.1   tns max -13.5
   eco: after setup repair by sizing          max 19.6
   eco: 122 instances added, resized or moved (76095 locked); 291 nets to route again
   eco: after the repairs, on global routes   max 2.1     min -0.3
   eco route pass 1: routed, router's last count 0 violations
   final (extracted)                worst slack max -6.6    min 5.0   tns max -26.3

==========================================  ====================  ====================
B0 at SS, flow's own extraction             Before the round      After it
==========================================  ====================  ====================
Worst setup                                 -13.5 ps              -6.6 ps
Setup TNS                                   -13.5 ps              -26.3 ps
Worst hold at FF                            +3.1 ps               +5.0 ps
``output_stage[3].out_held[14]``            -13.5 ps              met
==========================================  ====================  ====================

The round mended run 39's endpoint and made five new ones, from -6.6 to
-3.8 ps, all through ``_067272_`` (an OR3x2) into bank 0's SRAM inputs and
``l_same_line``. No cell on the worst of those paths was resized or moved (the
masters and locations of all 25 are equal in both databases), and the path
read +11.4 ps before the round. Its loss is at ``_067272_``: 104.4 ps before
and 128.0 ps after, at the same 6.7 fF, where the repair swapped the OR3's
inputs, and the net of ``wire18988`` (``net18969``) moved from pin A to pin B.
The ECO stage took only cells with a new master or place as changed, so the
swapped nets kept their old wires, and the repair timed them on those. The
router then reconnected them on its own.

Fix, in the next commit: the ECO repairs no longer swap pins, and a cell whose
pin connections changed counts as changed, so that its nets are routed again
through the incremental global route.

Not run: sign-off of this database, since its RTL is no longer the current one.

.. image:: images/layout_b0_run40.png
