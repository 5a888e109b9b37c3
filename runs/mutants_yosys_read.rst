.. ============================================================================
.. mutants_yosys_read.rst: first mutant check, and the tag-slot misreading
.. ============================================================================

=====================================
Run Record: First Mutant Check
=====================================

1. Failure
==========

The first run of sign-off's mutant check, on commit 687c578, stopped before
drawing any mutant. The sign-off report gave::

    ERROR mutants  0 of 1 items passed, 32 s
      error run: with no mutant on, run test=workload of tgs_tb does not pass
      on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 21771.2 ns:
      epoch 1 frame 0: unexpected unassociated det 36

Every run failed the same way: detections that should have retried their
second candidate left unassociated. The RTL passed the same runs in
Verilator, also from random initial values.

2. Diagnosis
============

Each module in turn was read through Yosys with the check's own script and
simulated in the full bench with the rest as RTL. Only ``tgs_bin`` failed. A
lockstep of its two readings under random inputs showed the tag write data
differing in one slot: ``2fca733c`` from the RTL against ``2fc0033c``. The
variable part-select ``new_word[free_slot*TAG_W +: TAG_W]`` was read as a
clear of the chosen slot, so a track's tag was never written and cells looked
empty to the detections.

3. Fix and result
=================

The slot is now written by one constant part-select a slot under a compare of
``free_slot``. With it the mutant check ran (commit 75f77ad). Coverage passed
(lines and branches above 90%), the control draw passed and the draw over all
modules caught 24 of 30 against the 26 required. The survivors and the tests
added for them are listed in the README.
