integration-reports
===================

``make views`` on the routed and signed-off levels of run ``f5-signoff``
(outline 5,102.4 x 876.96 um), at commit ``e734064``, took 2 min 20 s of
wall time with 4 threads. The views themselves take under 10 s. Flat timing
of both corners, run by the project's own check, takes the rest. The
tables of ``doc/integration.rst`` were refreshed from this run with
``make integration-doc``.

Every view check passed, and each was also seen to fail on a bad input
(``make views-check-bad``): the router's own abstract, which closes
TopMetal2 over the supply straps, a copy with ``hop_strobe`` moved off the
west edge, a GDS copy without one partition, the partition's timing model
offered as the block's, and the reports without flat timing.

.. code-block:: text

   sign-off input           PASS  build/bhs_top/.../6_final.def is the file signed off
   instances of bhs_port                    PASS  4 in the GDS, 4 in the netlists
   instances of RM_IHPSG13_1P_256x32_c2_bm_bist PASS  10 in the GDS, 10 in the netlists
   black box bhs_phy                        PASS  0 shapes, 0 child cells
   supply pins added        none, the writer kept them all
   TopMetal2                74 obstruction boxes around the supply pins
   obstruction TopMetal2        PASS  74 boxes, 0 supply pin shapes under one
   ABSTRACT CHECK PASS
   timing model             PASS  349 pins, 5 ports marked as resting on the PHY
   boundary setup slow      INFO  slack 2.419 ns, u_port3/u_cfg.cfg_rdata[6]$_DFFE_PN0P_/Q to u_regs.finish_rdata[6]$_DFFE_PP0P_/D
   boundary hold  fast      INFO  slack 0.163 ns, u_port3/u_fir.out_data[6]$_DFF_PN0_/Q to out3_data[6]
   FLAT TIMING PASS
   integration reports      PASS  build/views/reports, VDD 0.505% of 3.0%, VDDA 0.0264% of 2.0%, 2 VDDA wires

The main figures of the reports are listed below.

=======================================  ====================  ======
Figure                                   Value                 Limit
=======================================  ====================  ======
``VDD`` drop, top worst plus partition   6.06 mV, 0.505%       3.0%
``VDD`` drop, top at the partition pins  1.98 mV, 0.165%       2.0%
``VDDA`` drop, scaled to 40 mA           0.317 mV, 0.026%      2.0%
``VDDA`` TopMetal2 strap, 10 um          20 mA of 160 mA, 12%  160 mA
Flat setup, slow, worst and across       +0.188 and +2.419 ns  >= 0
Flat hold, fast, worst and across        +0.060 and +0.163 ns  >= 0
``clk`` to ``out0_data``, fast and slow  1.20 and 2.53 ns      differ
=======================================  ====================  ======

The sign-off run loads ``VDDA`` with the PHY's single power figure of
14.4 mW, that is 12 mA, while the PHY draws 40 mA on ``VDDA``. Its
``VDDA`` drop of 0.095 mV is therefore scaled by 40/12 in the report, which
holds for a resistive grid with one load. The ``VDDA`` net has no vias, as
its TopMetal2 straps join the PHY pins on their own layer.

Not checked by this run: the shift-mode timing models (not written), metal
density, and any chip-level check. Flat timing reads the flow's own
extraction of each level for both corners, while the SPEF views are the
sign-off run's. The scan chain lengths in the integration notes were typed
from ``make -f scripts/checks.mk check-scan-top`` on the same netlists
(SCAN SHIFT PASS, 1 min 46 s).
