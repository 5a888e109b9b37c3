.. ============================================================================
.. mutants_yosys_read.rst: mutant checks and the tag-slot misreading
.. ============================================================================

=====================================
Run Record: Mutant Checks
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
104     ``word_valid[1]`` stuck at 1 in the overflow push           A redundant term, see section 5
======  ==========================================================  ===========================================================


5. Second round of survivors
============================

Sign-off's mutant check was run again after two runs were added to the
testbench (``claim_latency`` and ``reset_race``), with the command::

    signoff run signoff/tgs.toml --only mutants --out build/signoff/bench7-mutants

The RTL is frozen, so the draw did not change. The check passed with the
same survivors as before the new runs, as the report gives::

    PASS  mutants      2 of 2 items passed, 186 s
      all: 27 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 17 of 20 caught (1 others proved equivalent, 2 set aside)

The counts before and after are listed in the table below. Coverage, run
with ``--only coverage``, reached 1,065 of 1,065 lines and 354 of 354
branches.

==================================  ===============  ===============
Draw                                Before           After
==================================  ===============  ===============
All modules (26 required)           27 of 30         27 of 30
Control logic (14 required)         17 of 20         17 of 20
==================================  ===============  ===============

Mutants 14, 16 and 101 change only the pins of an SRAM macro, and sign-off's
bench may not reach inside the design to see them. The rules for the macro
enables were therefore written into the specification (section 5), and the
probed build of the testbench (``make bench-probes``) checks them at the
pins of every macro, through probes bound into the kit's SRAM models. That
build runs every run of the design file and the synchronizer runs of
section 6. Each of the three mutants was applied to a copy of the RTL, at
the drawn instance only, and the probed build failed on it, as listed in
the table below. Sign-off's check does not run the probed build, so they
still count as survivors there.

======  ==========================================================  =========================================================
Number  Change                                                      Probed build
======  ==========================================================  =========================================================
14      Enable of geometry macro 3 of bank 0 stuck at 1             Fails in every run: "geometry macros of bank 0 not
                                                                    enabled together"
16      Claim table writes not blocked in test mode                 Fails in ``claim_latency``: "claim table port B enabled
                                                                    ... while test_mode is 1" during CLEAR in test mode
101     Read enable of the bank 1 tag macro held on                 Fails in every run: "tag macro of bank 1 enabled with
                                                                    read enable 1 and write enable 1" in the first CLEAR
======  ==========================================================  =========================================================

The other three survivors change no specified behaviour. The reasons are
listed in the table below. Each was also applied to a copy of the RTL and
passed every run of the probed build, with the synchronizer variation.

======  ==========================================================  =========================================================
Number  Change                                                      Reason
======  ==========================================================  =========================================================
28      ``write_gray_seen[3]`` ignored when the acknowledge drops   The flush request falls one clk_trk cycle after the write
                                                                    pointer clears. A clk_trk cycle is longer than a
                                                                    clk_core cycle, so even with a synchronizer one clock
                                                                    late the core never sees the request low before the
                                                                    cleared pointer, and the compare never decides
91      Claim FIFO read pointer never reset                         The FIFO is empty after reset and its read pointer is
                                                                    used only when it is not. CLEAR, which follows every
                                                                    core reset before any detection, resets the pointer
104     ``word_valid`` of the DECIDE stage stuck at 1 in the        ``word_track`` is loaded with ``pop`` and a nonzero
        overflow push                                               state, ``word_valid`` with ``pop``, both are cleared by
                                                                    reset and shift together, so ``word_track`` of a stage
                                                                    implies its ``word_valid`` and the term is redundant
======  ==========================================================  =========================================================

6. Synchronizer variation
=========================

The ``reset_race`` run resets the load FIFO with its write pointer at each
of its 16 values, and sixteen more times at the FIFO entry that still holds
the last word of the previous load. In the probed build, with
``+sync_variation``, every two-flop synchronizer of the load crossing takes
a change less than 5 ns before an edge one clock late at random, from the
run's seed. The bench prints the seed and the number of late changes.
Seeds 1 to 20 passed, and ``make bench-probes`` runs seeds 1 to 8.

On a copy of the load crossing whose write pointer is cleared directly by
``rst_trk_n``, the fault of review case L2, the run failed with 9 of 10
seeds (an unexpected overflow record of track 32, from the stale last word
binned) and passed with the plain synchronizers. On a copy with two more
clocks between ranking and claim issue, ``claim_latency`` failed with
``claim written 19 clocks after acceptance, limit 18``.

Not run: gate-level simulation of the new runs, and the probed build in the
simulator's own flow (one manual run of three probed runs passed there).
