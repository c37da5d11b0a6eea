place-01 to place-04: the macro channels overflow
=================================================

The first placement of the full netlist (``IQ_W = 10``) met timing with ideal clocks at the slow
corner, but a first global route on met1 to met4 overflowed, and almost all of it in the macro
channels. Overflow here is counted against the capacity left after the layer adjustments of
``flow/fastroute.tcl`` (met1 0.45, met2 0.35, met3 0.15, met4 0.10).

.. code-block:: text

   [INFO GRT-9010] 3148 gcell edges exceed the adjusted capacity by 5886 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (979.8, 731.4) (1007.4, 759.0) um: 146% of what detailed routing can fill; 1.7% of the die is above 100%.

Summed over 100 um squares (rows of y from 200 to 900 um, columns of x from 500 to 1,600 um), the
overflow stood in the middle channel between the two macro columns (x 1,000 to 1,060 um) and in the
channel between rows A and B:

.. code-block:: text

   y \ x   500 600 700 800 900 1000 1100 1200 1300 1400 1500
     800     6   0   0   0   1  188    0    0    0    0    0
     700     3   0   0   0  15  811    0    0    0    0    0
     600    18   0   0   0   6  304    0    0    0    0    7
     500    59  45  28 275 833  284   61  174  429  212   42
     400     0   4   3  41 191  372    6   18   54   23    3

Cause
-----

The placer filled the channels to the same density as the open core. A channel is the only way
between two macros (they block met1 to met4), so the cells there took the tracks that the wires
between the rows and the two columns need, and the cells' own pins crowded them further. The
worst spots were the channels' mouths: where a row channel meets the middle one, and where it
opens to the west strip.

Fix
---

``flow/floorplan.tcl`` caps the cell density in the channels during global placement: 20% in the
middle and east channels, 40% in the channels between rows, and 20% in their mouths (120 um either
side of the middle channel and the first 60 um of each row channel). The caps leave room for the
read-data flops that belong at the macro pins. ``flow/post_global_place.tcl`` removes them after
global placement, since the detailed placer's check stops at the taps under a capped area.
(place-06 later halved the 20% caps to 10%.)

========  =====================================  ==================  ==================
run       channel caps                           overflow, tracks    in the channels
========  =====================================  ==================  ==================
place-01  none                                   5,886 (3,148 edges)  most of it
place-02  middle and east 20%, rows 40%          147 (138 edges)     not counted
place-03  and the middle mouths 20%              66 (62 edges)       2, at x = 521 um
place-04  and the west mouths 20%                35 (33 edges)       0
========  =====================================  ==================  ==================

Setup slack with ideal clocks at the slow corner went from +0.553 to +0.818 ns on clk_lane and
from +0.180 to +0.814 ns on clk_fec, since the cells of each engine now sit closer together.

The RTL of several units was edited between these runs, so the cell counts differ by some
hundreds; the floorplan and settings were the only changes made here. Detailed routing was not
run, so no DRC count exists yet. place-04 left 891 of the 9,276 clk_lane sinks beyond 3.4 mm of
the clk_lane pin, which place-05 mends.
