.. ============================================================================
.. spare_cells.rst: spare cell groups in revisions 0 and 1
.. ============================================================================

==========================================
Spare Cells in Revisions 0 and 1
==========================================

1. Runs
=======

The spare stage (``make spares``, flow/spares.tcl with the sites of
flow/spare_sites.py) was added between detailed placement and scan
stitching, and the base and revision 1 were laid out again from it. The
trials below ran on the detailed placement of the working tree at 40c67d1's
parent, whose placement is the one every later build reproduces. The figures
come from ``build/spares/sites.json``, ``build/spares/spares.rpt`` and
``scripts/spare_report.py`` on the routed DEF.

2. Site lattice
===============

The first trial set sites on a square grid of 180 um pitch, which covers a
Manhattan radius equal to the pitch. It gave 174 groups, 2,784 spares or
2.7% of the cells, above the plan's 2%. A checkerboard lattice (the grid
points whose indices add up to an even number) covers the same radius with
half the sites, since Manhattan circles of that radius tile the plane. The
trials of the lattice are listed in the table below.

=========================  ==========  ===========  =====  ======  =======  ===========
Trial                      Fraction    Pitch (um)   Grid   Added   Groups   Farthest
=========================  ==========  ===========  =====  ======  =======  ===========
Lattice, cells missed      0.015       139.4        128    13      141      175.7 um
Lattice, cells missed      0.012       170.8        88     33      121      179.7 um
Lattice, all cells         0.011       161.7        99     24      123      179.1 um
Lattice, all cells (kept)  0.009       178.8        89     20      109      179.9 um
=========================  ==========  ===========  =====  ======  =======  ===========

The first two trials read only 80,274 of the 97,649 placed cells, because
the site script's DEF pattern skipped components that carry a SOURCE
attribute (the 17,375 repair buffers). Their spacing was measured against
too few cells, and the spare report on the routed DEF found a cell 198.8 um
from the nearest group. With the pattern fixed, the kept fraction gives one
group for every 1,780 placed cells.

3. Result
=========

The routed layouts carry the counts listed in the table below (spare report
of ``make spare-report`` and ``make eco-spare-report`` on the builds of
commit 3c7fad4, equal in a clean clone; revision 1's cell count is that of
the first ECO build, before the fix of section 4).

===========================================  ===============  ===============
Figure                                       Revision 0       Revision 1
===========================================  ===============  ===============
Groups                                       109              109
Spare cells                                  1,744            1,744
Tie cells                                    545              545
Standard cells after routing                 104,629          104,980
Spare share                                  1.67%            1.66%
Farthest standard cell from a group centre   183.8 um         183.8 um
Spares in use                                0                0
===========================================  ===============  ===============

The farthest cell is a wrapper cell of a tag macro's control in the tag
rows, where the rows between the macros are short. The negative case of the
report, the layout without the group that serves most cells (group 37),
fails the 200 um limit as it should.

4. Revision 1 on the new base
=============================

Revision 1's ECO stage first stopped on the new base: its choice of scan
enable nets for the new registers took every net on a scan enable pin, which
now includes the spare flops' tie nets, and it stopped on a dont_touch tie
net (ODB-0373). It now leaves the spares out.

The stage then ran through, but the whole sign-off of run 24 (clean clone
of 983ac8b, ``--release``) failed one check, the clock-pin slew at the
typical corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 597 s
     fail slew/func/typ_1p20V_25C: 185.03 ps (at most 150),
       u_claim.entry_was_holding[7]$_DFF_PP0_/CLK; 17 of 12592 pins over

A new register joins a leaf of the frozen tree with fanout room. The 218
spare flops fill some leaves near the claim unit, so the nearest leaf with
room lay up to 454 um from a new register, and the leaf's wire grew by that
much. Moving each register to within 120 um of its leaf's driver left 3 pins
at 173.5 ps, because the driver does not lie among its sinks. The stage now
takes the leaf with room whose box of driver and sinks lies nearest, and
moves the register into that box when it lies more than 40 um outside. The
figures against release 1.0's are listed in the table below (sign-off's
``frozen`` and ``clocks`` checks, ``--only``, on the working checkout's build
of 0efbb40).

================================  ===========  ============  ============
Figure                            Release 1.0  Nearest leaf  Nearest box
================================  ===========  ============  ============
Cells added (sign-off's count)    385          393           396
Cells removed                     27           42            42
Registers moved toward a leaf     ---          0             55
Worst clock-pin slew, typical     129 ps       185 ps        86 ps
Antenna violations after routing  0            0             0
================================  ===========  ============  ============

The netlist patch reuses nets of the routed base by function, and the new
base's repair buffers differ, so the patch reuses fewer nets. The 396 added
cells leave four of the 400-cell disturbance goal.

5. Not done
===========

The stage does not check the group's spread against a limit of its own; the
report fails a group whose cells spread beyond 40 um from its centre, which
none does. The spacing is measured to group centres, not to the nearest
spare of a given type.
