.. ============================================================================
.. eco_trials.rst: trial patches of the functional revision
.. ============================================================================

==========================================
Functional Revision: Trial Patches
==========================================

1. Purpose
==========

The functional revision must add or move at most 400 cells of the routed
base. Three structures that decide the retry limit at cycle 16, in the clock
of the displacing compare, were put through the ECO stage on the base
database of commit 4a59349 before the rule was moved to the retry issue.
None of the three patches is committed; their figures below come from the
ECO stage's reports (``patch.rpt``, ``eco.rpt``, ``timing.rpt``).

2. Results
==========

The trials are listed in the table below. "Logic" counts the cells that the
netlist patch copied from the patched synthesis; "added" is the ECO stage's
count after timing repair. WNS is the routed revision's setup slack of
clk_core at the slow corner.

====  ==============================================  ========  =====  =======  ========
Run   Structure                                       Flops     Logic  Added    WNS (ns)
====  ==============================================  ========  =====  =======  ========
T1    16-way select of the holder's next d2 and one   8         722    2,196    -2.025
      compare inside cycle 16
T2    Flags per entry and candidate, computed at      41        299    957      -1.192
      the issue
T3    Flags per entry and candidate, computed one     74        384    1,192    +0.216
      clock after the issue from captured distances
T3b   T3 with new cells placed from the drivers of    74        389    748      +0.329
      their inputs and the loads of their outputs
====  ==============================================  ========  =====  =======  ========

3. Diagnosis
============

In T1 the select and compare add about 1.7 to 2.4 ns after the holder match,
which arrives at 5.3 to 5.9 ns against about 8.4 ns required, so repair
buffered the path without closing it. T2 moves the compare to the issue,
where the first-in-first-out head's distances arrive as late as 6.95 ns and
the gate register lies about 1 mm west of the claim unit. T3 meets timing by
capturing the two distances with the issue and comparing them a clock later,
but at 74 flops and two comparators its logic alone is near the limit, and
repair roughly doubled it.

T3 placed its new cells from every pin of their nets, and cells with only
new neighbours started at the origin. T3b seeds each new cell from the
drivers of its inputs and the loads of its output, leaves out reset, scan and
clock pins and nets of over 40 pins, and never counts an unplaced
neighbour. The first setup estimate went from -7.3 to -3.2 ns and the cells
added from 1,192 to 748, still 348 over the limit.

T3b was the first patch proved equal: its edited netlist matched the patched
synthesis register by register after two rounds of the netlist patch (the
first round found two output-FIFO bits whose change was too rare for the
signatures), and the routed revision was proved against the patched
synthesis and that against the patched RTL.

4. Decision
===========

The limit moved to the displaced holder's retry issue, after the claim
unit's existing retry select, with one displaced flag per entry (about 28
flops in all). The revised rule is in the TGS Interface Specification,
section 11, and the TGS Claim Unit Specification, section 3.3; review row
L10 records it.
