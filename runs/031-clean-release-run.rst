Run 31: make signoff of a clean checkout
========================================

``make signoff`` of commit a6bbc79 in the project's folder, a checkout with
no change, with ``build/`` empty and the committed thread counts: both revisions from the RTL to GDS,
then the two sign-off runs (6 threads each) beside the project's own checks.
Commit a6bbc79's flow is run 29's with the stage hashes counting content, so
this run is the clean rebuild that run 29 (restarted at global route in run
26's clone) and run 30 (``--release`` on run 29's databases) left to show.

The rebuild repeats run 29
---------------------------

Each stage gave run 29's figures, and run 26's up to the tree repair:

=====================================  ==============  ==============
At SS, 5% derates                      A0              B0
=====================================  ==============  ==============
tree repair, setup / hold              -25.7 / +8.7    -32.6 / +9.6
global-route repair rounds             3               4
cells added in the rounds              327, 67, 9      489, 89, 35, 21
round kept, worst slack, TNS           3, +1.4, 0      4, -15.9, -90.4
detailed route, router's count         0               0
ECO: instances added, resized, moved   131             116
ECO: hold buffers                      30              15
after the ECO, extracted, setup        +1.9 ps         +4.3 ps
after the ECO, extracted, hold         +2.4 ps         +3.3 ps
=====================================  ==============  ==============

The synthesized netlist equals run 29's but for the source paths in its
attributes. ``final.def`` of each revision is byte for byte run 29's; the
GDS files differ only in the date fields of their library and structure
headers (1,800 and 1,864 bytes, all in 8-byte date records).

Stage times on 8 threads, both revisions side by side:

=====================================  ==============  ==============
Stage, seconds                         A0              B0
=====================================  ==============  ==============
global placement                       1,012           999
placement                              316             319
tree                                   904             892
tree repair                            757             560
global route (repair rounds)           2,975           3,795
detailed route                         3,269           3,353
ECO                                    574             667
ECO route                              1,617           1,972
final                                  322             328
=====================================  ==============  ==============

Synthesis took about 7 minutes. From the start of ``make signoff`` to both
GDS files: 3 h 48 min (A0's GDS after 3 h 28 min).

Sign-off
--------

``make signoff`` ended with exit status 0. Its two sign-off runs, started
after both GDS files on 6 threads each, compared the project with the lock
and the figures with ``runs/signoff.csv`` (run 29's):

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Of the 133 figures in A0's ``report.json`` and 138 in B0's, every one
equals run 29's ``--record`` run but ``rtl_simulation_s`` (the RTL
simulation's run time), so ``runs/signoff.csv`` stands as run 29 wrote it:
a ``--record`` run on run 31's databases would write the same 30 figures.

=====================================  ==============  ==============
Sign-off figures                       A0              B0
=====================================  ==============  ==============
setup, ``func`` at SS (TNS 0)          +1.936 ps       +4.541 ps
setup, ``func`` at TT / FF, ps         +103.7, +144.0  +106.1, +150.4
hold, worst (FF)                       +2.713 ps       +3.125 ps
setup, ``shift`` at SS                 +878.7 ps       +875.5 ps
data slew, worst at SS                 0.285 ns        0.282 ns
clock slew, worst at TT                30.5 ps         28.5 ps
port registers, from the mean at SS    26.6 ps         45.6 ps
mean register clock arrival, SS        477.3 ps        462.3 ps
register skew, SS                      58.0 ps         86.4 ps
IR drop, worst rail                    1.41% (9.9 mV)  1.41% (9.9 mV)
power, workload at TT                  138.9 mW        138.8 mW
routed wire                            767,378 um      810,558 um
DRC: judged violations                 0               0
=====================================  ==============  ==============

The worst paths are run 29's: A0's setup from
``core.tracker.final_pending[13]`` to
``core.results.output_stage[3].out_held[24]``, B0's from
``host_rxlinkactivereq`` into ``host_link.credits_out[1]``.

The project's own checks
------------------------

Run by ``make signoff`` on both routed databases, all passing, with the
figures of run 29:

- ``check-layout``: scan chains balanced (1,445 or 1,446 flops on
  ``dir_clk``), 11,693 flops in chains and none outside, SLVT 10,603 of
  75,778 cells (14.0%) on A0 and 10,479 of 75,719 (13.8%) on B0, signals on
  M2 to M7, both grids on M8 and M9 with pins on M9.
- ``scan-shift``: 9 chains, 3,148 shift cycles, PASS on both.
- ``reset-xsim``: PASS on both.
- ``check-b0-pins``: B0 has A0's 1,018 signal pins; 898 west, north and south
  pins keep A0's coordinates and layers; 120 east pins on B0's edge, 13.119 um
  west, in A0's order.
- ``port-skew``: none of 2,262 port registers beyond 30 ps of the mean on A0
  (worst 27.2 ps), 8 on B0 (worst 45.6 ps, ``core.tracker.entry[5].held_sent``).
- ``clock-tree``: equal to run 29's report line for line but for its path
  and run time.

The hand-off views
------------------

``make handoff`` then wrote all twelve views of each revision (database,
GDS, LEF, the three netlists, the slow and fast Liberty views each from a
session of its own, the SPEF for each corner, and the ``func`` and ``shift``
SDC) from run 31's routed databases in about 10 minutes, with no error in
its logs. They are not committed, since ``build/`` is not.

.. image:: images/layout_a0_run31.png

The routed A0 of run 31: the SRAM macros, the cells coloured by unit, and
each signal pin as a tick outside its edge (``make images`` on
``final.odb``; B0 in ``images/layout_b0_run31.png``).
