.. ============================================================================
.. integration.rst: chip integration notes for tgs
.. ============================================================================

=====================================
TGS Integration Notes
=====================================

1. Block
========

The block is one flat hard macro named ``tgs``, an L-shaped outline of
3.150 x 2.264 mm with its northeast notch of 1.260 x 0.907 mm removed, for
5.989 mm2. The notch belongs to the chirp sequencer and ramp control. The
outline, the pins, the SRAM places and the power grid are the same in all
four revisions and in the 180 MHz speed grade, so that the chip can take
any of them in the same place. The clock tree is the same in revisions 0 to
2, and revision 3 and the grade have their own (sections 2.2 and 10).
Release 1.5 is the tape-out database of all five layouts (the TGS
releases, section 7): release 1.4's revisions 0, 1 and 3 and speed grade,
and revision 2 mapped again onto its spares.

2. Revisions
============

Three revisions are delivered. Revision 0 (the base) ships for the current
tracker. Revision 1 (the functional ECO) waits on the customer's approval of
the next tracker release and is built on revision 0's routed database.
Revision 2 adds the LIMIT register, whose OFF bit turns revision 1's retry
limit off for a frame, and is made on spare cells of revision 1 in metal and
via masks only. They differ as listed in the table below.

=======================  =====================  =====================  ========================
Item                     Revision 0             Revision 1             Revision 2
=======================  =====================  =====================  ========================
Displaced holder         Retries its next kept  Retries only if 2 x    As revision 1, or as
                         candidate              d2 <= gate, else       revision 0 in a frame
                                                leaves unassociated    with OFF at 1
Register 0x06            Unused, reads 0        DISPLACED, read-only,  DISPLACED, counts only
                                                [7:0], saturating      in frames with OFF at 0
Register 0x07            Unused, reads 0        Unused, reads 0        LIMIT, read-write, [0]
                                                                       OFF, reset 0, taken at
                                                                       the entry to DETECT
Registers                12,316                 12,374                 12,376
Layout                   Base, 2,032 spare      381 cells added, 34    24 spare cells used, 84
                         cells                  removed, none moved;   nets rerouted; masks
                                                macros, grid, clock    Metal1 to Metal5 and
                                                tree and pins kept     Via1 to Via4 changed
Scan chains 3 and 5      1,633 and 1,632        1,633 and 1,690        1,634 and 1,691
=======================  =====================  =====================  ========================

The interface specification, sections 11 and 12, gives the revisions'
function, and the README gives each layout's sign-off run. Revision 2 of
release 1.5 replaces release 1.4's, which was not signed off.

2.1 Spare cells
---------------

Revisions 0 to 2 carry 127 groups of 16 spare cells, placed at a pitch of
about 179 um and added wherever a point of a row lies farther than 180 um,
so that no standard cell lies more than 184 um from a group (plan, section
9.1). Every spare input is tied to the group's own tie cells,
outputs are open, and the spare flops are clock sinks of the clk_core tree,
with their scan enable tied low and their reset tied high. Revision 2 uses
24 of them in 10 groups between x 1.39 and 2.64 mm and y 0.29 and 0.62 mm
(the register unit and the output FIFO). The spares left for a later metal-only change of revision 2 are
listed in the table below. ``make rev2-spare-report`` lists every spare in
use with its connections, and ``build/spares/sites.json`` gives the group
sites.

=====================  ==========  ==============
Cell                   Left        Used by rev. 2
=====================  ==========  ==============
``sg13g2_inv_1``       250         4
``sg13g2_buf_1``       254         0
``sg13g2_nand2_1``     244         10
``sg13g2_nor2_1``      248         6
``sg13g2_a21oi_1``     127         0
``sg13g2_o21ai_1``     126         1
``sg13g2_mux2_1``      126         1
``sg13g2_xor2_1``      127         0
``sg13g2_antennanp``   254         0
``sg13g2_sdfrbp_1``    252         2
=====================  ==========  ==============

A spare flop in use takes its reset from the core reset tree and its scan
enable from the ``scan_en`` tree, and is inserted in a scan chain by
rewiring. A later change on revision 2 starts from revision 2's routed
database in the same way.

2.2 Revision 3
--------------

Revision 3 is revision 2's function as a full mask set at lower power. Its RTL adds 58 clock gates to revision 2's and is proved
equal to it register by register, so registers, cycles, ports and register
map are revision 2's. It is laid out again in revision 0's footprint, so
the chip's abstract stays as it is. What the chip sees differ and what
stays are listed in the table below.

=============================  ==========================================
Item                           Revision 3 against revision 2
=============================  ==========================================
Outline, pins, pin order       Unchanged (sign-off's frozen check against
                               revision 0)
Power grid, feed points        Unchanged: the base's grid settings on the
                               base's outline and macro sites
SRAM places                    Unchanged
Power at the workload          90.5 mW against 118.9 mW
Clock tree, insertion delay    New tree (section 5)
Timing models (views)          New, from revision 3's routed layout
Cells, placement, all masks    New; 120 spare groups (1,920 spares)
Scan chains                    Eight, lengths 1,641 or 1,642 (clk_core) and
                               887 (clk_trk)
=============================  ==========================================

The spare flops of revision 3 are clock sinks of the free-running tree, as
in revision 0. Its scan enable also drives the test enables of the clock
gates, so that scan shift clocks every flop of every chain.

3. Views
========

``make views`` writes the hand-off views of each revision, revision 0 under
``build/views/base/``, revision 1 under ``build/views/eco/`` and revision 2
under ``build/views/rev2/``, and those of the 180 MHz speed grade under
``build/views/g180/`` (section 10). The files
are listed in the table below.

========================================  ====================================================
File                                      Contents
========================================  ====================================================
``tgs.odb``, ``tgs.gds``                  Final database and GDS
``tgs.lef``                               Abstract: pins on their layers, VDD and VSS on
                                          TopMetal2, obstructions on every layer the block uses
``tgs_slow.lib``, ``tgs_fast.lib``        Timing models at 1.08 V 125 C and 1.32 V -40 C,
                                          each written in a session with one corner loaded,
                                          from constraints without ``set_driving_cell``
``tgs.v``, ``tgs_pg.v``                   Routed netlist, without and with supply pins
``tgs_slow.spef``, ``tgs_fast.spef``      Parasitics of the routed wires
``tgs_func.sdc``, ``tgs_shift.sdc``       Constraints of each mode, written out with plain
                                          numbers and no sourced file
``pin_order.csv``                         Pin order read back from the revision's DEF
========================================  ====================================================

The abstract ``tgs.lef`` is the L: its obstructions cover the outline on
every layer from Metal1 to TopMetal2 (and the base layers the writer
blocks), the notch is free on all of them, and an OVERLAP polygon under OBS
equals the DEF's DIEAREA. OpenROAD reads that polygon and places a cell in
the notch beside the block as legal; the project's layout tool takes the
block's bounding box as its placement footprint, also with rows made over
the notch. A chip laid out with such a tool must place the notch's logic in
a block of its own, abutted to the notch, or with a tool that reads the
OVERLAP outline. Routing across the notch through the abstract was not
tried.

Each corner's SPEF carries the parasitics that sign-off times: extracted
from the routed DEF with the kit's rules and the technology LEF's via
resistances, capacitance times 1.12 at the slow corner and 0.88 at the fast
one, resistance unchanged. Each Liberty model is written from its corner's
SPEF, read back around one instance and compared port by port with the
routed block on the same SPEF (``compare.txt``, 0.010 ns of optimism and
0.050 ns of pessimism allowed) and with a whole sign-off run's port timing
(``signoff_compare.txt``, 0.150 ns and 0.400 ns), where the model is read
back with the mode's driving cells and each output check counts from the
reference register's early latency for hold and late latency for setup, as
sign-off's timer does (figures in the run record of the views).

4. Pins
=======

Pins lie on the west, south and east edges. None lies on the north edge or
on the two notch edges. The committed file ``doc/pin_order.csv`` gives the
side, layer, order and position of every pin. It is generated from the
routed DEF by ``scripts/pin_order.py``, checked against the pin script's
places, and every revision matches it (``make pin-order-check``). The pin
groups are listed in the table below. Coordinates are in um from the lower
left corner of the die.

=============================  =====  ======  =====================================
Group                          Edge   Layer   Span
=============================  =====  ======  =====================================
``det_valid``, ``det_ready``   west   Metal3  y 725.8 to 733.7, ahead of the data
``det_data[63:0]``             west   Metal3  y 741.7 to 1522.1, bit 0 lowest
``rst_core_n``, ``clk_core``   west   Metal3  y 1530.1 and 1538.0
``scan_in[7:0]``               south  Metal4  x 1861.9 to 1918.1
``scan_en``, ``test_mode``     south  Metal4  x 1926.2 and 1933.9
``scan_out[7:0]``              south  Metal4  x 1942.1 to 1998.2
``clk_trk``, ``rst_trk_n``     south  Metal4  x 2110.1 and 2118.2
``trk_valid``, ``trk_ready``   south  Metal4  x 2126.4 and 2134.1
``trk_data[111:0]``            south  Metal4  x 2142.2 to 3030.2, bit 0 westmost
``out_valid``, ``out_ready``   east   Metal3  y 482.6 and 490.6
``out_data[47:0]``             east   Metal3  y 498.5 to 874.4, bit 0 lowest
=============================  =====  ======  =====================================

5. Clocks and boundary timing
=============================

Every stream port is registered inside the block. The budgets that the chip
must meet are those of the specification, counted from the mean clock
arrival at the block's registers. They are listed in the table below.

=========================  ==========  ============================
Ports                      Clock       Input and output delay (ns)
=========================  ==========  ============================
``det_*``, ``rst_core_n``  clk_core    3.0
``trk_*``, ``rst_trk_n``   clk_trk     5.0
``out_*``                  clk_core    2.7
``scan_*``                 func mode   2.0
every port                 shift mode  10.0 at 40 ns
=========================  ==========  ============================

``test_mode`` is static in each mode (0 in ``func``, 1 in ``shift``) and is
not timed.

The ports are timed with an ``sg13g2_buf_4`` driver and a 20 fF load.
clk_core (150 MHz) and clk_trk (100 MHz) are asynchronous to each other.
The clock insertion delay, the mean arrival at the registers, is given in
the table below for each corner, from the sign-off runs named in the
README.

==========  =============  ==============  ==============
Clock       Slow (ns)      Typical (ns)    Fast (ns)
==========  =============  ==============  ==============
clk_core    2.623          1.712           1.184
clk_trk     0.985          0.627           0.424
==========  =============  ==============  ==============

Revision 3 has its own tree. Its insertion delays are 2.755, 1.759 and
1.185 ns for clk_core and 0.946, 0.603 and 0.408 ns for clk_trk at the slow,
typical and fast corners (run 37).

The chip's clock tree must balance its own registers that face the block's
ports to these figures. The Liberty models carry the same delays in their
port arcs.

6. Scan
=======

Scan runs with ``test_mode`` at 1 and ``scan_en`` at 1 while shifting, both
at 0 in functional operation. ``scan_en`` falls to 0 for each capture pulse
and is timed in the shift mode against the budget of section 5. Shift runs
at up to 25 MHz on both clocks. The chains are listed in the table below.

=====================  ==========  ==============  ==============  ==============
Chain                  Clock       Revision 0      Revision 1      Revision 2
=====================  ==========  ==============  ==============  ==============
0                      clk_core    1,633           1,633           1,633
1                      clk_core    1,632           1,632           1,632
2                      clk_core    1,633           1,633           1,633
3                      clk_core    1,633           1,633           1,634
4                      clk_core    1,633           1,633           1,633
5                      clk_core    1,632           1,690           1,691
6                      clk_core    1,633           1,633           1,633
7                      clk_trk     887             887             887
=====================  ==========  ==============  ==============  ==============

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. In revision 1 the new
registers are inserted in the chain that passes the claim unit. In revision
2 the two spare flops that hold LIMIT and the frame's OFF are inserted by
rewiring, ``spare_g112_flop0`` at position 299 of chain 3 and
``spare_g126_flop1`` at position 97 of chain 5. The unused spare flops are
in no chain.

7. Resets
=========

Both resets are active low and asynchronous, and each is released inside the
block through its own two-flop synchronizer. Each must be held for at least
8 cycles of clk_trk and 12 cycles of clk_core with both clocks running. The
interface specification, section 10, gives what a reset of one domain alone
does. In revisions 1 and 2, DISPLACED is cleared by ``rst_core_n`` and kept
by ``rst_trk_n`` alone, and in revision 2 so are LIMIT and the frame's OFF.

8. Power
========

The block's supplies are ``VDD`` and ``VSS``. The SRAM array supply
``VDDARRAY!`` is joined to ``VDD`` inside the block. The chip grid must feed
the block's TopMetal2 straps, which run horizontally across the whole core,
at both ends of each strap: the 146 feed points listed in
``signoff/tgs.power.toml`` (72 on VDD, 74 on VSS). TopMetal1 is vertical.
Signals use Metal1 to Metal5 only. The static drop limit of 2.5% per rail is
the whole chip's, so the chip level must leave the block its share. Power
and drop at the workload are given in the table below.

==========  ================  ==================
Revision    Power (mW)        Static drop
==========  ================  ==================
0           118.5             0.39% (4.7 mV)
1           118.9             0.39% (4.7 mV)
2           118.9             0.39% (4.7 mV)
3           90.5              0.27% (3.2 mV)
==========  ================  ==================

The figures are those of the sign-off runs named in the README. Revision 3
gates the registers that hold (plan, section 10.1).
Against release 1.0 (115.3 and 115.8 mW) the spare flops, which are clock
sinks, and their leaves add about 3 mW of clock and register power.

9. What the chip supplies
=========================

The chip must supply the items below.

* ``clk_core`` at 150 MHz (180 MHz for the speed grade) and ``clk_trk`` at
  100 MHz, each balanced to the insertion delays of section 5 (section 10
  for the grade).
* ``rst_core_n`` and ``rst_trk_n`` with the minimum lengths of section 7.
* ``test_mode`` and ``scan_en`` held at 0 in functional operation, and the
  scan ports of section 6 for test.
* VDD and VSS at the feed points of section 8.

The block's GDS has no metal fill and was not checked for density. The chip
fills the partition and checks it.

10. The 180 MHz speed grade
===========================

The speed grade ``tgs_180`` is revision 0's RTL with clk_core at 5.555 ns
(180 MHz, three times a 60 MS/s ADC rate). It is synthesized at that clock
and laid out again, scan, clock tree, repair, routing and fill included, in
its own build folder, inside revision 0's footprint: the same outline,
macro places and orientations, pins (``doc/pin_order.csv``), power grid and
feed points, checked against revision 0's DEF by ``make
grade-check-floorplan`` and ``make grade-pin-order-check``. No RTL change
and no macro move was made. Everything in sections 1 to 9 holds for the
grade except what the table below lists. Its figures and revision 0's come
from their whole sign-off runs named in the README. The grade has no spare
cells, so a later change of the grade cannot be made in metal alone.

=====================================  ======================  ======================
Item                                   Revision 0              Speed grade
=====================================  ======================  ======================
clk_core period                        6.666 ns (150 MHz)      5.555 ns (180 MHz)
clk_trk period                         10 ns                   10 ns
Port budgets (section 5), in ns        as listed               the same figures in ns
Shift mode                             40 ns                   40 ns
Synthesized cells (registers)          84,768 (12,316)         85,476 (12,316)
Spare cells                            2,032 in 127 groups     none
clk_core insertion, slow/typ/fast      2.623 / 1.712 / 1.184   2.453 / 1.594 / 1.098
clk_trk insertion, slow/typ/fast       0.985 / 0.627 / 0.424   0.951 / 0.604 / 0.407
Port register skew, clk_core, slow     0.256 ns                0.142 ns
SRAM clock lead, slow, least to most   0.38 to 1.95 ns         0.70 to 2.00 ns
Power at the workload, typical         118.5 mW                139.1 mW
Static drop, VDD                       0.39% (4.7 mV)          0.46% (5.5 mV)
Scan chains 0 to 7 (flops)             1,633 / 1,632 / 1,633   the same lengths, in
                                       / 1,633 / 1,633 /       the order of the
                                       1,632 / 1,633 / 887     grade's own placement
Views                                  ``build/views/base/``   ``build/views/g180/``
=====================================  ======================  ======================

The insertion delays are the mean clock arrivals at the registers, as in
section 5; the chip's tree must balance its registers that face the grade's
ports to them. The throughput and latency in clocks are those of revision 0
(one detection a clock, twelve gate lanes, a claim 17 clocks after
acceptance, the bench's ``test=workload`` and ``test=claim_latency`` runs
on the grade), so in time they are 5/6 of revision 0's. The reset lengths of
section 7 are counted in clocks and so are shorter in time. The grade's
chains have revision 0's lengths, and chain 7 the same clk_trk registers,
but the clk_core chains are stitched by location on the grade's own
placement, so they hold other registers in another order: scan patterns of
revision 0 do not serve the grade. The grade's views are written and read back as revision 0's
(section 3): L-shaped abstract, Liberty and SPEF at each corner's sign-off
RC, netlists and the SDC of both modes, whose functional mode sets clk_core
at 5.555 ns.
