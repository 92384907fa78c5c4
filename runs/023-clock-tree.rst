Run 23: the clock tree
======================

The tree and tree repair stages of A0 were run on one new placement (the
placement of the flow with the 120 um wire limit and without mirroring, on the
RTL before the arrival-tag change), in scratch build folders on 8 threads, to
judge the tree's buffers and leaves against the targets of ``doc/plan.rst``
(Clock tree). Figures are read by ``scripts/clock_tree_report.tcl`` on the
tree repair's database with placement estimates, at SS unless stated.

Cause
-----

On run 18's routed A0 the registers' mean clock arrival was 489.5 ps at SS,
with 70.7 ps between the earliest and the latest register, and the clock path
derate cost the worst setup path 43.1 ps (launch 533.6 ps, capture 448.0 ps).
Clock slew at TT was over 60 ps on 44 register clock pins, all on leaves of
the tree builder's gated nets: ``acc1_skid.out_data`` on one BUFx12 leaf with
16.4 fF of wire, and the tracker entries, whose 8 registers on a leaf span up
to 143 um. A BUFx12 drives 23 fF at about 21 ps of slew at TT, so the slew is
the wire's.

Variants
--------

- e0: the tree of run 18 (BUFx12 LVT, automatic clustering, which chose 10
  registers within 50 um).
- e1: e0 with clusters of 10 registers within 20 um.
- e2: e1 with SLVT buffers in the tree, at the SRAMs and for balancing.
- e3: SLVT buffers, automatic clustering, the mirroring at the start of the
  stage (run 19), and leaves wider than 30 um split by
  a copy of the leaf buffer.
- e4: e3 with the split also applied to leaves that carry the builder's dummy
  loads.

==================================  ========  ========  ========  ========  ========
A0 tree repair                      e0        e1        e2        e3        e4
==================================  ========  ========  ========  ========  ========
mean register arrival               479.9     480.1     427.8     432.6     434.6
latest less earliest register       52.5      78.6      71.0      37.6      35.2
clock pins over 60 ps at TT         67        68        62        61        36
worst clock pin slew at TT          78.9      78.9      77.5      77.5      70.3
worst setup (ps)                    -40.4     -34.3     -23.4     -24.4     -27.9
TNS (ps)                            -601.7    -479.6    -290.5    -288.1    -294.3
worst hold (ps)                     +7.4      +7.9      +7.9      +6.1      +8.5
hold buffers                        1,660     1,691     487       510       463
==================================  ========  ========  ========  ========  ========

The cluster diameter changed nothing that mattered: the builder reported
clusters of 10 within 20 um (106 against 107 clusters), but it leaves a gated
net of up to 15 registers on one buffer, and those are the wide leaves. SLVT
buffers took 52 ps off the mean arrival and cut hold repair to a third, since
a shorter tree carries less of the hold derate. e3 split only 14 leaves: the
tracker entries' leaf nets also carry a dummy load (an INVx1 with its output
open), which the split took for a further tree level.

e4 split 222 leaves. The widest leaf fell from 142.7 to 76.7 um, the pins
over 60 ps at TT from 61 to 36 and the worst from 77.5 to 70.3 ps; the worst
are now on a leaf of 19 accelerator skid registers. The flow takes e4. The
45 ps target at TT is not met on these estimates, and the mean arrival stays
above the 400 ps target. The gated nets get their own
tree below each gate, and every other branch is delayed to meet them.
