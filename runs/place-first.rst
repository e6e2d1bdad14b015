place-first: first placement misses by 57 ps
============================================

The first complete placement (synthesis, floorplan, grid, scan swap, timing-driven global
placement, port buffers and electrical repair, detailed placement) read at the slow corner:

==========================  ===========
WNS                         -57.53 ps
TNS                         -742.74 ps
Failing endpoints           30
Cells                       65,506
Utilization after placing   51.6%
==========================  ===========

All 30 failing endpoints start at ``u_level_track.e2_closes[9]`` and end in the scope stack's
step sums (``step_parent_one`` and ``step_parent_two``). On the worst path two INVx1 stages took
about 200 ps: one drove 11 loads with a 216 ps slew, and a buffer left by the electrical repair
had 147 ps. The flow ran only electrical repair after global placement, so cells kept the drive
strength that synthesis chose without wires. We added setup repair to the same stage
(run place-repair).
