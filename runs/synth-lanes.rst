synth-lanes: first synthesis and the lane count
===============================================

We synthesized the full RTL at the slow corner with LVT and SLVT cells, registers kept one for
one, and the functional constraints, once for each lane count that the plan allows. The counts
are every cell of the synthesized netlist.

=========  ==========  ==========  ==============  =====================
``LANES``  Cells       Registers   Area (um2)      Worst slack, ideal
=========  ==========  ==========  ==============  =====================
8          66,201      15,652      15,645          -195.6 ps
7          62,732      15,090      15,206          -139.3 ps
6          61,065      14,580      14,939          -95.4 ps
=========  ==========  ==========  ==============  =====================

The slacks are the synthesis tool's own, with ideal clocks and fan-out wires before any repair,
so they show where logic is deep rather than what placement will reach. The eight-lane run came
from an earlier snapshot of the splice and scope stack than the other two.

The plan expected 54,000 cells at eight lanes. The largest differences are the packer (about
24,700 cells alone at eight lanes, against 18,000) and the splice (about 11,900, against 5,000).
Neither scales much with the lane count, so even six lanes leave the placed count at about
65,500, the nearest of the three to the planned 50,000 placed instances. The top therefore
defaults to ``LANES`` = 6. The specification (section Sizes and margins) carries the counts and
the outline that follows from them.
