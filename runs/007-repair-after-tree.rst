Run 7: timing repair after the clock tree
=========================================

``flow/cts_repair.tcl`` reads the tree of run 6 with the slow and fast
corners loaded, sources the SDC again against the built tree, and repairs setup
and then hold. The first attempts used the flow's defaults for the whole list
of failing endpoints. They did not finish in the time a flow run can take.

Setup repair
------------

With 1,391 failing endpoints (run 6, before the result queues became rings)
the repairer took about one move a second, and after 500 moves in 8 minutes
had only taken the worst slack from -162.6 to -70.3 ps. With the slow corner
alone it ran at twice the rate. The repair is now bounded to the worst tenth of
the failing endpoints. The rest is left to the repair at global route and to
the final ECO.

Hold repair
-----------

On the first tree the hold repairer inserted 5,472 buffers. The hold TNS fell
from -25.2 ns to -5.85 ns within about 3,500 buffers and then stayed there,
while buffers kept being added, and the move limit given to it was not kept.
The worst endpoint did not move at all:

.. code-block:: text

     3520 |  0 |  3412 |  0 |  +1.1% | -54.916 | -6231.819 | core.results.result_queue[0].entry[1].item[39]$_DFF_P_/SI
     5640 |  0 |  5472 |  0 |  +1.7% | -54.916 | -5851.000 | core.results.result_queue[0].entry[1].item[39]$_DFF_P_/SI

On the frozen RTL the worst endpoint is again a scan shift input. Its path
runs from a result queue entry to a tracker entry, two registers behind
different clock gates, and its capture clock comes 130 ps after its launch
clock. The tracker entry's gated subtree spans its scattered registers with a
slope of 118 ps at the pin:

.. code-block:: text

   396.0 ^ core.results.result_queue[2].entry[1].item[8]$_DFF_P_/CLK
   455.8 v core.tracker.entry[7].held_grant[0]$_DFF_P_/SI
   526.5 ^ core.tracker.entry[7].held_grant[0]$_DFF_P_/CLK   (slew 117.7)
   -76.4   slack (VIOLATED)   at the slow corner

Hold repair now stops at buffers for 6% of the instances, where the repairer
ends with RSZ-0060, which the stage catches. The chains are stitched by
location before the tree exists, so neighbours in a chain often sit behind
different clock gates. Stitching each chain in the order of its clock gates
would remove most of these paths and is left for the next flow change.
