Run 4: plain global placement
=============================

Timing-driven global placement took 1,069 of the 1,807 seconds of run 3. The
same stages were run from run 3's scan-swapped database with plain global
placement, to judge whether CI could place that way.

==========================  ===========  ============
Figure                      Run 3        Run 4
==========================  ===========  ============
global placement (s)        1,069        116
WNS after placement (ps)    +2.1         -45.3
TNS after placement (ps)    0            -2,101
cells after placement       68,547       70,926
==========================  ===========  ============

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   path    -45.3 ps  dir_reset_sync.second_stage$_DFF_PN0_/QN -> acc_snp_valid
   path    -43.3 ps  core.bank[1].pipeline.way[1].macro.macro/rd_out[31] -> core.bank[1].pipeline.wb_valid$_SDFF_PN0_/D

Without the placer's own timing repair, repair at placement added 2,171
buffers and left the bank loop and the reset-gated outputs 45 ps short. The
main flow keeps timing-driven placement. CI, which judges constraints, taps,
macros and supplies rather than slack, places without it
(``SDIR_GPL_TIMING_DRIVEN=0``) to finish within its time.
