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
