.. ============================================================================
.. rev2_stage_faults.rst: revision 2's metal-only stage on planted faults
.. ============================================================================

==============================================
Revision 2: Metal-Only Stage on Planted Faults
==============================================

1. Runs
=======

The metal-only stage of revision 2 (``flow/rev2_eco.tcl``) stops on a
non-empty router DRC report, a non-empty antenna report or a changed cell,
and gives each net that still breaks the antenna rule the nearest free spare
diode, for at most three rounds. Until these runs it had been seen to stop
only on a moved cell. Each fault target plants one fault in a copy of
revision 1 of release 1.2 (``tests/faults/rev2_stage.tcl``), runs the stage
on the copy with revision 2's patch and the command of the layout rule, and
passes only when the stage ends as it must. The targets live in
``rev2/faults.mk``.

The targets were run on 24 December 2026 between 11:03 and 11:09 UTC, on the
working tree of 36db716 with the files above, as

.. code-block:: text

   make -f Makefile -f rev2/faults.mk rev2-fault-drc rev2-fault-antenna rev2-fault-diode \
     REV2_FAULT_DIR=<folder outside the build tree> THREADS=3

each target in its own call, on three cores. The flow's settings raise the
layout tool's thread count to 4 in every stage. Revision 1 was read from its
built database (DEF digest rev1-1.2) and the patch from revision 2's build.
The stage run once on an unplanted copy gave revision 2's DEF byte for byte
(sha256 bb3fecd4...), so each fault run differs from the release by its
plant alone. Neither the stage nor its make rule was changed.

2. Faults
=========

The faults planted in the copies of revision 1 are listed in the table
below.

===========  ================================================================  ===================================
Fault        Copy of revision 1                                                Required end of the stage
===========  ================================================================  ===================================
drc          VSS shape on Metal1 exactly over ``spare_g015_flop0/D``, the      Stop on the router DRC report
             first spare input of the patch drawn as one rectangle
             (net ``rev2_net8``, 0.415 um x 0.520 um)
antenna      Cumulative antenna ratio of nets with diffusion capped at 300     Three diode rounds, then stop on
             on Metal1 to Metal5, whatever the diffusion area                  the antenna report
diode        The same cap, but the kit's own curve from 2.01 um2 of            Diodes connected, pass, diodes
             diffusion on, which one spare diode (2.0154 um2) reaches          listed in the stage's report
diode-spent  The diode copy with all 218 spare diodes connected to nets of     Stop with no free spare diode
             their own
===========  ================================================================  ===================================

The kit's rule allows a net with 0.16 um2 of diffusion or more a cumulative
ratio of 3,200 and more, so each antenna copy is stricter than the kit
everywhere.

3. Results
==========

Each target passed. The stage's ends are listed in the table below, with the
wall time of each target, planting included.

===========  ==============================================  ======  ========  =========  ========
Fault        Stage's last message                            Rounds  Diodes    Rerouted   Time (s)
===========  ==============================================  ======  ========  =========  ========
drc          ``rev2: drc.rpt is not empty``                  1       0         ---        16.2
antenna      ``rev2: antenna.rpt is not empty``              3       8         ---        39.5
diode        passed                                          2       6         654        58.6
diode-spent  ``rev2: no free spare diode for net20736``      1       0         ---        (in diode)
===========  ==============================================  ======  ========  =========  ========

The router left the planted short as the only violation, and both of the
stage's router reports hold it.

.. code-block:: text

   Violations left: 1 Short on Metal1.
   violation type: Short
           srcs: net:VSS net:rev2_net8
           bbox = (2280.2000, 307.5800) - (2280.6150, 308.1000) on Layer Metal1

On the antenna copy the rounds found 6, 1 and 1 violations. Five nets were
cured in the first round, and ``u_claim.detect_credit`` kept its violation
through three diodes (``spare_g032_diode0``, ``spare_g032_diode1`` and
``spare_g107_diode1``). The antenna report names it at two pins.

.. code-block:: text

   Net: u_claim.detect_credit
     Pin:   u_claim.fifo_number\[107\]$_DFFE_PP_/SCD (sg13g2_sdfrbp_1)
       Layer: Metal5     Cumulative area ratio:  406.79   Required ratio: 300.00 (VIOLATED)
     Pin:   remap29819/C (sg13g2_and3_2)
       Layer: Metal5     Cumulative area ratio:  517.31   Required ratio: 300.00 (VIOLATED)

On the diode copy one round cured all six nets, and the stage's report lists
the diodes. The saved layout has each diode's pin on its net, and the router
reports and the antenna report are empty.

.. code-block:: text

   antenna round 1      6 violations
   antenna diode        spare_g037_diode0 on net20736 (140.3 um)
   antenna diode        spare_g021_diode0 on net30389 (183.2 um)
   antenna diode        spare_g060_diode0 on net33825 (174.5 um)
   antenna diode        spare_g057_diode1 on net6781 (124.8 um)
   antenna diode        spare_g060_diode1 on net9147 (144.7 um)
   antenna diode        spare_g032_diode0 on u_claim.detect_credit (30.1 um)
   antenna round 2      0 violations
   nets edited          64
   nets rerouted        654
   spare diodes used    6

4. Antenna Rule and the Router's Bridges
========================================

The router cures antenna violations with metal bridges before the stage
checks, and it does so on revision 1's nets as well as on the patch's. At
the end of its first route on the diode copy it found 474 nets breaking the
capped rule and inserted 611 jumpers (538 nets and 674 jumpers on the
antenna copy). The six nets left are all revision 1's,
none of the patch's, and each is a long Metal5 run over macros, where the
macros block the layers that a bridge would need. Their Metal5 runs are 810
to 1,376 um long, of which 417 to 786 um lie over macros.

Two trials set the cap. At 1,400, only ``net18044`` broke the rule, the net
with the highest ratio in revision 1 (1,493 on Metal5), and the router
bridged it, because none of its 1,343 um of Metal5 lies over a macro. The
stage passed without a round. At 450 on the antenna copy, one net was left
(``net30389``), the round's new route cured it although the capped rule gave
its diode no credit, and the stage passed. The antenna target failed on that
copy, as it must, and the cap went down to 300.

Under the flat cap the new routes of the first round cured five of the six
nets, and ``u_claim.detect_credit`` stayed through three new routes. Under
the step one diode cured it in the first round, so on the diode copy it was
the diode's diffusion that cured it.

5. Checks of the Targets
========================

Each target was also run on an unplanted copy of revision 1 (11:01 UTC) and
failed: ``rev2-fault-drc`` and ``rev2-fault-antenna`` with "the stage passed
the planted copy", and ``rev2-fault-diode`` with "the stage's report shows no
diode that cured the net". With revision 1's database missing, a target
fails at once with "revision 1 or the patch is not built".

6. Weaknesses and Work Not Done
===============================

The following points were seen in these runs or were left out:

- After the third round the stage stops on the antenna report of that
  round's check, which was made before the round's diode and new route. A
  third round that cures its nets is therefore reported as a failure, and the
  layout after it is never checked. On the antenna copy the stage stopped
  with ``spare_g107_diode1`` just connected.
- The antenna check covers the whole design, so the round connects spare
  diodes to revision 1's nets and the router's bridges reroute them (654 nets
  against the release's 62). Under the kit's rule no such net occurs.
- A stuck net takes a new diode in every round, eight in all on the antenna
  copy, before the stage stops.
- The DRC copy plants a short on a pin. A blockage beside a pin, which the
  router could route around, was not tried.
- ``make rev2-faults``, which builds revision 2's patch before the three
  targets, was not run. The targets ran on revision 1 and the patch as built.
