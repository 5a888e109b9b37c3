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

<img src="runs/routed_full_size.png" width="480" alt="Routed tgs: bank tiles in the west column, tag and claim macros under the notch">

## Status

Two revisions and one speed grade are built from this repository. Revision 0 (the base) ships
for the current tracker. Revision 1 adds the functional ECO, a limit on the
retries of displaced detections with the DISPLACED counter at register 0x06
(interface specification, section 11), as a patch applied by `make` to the
routed base database. The 180 MHz speed grade (`tgs_180`, release 1.1) is
revision 0's frozen RTL with clk_core at 5.555 ns, synthesized and laid out
again in `build/g180` inside the base's footprint; see "Speed grade" below.

- Revision 0: `SIGNOFF PASS tgs: 30 passed; not applicable: lock, frozen,
  rebuilt, levels` with `--release`, run 10 of `runs/README.rst` (commit
  b64fd4f, record `runs/signoff_base_release.rst`). Run 9 (commit 4a59349,
  `runs/signoff_base_clean.rst`) was the first whole run from a clean
  checkout and is the one recorded in `runs/signoff.csv`.
- Revision 1: `SIGNOFF PASS tgs_eco: 29 passed; not applicable: lock, rebuilt,
  levels, faults, record`, run 12 (commit 40e7979, record
  `runs/signoff_eco.rst`, figures in `runs/signoff.csv`), and `SIGNOFF PASS
  tgs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults` with
  `--release` in run 13 (commit 40e7979). The ECO stage is recorded in
  `runs/eco_revision.rst`, its earlier structures in `runs/eco_trials.rst`.
- Speed grade: `SIGNOFF PASS tgs_180: 28 passed; not applicable: lock,
  frozen, rebuilt, levels, faults, record` with `--record`, run 19 (clean
  clone of commit b8a822d, record `runs/signoff_grade.rst`, figures in
  `runs/signoff.csv`), and `SIGNOFF PASS tgs_180: 29 passed; not applicable:
  lock, frozen, rebuilt, levels, faults` with `--release` in run 20 (clean
  clone of commit 66e2be2, record `runs/signoff_grade_release.rst`).

The figures below come from those runs unless a row names another. The
design and the layout of revision 0 have not changed since the RTL freeze at
commit cd9cc26, and run 10 reproduces run 8's database exactly. The grade's
figures come from run 19; run 20 gave the same layout (DEF sha256 equal).

| Target | Limit | Revision 0 | Revision 1 | Speed grade (180 MHz) |
|---|---|---|---|---|
| Setup, every mode and corner, 5% OCV, extracted | 0 ns slack | +0.449 ns (func, slow) | +0.346 ns (func, slow) | +0.084 ns (func, slow) |
| Hold, 50 ps uncertainty, every corner | 0 ns slack | +0.050 ns (fast) | +0.050 ns (fast) | +0.089 ns (fast) |
| Clock latency, skew, clock-pin slew | sign-off's | 2.459 ns, 0.355 ns, 65 ps; port skew 0.137 ns | 2.462 ns, 0.383 ns, 129 ps; port skew 0.173 ns | 2.689 ns, 0.200 ns, 73 ps; port skew 0.083 ns |
| Static IR drop, per rail | 2.5% | 0.38% (4.5 mV) at 115.3 mW | 0.38% (4.6 mV) at 115.8 mW | 0.39% (4.7 mV) at 138.9 mW |
| Routing DRC, antennas, KLayout DRC, LVS | none | 0 router violations; antenna, DRC, LVS PASS | 0 router violations; antenna, DRC, LVS PASS | 0 router violations; antenna, DRC, LVS PASS |
| Synthesized cells | 210,000 | 84,535 (12,316 registers) | 84,834 (12,374 registers) | 85,452 (12,316 registers) |
| Detection interval x gate lanes | 12.0 | 1.000 x 12 = 12.0 | 1.000 x 12 = 12.0 | 1.000 x 12 = 12.0 |
| Claim written after acceptance, alone | 18 clocks | 17 (bench `test=claim_latency`) | 17 (bench `test=claim_latency`) | 17 |
| Outline, L shape (floorplan check) | 7 mm2 | 5.989 mm2 (3.150 x 2.264 mm less 1.260 x 0.907 mm) | same outline | same outline (`make grade-check-floorplan`) |
| Outline, bounding rectangle (sign-off) | 7,132,000 um2 | 7,131,750 um2 | 7,131,750 um2 | 7,131,750 um2 |
| Macro area | 1,785,000 um2 | 1,785,109 um2 | same macros | same macros, places and orientations |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | 27 of 30 / 16 of 20 | 27 of 30 / 16 of 20 |
| Scan chains, shift simulation | 8 chains, none crossing a clock | 7 x 1,632 or 1,633 clk_core, 887 clk_trk, SCAN PASS | chain 5 at 1,690, SCAN PASS | the base's lengths, own order, SCAN PASS |
| ECO cells added or moved (own goal) | 400 | - | 385 added, 0 moved (27 removed, 0 resized) | - |
| Pin order | unchanged | `doc/pin_order.csv` | equal (`make views`) | equal (`make grade-pin-order-check`) |

Utilization was 60.0% at the floorplan and 61.7% placed (run 4). The dense
cluster interval is 1.322 clocks a detection (bench `test=queue`). The block
is one flat level, so sign-off's timing is already flat and no flat-timing
script is needed.

## Speed grade (180 MHz)

The grade `tgs_180` (limits `signoff/tgs_180.limits.toml`, configuration
`signoff/tgs_180.toml`, design description `grade/design.json` at 5.555 ns)
is signed off: run 19 with `--record` and run 20 with `--release`, each from
a clean clone with an empty build folder (`runs/signoff_grade.rst`). Its
limits are the base's but for clk_core's period in mode `func`; its bench is
the locked one, unchanged.

- Worst setup: +0.084 ns at the slow corner, bank SRAM g_bank[0] macro 0's
  read data (A_DOUT[9]) into g_bank[0].u_bank.capture[9], a read with no
  logic between; that macro's clock leads the registers by 0.633 ns, the
  least of the 21 (0.633 to 2.146 ns), since the southwest corner has no
  earlier tap within reach.
- Worst hold: +0.089 ns at the fast corner, u_tags.tag_valid[0] into the
  scan data pin of u_tags.g_capture[2].capture[3].
- Power at the bench's `test=workload` run at 5.556 ns, typical corner:
  138.9 mW (internal 120.2, switching 18.7, leakage 0.03; clock 25.6,
  SRAMs 56.8), against the base's 115.3 mW at 150 MHz. Static drop 0.39%
  (4.7 mV) on VDD and 0.38% on VSS.
- Cells: 85,452 synthesized (12,316 registers), 1.724 mm2 of cell area after
  layout.
- clk_core insertion delay 2.689 ns (slow), 1.738 ns (typical), 1.191 ns
  (fast); clock skew 0.200 ns, port register skew 0.083 ns.
- RTL and macros: no RTL change and no macro move. Outline, macros, pins
  and grid are the base's (`make grade-check-floorplan`, `make
  grade-pin-order-check`, `make grade-check-power-sources`). The closure
  took a repair on routed wires, SRAM clocks fed through buffer chains, a
  repeater chain on rst_core_n and a scripted ECO that sizes cells on the
  parasitics extracted as sign-off extracts them (`runs/grade_closure.rst`).
- Views: `make views` writes the grade's into `build/views/g180/`; the
  abstract and pin-order read-back, the comparison with the routed block
  and the comparison with sign-off's timing pass.

## Closed and open

Closed: the specification, its review table and the review of the
functional revision; the protocol models with the retry limit; the RTL at
L = 12 and its revision patch; the testbench with twelve runs on each
revision, the probed bench of the SRAM enables and synchronizer variation,
coverage and mutants; constraints of both modes; the layout from floorplan to
GDS; the ECO stage; the hand-off views of both revisions; the release
sign-off of revision 0; the 180 MHz grade's layout and its sign-off with the
release bars, its views and their read-back, and the grade's models against
sign-off's timing. Their earlier miss of 0.412 ns on scan_out[0] and
scan_out[1] lay in the comparison, not in the models. The comparison took
the reference register's latency on the wrong side for output checks
(0.269 ns) and read the model back without the clock port's driving cell
(0.079 ns), and sign-off times with an older revision of the cell library
(0.066 ns). With the comparison corrected, no check of the grade fails its
bound, and the worst pessimism is 0.112 ns at the slow corner (run record of
the views, section 6).

Open, and left as they are:

- CI runs sign-off's layout checks of all three layouts without its routing
  check, whose tiles take about 40 minutes a layout one after another. The
  revisions' layouts are checked equal to the released ones byte for byte,
  and the whole sign-offs (runs 16, 17, 19 and 20) ran the routing check on
  all three. CI's digest check fails on any change to the grade's layout,
  which then needs a new whole sign-off before its digest is renewed.
- Revision 1: the new registers raised the worst clock-pin slew from 65 to
  129 ps (limit 150 ps), since they load leaves that the tree built for
  fewer sinks; the ECO stage does not rebuffer the frozen tree.
- Mutant survivors 14, 16, 28, 91, 101 and 104 of the base draw (and 100 of
  the revision's draw) have no test that sign-off's port-level bench can
  count; 14, 16 and 101 fail the probed bench, 104 and 100 are equivalent at
  the ports (`runs/mutants_yosys_read.rst`, `runs/eco_bench.rst`).
- The model comparison with sign-off's port timing is coarse (0.150 ns of
  optimism allowed, `runs/views.rst`); the residual optimism of scan_in[0]'s
  setup (0.138 ns) and trk_data[39]'s hold (0.074 ns) at the slow corner is
  not explained.
- The project's layout tool takes the abstract's bounding box as its
  placement footprint, so a chip laid out with it places no cell in the
  notch (`doc/integration.rst`, section 3); routing over the notch was not
  tried.
- L = 6 elaborates and passes the unit tests but was never synthesized.
- SRAM clock leads spread from 0.63 to 1.86 ns at the slow corner against
  the 0.8 ns aim (`runs/signoff_base_release.rst`).

## Figures

Release 1.1 is commit 66e2be2. The revisions' figures in the table above
come from runs 10, 12 and 13 and still stand, since both revisions' DEF and
GDS equal release 1.0's (`make release-digests`, in the clean clones of runs
19 and 20). The speed grade's come from run 19 (clean clone of b8a822d,
whose design files equal 66e2be2's) and run 20 (clean clone of 66e2be2).
Later commits change CI, the way content stamps are written (a file of their
own, so that make runs side by side cannot race), the grade's digest and
documents; no result changes. CI was run as `.ci/run` in clean clones
with an empty environment on this machine: at 96e6298, 40 steps passed in
38 min 39 s; at bea1810 (the test command moved beside the grade's group,
then moved back), 41 steps passed in 41 min 55 s, the grade's digest
included. Both are above the 30-minute aim: the longest group is the
grade's synthesis, layout and layout checks (about 27 minutes).

## Release 1.1

Release 1.1, commit 66e2be2, adds the 180 MHz speed grade of revision 0,
signed off with the release bars (run 20), in the same footprint; both
revisions' layouts are release 1.0's.

- `signoff/tgs_180.toml` with the locked `signoff/tgs_180.limits.toml`, the
  grade's design description and SDC, and `grade/` (settings and make
  rules) for its build in `build/g180`.
- The flow's closure stages that the grade uses (repair on routed wires,
  SRAM clock feeds through buffer chains, input repeater chains and the
  scripted ECO on sign-off's parasitics) are off in the base's settings.
- The grade's DEF and GDS digests are in `signoff/released_layouts.txt`, and
  `make grade-digest` (in CI and in `make signoff`) checks each new build of
  the grade against them; runs 18 to 20 and this checkout's build are equal.
- `make signoff` builds and signs off the base, revision 1 and the grade;
  `make views` writes the grade's views; CI runs the three builds side by
  side.
- The grade's models missed the comparison with sign-off on pessimism, by
  0.012 ns on two outputs at the slow corner. The cause was later found in
  the comparison (see "Closed and open").

## Release 1.0.1

Release 1.0.1 changes the hand-off views and their checks only; both
revisions' layouts are those of release 1.0. Its commit is 3a0d39b.

- The LEF abstract is the L: obstructions clipped to the outline on every
  layer, the notch free, and an OVERLAP polygon equal to DIEAREA; a
  layer-by-layer read-back check passes on both revisions and fails on
  release 1.0's abstract.
- Each corner's SPEF is extracted as sign-off extracts (the open layout
  tool on the DEF, the kit's rules, the LEF's via resistances) at sign-off's
  RC, capacitance times 1.12 (slow) and 0.88 (fast), and each Liberty model
  is written from it. The models are compared with the routed block
  (0.010 ns) and with a whole sign-off run's port timing (0.150 ns); the
  figures before and after are in `runs/views.rst`.
- Both revisions' DEF and GDS equal release 1.0's (`make release-digests`,
  against `signoff/released_layouts.txt`): in a clean clone of d474d16 with
  an empty build folder, and in the working checkout at 3a0d39b. Runs 10, 12 and 13 therefore still stand for them; the
  whole sign-offs of d474d16 (runs 16 and 17 of `runs/README.rst`) pass
  again: `SIGNOFF PASS tgs: 30 passed` and `SIGNOFF PASS tgs_eco: 30
  passed`.

## Release 1.0

Release 1.0 is built from commit 40e7979: RTL, bench, constraints, flow,
the revision's patches and the ECO stage. Later commits change documents and
run records only. Both revisions end SIGNOFF PASS with the release bars
(runs 10 and 13), CI passes on that commit (23 steps in 29 minutes, from a
clean clone with an empty HOME), `make signoff` rebuilds both revisions from
a clean checkout and runs both sign-offs, and `make views` writes their
hand-off views: database, GDS, LEF, Liberty at the slow and fast corners,
netlists, SPEF and the SDC of both modes (`doc/integration.rst`). The
delivered pin order is `doc/pin_order.csv`; revision 1 adds 385 cells,
moves none, removes 27 and resizes none.

## Use

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD and the four flow tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | Does |
|---|---|
| `make test` | The test command: `signoff run signoff/tgs.toml --only lock,design,bench,coverage,mutants` |
| `make synth` | Synthesis at the slow corner into `build/synth/` |
| `make flow` | Floorplan, scan swap, macros, pins, power grid, placement, scan chains, clock trees, routing, fill, GDS |
| `make signoff` | Both revisions and the speed grade from a clean checkout, their views, the three whole sign-offs and the models against them, outside CI (about 40 minutes a sign-off with 10 to 12 cores: run 16 of the base 41 min 9 s, run 17 of revision 1 38 min 29 s, run 19 of the grade 41 min 31 s); it ends with an error on the grade's model comparison (see "Closed and open") |
| `make grade-flow` | The 180 MHz grade: synthesis at 5.555 ns and layout in `build/g180` inside the base's footprint |
| `make grade-check-floorplan`, `make grade-footprint-fault` | The grade against the base's floorplan and footprint (outline, macros, pins, grid), and the footprint check seen to fail |
| `make grade-equiv`, `make grade-equiv-final`, `make grade-scan-shift`, `make grade-check-layout` | The grade's equivalence, scan shift and sign-off layout checks |
| `make release-digests`, `make grade-digest` | Both revisions' and the grade's DEF and GDS against the released layouts (`signoff/released_layouts.txt`) |
| `make views-abstract-trial`, `make views-signoff-compare` | The abstract read around one instance; each model against its level's whole sign-off run |
| `make eco` | The functional revision on the routed base: patched RTL, synthesis, netlist patch, layout, GDS into `build/eco/` |
| `make eco-bench`, `make eco-test` | The revision's bench, and its bench, coverage and mutants |
| `make eco-equiv` | Patched synthesis against the patched RTL, routed revision against the patched synthesis |
| `make eco-check-layout` | Sign-off's layout, timing and frozen checks on the revision |
| `make views` | Hand-off views of both revisions and the grade into `build/views/` |
| `make pin-order-check` | The routed pin order against `doc/pin_order.csv` |
| `make clock-leads` | SRAM clock leads on the routed database |
| `make stitch`, `make scan-shift` | Scan chains by location, scan_en tree, shift simulation through every chain |
| `make early` | Sign-off's early check on the placed DEF |
| `make check-floorplan` | Placed design held to the floorplan and scan targets |
| `make equiv`, `make equiv-final` | Synthesized and routed netlists proved equal to the RTL |
| `make check-layout` | Sign-off's layout and timing checks on the routed database, against `signoff/pending` |
| `make model` | The claim protocol models (needs the Debian package `rumur`), outside CI |
| `make model-test`, `make sim-xcheck` | Reference-model self-test, four-state check after reset |

`.ci/run` runs these in three groups side by side (the grade, the base, and revision 1 once the base is routed), with sign-off's layout checks but not its routing check (`LAYOUT_CHECKS`). `build/` holds every
result and is rebuilt from the committed files. The ECO stage imports the
Python package `python-sat`, which CI installs.

The project's own checks and their failing cases are these. The floorplan
check, the scan shift simulation and the feed-point check each have a
planted fault in `signoff/tgs.toml` that sign-off runs (a macro one site off,
`out_valid` on the north edge, a scan flop that skips its predecessor, a
missing feed point). The view comparison and the pin-order check fail on a
bad input under `make views-compare-fault` and `make pin-order-fault`, the
abstract check on release 1.0's abstract (`make views-abstract-fault`), the
comparison with sign-off on a model made 0.1 ns more optimistic (`make
views-signoff-fault`), the released-layout check on a GDS with one shape
moved (`make release-digests-fault`) and the grade's footprint check on a
macro, a pin and a strap moved (`make grade-footprint-fault`), the
four-state check under `make sim-xcheck-fault`, the scan shift simulation
also on its own broken copy, and the reference model's tests plant their own
faults. The equivalence of each ECO round is seen to fail in every run of
the netlist patch, whose first round finds the inputs that changed too
rarely for its signatures. The protocol models have negative runs. The
macro-enable and synchronizer checks of `make bench-probes` were seen to
fail on mutated copies of the RTL (`runs/mutants_yosys_read.rst`); they have
no planted fault in sign-off, because sign-off's bench must not reach inside
the design.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, memories,
  pipeline and derivations
- `doc/interface.rst`: ports, packets, records, registers, conflicts and
  resets
- `doc/units.rst`, `doc/claim.rst`: unit boundaries and the claim unit
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: both revisions and the speed grade, views, pins,
  clocks, scan, power and what the chip must supply
- `doc/pin_order.csv`: the pin order, generated by `scripts/pin_order.py`
- `runs/README.rst`: the table of runs and their records
