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

Signed off: the whole sign-off run on commit cd9cc26 ended `SIGNOFF PASS
tgs: 28 passed` (run 8 of `runs/README.rst`, record in
`runs/signoff_first_pass.rst`, figures in `runs/signoff.csv`). RTL freeze is
declared at commit cd9cc26; the RTL has not changed since commit 75f77ad.
From now on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. The functional ECO has not been
started.

The targets of the specification are compared with the results of that run
in the table below, unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, extracted | 0 ns slack | +0.449 ns (func, slow corner) | sign-off, run 8 |
| Hold, 50 ps uncertainty, every corner | 0 ns slack | +0.050 ns (fast corner) | sign-off, run 8 |
| Clock latency, skew, clock-pin slew | sign-off's | 2.459 ns, 0.355 ns, 65 ps; port skew 0.137 ns | sign-off, run 8 |
| Static IR drop, per rail | 2.5% | 0.38% (4.5 mV) at 115.3 mW | sign-off, run 8 |
| Routing DRC, antennas, KLayout DRC, LVS | none | 0 router violations, antenna, DRC and LVS PASS | sign-off, run 8 |
| Synthesized cells | 210,000 | 84,535 (12,316 registers, L = 12) | sign-off, run 8 |
| Detection interval x gate lanes | 12.0 | 1.000 x 12 = 12.0 | bench `test=workload` |
| Dense cluster interval | recorded | 1.322 clocks a detection | bench `test=queue` |
| Claim written after acceptance | 18 clocks | 17 clocks by the claim pipeline; not timed by the bench | `doc/claim.rst` |
| Outline | 7 mm2 | 5.989 mm2 L (3.150 x 2.264 mm, notch 1.260 x 0.907 mm); sign-off reads the bounding box, 7.132 mm2 | run 8 |
| Utilization at placement | 60% | 60.0% at floorplan, 61.7% placed | run 4 |
| Macro area | 1,785,000 um2 | 1,785,109 um2 | sign-off, run 8 |
| Coverage, lines and branches | 90% | PASS | sign-off, run 8 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20, PASS | sign-off, run 8 |
| Scan chains, shift simulation | 8 chains, none crossing a clock | 8 chains (7 x 1,632 or 1,633 clk_core, 887 clk_trk), SCAN PASS | `make scan-shift`, run 8's flow |

The block is one flat level, so sign-off's timing is already flat and no
flat-timing script is needed.

Closed: the specification and its review table, the protocol models, the
full RTL at L = 12, the testbench with its ten runs, coverage and mutants,
the constraints of both modes, the layout from floorplan to GDS with scan
chains, and the whole sign-off of the base revision.

Open: the functional ECO and its own sign-off, the hand-off views (LEF,
Liberty, SPEF) from `make`, and the survivors of the mutant draw listed in
`runs/mutants_yosys_read.rst`. The bounding box of the L-shaped die is over
7 mm2, although the outline itself is 5.989 mm2.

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
| `make signoff` | The whole sign-off run, outside CI (about 21 minutes with 12 cores) |
| `make stitch`, `make scan-shift` | Scan chains by location, scan_en tree, shift simulation through every chain |
| `make early` | Sign-off's early check on the placed DEF |
| `make check-floorplan` | Placed design held to the floorplan and scan targets |
| `make equiv`, `make equiv-final` | Synthesized and routed netlists proved equal to the RTL |
| `make check-layout` | Sign-off's layout and timing checks on the routed database, against `signoff/pending` |
| `make model` | The claim protocol models (needs the Debian package `rumur`), outside CI |
| `make model-test`, `make sim-xcheck` | Reference-model self-test, four-state check after reset |

`.ci/run` runs these in order. `build/` holds every result and is rebuilt
from the committed files.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, memories,
  pipeline and derivations
- `doc/interface.rst`: ports, packets, records, registers, conflicts and
  resets
- `doc/units.rst`, `doc/claim.rst`: unit boundaries and the claim unit
- `doc/design_review.rst`: the review table
- `runs/README.rst`: the table of runs and their records
