Run 20: the routed ECO rebuilt
==============================

The ECO stage was rebuilt and run on run 18's detail-routed A0
(``detail_route.odb``, -143.0 ps extracted) in a scratch build folder, on 8
threads for the edits and 12 for the routing passes.

Run 18's router count
---------------------

In run 18 the ECO's detailed route stopped with DRT-1231 on the SE pin of
``core.pft.section[1].entry[0].stored_line[22]``, an untouched register. The
stage then destroyed every signal wire and routed again in the same session.
From its 5th pass to its 64th the router counted 3,457 violations (1,688
shorts), and each of those passes took no time, while sign-off's routing,
DRC and LVS found none. The 3,457 markers of ``eco_drc.rpt`` were compared
with the wires of the database that the stage wrote (``final.def``): 3,355 of
them (97%) name a net that has no shape within 40 nm of the marker on its
layer, such as the first short, between ``_050259_`` and ``net18919`` on M2
at (3.953, 67.176), where ``net18919`` runs at 67.005 and 67.077 only. The
router had kept the markers of its first, stopped call, on wires that the
second call no longer had, and its passes found nothing to repair in them.

Changes
-------

- Unchanged cells are LOCKED around ``detailed_placement`` and PLACED again
  after it, so that only new and resized cells move (76,128 locked).
- The edited database is written with its incremental global routes, and
  ``eco_route.tcl`` routes it in passes, each in a new session. On DRT-1231
  the nets of the named cell and of the cells within 2 um of it (clock nets
  excepted) lose their wires for the next pass. Nothing else is rerouted.
- Setup repair may buffer (no RSZ-0074 now; 306 RSZ-0075 lines, "makeBufferedNet
  failed", with no buffer inserted), and slew repair gets the 120 um wire
  limit.

First result
------------

.. code-block:: text

   eco: before the repairs          -143.0 ps, hold -12.4 ps, TNS -3,082.7 ps
   design repair                    37 slew misses, 115 long wires: 140 buffers, 9 resized
   setup repair                     284 resized (200 by threshold), 40 pin swaps, 1 clone: +5.2 ps
   hold repair                      161 buffers
   eco: 548 instances added, resized or moved (76128 locked); 1322 nets to route again
   pass 1                           DRT-1231 on the same SE pin as in run 18
   pass 2                           226 nets cleared (118 cells within 2 um): 0 violations, 13 min
   extracted after routing          -159.5 ps, hold +3.0 ps, TNS -7,083.4 ps

The router ended at zero violations by its own count, with the neighbours
of the register unchanged since the detailed route (no cell within 4 um along
its row and the rows beside it moved or changed). But the repairs had timed every net that they added or
changed on a wire load model ("EST-0027 no estimated parasitics"), since the
session held extracted parasitics only for the nets that already existed.
The worst path after routing runs through ``wire20564``, one of the 140 wire
buffers, a BUFx2 driving 33.9 fF at 170 ps of slew.

The session now estimates every net from the global routes first and reads
the extracted values over them, so that the changed nets are estimated from
their new routes and the rest keep their extraction.
