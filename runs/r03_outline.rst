R03: the outline counted the SRAMs twice
========================================

The own utilization check measured 52.4% flat utilization at placement against the
63% that sized the outline. The outline script had taken the synthesis report's chip
area as the standard-cell area; that figure already includes the macros (2,201.5 um2
per lane, 6,069.6 um2 at the top), and the script added them again, so the core was
about 16,000 um2 too large.

The outline is now derived from the standard-cell area of the scan-swapped databases,
taps included (lane 9,055 um2, top 8,281 um2 at SLICES = 2), plus the 36 SRAMs, over
0.63, as a 2.5:1 rectangle.

===========================  ===================  ===================
Figure                       Before               After
===========================  ===================  ===================
die                          575.2 x 230.0 um     486.8 x 194.7 um
lane                         138.4 x 177.9 um     116.3 x 121.0 um
flat utilization, placed     52.4%                66.0%
===========================  ===================  ===================

The placed figure is above 63% because repair and buffering add cells after the
scan swap that sized the outline.
