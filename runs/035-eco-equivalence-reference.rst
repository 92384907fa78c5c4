Run 35: an incremental synthesis as equivalence's reference for the ECO
=======================================================================

Equivalence of the ECO level compared the edited netlist with a full synthesis
of the patched copy and left ECC points undecided on every run: 297 registers
at patience 3 (run 32), 349 points at patience 3 and 96 at patience 10 (run
34), and 87 of 310 outputs of its ABC step, run alone with no time-out, after
4,100 s (run 34). More time did not close it. This run looks for the cause in
the two netlists and acts on it.

Cause
-----

The cones of the 620 ECC compare points were hashed gate by gate, back to
flip-flops, macros and ports, in the released synthesis (A0's, which B0
implements) and in the synthesis of the patched copy. None of the 620 has the
same gates in both, and over the whole design 15,407 of 25,950 common points
do. Before mapping, 23,486 of the 25,950 points have equal cones. So ABC maps
unchanged RTL another way once the design around it has changed. The edited
netlist keeps the released gates, and the SAT sweep cannot prove two parity
trees of different shape equal.

Fix
---

``make eco-synth-reuse`` (commit 2630aef) builds an incremental synthesis of
the patched copy (``doc/plan.rst``, Checks of the edit). ``make eco-synth``
stays as it was, and the edit still reads the full synthesis, so the ECO's
database does not change. The comparison before mapping, on run 34's builds:

.. code-block:: text

   compare points: 26159 released, 26229 patched, 26156 in both
   cells under another name, paired by equal input cones: 90
   points with equal logic: 24595 (24503 of equal structure, 92 proved equal by ABC); other points: 1561
   named nets driven by logic in both: 19278, with equal logic: 18923 (18839 of equal structure, 84 proved equal by ABC)
   only in the released design: 3; only in the patched: 73

   points: 23410 take the released gates, 523 output ports keep the patched ones
   kept on the patched gates, since a released leaf has another name there: 662
   named nets: 3362 in both netlists take the released gates
   cells: 68504, 52528 copied from the released netlist, 51933 patched cells removed

The 92 points that ABC proved equal are the 72 bits 30 to 48 of ``wb_data`` in
the four banks, the victim pointers, ``wb_valid``, ``tracker_alloc_error`` and
``tracker_alloc_sharing``. Yosys had factored their request decode another way.
The 1,561 other points take the patched synthesis's gates. They are each
bank's result items (1,008), the tracker's pending targets (256), and the
register block's read data, its write path, and every register that the write
path loads. The 662 points kept on the patched gates are 584 register clock pins behind
clock gates that synthesis names anew. The rest are the clock, enable and test
enable pins of those 26 gates.

The whole step took 8.5 to 10 minutes. Most of it is the two runs of the
frozen script up to ABC.

Results on run 34's database
----------------------------

``signoff run`` of ``sdir_b0_eco`` with ``--only`` and its own ``--out``. The
configuration was commit 2630aef's, with ``files.synth`` at the incremental
synthesis. That file has the same content as ``make eco-synth-reuse`` of that
commit builds.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  gatesim      24 of 24 items passed, 407 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 51 s
   figures: synth_cells=68484

Before the ABC step was added, a first version of the scripts reused only
points and named nets of equal structure. It was not committed. Equivalence
then left 18 registers undecided in 1,073 s: bits 30 to 48 of bank 2's
``wb_data``, whose cones read the ECC decode of the SRAM read data through
the request decode that Yosys had factored another way. An earlier draft of
the miter, also not committed, numbered its AIG wrongly. It made ABC prove 128
tracker pending bits equal, although they differ on random patterns. The
committed script simulates every pair first. It puts up to eight differing
pairs into the miter as guards and fails if ABC proves one of them equal.

``make eco-premap-bad`` passes. With bank 0's check-bit 57 XOR gate made an
XNOR, the comparison finds 24,591 equal points (24,499 by structure). That
macro input, the three other ways' inputs, and the gate's named net drop out.

The figure ``synth_cells`` of the ECO level now counts the incremental
synthesis: 68,484 cells, against 67,889 for the full synthesis of the patched
copy (run 34). Commit 2630aef removes the ECO's recorded rows from
``runs/signoff.csv``, so the next ``make signoff`` records them again with
``--record``. It also removes the ``tool:`` row of equivalence from
``signoff/pending``.
