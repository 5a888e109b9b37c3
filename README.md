# Nogent-TGS: track-gated detection selector

The track-gated detection selector (`tgs`) of the 77 GHz radar chip gates
each radar detection against the predicted tracks around it and claims each
track for its nearest detection. Between frames the tracker loads up to 256
predicted tracks into a 32 x 32 range-Doppler grid held in 20 SRAMs. During a
frame every detection reads the 2 x 2 nearest grid cells, twelve gate lanes
compute the squared Mahalanobis distance to the 12 tracks found there, and
the three nearest gated tracks go to a claim table with forwarding and a
16-entry retry queue. At the end of the frame the claim table is read out as
the list of associations. The block is one flat level on IHP SG13G2 at
150 MHz (clk_core) with a 100 MHz load clock (clk_trk), 21 SRAM macros and an
L-shaped outline.

<img src="runs/routed_full_size.png" width="480" alt="Routed tgs of release 1.2: bank tiles in the west column, tag and claim macros under the notch">

## Layouts

Five layouts are built from this repository. Revision 0 (the base) ships for
the current tracker. Revision 1 limits the retries of displaced detections
and adds the DISPLACED register (interface specification, section 11).
Revision 2 adds the LIMIT register at 0x07, whose OFF bit turns that limit
off for a frame (section 12), and is made on spare cells in metal and via
masks only. Revision 3 is revision 2's function as a full mask set in the
same footprint and pins, with 58 more clock gates, for the next tracker's
power budget (specification, section 10.1). The 180 MHz speed grade is
revision 0's RTL laid out again at 5.555 ns. Revisions 0 and 1 carry 1,744 spare cells in 109 groups (plan,
section 9.1), and revision 3 1,712 in 107 groups; the speed grade keeps
release 1.1's layout, which has no spare cells. The table gives the targets against each layout's sign-off run
(`runs/README.rst`).

The figures come from these runs, and each layout's DEF and GDS are checked
against `signoff/released_layouts.txt` by `make release-digests`, `make
rev2-digest`, `make rev3-digest` and `make grade-digest`.

| Target | Limit | Revision 0 | Revision 1 | Revision 2 | Revision 3 | Speed grade (180 MHz) |
|---|---|---|---|---| --- |---|
| Release, commit of the sign-off run | - | 1.2, 04e63d8 | 1.2, 49afe75 | 1.2, c4bb279 | 1.3, cef4068 | 1.1, 66e2be2 |
| Whole sign-off with `--release` | SIGNOFF PASS | run 22: PASS, 30 checks | run 27: PASS, 30 checks | run 29: PASS, 30 checks | run 32: PASS, 30 checks | run 20: PASS, 29 checks |
| Setup, every mode and corner, 5% OCV, extracted | 0 ns slack | +0.466 ns | +0.375 ns | +0.373 ns | +0.218 ns | +0.084 ns |
| Hold, 50 ps uncertainty, every corner | 0 ns slack | +0.080 ns | +0.081 ns | +0.080 ns | +0.093 ns | +0.089 ns |
| Clock insertion, clock-pin slew, functional port skew (slow) | sign-off's | 2.392 ns, 70 ps, 0.160 ns | 2.397 ns, 86 ps, 0.154 ns | 2.397 ns, 86 ps, 0.154 ns | 2.657 ns, 73 ps, 0.313 ns | 2.689 ns, 73 ps, 0.083 ns |
| Power at the workload, typical; static IR drop per rail | 2.5% | 120.5 mW; 0.38% (4.6 mV) | 121.0 mW; 0.39% (4.6 mV) | 121.0 mW; 0.39% (4.6 mV) | 89.7 mW (goal 100 mW); 0.28% (3.3 mV) | 138.9 mW; 0.39% (4.7 mV) |
| Router DRC, antennas, KLayout DRC, LVS | none | 0; PASS | 0; PASS | 0; PASS | 0; PASS | 0; PASS |
| Synthesized cells (registers) | 210,000 | 84,535 (12,316) | 84,834 (12,374) | 85,143 (12,376) | 85,596 (12,376) | 85,452 (12,316) |
| Detection interval x gate lanes | 12.0 | 1.000 x 12 | 1.000 x 12 | 1.000 x 12 | 1.000 x 12 | 1.000 x 12 |
| Claim written after acceptance, alone | 18 clocks | 17 | 17 | 17 | 17 | 17 |
| Outline: L (floorplan check), bounding rectangle (sign-off) | 7 mm2 | 5.989 mm2, 7,131,750 um2 | same | same | same | same |
| Macro area | 1,785,000 um2 | 1,785,109 um2 | same macros | same macros | same macros and places | same macros and places |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 97.8% | 100% / 100% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 17 | 27 / 16 | 27 / 16 | 26 / 17 | 27 / 16 |
| Scan chains, shift simulation | 8, none crossing a clock | 7 clk_core, 1 clk_trk, PASS | chain 5 at 1,690, PASS | chains 3 and 5 at 1,634 and 1,691, PASS | 7 clk_core of 1,641 or 1,642, 1 clk_trk of 887, PASS | the base's lengths, PASS |
| Spare cells (own plan) | 1% to 2%, 200 um | 1,744 (1.67%), farthest cell 184 um | the same 1,744 | 20 in use, 1,724 left | 1,712 (1.61%), farthest cell 187 um | none |
| Cells added or moved (own goal) | 400 / 0 | - | 396 added, 0 moved | 0 added, moved or removed; 69 nets rerouted | - | - |
| Masks changed | metal and via only | full set | full set | Metal1 to Metal5, Via1 to Via4 | full set | release 1.1's |
| Pin order | unchanged | `doc/pin_order.csv` | equal | equal | equal | equal |

Utilization is 63.8% over the L-shaped core after routing (floorplan check).
The block is one flat level, so sign-off's timing is already flat.

## Use

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD and the four flow tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every result and is rebuilt from the committed files.
The main commands are listed below.

| Command | Does |
|---|---|
| `make test` | The test command: `signoff run signoff/tgs.toml --only lock,design,bench,coverage,mutants` |
| `make flow` | Revision 0: synthesis, floorplan, scan swap, macros, pins, power grid, placement, spare cells, scan chains, clock trees, routing, fill, GDS |
| `make eco` | Revision 1 on revision 0's routed database, into `build/eco/` |
| `make rev2-gds` | Revision 2 on revision 1's routed database: the patch mapped onto spares, metal-only routing, GDS, into `build/rev2/` |
| `make rev3-flow` | Revision 3 in `build/rev3`: its RTL synthesized and laid out in the base's footprint, with spare cells, to GDS |
| `make rev3-proof`, `make rev3-proof-fault` | Revision 3's RTL against revision 2's, register by register by name with the clock gates as enables, and the proof seen to fail on two unlisted changes |
| `make power-estimate POWER_INPUT=build/rev3/grt POWER_DESIGN=rev3/design.json` | The flow's own power estimate of a layout stage on the workload's activity, by group and unit |
| `make grade-flow` | The 180 MHz grade in `build/g180`, inside the base's footprint, without spare cells |
| `make signoff` | All five layouts from a clean checkout, their views, the five whole sign-offs and the models against them, outside CI |
| `make views` | Hand-off views of every layout built, into `build/views/` |
| `make release-digests`, `make rev2-digest`, `make rev3-digest`, `make grade-digest` | Each layout's DEF and GDS against `signoff/released_layouts.txt` |
| `make spare-report`, `make eco-spare-report`, `make rev2-spare-report` | Spare counts, ties and spacing of each revision, and the spares in use |
| `make rev2-mask-diff`, `make rev2-mask-diff-fault` | The GDS layers that revision 2 changes, only metal and vias allowed, and the check seen to fail |
| `make eco-bench`, `make rev2-bench`, `make rev3-bench`, `make eco-test`, `make rev2-test`, `make rev3-test` | Each revision's bench, and with coverage and mutants |
| `make equiv`, `make equiv-final`, `make eco-equiv`, `make rev2-equiv` | Netlists proved equal to their RTL |
| `make scan-shift`, `make eco-scan-shift`, `make rev2-scan-shift`, `make rev3-scan-shift` | Shift simulation through every chain |
| `make check-floorplan`, `make check-floorplan-final`, `make eco-check-floorplan`, `make rev2-check-floorplan` | Layouts held to the floorplan, scan and spare targets |
| `make check-layout`, `make eco-check-layout`, `make rev2-check-layout` | Sign-off's layout and timing checks on each routed database |
| `make early` | Sign-off's early check on the placed DEF |
| `make model`, `make model-test`, `make sim-xcheck` | Claim protocol models (Debian package `rumur`, outside CI), reference-model tests, four-state check after reset |

`.ci/run` runs these in five groups side by side (the grade, the base,
revision 1 once the base is routed, revision 2 once revision 1 is, and
revision 3 once the base's footprint exists, its proof first), with
sign-off's layout checks but not its routing check (`LAYOUT_CHECKS`). The
ECO stages import the Python package `python-sat`, which CI installs. The
planted faults of the own checks and what they show are listed in the run
records and in `signoff/tgs.toml`.

## Closed and open

Closed: the specification and its review tables (revisions 2 and 3 and the
spare cells included); the protocol models; the RTL and the three revision
patches; each revision's testbench, coverage and mutants; constraints of
both modes; the layouts of revisions 0 and 1 with spare cells, signed off
with the release bars (runs 22 and 27); revision 2 as a metal-only change on
20 spares (run 29), and its stage seen to stop on a planted router DRC fault
and antenna fault and to place spare diodes (`runs/rev2_stage_faults.rst`);
revision 3 at 89.7 mW against revision 2's 121.0 mW, proved equal to
revision 2's RTL register by register by name, the proof seen to fail on two
planted changes (`runs/rev3_proof.rst`), and signed off with the release
bars in run 32 (`runs/rev3_power.rst`); the
hand-off views of the four earlier layouts with their read-back and their
comparison with sign-off's port timing, and those of revision 3 (`make
views-rev3`), which pass against the block and against run 31's port timing
(models pessimistic by 0.006 to 0.077 ns at the slow corner); the speed
grade of release 1.1.
`make -j4 signoff` of 28334d1 ran whole from a clean checkout beside the
lock, with an empty environment: 150 minutes on 15 cores, exit 0, the five
layouts built in 11 minutes and equal to their digests, then SIGNOFF PASS
at all five levels one at a time (tgs 31, tgs_eco 31, tgs_rev2 31,
tgs_rev3 31, tgs_180 30 checks passed) and every view comparison passing
(`runs/README.rst`, run 33). Its first two tries stopped on two gaps of the
makefiles under make -j, fixed in 04fb9fa and 28334d1.

Open, and left as they are:

- CI with its fifth group took 31 min 55 s on this machine (`.ci/run` in a
  clean clone of 51e98d3 with an empty environment, 15 cores, nothing else
  running): 70 steps passed, none failed, the five digests equal; again at
  fb61827 in 34 min 27 s, 70 passed. That is above the 30-minute aim; the longest chains are the layout checks of each
  layout (about 9 minutes each, side by side). CI leaves sign-off's routing
  check out of its layout checks and holds each earlier layout to its
  released digest; no check was dropped for the fifth group. CI at f559fa4
  failed the planted change of revision 3's proof, fixed in 51e98d3
  (`runs/rev3_proof.rst`).
- Revision 3's spare flip-flops stay clock sinks of the free-running tree
  (1.4 mW), power recovery by downsizing was not run, the clock gates are
  placed with the rest of the logic and not moved towards their sinks, and
  the macro read enables are unchanged (about 0.5 mW); the target is met
  without them (specification, section 10.1).
- Revision 3's proof leaves only the clock gates unpaired (125 of revision
  2 and 183 of revision 3), which it proves as enables; the 576 bits of the
  packed arrays pair by a committed list of names. A difference list that
  the checker cuts short still stops the proof without naming the points
  (review table, row V1; run record of revision 3's proof).
- Revision 1 adds 396 cells, four short of its goal of 400. The spare flops
  fill clock leaves near the claim unit, so 55 of its new registers are moved
  into the box of the leaf they join; some of those leaves are early
  branches, and the shift mode's port skew is 0.770 ns (limit 1.2 ns).
- Sign-off times with an older revision of the kit's standard-cell library
  than the flow and the views (the open flow platform's copy); the
  difference accounts for up to 0.112 ns of the models' pessimism.
- Revision 2's spares lie up to 1,763 um from the patch's anchor. Sign-off's
  mutant draw puts no mutant in revision 2's logic, and the bench's
  `off_edges` case catches none of the eight bad RTL copies (run record of
  the revision 2 bench).
- Revision 3's mutant survivors of run 31 (8, 14, 16 and 27 of the all
  draw, 93, 102, 103 and 109 of the control draw) have no test in the locked
  bench. Survivors 93 (a FIFO slot loaded when empty) and 109 (a term of
  binning's overflow push) were not proved equal to revision 2 register by
  register in a trial proof; no output was seen to change.
- The netlist patch of revision 1 misses changes rarer than 1 in 16,384
  random patterns; the proof of each round catches them (revision 2 reads of
  0x07 are one such change).
- Mutant survivors 14, 16, 28, 91, 101 and 104 of the base draw (and 100 of
  the revisions' draw) have no test that sign-off's port-level bench can
  count; 14, 16 and 101 fail the probed bench, 104 and 100 are equivalent at
  the ports (`runs/mutants_yosys_read.rst`, `runs/eco_bench.rst`).
- The project's layout tool takes the abstract's bounding box as its
  placement footprint, so a chip laid out with it places no cell in the
  notch (`doc/integration.rst`, section 3).
- L = 6 elaborates and passes the unit tests but was never synthesized.
- SRAM clock leads are 0.58 to 1.24 ns at the slow corner in revisions 0
  to 2 against the 0.8 ns aim (run records of runs 22 and 27).

The figures of this README come from the runs named in the table, on the
commits named there; later commits change documents, records, the proof
of revision 3 against revision 2 and make's order under -j, none of which
changes a layout (run 33 built all five equal to their digests at 28334d1). The
release history is in `doc/releases.rst`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, spare cells, clocking,
  memories, pipeline and derivations
- `doc/interface.rst`: ports, packets, records, registers, conflicts, resets
  and the revisions
- `doc/units.rst`, `doc/claim.rst`: unit boundaries and the claim unit
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: the layouts, views, pins, clocks, scan, power and
  what the chip must supply
- `doc/releases.rst`: the releases and their commits
- `doc/pin_order.csv`: the pin order, generated by `scripts/pin_order.py`
- `runs/README.rst`: the table of runs and their records
