Grid density for the lane buffers
=================================

Run ``whole1`` read 2.22% of static drop on VDD at a lane buffer, against the
specification's 2% (``whole-signoff-1.rst``). The lane buffers of columns 1 and
2 drew their 1.2 mW each through one M8 band and at most one M7 strap, with the
block's M9 pins 21.6 um apart.

The grid now has M7 straps every 5.4 um and M8 and M9 straps every 10.8 um, with
the same widths and via cut pitches as before. M8 and M9 carry no signal, and M7
is the least used signal layer. A trial layout in its own build folder, checked
by run ``trial_ir`` (power, IR, slack, routing and DRC), brought the drop well
inside the limit with timing and routing still clean.

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD: 0.90508 % (at most 2), 5.7 mV at clkbuf_0_clk_rxa (21.384, 62.37)
           drop/VSS: 0.8546 % (at most 2), 5.38 mV at clkbuf_0_clk_rxa (21.384, 62.1)

==================  ===================  ===================
Figure              Run ``whole1``       Run ``trial_ir``
==================  ===================  ===================
drop on VDD         2.223% (14 mV)       0.905% (5.7 mV)
drop on VSS         within limit         0.855% (5.4 mV)
worst node          lane buffer, col. 2  clk_rxa root buffer
setup slack at SS   +19.6 ps             +26.1 ps
hold slack at FF    +5.2 ps              +6.3 ps
wire length         487,331 um           488,590 um
router violations   0                    0
==================  ===================  ===================

The drop rests on the block's own pins as the feed, which is the integration
assumption in ``doc/integration.rst``, and on the limits' fixed powers for the
RAMs, whose views are typical-only.
