ir-bumps: RAM stacks and bump feed points
=========================================

signoff-second failed the static IR drop at the two prefix RAMs. The analysis fed each net over
its M9 pin shapes, and each RAM supply pin reached the grid through one via stack of single
cuts. The analysis takes each RAM's current into the middle of every M4 supply pin, and a 96 nm
wide pin costs a few microns of M4 to the one off-centre stack, about 30 ohm against the stack's
46 ohm.

We fed both nets from bumps at a stated pitch instead (40 um for each net, VSS offset by 20 um
in x and y, each bump a 16 um pad over the nearest full M9 strap, ten points a bump), and changed
the grid: a stack at every column under each M9 shape of the pin's net on every RAM pin, M9
segments of both nets over each RAM, a VDD strap near each core edge, M9 segments where a group
of rails runs more than half a pitch past its last crossing, and M8 straps at half the pitch.
Stacks went from 2,754 (VDD) and 2,948 (VSS) to 9,715 and 11,511.

===========================  ===============================  ===============================
Grid and feed                VDD drop                         VSS drop
===========================  ===============================  ===============================
Old grid, whole M9 pins      9.19%, 64.3 mV, prefix RAM 0     6.36%, 44.5 mV, prefix RAM 1
Old grid, one point a bump   11.84%, 82.9 mV, prefix RAM 0    8.93%, 62.5 mV, prefix RAM 0
New grid, 16 um bump pads    2.48%, 17.3 mV, prefix RAM 0     2.17%, 15.2 mV, a clock buffer
===========================  ===============================  ===============================

These come from ``signoff --only power,ir`` on a build of the flow at 89.7 mW, of which 57 mW is
the RAMs (Liberty power plus the specification's 3 and 1 mW). With one feed point a bump the new
grid still read about 4%, so the result depends on the 16 um pad, which the specification now
states. The router still left no violation and the rule report no shape on reserved tracks. The
whole sign-off of the next run repeats the figures on the frozen outline.
