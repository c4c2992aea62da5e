P3: placement with per-bank funnel selects and the faster padding unit
======================================================================

Run P3 placed commit 5948362 (per-bank select and output registers in the
funnel shifters, padding unit reading each staging word once) with
``make -f flow/flow.mk ci`` on 8 threads, in 38 minutes on a shared
machine.

.. code-block:: text

   Synthesized cells             100,435
   Logic / macro area            13,506 / 14,196 um2
   Core                          297.32 x 198.18 um (aspect 1.500)
   Die                           299.48 x 200.34 um
   Utilization                   47.0% at the start, 50% after placement
   Scan flops                    17,067 in 8 chains of 2,110 to 2,111 on clk, 504 on pclk
   Spare cells                   80 clusters, 1,840 cells (1.7% of instances)
   worst slack max               -67.9
   tns max                       -596.0
   Global-route overflow         none
   FLOORPLAN CHECK PASS, CI PASS on flow.sdc, func.sdc and shift.sdc
   early sign-off: lock, placement, exceptions, constrained, sdc pass

The funnel-shifter group is gone.
Every violating endpoint (18) now lies in the result queue, on paths from the
``res_ready`` pin (450 ps outside) through the pop logic to the enables of
the 64 output flops:

.. code-block:: text

   res_ready (in)                      451.8
   input8022 (HB3xp67)        123.0    574.8
   u_tracker pop logic        158.8    733.6
   buffer to 15 enables       110.0    843.7
   data multiplexer           170.0   1013.7
   slack                              -67.9

Commit 056d736 turns the queue into a two-entry ring written only by push,
so ``res_ready`` moves only a read index and a count.
The input buffer on the pin is a slow hold buffer; the port buffering
should use a plain buffer, which is still open.
