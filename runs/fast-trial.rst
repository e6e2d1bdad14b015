fast-trial: the 1.2 GHz grade's first synthesis and placement
=============================================================

The grade was synthesized from revision B's patched sources with the 833 ps constraints
(``make GRADE=fast place`` at commit d6b63e9, medium synthesis effort) and placed with the
same floorplan, grid, scan swap, stitch, repair and spare stages as revision A. Synthesis gave
61,130 cells and 14,928 um2 (revision A at 909 ps: 60,775 cells and 14,880 um2), with a
fan-out estimate of -114 ps (-94 ps for revision A at 909 ps). The floorplan check reads a
start utilization of 50.09%, against the grade's bound of 53%.

``make GRADE=fast path-classes`` lists the worst setup paths of each class on the placed
database, with ideal clocks and placement parasitics. Beside it are the same classes of revision
A's placement at 909 ps, from the build of run signoff-eleventh:

=================================  ==================  ==================
Class                              Grade, 833 ps       Revision A, 909 ps
=================================  ==================  ==================
Register to register, clk          -7.3 ps             +20.9 ps
Ring read into the splice          +240.1 ps           +314.7 ps
Prefix slot read                   +426.2 ps           +497.2 ps
Into the RAMs                      +467.5 ps           +556.0 ps
Scope stack loop                   +35.6 ps            +46.0 ps
``m_axis_tvalid``                  +93.8 ps            +98.3 ps
``s_axis_tready``                  +109.5 ps           +91.8 ps
Stream inputs, ``m_axis_tready``   +123.5 ps           +140.2 ps
Other stream outputs               +214.5 ps           +287.3 ps
AHB inputs                         +930.7 ps           +889.1 ps
AHB outputs                        +1,183.7 ps         +1,151.2 ps
=================================  ==================  ==================

.. code-block:: text

   class: register to register, clk worst -7.3
         -7.3  u_desc_table.i1_def[1]$_SDFF_PP0_/QN -> u_level_track.e1_steps[0]$_SDFF_PP0_/D
         -0.4  u_desc_table.i1_def[1]$_SDFF_PP0_/QN -> u_level_track.e1_steps[5]$_SDFF_PP0_/D
          5.8  u_desc_table.i1_def[1]$_SDFF_PP0_/QN -> u_level_track.e1_steps[4]$_SDFF_PP0_/D
          6.1  u_recend_fifo.read_ptr[1]$_SDFFE_PP0P_/QN -> u_splice.dist_end0[2]$_SDFF_PP0_/D
   class: ring read into the splice worst 240.1
        240.1  u_ring.g_bank[0].g_slice[1].u_ram.u_ram/rd_out[41] -> u_splice.g_line[0].stored[105]$_DFF_P_/D
   class: output m_axis_tvalid worst 93.8
         93.8  u_clk_reset.stage2_n$_DFF_PN0_/QN -> m_axis_tvalid
   class: output s_axis_tready worst 109.5
        109.5  u_clk_reset.stage2_n$_DFF_PN0_/QN -> s_axis_tready

Placed timing is within 1% of the period, so the placement went on to the clock tree without a
change. The two gated outputs of review row G1 keep +94 ps and +110 ps before the tree, and the
ring reads of row G2 keep +240 ps: the splice registers the read data in its first stage with no
logic, so the 463 ps budget of the plan is not approached. Every stream input and output but
``m_axis_tready``, ``s_axis_tvalid`` and the two gated outputs keeps over 200 ps. The failing
register paths are one cone, from the descriptor table and the splice's end counters into the
level tracker's step registers (``e1_steps``), 30 cells deep and already in SLVT; run
fast-closure follows them to sign-off.

Port figures at this stage count from an ideal clock; the port budgets count from the mean
arrival once the tree is built, so the routed figures are in run fast-closure.
