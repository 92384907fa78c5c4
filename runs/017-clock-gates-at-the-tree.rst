Run 17: clock gates at the tree
===============================

The tree and tree repair stages of A0 run again on run 14's placement
(``place.odb`` of run 14, same netlist) in a scratch build folder on 4 threads,
to judge two changes to the tree before the release run. Change b is the flow
of commit a2877ca, which also reads the constraints again after the estimate
in the tree repair; change a is b without the removal of the delay buffers.

Cause
-----

In run 14 the tracker status gates' enables were the worst setup paths from
the tree on. The probe of the tree of run 14 showed, for status gate 1:

.. code-block:: text

   status_gate.gate at x 73.5 um, ICGx1, output slew 121.7 ps at SS
   gated clock net: a delay buffer beside the gate, and the first tree buffer 39 um east
   enable driver 43 um east of the gate
   gate clock pin at 256 ps, registers at about 480 ps (mean 475.7 ps)

The tree builder had balanced each gated branch by delay buffers below its
gate, so the gate's own clock pin stayed early and the enable lost that time.
All 26 delay buffers below any gate lay under the 16 status gates. Over all
263 gates, the status gates' outputs had 46 to 122 ps of slew against about
21 ps under the others.

Changes judged
--------------

a. The gates whose output slew is over 40 ps at SS step up a drive per round
   until none is (19 gates, 3 rounds, to ICGx2, ICGx3 and ICGx4).
b. As a, and the delay buffers below gates are taken out first, so that the
   balancing puts the delay in front of the gate.

===================================  ==============  ==============  ==============
At the slow corner                   Run 14          a               b
===================================  ==============  ==============  ==============
tree, worst setup                    -177.7 ps       -157.0 ps       -134.2 ps
tree, worst status gate enable       -175.6 ps       -157.1 ps       -134.4 ps
tree, TNS                            -33,079.9 ps    -31,381.0 ps    -31,409.7 ps
after tree repair, worst setup       -49.0 ps        -38.5 ps        -36.7 ps
after tree repair, TNS               -751.2 ps       -512.8 ps       -501.1 ps
after tree repair, worst hold        +6.2 ps         +6.5 ps         +5.3 ps
===================================  ==============  ==============  ==============

Run 14's tree repair read the port budgets before the estimate (42 ps off the
mean); a and b read them after it, so the tree repair rows compare the two
changes with each other more than with run 14. With b, status gate 4's clock
pin arrives at 306 ps through three balancing buffers in front of it, against
about 256 ps before. After b's tree repair the worst paths are the memory read
ID into the spill engine's pick registers (-36.7 ps), not the status gates.

.. code-block:: text

   clock gates: 26 delay buffers below gates removed
   clock gate sizing round 1: 19 gates over 40 ps resized
   clock balance pass 1: registers from 355.4 to 486.8 ps, target 472.8 ps, 141 buffers
   clock balance pass 6: registers from 449.7 to 491.6 ps, target 472.8 ps, 0 buffers
   [INFO RSZ-0040] Inserted 28 buffers.
   [INFO RSZ-0051] Resized 1231 instances: 148 up, 0 up match, 0 down, 1083 VT
   [INFO RSZ-0032] Inserted 1575 hold buffers.

Both changes went into the flow (commit a2877ca) and into the release run. The
clock slew and port skew that the gates cause are judged only by the whole
sign-off run, so this run gives no figure for them.

.. image:: images/tree_gates_a0.png
