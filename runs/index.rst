Runs
====

Each row is one run of the flow on the RTL as committed at the time. Slack is
setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on
the SRAM macros and 33 ps of setup uncertainty. Up to run 5 it is read on ideal
clocks and wire estimates from placement. From run 6 on it is read on the
built tree with the slow and fast corners loaded, and hold is the worst hold
slack of either corner. SRAM timing rests on the kit's typical-only view, so
every slack here is an estimate. Cells count the standard cells of the stage's
netlist or database (taps and end caps aside), and area is their area without
the macros (run 2 gives the placer's movable area, taps included). The DRC
column of run 8 is the detailed router's count after its first pass, and of run
11 its count at the end. From run 11 on, the routed database is read on
parasitics extracted from its wires. The overflow of run 9 is that of its
global route, which stopped after the tree repair's figures. Run 12 is the
repair of run 11's routed database read on its old wires, and run 13 reads
global route before its repair. From run 14 on, slack and hold are the routed
ECO's figures on extracted parasitics, and the DRC column is the count that
the ECO's detailed router ended with. Runs 21 and 22 are analyses of run
18's databases and have no row of their own. Run 24 stopped in the ECO's route
when its machine shut down, so its rows read the routed database before the
ECO, and its DRC column is the count of that detailed route.

===  ================================  =============  ========  ==========  =====  ========  ======  ======  ==========
Run  Change                            Stage          WNS (ps)  TNS (ps)    Hold   Overflow  DRC     Cells   Area (um2)
===  ================================  =============  ========  ==========  =====  ========  ======  ======  ==========
1    first synthesis, PFT 32           synthesis      n/a       n/a         n/a    n/a       n/a     80,460  10,337
2    first placement, PFT 32           global place   -4,168    -4,036,753  n/a    n/a       n/a     80,460  12,636
3    PFT 24, scan and reset fixes      placement      +2.1      0           n/a    n/a       n/a     68,547  10,417
4    plain global placement            placement      -45.3     -2,101      n/a    n/a       n/a     70,926  10,687
5    snoop response register           placement      +0.7      0           n/a    n/a       n/a     68,524  10,399
6    first clock tree, run 5 RTL       clock tree     -162.6    -10,572     -82.4  n/a       n/a     n/a     n/a
7    frozen RTL, repair after tree     tree repair    -25.5     -193        -29.3  n/a       n/a     79,697  11,428
8    first full pass, frozen RTL       global route   -178.3    -74,410     -29.0  0         37,573  79,783  11,448
9    chains by gate, straps 10.8 um    tree repair    -22.0     -131        +8.1   203       n/a     74,166  n/a
10   buses spread in name order        global place   -341.2    -15,093     n/a    n/a       n/a     n/a     n/a
11   buses over SRAM pairs             sign-off       -68.1     -6,654      +4.1   0         2       73,653  11,133
12   routed ECO sized, on run 11       ECO, no route  -26.8     -27         +5.0   n/a       n/a     n/a     n/a
13   balanced tree, frozen RTL         global route   -205.6    -49,540     -72.1  n/a       n/a     n/a     n/a
14   A0, fill-error RTL, closure       sign-off       -72.0     -860        +1.5   0         180     76,622  11,303
15   B0, fill-error RTL                sign-off       -39.3     -652        -8.7   0         0       76,710  11,283
16   run 15 B0 through the ECO again   sign-off       -39.3     -652        -8.7   0         0       n/a     n/a
17   delay in front of clock gates     tree repair    -36.7     n/a         n/a    n/a       n/a     n/a     n/a
18   release 1.0, A0                   sign-off       -73.2     -524        +3.6   0         3,457   76,557  n/a
18   release 1.0, B0                   sign-off       -46.4     -1,356      +2.0   0         2,716   76,281  n/a
19   B0 without tree-repair mirroring  global route   -170.3    n/a         n/a    n/a       n/a     n/a     n/a
20   ECO rebuilt, on run 18 A0         ECO, routed    -159.5    -7,083      +3.0   n/a       0       n/a     n/a
23   SLVT tree, split leaves           tree repair    -27.9     -294        +8.5   n/a       n/a     n/a     n/a
24   make signoff, A0, stopped         extracted      -104.9    n/a         -52.9  0         0       n/a     n/a
24   make signoff, B0, stopped         extracted      -76.6     n/a         -38.7  0         0       n/a     n/a
25   leaf buffers centred, on 24       tree repair    -25.7     -405        +8.7   n/a       n/a     n/a     n/a
26   make signoff, A0                  sign-off       -5.6      -20         +4.7   0         0       75,734  n/a
26   make signoff, B0                  sign-off       -49.3     -4,851      +4.4   0         0       75,639  n/a
27   fresh global route, B0 of 26      global route   -30.0     -72         n/a    n/a       n/a     n/a     n/a
32   make signoff of f04d88e, A0       sign-off       +1.9      0           +2.7   0         0       75,778  11,188
32   make signoff of f04d88e, B0       sign-off       +4.5      0           +3.1   0         0       75,719  11,214
32   agent-enable ECO on B0            sign-off       +2.0      0           -1.4   n/a       0       76,149  n/a
33   ECO with run 32's fixes           final stage    +0.9      0           +2.6   n/a       0       76,182  n/a
34   ECO from committed files          sign-off       +0.9      0           +2.6   n/a       0       76,182  n/a
37   make signoff of 7f5e48a, A0       sign-off       +1.9      0           +2.7   0         0       75,778  11,188
37   make signoff of 7f5e48a, B0       sign-off       +4.5      0           +3.1   0         0       75,719  11,214
37   make signoff of 7f5e48a, ECO      sign-off       +0.9      0           +2.6   n/a       0       76,182  n/a
===  ================================  =============  ========  ==========  =====  ========  ======  ======  ==========

Records:

- ``001-first-synthesis.rst``: first synthesis and the choice of PFT_ENTRIES
- ``002-first-placement.rst``: the scan enable and reset synchronizer faults
- ``003-placement-met.rst``: placement meets timing
- ``004-plain-global-placement.rst``: plain global placement for CI
- ``005-placement-current.rst``: placement of the current RTL
- ``006-clock-tree.rst``: the SRAM clock pins on the tree, and the result queues
- ``007-repair-after-tree.rst``: bounded setup and hold repair after the tree
- ``008-first-full-pass.rst``: the frozen RTL through global route, and the
  first pass of the detailed router
- ``009-stitch-order-and-channel.rst``: scan chains in clock-gate order, the
  strap pitch, routing windows, and the overflow at bank 2's channel
- ``010-pins-spread-by-name.rst``: buses spread over the whole edge, stopped at
  placement
- ``011-first-routed-a0.rst``: the first routed A0, its GDS and its whole
  sign-off run
- ``012-closure-experiments.rst``: tree options, clock balancing, estimated
  against extracted parasitics, and setup repair by sizing on run 11's routed
  database
- ``013-balanced-tree-frozen-netlist.rst``: the balancing aimed at the latest
  register, stopped in global route on the clock gates' enables
- ``014-closure-a0.rst``: A0 with every closure change, and its whole sign-off
  run
- ``015-first-routed-b0.rst``: the first routed B0 and its whole sign-off run
- ``016-b0-eco-again.rst``: run 15's routed B0 through the ECO with its second
  slew repair, and its whole sign-off run
- ``017-clock-gates-at-the-tree.rst``: delay moved in front of the clock gates
  and the gates sized to their nets, judged at A0's tree and tree repair
- ``018-release-signoff.rst``: ``make signoff`` on a clean clone, both
  revisions from the RTL to GDS with their sign-off and ``--release`` runs;
  the release 1.0 figures
- ``019-repeatable-b0.rst``: why B0's global route differed between two clean
  builds (the mirroring of the tree-repair session), the fix, and two runs of
  B0's tree, tree repair and global route with the same figures
- ``020-routed-eco.rst``: the router's markers of run 18's ECO against its
  database, and the rebuilt ECO round with locked cells and the DRT-1231
  fallback
- ``021-route-correlation.rst``: the 20 worst endpoints at global route and
  after extraction, net by net, and the fitted layer capacitance
- ``022-worst-paths.rst``: the anatomy of the worst path classes and the
  arrival-tag change in the RTL
- ``023-clock-tree.rst``: SLVT tree buffers and split leaves against run 18's
  tree on one placement
- ``024-release-candidate.rst``: ``make signoff`` with the changes of runs 19
  to 23, stopped by a machine shutdown in the ECO's route
- ``025-leaf-buffers-centred.rst``: leaf buffers moved to their registers'
  centroid, judged on run 24's placement
- ``026-release-run.rst``: ``make signoff`` with the leaf move and the
  global-route repair's legalization locked, both revisions to GDS with their
  sign-off runs
- ``027-global-route-again.rst``: a fresh global route of run 26's repaired
  designs, and a second repair round on B0
- ``028-repair-rounds-and-skew.rst``: global-route repair in rounds, useful
  skew and the late port registers in the ECO, tried on run 26's databases
- ``029-release-run.rst``: ``make signoff`` with the repair rounds and the
  useful-skew ECO, restarted at global route, both revisions to GDS, and the
  sign-off runs with ``--record``
- ``030-release-checks.rst``: ``signoff run --release`` of both revisions on
  run 29's databases, with the lock and the recorded figures compared
- ``031-clean-release-run.rst``: ``make signoff`` of a clean checkout, both
  revisions from the RTL to GDS with their sign-off runs and the hand-off
  views; the release 1.1 figures
- ``032-agent-enable-eco.rst``: ``make signoff`` of release 1.1's commit with
  an empty ``build/``, the ``r_targets`` slack table, and the agent-enable ECO
  on the rebuilt B0 with its sign-off run
- ``033-agent-enable-eco-again.rst``: the ECO again with the fixes of run 32's
  sign-off (hold margin, slew margin, the buffered reset pin)
- ``034-agent-enable-eco-signoff.rst``: the ECO rebuilt from committed files
  (run 33's result byte for byte), its whole sign-off run with ``--record``,
  equivalence's undecided ECC points and the cone check that stands in for
  them, and the worst paths through the new logic
- ``035-eco-equivalence-reference.rst``: why equivalence could not decide the
  ECO's ECC points, and the incremental synthesis that it now passes against
- ``036-clean-signoff-eco-route-killed.rst``: ``make signoff`` of commit
  2630aef in a clean checkout: A0 and B0 rebuilt and signed off as in release
  1.1, and the ECO route killed for memory beside both sign-off runs
- ``037-release-1.2.rst``: ``make signoff`` of commit 7f5e48a in a clean
  checkout, A0, B0 and the ECO signed off in one run, the release checks, and
  the shift-mode timing of ``scan_en`` tried on its databases
- ``038-repaired-rtl-layout-missed.rst``: ``make signoff`` of commit 2d69e3e,
  the repaired RTL laid out with release 1.2's flow: the timing ECO's port-name
  fault, and setup missed at A0 (-34.3 ps) and B0 (-16.7 ps) on port paths,
  with no sign-off run
- ``039-repaired-rtl-port-margin.rst``: ``make signoff`` of commit 194a6cf,
  the repaired RTL with the port margin before the tree: A0 signed off but for
  the pending ``sdc`` limit, with its figures recorded; B0 missed setup by
  13.5 ps on one endpoint; the ECO of the new B0 edited, its route rerun
- ``040-second-eco-round-on-b0.rst``: the second timing ECO round tried by
  hand on run 39's routed B0: -13.5 ps went to -6.6 ps, with a rerouted net
  on an unchanged path as the new worst
- ``041-clock-stop-layout.rst``: the repaired RTL with the clock-stop repair
  laid out at all three levels, on commits b4205a8 to fc1fdf6 and the ECO on
  3298bb2: A0 signed off but for the pending ``sdc`` limit, B0 and the ECO
  16 ps short of setup on port paths into tracker clock gates
- ``042-gate-skew-layout.rst``: the timing ECO moves balancing buffers in
  front of clock gates whose enables miss; A0 unchanged, B0 SIGNOFF OPEN on
  the pending ``sdc`` limit alone (setup +6.68 ps), its figures recorded, and the
  agent-enable ECO's edit mended for ``init_busy``
