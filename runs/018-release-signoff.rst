Run 18: make signoff from a clean clone
========================================

``make signoff`` on a clean clone of commit a2877ca, with ``build/`` empty:
synthesis of the RTL of commit a92ab56, A0 and B0 from the sources to GDS side
by side on 8 threads each (12 in detailed routing and the ECO), then the whole
sign-off run of each revision and the project's own checks on both routed
databases. It started at 23:07 and the flows ended at 02:33 (UTC). The flow is
that of run 14 and 15 with the changes of runs 16 and 17: the delay buffers
below clock gates moved in front of them, the gates sized to their nets, the
constraints read after the estimate in the tree repair, and B0's scan chains
taken from A0.

.. code-block:: text

   floorplan: 67196 cells, scan-inserted cell area S 9951.4 um2, macro area 12094.3 um2
   floorplan: A0 die 218.646 x 157.680 um, core 214.326 x 153.360 um (568 rows), utilization 47.9%
   floorplan: B0 die 205.527 x 157.680 um, core 201.207 x 153.360 um (568 rows), utilization 53.0%
   A0 clock gates: 26 delay buffers below gates removed; 19 gates resized in round 1
   B0 clock gates: 29 delay buffers below gates removed; 21 gates resized in round 1
   scan_stitch: chains taken from A0, 11693 scan elements            (B0)

Stages
------

Setup (WNS, TNS) at SS and hold (worst) at FF, in the flow's own view.

================  ======  ========  ===========  =====  ======  ========  ===========  =====
Stage             A0 s    A0 WNS    A0 TNS       Hold   B0 s    B0 WNS    B0 TNS       Hold
================  ======  ========  ===========  =====  ======  ========  ===========  =====
global place      802     n/a       n/a          n/a    804     n/a       n/a          n/a
placement         321     -31.4     -152.9       n/a    217     -2.8      -12.0        n/a
clock tree        448     -134.2    n/a          -69.2  445     -153.6    n/a          -57.3
tree repair       813     -36.7     -501.1       +5.3   678     -32.5     -279.5       +6.6
global route      2,032   -132.0    -16,869.9    -25.1  3,045   -170.3    -35,553.1    -29.0
after its repair  n/a     -74.7     -1,244.5     -18.6  n/a     -72.1     -4,778.5     -22.2
detailed route    2,289   n/a       n/a          n/a    2,281   n/a       n/a          n/a
routed, RCX       n/a     -143.0    -3,082.7     -12.4  n/a     -89.2     -8,571.6     -25.0
ECO               4,054   -73.2     -522.5       +3.6   4,141   -46.4     -1,355.2     +2.0
================  ======  ========  ===========  =====  ======  ========  ===========  =====

Against runs 14 and 15, the tree repair ends 12 ps better on A0, global route
after its repair 47 ps better on A0 and 19 ps better on B0, and the ECO's
view of A0 is within 2 ps of run 14's. Global route had no overflow on
either (A0 968,870 um, B0 980,679 um of guides). B0's guides are 58,578 um
longer than in run 15, where B0 stitched its own chains: A0's chain order
crosses B0's placement. Detailed routing ended with no violation after 7
passes on both (A0 823,772 um, B0 845,149 um).

The ECO's detailed route stopped with DRT-1231 on both revisions, on a scan
enable pin of an untouched register, and the stage then routed every signal
net again on the incremental guides. That reroute did not converge: A0 stayed
at 3,457 violations from its 5th pass to its 64th, and B0 ended at 2,716.

.. code-block:: text

   [ERROR DRT-1231] Pin core.pft.section\[1\].entry\[0\].stored_line\[22\]$_DFF_P_/SE does not have access point      (A0)
   [ERROR DRT-1231] Pin core.bank\[0\].pipeline.queue_entry\[1\].line\[32\]$_DFF_P_/SE does not have access point   (B0)
   A0 left: 1,688 shorts, 1,266 end-of-line keep-outs, 194 metal spacing, 165 end-of-line spacing, 118 cut spacing, 26 cut shorts
   B0 left: 1,403 shorts, 1,001 end-of-line keep-outs, 121 metal spacing, 104 end-of-line spacing, 69 cut spacing, 18 cut shorts

A0's violations lie mostly in the east half of the band between the macro
rows (x 100 to 180 um, y 40 to 120 um), on M2 to M4. Run 14's reroute, on the
same fallback, ended at 180.

Sign-off
--------

``make signoff`` started ``signoff run`` of ``signoff/sdir.toml`` and
``signoff/sdir_b0.toml`` side by side once both GDS files were written. A
``signoff run --release`` of A0, started by hand when A0's GDS was written
while B0's ECO still ran, and those two runs took the machine's memory: the
kernel stopped the release run and then A0's own sign-off run (``Out of
memory: Killed process``). A0's sign-off run was started again on the same
databases with the same command, and the ``--release`` runs of B0 and then A0
ran beside the others, marked for the kernel to stop first if memory ran
short.

.. code-block:: text

   SIGNOFF FAIL sdir (not signed off): 25 passed; failed: clocks; open: slack, electrical
   SIGNOFF FAIL sdir_b0 (not signed off): 24 passed; failed: frozen, slack, clocks, record; open: electrical

Both failed on rows of ``signoff/pending`` that nothing failed under any
more, and B0 also on its recorded wire length:

.. code-block:: text

   sdir     fail pending/port_skew/*: nothing fails under the pending row sdir:clocks:port_skew/*: remove the row
   sdir_b0  fail pending/logic: nothing fails under the pending row sdir_b0:frozen:logic: remove the row
   sdir_b0  fail pending/hold/*: nothing fails under the pending row sdir_b0:slack:hold/*: remove the row
   sdir_b0  fail pending/port_skew/*: nothing fails under the pending row sdir_b0:clocks:port_skew/*: remove the row
   sdir_b0  fail wire_length_um: 8.4202e+05, recorded as 7.8214e+05 (within 1.56e+04)

The items that fail on their figures:

.. code-block:: text

   A0  setup/func/SS: -0.073243 ns, core.bank[1].pipeline.queue_valid[0] to core.bank[0].pipeline.queue_tag[0]; 27 of 25015 endpoints miss, by 0.5243 ns in all
   A0  slew/func/SS: 6 pins over; worst _080035_/A1 0.3336 ns (at most 0.32)
   A0  slew/func/TT (clock): 94.202 ps (at most 60), acc1_skid.out_data[49]/CLK; 44 of 11693 pins over
   B0  setup/func/SS: -0.046406 ns, core.bank[0].pipeline.r_flushed to core.bank[0].pipeline.way[2].macro.macro/addr_in[4]; 63 of 25014 endpoints miss, by 1.356 ns in all
   B0  slew/func/SS: 50 pins over; worst place13767/A 0.4933 ns (at most 0.32)
   B0  slew/func/TT (clock): 139.5 ps (at most 60), core.tracker.entry[6].held_served_broadcast/CLK; 52 of 11693 pins over

===============================  ===================  ===================
Figure                           A0                   B0
===============================  ===================  ===================
hold, worst                      +3.6 ps              +2.0 ps
port-register skew               21.1 ps              54.8 ps (bar 55.6)
clock slew at TT                 94.2 ps              139.5 ps
mean register clock at SS        489.5 ps             491.2 ps
static IR drop, VDD / VSS        0.96% / 1.42%        0.97% / 1.41%
power                            137.1 mW             137.2 mW
routed cells                     76,557               76,281
wire length                      822,737 um           842,018 um
routing (sign-off)               no short or rule     no short or rule
kit's DRC deck                   71 of 352 windows    68 of 336 windows
frozen against A0                n/a                  logic and pin order
===============================  ===================  ===================

B0's frozen comparison with the routed A0 of this run passes: with A0's scan
chains, every register keeps its cell and its inputs, and only sizes and
buffers differ (3,229 cells added, 3,505 removed, 7,273 resized). Hold passes
on both revisions, and A0's port registers now lie within 21.1 ps of the
mean, against 62.2 ps in run 14.

The project's own checks in ``make signoff`` pass on both routed databases:

.. code-block:: text

   A0  check_floorplan: 0 failures (S 47.90%, placed cells 53.61% of the core less macros, SLVT 10.2%, layers 2 to 7)
   A0  scan_shift: 9 chains, 3148 shift cycles: PASS; reset_xsim: PASS
   A0  port registers beyond 30.0 ps of the registers' mean: 0 of 2262, worst 21.1 ps
   B0  check_floorplan: 0 failures (S 53.04% against 55%, placed cells 59.23%, SLVT 10.3%, layers 2 to 7)
   B0  scan_shift: 9 chains, 3148 shift cycles: PASS; reset_xsim: PASS
   B0  B0 pin check: pass (898 west, north and south pins, 120 east pins in A0's order)
   B0  port registers beyond 30.0 ps of the registers' mean: 732 of 2262, worst 54.7 ps

``make signoff`` itself exits with an error, since both sign-off runs fail; it
took 246 minutes.

Causes
------

- Setup: the tree changes took the tracker status gates' enables out of the
  worst paths on both revisions. A0's worst paths now run from bank 1's queue
  into bank 0's arrival tags; B0's from bank 0's r_flushed into the address
  of SRAM ways 2 and 3, and from the spill engine's pick byte into the memory
  read address. Global route's repair still loses its gain in the detailed
  placement and routing that follow it (A0 -74.7 to -143.0 ps), and the ECO
  recovers by sizing only.
- Data slew on B0: a two-pin net of 106 um between two placement buffers
  (BUFx3 at x 152 um to BUFx2 at x 46 um, 50 fF of wire) reads 0.493 ns;
  the tracker entries' enable nets follow. repair_design runs without a
  wire-length limit.
- Clock slew at TT: on B0 the worst pin hangs on a leaf of tracker entry 6's
  gated tree at x 105 um that drives 22.6 fF of wire to registers as far as
  x 61 um. The rise against runs 14 and 16 is not traced.
- B0's wires: A0's chain order crosses B0's placement, and B0's global routes
  were 58,578 um longer than in run 15.

.. image:: images/routed_a0_run18.png

.. image:: images/routed_b0_run18.png

Release runs
------------

``signoff run --release`` of each revision on the same databases, with the
rows of ``signoff/pending`` of commit a2877ca:

.. code-block:: text

   SIGNOFF FAIL sdir_b0 (not signed off): 24 passed; failed: frozen, slack, clocks, electrical, record
   SIGNOFF FAIL sdir (not signed off): 25 passed; failed: slack, clocks, electrical

In a release run an open item fails, so both end on the misses listed above.

Sign-off runs with the rows brought up to date
----------------------------------------------

Commit 07c0178 removed the rows that nothing failed under and gave the others
run 18's figures. ``signoff run --record`` of each revision then ran again on
the same databases (``runs/signoff.csv`` holds what they recorded):

.. code-block:: text

   SIGNOFF OPEN sdir (not signed off): 24 passed; open: slack, clocks, electrical
   SIGNOFF OPEN sdir_b0 (not signed off): 25 passed; open: slack, clocks, electrical

Every item that fails is now on the list, with the figures above. Neither
revision is signed off.

Hand-off views
--------------

``make handoff`` on the same clone then wrote all twelve views of each
revision under ``build/handoff/A0`` and ``build/handoff/B0`` in 13 minutes,
with no error in its logs.
