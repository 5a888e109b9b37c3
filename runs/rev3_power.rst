.. ============================================================================
.. rev3_power.rst: power work of revision 3, estimated and signed off
.. ============================================================================

=====================================
Revision 3: Power Before and After
=====================================

1. Runs
=======

Revision 3 is revision 2's function laid out again in the base's footprint
with 58 more clock gates (rev3/rtl.patch). Revision 2's figures come from its
sign-off, run 29, in a clean clone of c4bb279. Revision 3's come from the
flow's own analysis (``make power-estimate``) on the working checkout's build
of 392b2c1 and from sign-off's power check of run 31, a whole sign-off with
``--record`` in a clean clone pulled to 42eba5c, whose layout files are
those of 392b2c1. That clone's DEF and GDS equal the working checkout's (the
rev3-1.3 row of signoff/released_layouts.txt). Run 30, the same on the
first layout of revision 3 (f6773c7), read 89.527 mW, and its RTL was then
changed in four array declarations (review table, row L15). Both figures are at the typical corner over
the whole workload run (``+test=workload +revision=1``). The tables are
written by scripts/power_groups.py from each run's instance table.

The flow's estimate reads the activity from a simulation of the stage's own
netlist, its clock tree included, and reports in OpenROAD. The router's own
power report gave an idle flip-flop 1.24 uW where sign-off gives 2.24 uW with
the same activity and wires (104 mW against 122 mW on release 1.2's revision
0 at the clock tree stage), so the report step does not use it.

2. By group
===========

The power by group of both revisions, as signed off, is given in the table
below, in mW.

================================  ===========  ===========  ===========
Group                             Revision 2   Revision 3   Change
                                  run 29       run 31
================================  ===========  ===========  ===========
SRAM geometry 256x64 (16)         39.525       39.525       0.000
SRAM tags 256x32 (4)              7.453        7.453        0.000
SRAM claim table 2-port (1)       0.406        0.406        0.000
Flip-flops behind a clock gate    16.634       18.642       +2.008
Flip-flops on a free clock        27.977       4.584        -23.393
Clock tree buffers                24.105       13.990       -10.115
Clock gates                       0.479        0.637        +0.158
Other logic                       4.436        4.508        +0.072
Total                             121.015      89.744       -31.271
================================  ===========  ===========  ===========

Revision 2 has 8,067 flip-flops behind a gate and 4,525 on a free clock,
revision 3 has 11,805 and 785. The clock tree has 2,473 buffers in revision
2 and 2,482 in revision 3, and draws 42% less, since the free-running branches now reach 785
flip-flops and 183 gates where they reached 4,525 flip-flops and 125 gates.

3. By unit
==========

The units whose power changed are listed in the table below, with the
power of the unit's cells in mW. Every other unit is within 1.6% of
revision 2. Cells outside the units (clock tree, scan enable tree, repair
buffers) are the top level.

==============  =====  =====  ===========  ===========
Unit            Flops  Gated  Revision 2   Revision 3
==============  =====  =====  ===========  ===========
``u_claim``     3,057  2,965  19.445       1.924
``u_bin``       539    518    3.420        0.699
``u_det_in``    181    173    1.190        0.619
``u_csr``       82     82     0.507        0.016
Spares          214    0      1.407        1.382
Top level       0      0      28.540       18.497
==============  =====  =====  ===========  ===========

4. Estimate against sign-off
============================

Each stage of revision 3 was estimated with the flow's analysis, and the
figures against sign-off's 89.744 mW of run 31 are listed in the table
below. Each estimate took 70 to 150 s on 4 threads.

==========================================  =========  =======
Stage                                       Estimate   Error
==========================================  =========  =======
Scan-stitched placement, ideal clocks       77.496 mW  -13.6%
Clock trees, placement estimate             90.657 mW  +1.0%
Global route                                89.823 mW  +0.1%
Routed, extracted as sign-off extracts      89.744 mW  0.0%
==========================================  =========  =======

The same analysis on release 1.2's revision 0 read 121.954 mW at the clock
tree stage, 120.709 mW at global route and 120.548 mW routed, against
sign-off's 120.548 mW. The error before routing lies in the clock tree's
wires (+4.8% on the tree's buffers at the clock tree stage of revision 0).

5. Trials
=========

One tree was tried on revision 2's RTL laid out as revision 3 (working
build, before the RTL change): the tree builder's buffer list without the
16x buffer. Its clock power by OpenROAD's report with the clocks alone fell
from 19.6 to 19.1 mW, the insertion delay rose from 2.58 to 2.99 ns and the
slow-corner setup before repair went from -0.396 to -0.916 ns. The base's
buffer list was kept.

6. Not done
===========

- Power recovery by downsizing was not run. Other logic draws 4.5 mW, and
  the sizing stage on sign-off's parasitics changed no cell.
- The clock gates are placed by the placer with the rest of the logic;
  no step moves them towards their sinks.
- The spare flip-flops stay on the free tree (1.38 mW), for the reason
  given in the specification, section 10.1.
- The macro read enables are unchanged (about 0.5 mW).
