Run 25: leaf buffers at their registers
=======================================

Run 24's A0 tree repair read 227 register clock pins over 60 ps at TT on
placement estimates, worst 117.2 ps, and its global route 145 pins, worst
285.8 ps, with hold at -66.7 ps on scan shift paths between registers of one
tracker entry (launch clock 297.1 ps, capture 413.0 ps at FF). The worst
leaf, ``clknet_2_2__leaf_core.tracker.entry[2].entry_clk``, drove 10
registers that stood within 8 x 16 um of each other, from a BUFx12 70 um away
at x 110.7 um, with the builder's dummy load beside the buffer.

The leaf split of run 23 keeps on the original buffer the half of the
registers nearer to it, and gives the far half a copy at that half's
centroid. Where every register of a leaf lay far from its buffer, as under
the tracker entries' gates, the near half stayed far. The split now ends by
moving each leaf buffer, and the dummy loads on its net, to its registers'
centroid when it stands more than 5 um from it; the balancing that follows
meets the new arrivals.

The tree and tree repair stages ran again on run 24's A0 placement, in a
scratch build folder on 8 threads, with the move.

===================================  ==============  ==============
A0 tree repair, placement estimates  Run 24          With the move
===================================  ==============  ==============
leaf buffers added / moved           198 / 0         198 / 480
mean register arrival at SS          479.9 ps        481.8 ps
latest less earliest register        36.4 ps         38.2 ps
clock pins over 60 ps at TT          227             0
worst clock pin slew at TT           117.2 ps        19.2 ps
worst setup                          -41.3 ps        -25.7 ps
TNS                                  -359.3 ps       -405.1 ps
worst hold                           +8.4 ps         +8.7 ps
hold buffers                         600             510
===================================  ==============  ==============

The worst slew on any clock net is now 86.8 ps at TT, at the input of a
leaf copy whose registers lie far from the net that feeds it
(``leafclone_82``); the register clock pins are all under 20 ps.

Global route ran on, with the flow's repair:

===================================  ==============  ==============
A0 global route, after its repair    Run 24          With the move
===================================  ==============  ==============
guides                               914,028 um      919,663 um
worst setup before the repair        -93.1 ps        -123.1 ps
worst setup                          -97.7 ps        -83.4 ps
TNS                                  -1,079.2 ps     -2,032.7 ps
worst hold                           -66.7 ps        -23.8 ps
clock pins over 60 ps at TT          145             0
worst clock pin slew at TT           285.8 ps        25.5 ps
mean register arrival at SS          517.3 ps        503.8 ps
===================================  ==============  ==============

The worst slew on a clock net at global route is 160.6 ps at TT, at the input
of a balancing buffer (``balance_12415485``) that stands far from the net
that feeds it. Sign-off counts clock slew at the registers' clock pins. The
move was not routed further in this run.

