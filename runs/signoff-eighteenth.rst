signoff-eighteenth: the grade and the eight-lane derivative after the port buffer and trunk fixes
=================================================================================================

Run signoff-seventeenth left the grade with one clock trunk jog and the eight-lane derivative with
one port whose timing model read 2.82 ps optimistic. Commits e180d80 (port buffers beside their
pins) and 0bdb5ca (a trunk that leaves its layers away from a pin is routed again) mend both causes.
At commit 0bdb5ca revision A's routed DEF and GDS, revision B's and the two-RAM derivative's DEF were
rebuilt from empty folders and are byte for byte those of run signoff-seventeenth, so those three
levels stand as signed off there.

This run redid the other two levels on a copy of signoff-seventeenth's build, at commit 94164c2,
with ``SIGNOFF_CLEAN=0 SIGNOFF_LEVELS="fast lanes8" make signoff SIGNOFF_ARGS="--record -j 8"``. Each
level reran the stages whose inputs had changed: the grade from its route (its placement repair
moved no buffer and gave the same database), the eight-lane derivative from its placement repair,
which moved 27 port buffers. Its sign-off commands shared signoff-seventeenth's lock, so they ran
after that run's. Every own check passed on both levels:

.. code-block:: text

   SIGNOFF PASS gaeta_ser_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's router rerouted the one trunk (``route: 1 clock trunks leave their layers away from a pin:
clknet_leaf_3_clk``), and its rule report now reads every trunk piece off M5 to M7 within 0.15 um of a
pin. The eight-lane derivative's timing models are within the bars at every port.

=============================  ====================  ====================
Figure                         Grade                 Eight-lane
=============================  ====================  ====================
Setup at SS                    +28.5 ps              +14.6 ps
Hold at SS, at FF              +20.4, +6.7 ps        +18.3, +9.3 ps
Scan shift setup               +665.0 ps             +757.7 ps
Cell area (goal)               11,150 (11,700) um2   11,976 (12,086) um2
Placed instances (goal)        69,960 (74,000)       74,422 (75,400)
Power on the workload (goal)   94.55 (99.5) mW       90.16 (92.6) mW
IR drop VDD, VSS               2.68%, 2.16%          2.10%, 2.32%
Mean clk arrival SS, FF        235.58, 142.49 ps     239.40, 143.54 ps
Models against flat, worst     1.72 ps pessimistic   1.73 ps pessimistic
=============================  ====================  ====================

The grade's mean clk arrival is within 5 ps of revision A's figures of releases 1.4 to 1.8 (232.8 and
140.4 ps), which its footprint check holds; revision A's own moved to 248.4 ps in run
signoff-seventeenth. The eight-lane derivative's arrival is not held.

The run's exit status was 2. Its summary also judged revision A, revision B and the two-RAM
derivative from the logs copied with signoff-seventeenth's build while that run's sign-off commands
were still going, and found no verdict in them; those three levels' verdicts stand in
signoff-seventeenth's build. ``make signoff`` now sums up only the levels that a partial run names.
The run took 120 minutes, most of it waiting for signoff-seventeenth's sign-off commands; the grade's
own steps took 24.5 minutes and the eight-lane derivative's 25.5, and their sign-off commands 20.5 and 27.9.

Excerpts are in ``signoff-eighteenth-report.txt``.
