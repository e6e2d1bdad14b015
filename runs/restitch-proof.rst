restitch-proof: equivalence of the clock tree stage's netlist
=============================================================

The clock tree stage builds the trees, stitches the scan chains again in tree order and adds the
hold buffers. Until now nothing checked its netlist before sign-off's equivalence check on the
routed netlist, and that is where the restitch fault of the grade's closure was first seen (run
fast-closure, fixed in commit c19c64d). The stage's netlist is now written from its database and
proved equal to the RTL by the same equivalence script as the placed netlist (``make equiv-cts``,
in ``cts/equiv`` of the build folder), with ``scan_en`` held at 0, the scan outputs taken off and
both clocks listed. The global route stage depends on the proof's pass marker, so ``make route``
and ``make gds`` stop before routing at every level that builds a tree: revision A, the grade and
the derivative. The marker is written only after a pass. The proof runs again when its netlist,
the RTL, the Liberty files or the equivalence scripts change, and a failed proof runs on every call.

Passes
------

Both levels were proved on copies of the release build folders, with the clock tree databases
as released. Each proof compared 358 outputs, 674 RAM pins and the registers, 14,815 in revision
A's reference against 14,828 in its netlist and 14,816 against 14,829 for the grade, as in the
placed proofs.

==========  ============  ============  ======  =========  ==========
Level       Tree buffers  Hold buffers  Chains  Result     Proof time
==========  ============  ============  ======  =========  ==========
Revision A  993           1,981         16      equal      13.4 s
Grade       1,395         2,152         16      equal      15.5 s
==========  ============  ============  ======  =========  ==========

In the last CI run the placed netlist's proof took 11.8 s for revision A and 13.3 s for the grade,
so the proof after the tree costs about as much. The whole target, with the netlist written and
the reference built, took 14.9 s for revision A and 18.1 s for the grade.

Both levels were then rebuilt by the current flow up to the tree, revision A from its outline in
67 s and the grade from synthesis, with its fifteen candidate trees built one at a time, in 287 s.
Both clock tree DEFs came out byte for byte equal to the release's. The netlist's hash was
unchanged, so the proof did not run again. The derivative's build folder also shows a pass on its
first build with the proof (15.0 s, four RAMs compared at their pins).

Fail on the restitch before its fix
-----------------------------------

The grade's clock tree stage was rebuilt in another copy of its build folder with
``flow/scan_restitch.tcl`` of commit 94733db, the parent of the fix, and the rest of the flow as
it is now. ``make VARIANT=fast route`` stopped before global routing:

.. code-block:: text

   make: *** [tools/equiv.mk:23: .../cts/equiv/passed.txt] Error 1

The check found the netlists different after 54.7 s. The first output to differ is
``s_axis_tready``, 188 frames into the counterexample. With the registers paired by name it listed
14,111 points that differ, first ``m_axis_tvalid``, ``s_axis_tready`` and the write and chip
enables of the ring RAM of bank 0, slice 0. Its suspect cells sit near those outputs (the
``m_axis_tvalid`` port buffer, ``u_egress.head_valid`` and two NOR gates), not at the rewired
cells. Its own lines are quoted in the tools list (Tools, section Equivalence). No pass marker was left and no
route folder was made. The next ``make`` ran the proof again (57 s) and stopped at the same place.

We found the cause by comparing the faulty netlist with the good one. The chain lists are the
same, but the new last flops of chains 4 and 9 drive functional loads that they did not drive
before:

=====  ========================================  ==============  ========================================
Chain  New last flop                             Rewired buffer  Registers behind the moved load
=====  ========================================  ==============  ========================================
4      ``u_recend_fifo.g_entry[15].stored[16]``  rebuffer7022    ``u_splice.rec_slot_next[1]``, [9], [17]
9      ``u_splice.g_line[3].stored[236]``        rebuffer7023    ``u_splice.rec_restart[12]``, [27], [42]
=====  ========================================  ==============  ========================================

The moved loads are pin B1 of ``_082428_``, which ``u_recend_fifo.g_entry[14].stored[1]`` drove
before, and pin C1 of ``_075020_``, which ``u_recend_fifo.g_entry[24].stored[21]`` drove.

These are two of the four repair buffers and all six splice registers of run fast-closure. With
the fixed restitch put back, only the clock tree stage ran again, its DEF was again equal to the
release's and the proof passed (100.6 s for the stage and the proof).

====================  ====================  ==============================  ==========  ============
Restitch              Clock tree DEF        Proof                           Proof time  Global route
====================  ====================  ==============================  ==========  ============
94733db (before fix)  differs               not equal, ``s_axis_tready``    54.7 s      not started
c19c64d and later     equal to the release  equal                           15.5 s      may start
====================  ====================  ==============================  ==========  ============

What the proof does not cover
-----------------------------

The proof covers functional mode only. ``scan_en`` is held at 0 and the scan outputs are off both
sides, so a restitch fault that only breaks the chains (a lost link, a wrong order, a flop left
out) passes it. The chain check and the scan shift simulation of the routed netlist in ``make
signoff`` cover those. Glitches and clock domain crossings are not checked, as in the placed
proof. Repair after global and detailed routing, decap and fill come after it, and only sign-off's
equivalence checks on the routed netlist cover them. Revision B is a change on revision A's routed
database without a restitch and never passes through this stage. CI stops at placement and does
not run the proof.

The stamps of the clock tree and routing stages hash ``flow/route.mk``. The change there makes
every level rebuild from its clock tree (the grade with its candidate trees) on its next
``make``. No level was routed after the change.
