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
modules caught 24 of 30 against the 26 required.

4. Better tests
===============

Three bench cases were added for the survivors (commit 3b44f37): a frame end
held in LOAD must hold back the register reads behind it, the edges run
covers every ordered pair of candidate positions as first and second kept
candidate with ties, and output backpressure fills the claim FIFO. The check
then caught 27 of 30 over all modules and 16 of 20 in control logic, and
passed.

The survivors that remain are listed in the table below with the reason no
fair test at the ports was found. They stay listed as weaknesses of the
bench.

======  ==========================================================  ===========================================================
Number  Change                                                      Reason
======  ==========================================================  ===========================================================
14      bank macro enable stuck at 1                                Extra reads are never captured; only power changes
16      claim table writes not blocked in test mode                 Only visible with test_mode 1 in DETECT, where no result
                                                                    is specified
28      ``write_gray_seen[3]`` ignored when the acknowledge drops   Needs a reset shorter than the specified minimum
91      claim FIFO read pointer never reset                         CLEAR resets it before any use
101     tag SRAM read enable held on                                Changes only reads whose data is not captured
104     ``word_valid[1]`` stuck at 1 in the overflow push           Not analysed yet
======  ==========================================================  ===========================================================

