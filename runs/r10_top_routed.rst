R10: the top routes
===================

The top had never passed detailed routing. Five trials on the same RTL, each from the
floorplan with 8 threads, found two causes and removed both.

The first trial carried the changes that had waited for a clean run: the clock tree past
the north supply pins, the restore pair at the west end of the load pins, and the lane
views from the routed lane. Global routing ended with no overflowing edge but 11.7% of
the die above what detailed routing can fill, and detailed routing stopped at 7,595
faults. The extraction that follows then refuses to write parasitics (RCX-0577, 1,729
shorts). Two groups of faults stood out in the router's report:

- 1,443 faults touched a lane, about one per lane pin: every top net reached its lane
  pin by dropping from M7 through M6, which the lane's abstract covers. The abstract's
  obstruction is one rectangle a layer, grown past the outline, and it covers the M5
  pins too, so the router could not come along the pin's own track.
- Most of the rest lay over and beside the restore pair (x 200 to 260 um): 2,400 in
  one 20 x 20 um window at the east pin edge of the pair, where the bits of both
  buffers crossed the pair on M6.

``scripts/lef_pin_access.py`` now cuts a slot over each pin in the abstract. A first slot
as wide as the pin and one track's spacing still left 446 spacing faults at the slot
edges, because the router treats the obstruction as wide metal, whose M5 spacing is
72 nm; the slot now leaves that much on each side. The two buffers of a pair now face each
other across a 20.16 um channel that holds their shared write drivers and read mux, so
that those bits cross the buffers north and south on M5 and M7, which are nearly free.
A trial that instead lowered the buffers under a strip of port-register rows moved the
crowding from the north edge to the strip under the buffers (152% at (237.1, 136.8)),
and was dropped.

==========================================  =============  ============  ==========  ========
Trial                                       Die > 100%     Worst GCell   WNS at GRT  Faults
==========================================  =============  ============  ==========  ========
first run, pairs back to back               11.7%          134%          +2.3 ps     7,595
narrow pin slots, M6 straps every 10.8 um   9%             151%          -18.0 ps    4,722
buffers lowered under a register strip      10%            152%          -11.0 ps    not run
pairs facing a channel, wide pin slots      7.7%           150%          -26.0 ps    0
same, rebuilt on the final outline          8.3%           135%          +13.8 ps    see R12
==========================================  =============  ============  ==========  ========

The density of the top's global placement went from 0.55 to 0.45 in the second trial
and stayed there. The M8 and M9 mesh was widened at the same time (see R12 for its drop).

The outline at RTL freeze comes from the scan-inserted databases of the second trial:
9,161.8 um2 of standard cells in the lane and 8,425.5 um2 in the top (3_scan_swap, taps
included). With the 36 SRAMs they give a 489.132 x 195.75 um die at 63%, 1% larger than
the 486.8 x 194.7 um that the trials used; the last row of the table is on that outline.
