.. ============================================================================
.. rev3_proof.rst: revision 3's proof against revision 2, names and faults
.. ============================================================================

=================================================
Revision 3: Proof Against Revision 2, Register Names
=================================================

1. What failed
==============

CI at f559fa4 failed one step, ``rev3-proof-fault``, after 2,211 s: the
proof of the planted change (the ranking's second gate takes the first
stage's enable) ended without a verdict, "registers do not pair one to one:
u_rank.rank_number[0] data differs, with registers that no name pairs"
(exit 2), where the step asks for named differences (exit 1). The same
step had passed with 89 named points before revision 3's four register
arrays were packed (review table, row L15). The proof of revision 3 itself
still passed, since a proof of equality may rest on pairs the checker
guesses; a difference may not. The failure was reproduced on this machine
at 17:19 UTC.

2. Causes
=========

- After packing, 566 bits of the four arrays carry new names
  (``u_bin.word_data[85]`` for revision 2's ``u_bin.word_data[4][85]``), and
  the checker paired them by guessing. A difference found beside guessed
  pairs gets no verdict.
- The proof script keeps every declared register bit in the gate views.
  Elaboration names each element of a packed array after its bit range
  (``u_bin.word_data[95:0]``), which the script's list did not strip, so
  the list named nothing there and synthesis dropped ten bits that nothing
  reads (``u_bin.word_data[85]`` to ``[94]``), which revision 2's view
  keeps. They stayed unpaired (135 and 183 unpaired before, 125 and 183 now,
  the clock gates alone).

3. Fixes
========

- The proof script strips the range from such names, so the ten bits stay.
- ``rev3/packed_arrays.toml`` gives each packed array's range and element
  width as declared in ``rev3/rtl.patch``, and ``scripts/equiv_names.py``
  writes revision 2's name of each of the 576 bits. The proof renames those
  registers in a copy of revision 3's gate view before the two versions are
  compared; each name has to be one register on its side, or the proof
  stops. The reference of revision 3 is still proved against the gate view
  under the old names.
- A proof of equality with any register paired by a guessed name now fails.
- A second planted change narrows the enable of one of the 58 new gates:
  the retry queue's state gate loses its waiting-entry term
  (``tests/faults/rev3_state_gate.patch``), as review row V1 asked.
- CI runs both planted changes beside revision 3's layout.

4. Results (commit 51e98d3, this machine, 17:50 to 17:56 UTC)
=============================================================

=========================  ===========================================================
Run                        Result
=========================  ===========================================================
``make rev3-proof``        Equal; 12,446 registers paired by name, 0 guessed; unpaired
                           125 and 183 (the clock gates, proved as enables)
rank gate (planted)        Not equal (exit 1): 89 unlisted points, among them
                           ``u_rank.rank_count[0]``; the step passes
state gate (planted)       Not equal (exit 1): 32 unlisted points, among them
                           ``u_claim.entry_state[0]``; the step passes
no name list (bad input)   Equal, but 566 registers paired by a guessed name: the
                           script stops (exit 2)
one wrong name (bad        ``u_bin.word_data[4][185]`` is no register of revision 2:
input)                     the script stops before any proof (exit 2)
=========================  ===========================================================

The two bad inputs were run by hand on the proof script in a scratch folder
and are not make targets.

5. Left open
============

- Where a difference list is cut short by the checker, the script still
  stops without a verdict rather than naming the points found (row V1).
- The links of each version's reference to its gate view pair 12,424
  registers by a guessed name (the gate views add a cell tag to each name);
  those proofs are of equality, where guessed pairs are sound.
