R04: the height of the north band
=================================

With the staging buffers upright (46.8 um, pins east or west) the band needs rows under
the buffers for the buses that run along it: the restore pair's 512 read bits leave on
its outer edges for all four lanes, and the lanes' export words cross to the spill pair
in the east. Four runs with the same RTL (18:20, SLICES = 2) and flow varied only the
strip of rows under the buffers, at the corrected outline of 486.8 x 194.7 um.

=======  ======  ===============  ========  =========  ========  =============  =============
Strip    Band    Lane (w x h)     Lane WNS  Top WNS    Top TNS   Top overflow   Worst gcell
=======  ======  ===============  ========  =========  ========  =============  =============
5.4 um   54.8    116.3 x 137.2    +32 ps    +59 ps     0         144,245        644%
10.8 um  60.2    116.3 x 131.8    +29 ps    +41 ps     0         60,972         380%
16.2 um  65.6    116.3 x 126.4    +28 ps    +44 ps     0         10,542         194%
21.6 um  71.0    116.3 x 121.0    +30 ps    +61 ps     0         309            149%
=======  ======  ===============  ========  =========  ========  =============  =============

We took 21.6 um: the band is 71.0 um and the lanes 116.3 x 121.0 um, placed at about
84% of the lane. The lanes still route with no global-routing overflow, and the
first routed lane at this size (run R05) has no router violation, so the band was
grown at the lanes' expense as the specification allows, not the outline.
