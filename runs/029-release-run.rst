Run 29: make signoff with the repair rounds and the useful-skew ECO
=====================================================================

``make signoff`` ran in run 26's clone, whose ``build/`` held run 26's
stages, with the committed thread counts. The clone was brought to commit
e5edef5 (global-route repair in rounds, useful skew and late port registers
in the ECO) before the run began; stages are redone when the content of
their inputs changes, so synthesis to tree repair kept run 26's databases
(the same scripts and inputs) and the run began at the global-route stage.
Commits fff4082 (useful skew's port guard at 45 ps), cf0c3ef and 4691eba (the
ECO's sizing margin at 20 ps) came into the clone during the detailed route,
before the ECO stage began, so the run is the one that a clone of 4691eba
builds from run 26's tree repair. Later commits change records, documents,
``signoff/pending`` and ``runs/signoff.csv`` only.

Stages
------

=====================================  ==============  ==============
At SS, 5% derates                      A0              B0
=====================================  ==============  ==============
tree repair (run 26's database)        -25.7 ps        -32.6 ps
global route, before its repair        -123.1 ps       -152.9 ps
guides                                 919,663 um      963,629 um
round 1, after its reroute             -39.0 ps        -142.8 ps
round 2, after its reroute             -3.2 ps         -28.9 ps
round 3, after its reroute             +1.4 ps         -37.2 ps
round 4, after its reroute             not run         -15.9 ps
round kept, TNS                        3, 0            4, -90.4 ps
global route, worst hold               -18.4 ps        -48.4 ps
global-route stage time                65 min          74 min
detailed route, router's count         0               0
detailed route time                    59 min          64 min
extracted, before the ECO              +6.7 ps         -37.2 ps
extracted, TNS                         0               -214.8 ps
extracted, worst hold                  -21.7 ps        -34.6 ps
=====================================  ==============  ==============

The rounds repeat run 28's scratch runs on both revisions to 0.1 ps; B0's
fourth round, which run 28 did not run, gave its best. The global route
before the repair and the guides repeat run 26.

The routed ECO
--------------

=====================================  ==============  ==============
At SS                                  A0              B0
=====================================  ==============  ==============
tree buffers moved (port registers)    0               2
registers delayed, extracted step      2 (2 leaves)    9 (4 leaves)
registers delayed, sized step          1               1
latest delayed port register           +24.2 ps        +36.8 ps
after sizing, own count                +8.7 ps         +4.8 ps
cells resized by sizing                41              39
hold buffers                           30              15
instances added, resized or moved      131             116
own count on global routes             -1.9 ps         -12.7 ps
ECO stage time                         12 min          11 min
ECO route: passes, router's count      1, 0            1, 0
ECO route: first iteration, time       596, 26 min     1,242, 30 min
after the ECO, extracted               +1.9 ps         +4.3 ps
TNS                                    0               0
worst hold, fast corner                +2.4 ps         +3.3 ps
=====================================  ==============  ==============

Both revisions meet setup and hold in the flow's own timing of the extracted
routed wires. The ECO had little left to do on A0, whose routed database
began at +6.7 ps: two ``correct_state`` registers and one host-link
register got a delay buffer. On B0 the port-register step moved the last
buffers of tracker entries 2 and 0 (``clkbuf_1_1__f_core.tracker.entry[N].status_clk_regs``,
behind 35.3 and 36.1 ps wires, 26 um west), and the useful skew delayed 9
registers, ``correct_state`` among them (the latest 36.8 ps after the
mean), while 6 port registers were too late for it. A0's worst endpoint is
now ``core.results.output_stage[3].out_held[24]`` (+1.9 ps), B0's
``host_link.credits_out[1]`` (+4.3 ps), then the spill engine's
``pick_byte`` (+4.8 ps).

.. image:: images/routed_a0_run29.png

The routed A0 of run 29, M2 to M7 (``scripts/route_image.py`` on
``final.gds``; B0 in ``images/routed_b0_run29.png``).

Stage times on 8 threads, both revisions side by side: global route 65 and
74 min, detailed route 59 and 64 min, ECO 12 and 11 min, ECO route 26 and
30 min, final 5 min each; 3 h 3 min from the start of the global-route stage
to both GDS files.

The project's own checks
------------------------

``make signoff`` ran them on both routed databases after the GDS files:
``check-layout`` (0 failures on each; SLVT 14.0% of 75,778 cells on A0,
13.8% of 75,719 on B0), ``scan-shift`` (9 chains, 3,148 shift cycles, PASS on
both), ``reset-xsim`` (16 of 16 control outputs known in and after reset,
PASS on both), ``check-b0-pins`` (898 west, north and south pins on A0's
coordinates and layers, 120 east pins in A0's order, 13.119 um west), and the
reports:

===================================  ==============  ==============
Tree, extracted wires                A0              B0
===================================  ==============  ==============
mean register arrival at SS          477.3 ps        462.3 ps
latest register                      515.3 ps        529.1 ps
skew (latest less earliest)          58.0 ps         86.4 ps
port registers, worst from the mean  27.2 ps         45.6 ps
port registers beyond 30 ps          0 of 2,262      8 of 2,262
SRAM clock pins, mean                431.9 ps        422.7 ps
worst register clock pin, SS / TT    35.2 / 29.7 ps  32.2 / 27.8 ps
worst pin on any clock net, SS       173.1 ps        200.0 ps
derate cost, worst path (clock)      -42.0 ps        -46.4 ps
===================================  ==============  ==============

B0's latest register, ``core.tracker.entry[2].held_error``, is not a port
register; the latest port register is ``core.tracker.entry[5].held_sent`` at
507.9 ps.

Sign-off
--------

``make signoff`` started both revisions' sign-off runs (6 threads each) after
the GDS files, while ``signoff run --record`` of A0 (started once A0's GDS
was written) and of B0 also ran: four sign-off runs side by side. The
kernel killed B0's run of ``make signoff`` for lack of memory (48 GB) while it
was in its ``design`` check, and A0's run of ``make signoff`` was then stopped
to free memory, so neither gave a verdict and ``make signoff`` ended with an
error. The first ``--record`` run of A0 reported, in ``slack``:

.. code-block:: text

   fail pending/setup/func/SS: nothing fails under the pending row sdir:slack:setup/func/SS: remove the row

It was stopped, and ``signoff/pending`` lost its three rows (A0's setup,
B0's setup and B0's port-register skew), since by the flow's own figures
(setup +1.9 and +4.3 ps, B0's port registers within 45.6 ps of the mean)
nothing failed under any of them. The ``--record`` runs of both revisions
then ran again from the start, on 6 and 4 threads:

.. code-block:: text

   SIGNOFF PASS sdir: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdir_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
Sign-off figures                       A0              B0
=====================================  ==============  ==============
setup, ``func`` at SS                  +1.9 ps         +4.5 ps
hold, worst (FF)                       +2.7 ps         +3.1 ps
setup, ``shift`` at SS                 +878.7 ps       +875.5 ps
data slew, worst at SS                 0.285 ns        0.282 ns
clock slew, worst at TT                30.5 ps         28.5 ps
port registers, from the mean at SS    26.6 ps         45.6 ps
IR drop, VDD / VSS                     1.12 / 1.41%    1.20 / 1.41%
power, workload at TT                  138.9 mW        138.8 mW
routed wire                            767,378 um      810,558 um
kit's DRC deck, windows                71 of 352       68 of 336
=====================================  ==============  ==============

A0's worst setup path runs from ``core.tracker.final_pending[13]`` to
``core.results.output_stage[3].out_held[24]``, its worst hold path from
``mem_rid[0]`` to the spill engine's ``pick_entry[0]``. B0's worst setup
path runs from ``host_rxlinkactivereq`` into ``host_link.credits_out[1]``,
its worst hold path from ``host_rxsnpflit[45]`` into the host link's flit
queue, and its latest port register is ``core.tracker.entry[5].held_sent``
(45.6 ps after the mean; run 26: 61.1 ps on ``entry[2]``). The record check is
not applicable in a run that writes ``runs/signoff.csv``; that the figures
repeat is for the next ``make signoff`` of this commit to show.
