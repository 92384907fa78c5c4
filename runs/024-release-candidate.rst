Run 24: make signoff with the changes of runs 19 to 23
======================================================

``make signoff`` ran on a clean clone of commit 65d3276 with ``build/`` empty
and the committed thread counts. Two later commits were taken into the clone
before the stages they change began: 4f2276f (the leaf split also over the
builder's dummy loads) before the tree, and a7044f4 (the routed ECO's passes
and its sizing-only setup repair) before the ECO. Stages are redone when the
content of their inputs changes, so the run is the one a clean clone of
a7044f4 builds. It began at 09:54 beside the scratch runs of runs 23 and 25
and B0's second run of run 19.

Stages
------

===================================  ==============  ==============
At SS, 5% derates                    A0              B0
===================================  ==============  ==============
cells after synthesis                67,626          A0's netlist
S (scan-inserted cell area)          10,037.7 um2    the same
placement, worst setup               -0.5 ps         +0.4 ps
tree, before its repair              -299.7 ps       -188.1 ps
tree repair                          -41.3 ps        -30.1 ps
tree repair, TNS                     -359.3 ps       -219.4 ps
tree repair, worst hold              +8.4 ps         +9.2 ps
global route, before its repair      -93.1 ps        -96.6 ps
guides                               914,028 um      968,499 um
global route, after its repair       -97.7 ps        -78.9 ps
global route, worst hold             -66.7 ps        -46.3 ps
detailed route, router's count       0               0
extracted, before the ECO            -104.9 ps       -76.6 ps
extracted, worst hold                -52.9 ps        -38.7 ps
ECO, cells added or changed          320             310
===================================  ==============  ==============

The arrival-tag change (run 22) and the wire limit took placement from
-32.2 ps on the old RTL to -0.5 ps. Global route now reads the wires with the
fitted capacitance (run 21), so its figure before the repair is closer to
extraction than run 18's (-132.0 ps against -143.0 extracted).

Global route's repair reached -13.5 ps in its own count, and the reroute of
its changes then read -97.7 ps with hold at -66.7 ps. The hold misses were
scan shift paths inside tracker entry 2, with 116 ps between the launch and
capture clocks at FF: the leaf split had left the entries' leaf buffers up to
70 um from their registers, which drove them at up to 286 ps of clock slew on
the global routes. Run 25 moves each leaf buffer to its registers; this run
was built before that change.

The ECO's edits, on the estimated wires under the extracted ones: A0 added
151 wire buffers and 88 hold buffers and resized 94 cells, after which its own
count read -7.9 ps; B0 added 155 wire buffers and 110 hold buffers and resized
42 cells, reading -22.4 ps. Those are the ECO's own figures before its route,
not sign-off's.

End of the run
--------------

The machine that held the run shut down during the first detailed-route pass
of the ECO, on both revisions. The run has no routed ECO, no final database,
no sign-off run and no hand-off views. Its build folder was lost with the
machine, so the figures above are those of its stage logs as read before the
shutdown. The next ``make signoff`` (run 26) starts from a clean clone of the
commit that holds run 25's leaf move.
