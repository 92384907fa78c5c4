Run 26: make signoff with the leaf move and the locked legalization
=====================================================================

``make signoff`` ran on a clean clone of commit 7cec87f, with ``build/`` empty
and the committed thread counts, on a machine of the same kind as run 24's.
Commit 240637c (unchanged cells locked while the global-route stage legalizes
its repair) was taken into the clone while the tree repair ran, before the
global-route stage began; stages are redone when the content of their inputs
changes, so the run is the one a clean clone of 240637c builds. Later commits
change records and documents only.

Stages
------

=====================================  ==============  ==============
At SS, 5% derates                      A0              B0
=====================================  ==============  ==============
cells after synthesis                  67,626          A0's netlist
S (scan-inserted cell area)            10,037.7 um2    the same
utilization (S)                        48.3%           53.5%
placement, worst setup                 -0.5 ps         +0.4 ps
tree, before its repair                -301.5 ps       -181.1 ps
tree repair                            -25.7 ps        -32.6 ps
tree repair, TNS                       -405.1 ps       -184.5 ps
tree repair, worst hold                +8.7 ps         +9.6 ps
global route, before its repair        -123.1 ps       -152.9 ps
guides                                 919,663 um      963,629 um
repair's own count, before legalizing  -4.5 ps         -18.8 ps
global route, after its repair         -39.0 ps        -142.8 ps
global route, TNS                      -362.5 ps       -2,449.3 ps
global route, worst hold               -18.4 ps        -48.4 ps
detailed route, router's count         0               0
extracted, before the ECO              -38.3 ps        -137.6 ps
extracted, TNS                         -298.3 ps       -2,875.8 ps
extracted, worst hold                  -20.9 ps        -36.9 ps
ECO: cells added, resized or moved     196             210
ECO: wire, hold buffers                46, 77          80, 47
ECO's own count, after its repairs     -5.2 ps         -24.5 ps
ECO route: passes, router's count      1, 0            1, 0
after the ECO, extracted               -5.6 ps         -49.3 ps
after the ECO, TNS                     -19.9 ps        -4,845.8 ps
after the ECO, worst hold              +4.7 ps         +4.4 ps
=====================================  ==============  ==============

A0's tree, tree repair and global route before its repair repeat run 25's
figures on run 24's placement to 0.1 ps (-25.7 ps, TNS -405.1 ps, hold
+8.7 ps; -123.1 ps and 919,663 um), and the placement repeats run 24's.

The global-route stage's legalization
-------------------------------------

The stage's repair (repair_design with the 120 um wire limit, then setup
repair with a 25 ps margin) gave the same result with and without the lock:
on A0 the same 268 buffers from the design repair, then the same 1,333
resized cells, 54 buffers, 5 clones and 76 pin swaps, ending at -4.5 ps in
its own count. The difference is the legalization after it. The
old stage, with every cell free, ran in a scratch build folder on run 26's
A0 tree repair, on 8 threads:

===================================  ==============  ==============
A0 global route, after its repair    Cells free      Unchanged locked
===================================  ==============  ==============
legalizer's total displacement       937.2 um        765.2 um
worst setup                          -83.4 ps        -39.0 ps
TNS                                  -2,032.7 ps     -362.5 ps
worst hold                           -23.8 ps        -18.4 ps
===================================  ==============  ==============

The free run repeats run 25's global route to 0.1 ps (-83.4 ps, TNS
-2,032.7 ps, hold -23.8 ps), on another machine of the kind, so the stage
repeats at a fixed thread count.

B0 lost more in the same step, with the lock: its repair ended at -18.8 ps
in its own count and the reroute read -142.8 ps. The worst path runs from
``srsp_data[5]`` into ``core.tracker.correct_state[31]`` and crosses the
block four times (launch at x 156 um, logic at x 51, x 146, x 70 and the
capture register at x 46 um). Its worst net, a BUFx5 at x 145 um driving
four pins at x 66 to 69 um, has 180 um of guides for about 80 um between its
pins, 64 um of them on M2 and M3, and the pins see 297 ps of slew. The guides
of the changed nets are rerouted at the end of the round among the routes of
every other net, and in B0's denser band they detour.

The routed ECO
--------------

Both ECOs routed in one pass, with no DRT-1231, and the router ended at 0
violations by its own count (A0: 1,823 after its first iteration, 0 after its
fourth, 31 min; B0 35 min). The unchanged cells stayed locked (75,538 on A0,
75,429 on B0), and clock nets kept their wires.

A0 ends at -5.6 ps. Its three worst endpoints are reached from
``srsp_data[5]`` into ``core.tracker.correct_state``. The launch register is clocked at 504.1 ps
and the capture register at 446.6 ps: 57.5 ps of the path is clock skew
between a port register, whose arrival the port budgets tie to the
registers' mean, and a tracker register at the early end of the tree. The
data path is 19 cells after the launch register, four of them the fan-out
buffers of the 53-load ``srsp_data`` net; the last of those, a BUFx3, drives 29.5 fF, and the OR3x1
after it takes 105.6 ps with its input wire.

B0's routed result is 25 ps worse than the ECO's own count, and its TNS nine
times worse (-4,845.8 against -515.7 ps). Its worst paths are the same
``srsp_data`` class at -49.3 ps, then bank 0's ``r_valid`` and
``r_flushed`` into the SRAM macros of banks 0 and 1 (-49.2 and -47.7 ps), the
class of run 22.

A second ECO round on A0's routed result, in a scratch build folder, repaired
on its own estimates from -5.6 to -4.4 ps: its design repair stopped with
RSZ-0074 at once ("found route to 1 pins, expected 2"), since the guides that
the first round wrote for its changed nets do not reach every pin, and its
setup repair resized 22 cells. The round was stopped before routing and is
not in the flow.

A probe of useful skew on A0's routed result, in a scratch session on its
extracted wires (the new nets estimated from placement, the leaves on their
old extracted values): the 32
``correct_state`` registers sit on six leaves of 6 to 12 registers, the paths
out of them have 103 ps of slack, and the hold paths into them 24 ps. With
one BUFx2 in front of the ``correct_state`` clock pins of each leaf, at their
centroid, setup went from -5.6 to -2.2 ps and TNS from -19.9 to -5.0 ps; the
worst paths are then other classes (``core.results.output_stage[3]`` at
-2.2 ps, bank 1's ``queue_tag[3]`` at -1.6 ps, three more within 0.5 ps), and
hold fell to -4.7 ps on the scan input of ``correct_state[31]``, which the
ECO's hold repair would take. The probe was not routed and is not in the
flow.

Stage times on 8 threads, both revisions side by side: global placement
15 min, tree 12 min, tree repair 11 to 14 min, global route 56 and 62 min,
detailed route 67 and 71 min, ECO 10 and 11 min, ECO route 31 and 35 min;
4 h 7 min from the sources to both GDS files.

Sign-off
--------

Both sign-off runs (``signoff run`` of each revision's configuration, with
every check, as ``make signoff`` starts them) ended SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL sdir (not signed off): 24 passed; failed: clocks, electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  slack   fail setup/func/SS: -0.005643 ns (at least 0), srsp_data[5]$_DFF_P_/QN to core.tracker.correct_state[26]$_SDFF_PN0_/D; 8 of 25015 endpoints miss, by 0.01993 ns in all
   FAIL  record  fail setup_slack_ns: -0.005643, recorded as -0.073243 (within 0.0222)
                 fail wire_length_um: 7.6713e+05, recorded as 8.2274e+05 (within 1.65e+04)

   SIGNOFF FAIL sdir_b0 (not signed off): 25 passed; failed: clocks, electrical, record; open: slack; not applicable: lock, antenna, rebuilt, levels, faults
   OPEN  slack   fail setup/func/SS: -0.049304 ns (at least 0), srsp_data[5]$_DFF_P_/QN to core.tracker.correct_state[26]$_SDFF_PN0_/D; 273 of 25015 endpoints miss, by 4.851 ns in all
   FAIL  clocks  fail port_skew/func/SS/dir_clk: 0.061063 ns (at most 0.05555), core.tracker.entry[2].held_sent$_SDFFE_PP0P_/CLK at 0.5246, mean 0.4636; 2 of 1572 port registers over
   FAIL  record  fail wire_length_um: 8.0978e+05, recorded as 8.4202e+05 (within 1.68e+04)

On both, ``clocks`` and ``electrical`` also failed on the pending rows of
run 18 for data slew and clock slew, with nothing failing under them: no pin
is over 0.32 ns (A0 worst 0.281 ns, B0 0.285 ns at SS), and no register clock
pin is over 60 ps at TT (A0 29.9 ps, B0 23.6 ps). Those rows are removed, A0's
and B0's setup rows carry run 26's figures, and B0's port-register skew has a
row of its own. The record check compares with run 18's figures in
``runs/signoff.csv``.

With those rows in ``signoff/pending``, ``signoff run --record`` of each
revision on the same databases (4 threads each, side by side) ended:

.. code-block:: text

   SIGNOFF OPEN sdir (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sdir_b0 (not signed off): 26 passed; open: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

and wrote run 26's figures to ``runs/signoff.csv``.

Passed on both: equivalence, the RTL comparison of the final netlist, gate
simulation (24 of 24), crossings, structure, LVS, routing, the kit's DRC deck
on 71 of 352 windows (B0 68 of 336), power (A0 138.9 mW, B0 138.7 mW), IR
drop (A0 VDD 1.12%, VSS 1.41%; B0 1.20%, 1.41%), the grid, the SDC, the
corners, hold in both modes at every corner (worst +4.7 ps on A0, +3.5 ps
on B0), the bench, coverage and mutants; on B0 also the frozen comparison
with A0.

The project's own checks passed on both routed databases (``check-layout``,
``scan-shift``, ``reset-xsim``, ``check-b0-pins``). ``port-skew`` put none of
A0's 2,262 port registers beyond 30 ps of the mean (worst 27.0 ps) and 5 of
B0's (worst 61.1 ps). ``clock-tree``:

===================================  ==============  ==============
Tree, extracted wires                A0              B0
===================================  ==============  ==============
mean register arrival at SS          477.0 ps        463.6 ps
latest register                      515.3 ps        530.8 ps
skew (latest less earliest)          57.6 ps         86.8 ps
SRAM clock pins, mean                431.6 ps        424.0 ps
worst register clock pin, SS / TT    34.6 / 29.0 ps  30.1 / 23.3 ps
worst pin on any clock net, SS       169.4 ps        199.9 ps
derate cost, worst path (clock)      -42.1 ps        -40.6 ps
===================================  ==============  ==============

The worst pin on a clock net is the input of a leaf copy (``leafclone_107``
on A0), fed from far; sign-off counts register clock pins only. The worst
A0 paths pay 42 ps of clock derate and 48 ps of data derate each.

.. image:: images/routed_a0_run26.png

The routed A0 of run 26, M2 to M7 (``scripts/route_image.py`` on
``final.gds``; B0 in ``images/routed_b0_run26.png``).
