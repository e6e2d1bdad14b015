hooks-rerun: layout tool commands behind named hooks
====================================================

The clock tree, repair and routing scripts used a few commands and options that OpenROAD does not
have: holding nets to layers, the tree builder's inverter and skew options, hold repair on missed
endpoints only, repair of nets under case analysis, trunks routed first, repair on extracted wires
and extraction for the timer. They moved into named procedures of the layout hook file, and the
flow's scripts call the procedures (commit 27cfd24).

The frozen design was then built twice to GDS from empty build folders, once from commit b631172
(before) and once from commit 27cfd24 (after), at 4 threads for every stage and 8 for detailed
routing. Every file that the stages hand on was compared byte for byte.

=========================  ===============  ===============
File                       Before           After
=========================  ===============  ===============
Synthesized netlist        1b20f99f5f07     1b20f99f5f07
Placed DEF                 80b453ea6cdb     80b453ea6cdb
Clock tree DEF             94364b28166b     94364b28166b
Global route DEF           d1d287d754c4     d1d287d754c4
Final DEF                  7d0eea083b88     7d0eea083b88
GDS                        85ee5256d933     85ee5256d933
=========================  ===============  ===============

The hashes are the first twelve hex digits of each file's MD5 sum. The timing lines of the
placement, clock tree and routing logs were equal too, ending at the router's extraction with:

.. code-block:: text

   timing: slow setup wns 30.2 tns 0.0
   timing: slow hold wns 13.2 tns 0.0
   timing: fast setup wns 226.5 tns 0.0
   timing: fast hold wns 5.1 tns 0.0

No sign-off check was run on these builds.
