Run 27: the global routes after the repair
==========================================

In run 26, B0's global-route repair ended at -18.8 ps in its own count and
the incremental reroute of its changed nets read -142.8 ps (A0: -4.5 and
-39.0 ps). Two steps were tried on run 26's ``global_route.odb`` of each
revision, in scratch sessions on 4 threads: a fresh global route of the
whole repaired design with the stage's layer adjustments, and on B0 a second
repair round (the stage's repair and locked legalization) on those fresh
routes, ended by its own incremental reroute.

=======================================  ==============  ==============
At SS, global routes                     A0              B0
=======================================  ==============  ==============
run 26, after the incremental reroute    -39.0 ps        -142.8 ps
TNS                                      -362.5 ps       -2,449.3 ps
fresh global route, same netlist         -131.4 ps       -30.0 ps
TNS                                      -1,742.1 ps     -72.2 ps
guides                                   not read        962,520 um
second round, before its reroute         not run         -16.0 ps
second round, after its reroute          not run         -16.0 ps
TNS                                      not run         -22.5 ps
worst hold, after the last step          -49.0 ps        -44.0 ps
=======================================  ==============  ==============

B0's guides are 1,109 um shorter than run 26's in all, so the fresh route is
not shorter overall; it routes the critical nets differently. On A0 the
fresh route lost 92 ps that the incremental reroute had kept. The figure of
one global route therefore moves by about 100 ps from one routing of the
same cells to the next, on the few long nets of the worst paths (B0's worst
net had 180 um of guides for 80 um between its pins, run 26), and the repair
fits its buffers and sizes to one such routing. The second round on B0 lost
nothing in its reroute; it added 161 cells, against 489 added and 1,721
resized in the first.

Neither step is in the flow: the fresh route would have made A0 worse. The
next step aimed at the cause is to let the global router route the nets of
the worst paths first, in its congestion iterations, so that they keep
short routes whichever routing the rest takes; that has not been tried.
A second check of the session itself passed: a fresh ``global_route`` after
``global_route -end_incremental`` in one session ran without error.
