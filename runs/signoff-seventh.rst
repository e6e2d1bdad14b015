signoff-seventh: SIGNOFF PASS with a 12 ps hold margin
======================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` rebuilt the design from an empty build folder at
commit 46ec5eb, which raises the router's hold repair margin from 5 ps to 12 ps. In run
signoff-sixth the FF hold slack was +2.1 ps, and a chip that times the block flat reads a few ps
less than the block alone. The layout reached GDS, the hand-off views were written and read back,
every own check passed, and the sign-off command passed every check that applies:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full list of check lines and own steps is in ``signoff-seventh-report.txt``, and the run
wrote its figures to ``signoff.csv``. The checks that do not apply are the same as in
signoff-sixth. The pending list was empty.

================================  =======================  =======================  ==============
Figure                            signoff-sixth            signoff-seventh          Limit
================================  =======================  =======================  ==============
Setup slack, func, SS             +38.5 ps                 +38.2 ps                 >= 0
Hold slack, func, FF / SS         +2.1 / +12.3 ps          +9.6 / +22.8 ps          >= 0
Setup / hold slack, shift         +736.8 / +2.1 ps         +737.2 / +9.6 ps         >= 0
clk mean arrival, SS / FF         256.7 / 154.8 ps         256.8 / 154.9 ps
clk insertion, latest register    263.2 SS, 159.3 FF ps    263.4 SS, 159.6 FF ps    <= 350 ps
Clock skew, port skew             23.6 ps, 7.1 ps          23.3 ps, 7.0 ps          port 30 ps
Clock pin slew                    30.2 ps                  30.3 ps                  60 ps
Static IR drop, VDD / VSS         2.53% / 2.13%            2.53% / 2.10%            3%
DRC markers beyond stock          0                        0                        0
Router violations                 0                        0                        0
Reserved-track shapes             0                        0                        0
Trunk wire off M5 to M7           38.4 um                  38.1 um, within 0.1 um of a pin
Pin-dense cells padded            41,502                   41,502, none without
SLVT share                        5.21%                    5.13%                    25%
Start utilization, placed         49.94%, 52.84%           49.94%, 53.73%           50% at start
Mutants caught, all / control     86.7% / 95%              86.7% / 95%              85%, 70%
Lines and branches covered        99.0%, 98.9%             99.0%, 98.9%             90%
Power (workload)                  89.1 mW                  89.5 mW                  estimate
Synthesized cells                 60,765                   60,765
Placed cells                      71,086                   74,877
Cell area                         11,222 um2               11,508 um2
Die area                          33,004 um2               33,004 um2               33,005 um2
================================  =======================  =======================  ==============

The larger margin took 3,791 more cells, almost all hold delay buffers, and 286 um2 of cell area,
and left setup within 0.3 ps. The FF hold slack rose from 2.1 to 9.6 ps, which leaves room for
the 4 to 6 ps by which flat timing at the chip can read worse than the block alone. The
stand-alone constraint files, read back with the routed netlist and SPEF in the hand-off step,
read the worst output path 10.2 ps (setup) and 16.2 ps (hold) more pessimistic than sign-off in
functional mode at SS, and 5.8 ps and 12.4 ps at FF, since they lose the common clock path
credit. The deck ran on 69 of the die's 345 windows, as in every run.
