Run 39: make signoff of commit 194a6cf, the repaired RTL with the port margin before the tree
=============================================================================================

``make signoff`` of commit 194a6cf ran in a clean checkout with an empty
``build/`` on the 15-core, 47 GB machine, from 06:58 (``date`` of the
machine). The commit differs from run 38's in two flow changes: the
useful-skew fix of commit 0e7e0aa, and the 50 ps port margin before the clock
tree of commit 194a6cf (run 38 gives its cause). A0's and B0's GDS were
written by 09:05, and A0's sign-off run with ``--record`` ended at 09:35.

A0: signed off but for the pending limit
----------------------------------------

.. code-block:: text

   OPEN  sdc          22 of 23 items passed, 1156 s
   SIGNOFF OPEN sdir (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but ``sdc``, whose one failing item is the shift mode's
10 ns bound on ``scan_en`` between the two shift clocks, listed in
``signoff/pending``. ``record`` wrote A0's 28 figures to
``runs/signoff.csv``, which had none. The bench, coverage, mutants (29 of 30,
20 of 20), gate simulation (24 of 24), equivalence, the RTL comparison,
crossings, routing, DRC, LVS, power, IR drop, slack in both modes at every
corner, clock slew and port-register skew all passed.

B0: setup missed on one endpoint
--------------------------------

B0's flow ended at -13.5 ps of setup at SS on one endpoint (TNS -13.5 ps, the
flow's final report on its extracted SPEF), hold +3.1 ps at FF:

.. code-block:: text

   -13.5 core.tracker.final_pending[11] -> core.results.output_stage[3].out_held[14]
    +1.1 core.results.read_pointer[5] -> core.results.output_stage[0].out_held[40]
    +7.8 core.bank[3].pipeline.way[0].macro.macro -> core.bank[3].pipeline.wb_data[41]

That path is 28 cells from the tracker's completion choice to host output
stage 3. It ends through three buffers of wire (``place8530``, ``wire18556``,
``wire18973``, about 113 ps) into a register with a 109.7 ps slew at D, since
``out_held[14]`` stands far from its logic. The timing ECO had read
-18.9 ps on it, and had given it a delay buffer on its clock leaf. Its sizing
then read +20.0 ps, TNS 0, on every endpoint; after legalization and the
reroute of 757 nets the estimate was -19.1 ps. This is release 1.1's worst
class of path on A0 (``final_pending`` to ``output_stage[3].out_held``).

===========================================  ======================  ======================
Stage, ``func`` at SS (flow's reports)       A0                      B0
===========================================  ======================  ======================
Placement, with the 50 ps port margin        -28.7 ps, TNS -163.1    +0.1 ps
Clock tree repair                            -26.0 ps, TNS -135.9    -0.7 ps, TNS -0.9
Global route, kept repair round              -6.4 ps, TNS -6.4       -44.8 ps, TNS -738.1
ECO stage, before its repairs (extracted)    +3.6 ps, hold -28.8     -40.8 ps, hold -20.5
ECO stage, after them (global routes)        -5.1 ps, hold -2.3      -19.1 ps, hold -0.3
Final (extracted)                            +4.2 ps, hold +2.7      -13.5 ps, hold +3.1
Sign-off                                     +4.71 ps, hold +2.81    see below
===========================================  ======================  ======================

Against run 38, the port margin took A0's global route from -54.9 to
-6.4 ps, and its results unit lies along the middle of the north band again
(picture). B0's global route came out worse (-21.3 ps in run 38, -44.8 ps
here): rounds 2 to 4 each repaired in their own count (+9.6, -7.0, -42.1 ps)
and lost again in the incremental reroute (-66.8, -69.8, -62.8 ps), so the
stage kept round 1. That is the weakness of the repair rounds that the README
lists.

==========================================  ==============  =====================================
Figure                                      A0 (sign-off)   B0 (sign-off, or as named)
==========================================  ==============  =====================================
Setup slack, ``func`` at SS                 +4.71 ps        -13.53 ps (flow's final report -13.5)
TNS                                         0               -13.5 ps (flow's final report)
Hold slack, worst (FF)                      +2.81 ps        +2.90 ps
Clock slew at TT, worst                     28.5 ps         not read
Port registers from the mean at SS          36.2 ps         33.4 ps (``port-skew``)
Static IR drop, VDD and VSS                 1.01%, 1.41%    not read
Power, workload at TT                       138.86 mW       138.6 mW
Routed wire                                 773,996 um      796,890 um
Cells after synthesis (sign-off ``size``)   62,417          the same netlist
==========================================  ==============  =====================================

A0's worst setup path is ``acc1_cmp_ready`` into
``core.results.read_pointer[6]``, as in run 38, and its worst hold path
``scan_in[4]`` into a scan input of bank 3's queue tag. 27 of A0's 2,329 port
registers stand more than 30 ps from the mean (``port-skew``, worst 36.2 ps),
within sign-off's bar of 55.6 ps.

The project's own checks on both routed databases passed: ``check-layout``
(with the floorplan rules: the outline is held to the frozen S at 48.00%, the
current S is 48.70% of A0's core), ``scan-shift`` through the nine chains (eight on ``dir_clk`` of
1,453 or 1,454 flops, and the ring chain), ``reset-xsim``, ``port-skew`` and
``clock-tree``, and on B0 ``check-b0-pins`` (120 east pins in A0's order).

The agent-enable ECO on the new B0
----------------------------------

The ECO scripts served the new B0 unchanged. The incremental synthesis kept
the released gates on 24,729 compare points (68,652 cells), and
``eco/agent_enable_edit.tcl`` added 491 cells and removed none (290 s). The
ECO's detailed route stopped twice on DRT-1231 (pin access on a register of
bank 0, then on one of the PFT), so its last pass routed every signal net
again (3,549 s). After that route the ECO's final report read setup
-75.3 ps at SS, TNS -12,011 ps and hold -7.3 ps; the worst paths start at
``core.init_busy`` and end at bank 1's SRAM inputs. Release 1.2's ECO, whose
route needed no full pass, had +0.9 ps at sign-off (run 37). The ECO's
sign-off run and ``make eco-checks`` were stopped before they ended, since the
ECO stands on a B0 that misses setup and itself misses by far more.

B0's sign-off run
-----------------

B0's whole sign-off run, without ``--record`` and in a folder of its own, was
started by hand on B0's final database beside the ECO route, since the
Makefile holds it back until the ECO is routed; the Makefile's own run of it
was then stopped. It confirms the flow's figure:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 385 s
   OPEN  sdc          22 of 23 items passed, 1097 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sdir_b0: run once with --record, and commit it
   SIGNOFF FAIL sdir_b0 (not signed off): 27 passed; failed: slack, record; open: sdc; not applicable: antenna, rebuilt, levels, faults

Setup -13.532 ps at SS, hold +2.898 ps; power 138.6 mW on the workload,
796,890 um of routed wire. The record check fails since B0's figures are not
recorded, which is left so until B0 is signed off. Every other check but the
pending ``sdc`` item passed, the frozen comparison with A0 among them.

Layout
------

.. image:: images/layout_a0_run39.png

.. image:: images/layout_b0_run39.png

``make images`` of each revision's ``final.odb`` of this run.
