Run 21: global route against extraction
=======================================

Run 18's A0 read -74.7 ps at the end of global route and -143.0 ps on the
extracted wires of its detailed route, with the same cells. The 20 worst
endpoints of the extracted database were traced through both views by
``scripts/route_correlation.tcl`` (one session a view, slow corner only) and
``scripts/route_correlation.py``, on run 18's ``cts_repair.odb``,
``global_route.odb``, ``detail_route.odb`` and ``eco_before.spef``. Each path
is forced through the same pins in both views.

Paths
-----

Slack in ps. The changes are extracted less global route, as slack lost:
a later launch clock, an earlier capture clock, slower cells, slower nets.

==  ===============================  ======  ======  =====  ======  =======  =====  =====  ==============
#   Endpoint                         Global  Ext.    Lost   Launch  Capture  Cells  Nets   Largest stage
==  ===============================  ======  ======  =====  ======  =======  =====  =====  ==============
0   bank[0] queue_tag[0]             -74.7   -143.0  68.3   -1.2    -1.4     39.4   29.0   _008238_ 34.4
1   bank[0] queue_tag[6]             -67.7   -135.3  67.6   -1.2    -0.9     39.4   29.4   _008238_ 34.4
2   bank[0] queue_tag[9]             -66.7   -133.4  66.7   -1.2    -0.8     38.7   29.5   _008238_ 34.4
3   bank[0] queue_tag_valid[3]       -30.9   -124.8  93.8   0.7     -8.2     21.6   62.5   net15027 25.3
4   bank[0] queue_tag_valid[0]       -19.2   -114.6  95.4   0.7     -7.0     23.9   62.6   net15027 25.3
5   bank[0] queue_tag_valid[2]       -13.6   -107.8  94.2   0.7     -8.2     21.5   62.5   net15027 25.3
6   bank[0] queue_tag[3]             -35.6   -102.2  66.7   -1.2    -0.8     38.5   29.1   _008238_ 34.4
7   bank[0] queue_tag_valid[1]       -5.5    -94.5   89.0   0.7     -8.1     16.7   62.3   net15027 25.3
8   bank[0] queue_tag[1]             1.9     -86.6   88.5   -1.2    -1.0     47.2   41.9   _008238_ 34.4
9   bank[0] queue_tag[10]            14.6    -71.9   86.5   -1.2    -0.8     45.8   41.5   _008238_ 34.4
10  pft fill_req_line[17]            -37.9   -69.0   31.1   -6.3    -4.1     24.3   7.7    _043122_ 14.7
11  bank[1] queue_tag[3]             9.2     -66.8   76.0   -1.2    -3.0     40.5   33.9   _008238_ 34.4
12  tracker entry[2] status gate     -44.5   -64.9   20.4   -1.6    1.9      14.4   9.0    enable 14.9
13  host_link head gate              -45.6   -64.7   19.1   -5.7    3.4      29.4   -2.3   _050938_ 11.5
14  bank[1] queue_tag[6]             13.5    -62.2   75.6   -1.2    -2.8     40.6   34.1   _008238_ 34.4
15  bank[1] queue_tag[9]             17.7    -60.3   78.1   -1.2    -2.8     42.2   34.1   _008238_ 34.4
16  pft fill_req_line[24]            -25.3   -56.9   31.6   -6.3    -4.4     19.4   11.6   _042824_ 14.1
17  bank[0] queue_tag[7]             30.1    -53.6   83.7   -1.2    -0.8     42.9   41.5   _008238_ 34.4
18  bank[0] queue_tag[4]             33.1    -51.7   84.7   -1.2    -0.9     43.7   41.5   _008238_ 34.4
19  bank[1] queue_tag[0]             26.6    -50.9   77.5   -1.2    -3.0     41.5   34.2   _008238_ 34.4
==  ===============================  ======  ======  =====  ======  =======  =====  =====  ==============

Over the 20 paths 1,394.5 ps were lost: 671.6 in cells, 695.6 in nets, 21.7
in the clocks. The cells lost their time to the larger loads of the nets they
drive, so the nets explain nearly all of it. Split by cause (a model that
prices each net's Elmore delay to the path's load in each view):

===============================================  ========  =====
Cause                                            ps        Share
===============================================  ========  =====
capacitance per um above the kit's value         1,274.5   91%
layers and vias (more vias routed than guided)   246.6     18%
detour, topology and length                      -33.1     -2%
resistance per um below the kit's value          -114.0    -8%
clocks, setup, uncertainty and model             20.5      1%
===============================================  ========  =====

The detailed placement after the global-route repair moved little that
mattered: nets whose cells were added, moved or resized carry 46.6 ps of the
net change and about 1 ps of the cell change. The wires follow their guides
(``_008238_``, the worst path's long net: 140.1 um guided, 138.7 um routed,
0.6 um outside the guide). What differs is the capacitance of the same wire:

.. code-block:: text

   net        guide     routed   C estimated  C extracted  vias guided/routed
   _008238_   140.1 um  138.7 um  23.51 fF     29.15 fF
   net15027   158.7 um  157.9 um  27.70 fF     33.87 fF     84 / 165
   net9439    181.8 um  180.6 um  31.13 fF     36.88 fF
   net16007   146.0 um  146.3 um  25.95 fF     30.23 fF     76 / 154

The kit's values per um are the average of other designs. Fitted to this
block's extraction against the routed lengths, M4 to M7 carry 0.18 to 0.21
fF per um against the kit's 0.15 to 0.19, and M2 0.145 against 0.185. Long
nets run on M4 to M7 with twice the guided vias, so the estimate read them
light, while the block's total came out only 2.4% light.

Fix
---

``scripts/fit_layer_capacitance.py`` fits each layer's capacitance per um of
guide (vias folded in) over the 44,792 signal nets of run 18's A0 against
``eco_before.spef``, and writes ``flow/layer_rc.tcl``, which the flow reads
after the kit's values. Resistance keeps the kit's values, which are 8% above
extraction over the block.

.. code-block:: text

   44792 nets, extracted 153213 fF, kit values 149786 fF, fitted 154741 fF
   960 nets over 100 um: extracted 23778 fF, kit values 21495 fF, fitted 23722 fF
   M2  kit 0.1845  fitted 0.1414 fF/um
   M3  kit 0.1540  fitted 0.1572 fF/um
   M4  kit 0.1894  fitted 0.2203 fF/um
   M5  kit 0.1716  fitted 0.1815 fF/um
   M6  kit 0.1761  fitted 0.1947 fF/um
   M7  kit 0.1470  fitted 0.1999 fF/um

Read again with the fitted values on the same global routes:

===============================  ==============  ==============
Run 18's A0                      Kit's values    Fitted values
===============================  ==============  ==============
worst path, global route         -74.7 ps        -109.6 ps
worst path, extracted            -143.0 ps       -143.0 ps
gap on the worst path            68.3 ps         33.4 ps
mean gap over the 20 paths       69.7 ps         43.5 ps
===============================  ==============  ==============

The global-route repair now sees most of what extraction will see. The fit is
made on the same database that it is judged on, so the table shows that the
model fits, not that it predicts: the release run that follows judges it on
new routes. The remaining gap is in the vias, which the estimate does not
count (808,031 routed against 505,200 guided over the block).
