Routing at the lane buffer pins
===============================

The first detailed route of the real design stalled. After about 17 iterations
the router still reported between 1,370 and 1,520 violations, 1,273 of them
spacing on M4 against a fixed shape, and the run was stopped.

The violations lay along the pin edges of lane buffer columns 0, 2 and 3
(x = 18.52, 56.37 and 75.29 um). Column 1 at x = 37.44 um was clean. The
columns stood 18.923 um apart, which is no multiple of the M3 and M5 track
pitches (0.036 and 0.048 um), so the M4 pins of each column met the vertical
tracks at a different phase, and only column 1's phase let the router reach
every pin.

The floorplan now places every lane buffer column with its left edge at 0.139 um
modulo 0.144 um, the common period of the two pitches, and the stage refuses a
column that lands elsewhere. A trial that moved the three columns by 22 to 85 nm
routed with no violation, and so did the full flow from the committed scripts.

==================  ==================  ======================
Figure              Old columns         Columns on the phase
==================  ==================  ======================
router violations   about 1,400, flat   0
global overflow     none                none
route stage time    stopped at 4.5 min  about 1.5 min
==================  ==================  ======================
