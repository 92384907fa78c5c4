Run 2: first placement
======================

The first pass through the stages stopped at scan stitching, after a
timing-driven global placement that ended far from the clock.

.. code-block:: text

   worst slack max -4168.3
   tns max -4036753.2
   Error: scan_stitch.tcl, 32 dir_reset_sync.first_stage$_DFF_PN0_ has no scan mux in front of D

The worst paths all started at ``scan_en``, which the flow's session left free
so that shift paths get repaired. It drove 11,962 scan-enable pins and clock
gate test pins through one net, and the scan swap had also put scan muxes in
front of the reset synchronizers, so that ``scan_en`` and ``test_mode`` reached
the reset of the whole block. The reset synchronizers then failed the stitch.

The fix that followed:

- The reset synchronizers stay plain flip-flops and join no chain.
- ``test_mode`` is held at 0 in the flow's session, because with it free the
  reset bypass put the reset pins straight onto every gated output.
- ``scan_en`` is left free in the flow only, where it may change once in nine
  directory cycles, because it moves only while the chains shift at 100 MHz.
  Sign-off holds it at 0 in ``func`` and at 1 in ``shift``.

Run 3 placed the design with these changes.
