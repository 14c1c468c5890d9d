R01: first synthesis of the lane and the choice of SLICES
=========================================================

The first synthesis of the whole lane at SS, 900.9 ps, with the project's synthesis
script and the lane's SDC (registers kept, RVT/LVT/SLVT allowed), counted cells at
SLICES = 4 and SLICES = 2. The slice alone had been synthesized before.

==========================================  ========  =========  ================
Netlist                                     Cells     Registers  Area
==========================================  ========  =========  ================
one ``vpu_slice`` (60 ps uncertainty)       13,392    1,417      
``vpu_lane``, SLICES = 4 (RTL of 16:35)     93,067    13,769     14,778 um2
``vpu_lane``, SLICES = 4 (RTL of 17:25)     96,337    15,698     
``vpu_lane``, SLICES = 2 (RTL of 17:25)     58,689    10,297     
``vpu_top`` (RTL of 16:55, lanes as boxes)  51,471    11,563     13,423 um2
==========================================  ========  =========  ================

Each slice is about 13,400 cells (multiplier 5,350, FMA 4,770, ALU 1,640, conversions
1,170), so four slices are 54,000 cells before the banks, queues and control. The plan
is 70,000 cells a lane. SLICES = 4 lands 26,000 over it and SLICES = 2 11,000 under it,
so we set SLICES = 2 (``vpu_pkg``). It also keeps the lane well below the 110,000
synthesized cells that the sign-off can hold in one level on ASAP7, which SLICES = 4
would have reached after scan insertion and repair.

The price is throughput: the unit issues at most 8 FP32 FMAs per cycle instead of 16. The
specification's ``fma_issue_pct`` counts against the peak of 4 x SLICES per cycle, and
the bench also prints the absolute rate.

Not checked here: the count after scan insertion and placement, which the placement
runs give.
