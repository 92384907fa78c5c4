Run 28: repair rounds at global route, useful skew and port registers in the ECO
==================================================================================

Three changes aimed at the causes that run 26 left, each tried on run 26's
databases in scratch build folders on 8 threads, with the committed scripts
of the time (global-route stage of commit e5edef5; ECO stage of e5edef5 and
fff4082):

- the global-route stage repairs again on the routes of its own reroute, up
  to four rounds, and keeps the best round;
- the routed ECO delays the clock of registers that capture failing paths
  where their paths out have room (useful skew);
- the routed ECO moves the tree buffer at the far end of the longest clock
  wire of any port register more than 40 ps after the mean.

Global route in rounds
----------------------

In run 26 the global-route repair ended at -4.5 ps (A0) and -18.8 ps (B0) in
its own count, and the incremental reroute of its changed nets read -39.0 and
-142.8 ps: rerouted among every other net's routes, a few changed nets took
detours. A second repair round sees those detours on the new routes. From
run 26's tree repairs (``cts_repair.odb``), the stage with three rounds:

=======================================  ==============  ==============
At SS, global routes                     A0              B0
=======================================  ==============  ==============
before the repair                        -123.1 ps       -152.9 ps
round 1, repair's own count              -4.5 ps         -18.8 ps
round 1, after its reroute               -39.0 ps        -142.8 ps
round 1, TNS                             -362.5 ps       -2,449.3 ps
round 2, repair's own count              -0.6 ps         -17.6 ps
round 2, cells added, moved              67, 33          89, 39
round 2, after its reroute               -3.2 ps         -28.9 ps
round 2, TNS                             -5.7 ps         -158.4 ps
round 3, repair's own count              +1.4 ps         -13.7 ps
round 3, cells added, moved              9, 3            35, 21
round 3, after its reroute               +1.4 ps         -37.2 ps
round 3, TNS                             0               -247.3 ps
worst hold, after the last round         -18.4 ps        -48.4 ps
stage time                               49 min          54 min
=======================================  ==============  ==============

Round 1 repeats run 26 to 0.1 ps on both. On B0 the third round's reroute
detoured again, so the stage now runs up to four rounds, writes each round's
database and reports, and keeps the round with the best worst slack after its
reroute; it stops once a reroute leaves no setup miss.

Useful skew in the ECO
----------------------

``flow/useful_skew.tcl``: a register that captures a path below a target
slack gets one BUFx2 between its leaf and its clock pin (one buffer for all
such registers of a leaf, at their centroid) when its worst path out keeps
20 ps after a 40 ps bound on the buffer's delay, and, at a port, when the
bound keeps it within 45 ps of the registers' mean. The ECO runs it on the
extracted wires before any repair (target 10 ps), and again after the
sizing repair on the repair's own count (target 20 ps, since on A0 that
count read +5.9 ps where run 26's routed result read -5.6 ps). The
detailed placer runs once with every cell locked before the first insertion:
without it, insert_buffer crashed with signal 8 in the placer's
``pointOffMacro`` on the first leaf with one register.

On run 26's extracted A0, with a port guard of 30 ps, the step chose 5
registers: the 21 port registers of the worst paths, the ``correct_state``
registers clocked 0 to 4 ps before the mean, were all kept out by the guard.
With 45 ps:

=======================================  ==============
A0, run 26's routed database             ECO of fff4082
=======================================  ==============
extracted, before the ECO                -38.3 ps
after useful skew (26 registers)         -10.8 ps
TNS                                      -48.6 ps
latest delayed port register             +30.5 ps
after sizing, own count                  +5.5 ps
second useful skew step                  31 registers
ECO: instances added, resized, moved     211
ECO's own count on global routes         -16.9 ps
=======================================  ==============

A buffer added 30 to 33 ps at SS (``correct_state[31]`` from 474.3 to
507.3 ps).

Port registers in the ECO
-------------------------

``flow/port_skew_repair.tcl`` walks the clock path of each port register
more than 40 ps after the mean up to the first cell that is not a buffer, and
moves the buffer at the far end of its longest wire (over 20 ps) to the
midpoint between its driver and its own loads. On run 26's extracted B0 it
found three: ``core.tracker.entry[2].held_sent`` at 522.8 ps and
``entry[0].held_sent`` at 522.2 ps, whose last buffers
(``clkbuf_1_1__f_core.tracker.entry[N].status_clk_regs``) each sat behind a
36 to 38 ps wire and moved 26 um west, and ``entry[5].held_sent`` at
507.7 ps, whose path has no wire over 20 ps.

Routed results of the ECO on run 26's databases
-----------------------------------------------

Each ECO's database was routed by ``flow/eco_route.tcl`` and extracted by
``flow/final.tcl`` in the same scratch folders. B0 ran the ECO of e5edef5
(port guard of 30 ps), A0 the ECO of fff4082 (45 ps); both with the sizing
margin of 5 ps that run 26 had.

=======================================  ==============  ==============
At SS, extracted                         A0 (fff4082)    B0 (e5edef5)
=======================================  ==============  ==============
run 26, after its ECO                    -5.6 ps         -49.3 ps
run 26, TNS                              -19.9 ps        -4,845.8 ps
registers delayed, extracted step        26              172
registers delayed, sized step            31              16
tree buffers moved (port registers)      0               2
hold buffers                             91              128
ECO: instances added, resized, moved     211             343
ECO route: passes, router's count        1, 0            1, 0
after the ECO                            -13.0 ps        -43.0 ps
TNS                                      -255.0 ps       -438.8 ps
worst hold                               +4.8 ps         +4.6 ps
latest port register, after the mean     not run         44.5 ps
=======================================  ==============  ==============

On A0 the ``correct_state`` class went from -5.6 to -2.2 ps. Its new worst
paths are bank 0's ``r_flushed`` into bank 1's SRAM addresses (-13.0 ps),
then the queue-entry clock-gate enables of banks 0 and 1: the class of run
22, at -0.4 ps in run 26. The path's clock arrivals are those of run 26 to
0.8 ps; its data path differs in one wire buffer that the ECO's design repair
inserted, a BUFx12f in RVT where run 26 had one in SLVT (39.8 against
26.5 ps), and in the edges taken (falling here, rising in run 26). The
sizing repair had counted +5.5 ps, 18.5 ps above the routed result (run 26:
+5.9 against -5.6 ps), so its margin is raised from 5 to 20 ps (commit
cf0c3ef).

On B0, TNS fell elevenfold. The worst paths are still ``correct_state``
(-43.0 ps), which the port guard of 30 ps kept out of the useful skew, as on
A0. B0's port registers now all lie within 44.5 ps of the mean (run 26: two
over 55.6 ps, worst 61.1 ps): the latest is ``tracker.entry[5].held_sent`` at
507.9 ps, the two moved buffers took entries 0 and 2 out of the tail.

These scratch results are on run 26's routed databases; the flow's next run
begins from the new global-route stage.
