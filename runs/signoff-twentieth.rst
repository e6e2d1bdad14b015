signoff-twentieth: the eight-lane derivative again, without revision A's clock targets
======================================================================================

``SIGNOFF_CLEAN=0 SIGNOFF_LEVELS=lanes8 make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit
3633c84 in a fresh clone whose ``build`` held a copy of the eight-lane derivative's folder of run
signoff-nineteenth, 85 minutes. Its sign-off command shared run signoff-nineteenth's lock file, so
the two runs' sign-off commands ran one at a time. Commit 3633c84 hands revision A's clock targets to
revision A's clock tree stage alone (run signoff-nineteenth).

The clock tree stage ran again with no root trim (mean clk arrival 245.9 ps slow and 146.8 ps fast
right after the tree, as in release 1.9), and the routed DEF and GDS are byte for byte those of
release 1.9's run signoff-eighteenth. Every own check passed, and so did the sign-off:

.. code-block:: text

   SIGNOFF PASS gaeta_ser_lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of run signoff-eighteenth: setup +14.6 ps at SS, hold +18.3 ps at SS and
+9.3 ps at FF, 11,976 um2 of cells, 74,422 placed instances, 90.160 mW on the workload, IR drop
2.10% on VDD and 2.32% on VSS, the timing models within -1.73 to +1.27 ps of flat timing, and
32,000 bytes per 1,000 cycles in the workload, large-submessage, flat-record and small-field
windows. The hand-off took 21.5 minutes and the sign-off command 29 minutes.
