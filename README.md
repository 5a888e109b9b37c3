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

<img src="runs/placement_full_size.png" width="480" alt="Placed tgs: bank tiles in the west column, tag and claim macros under the notch">

## Status

Not signed off. The design is placed at full size with its scan chains
stitched; clock tree, routing, GDS and the whole sign-off run are not done
yet. Layout figures below come from commit e8a60f7 (run 5 of
`runs/README.rst`, synthesis and placement in the same CI run);
the bench, coverage and mutant figures come from `make test` at commit 3b44f37. RTL freeze has not been
declared.

The targets of the specification are compared with the measured results in
the table below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core period, slow corner, 5% OCV, 200 ps | 6.666 ns | WNS +0.225 ns, TNS 0, stitched placement | run 5 |
| clk_trk period, 300 ps | 10.0 ns | WNS +3.060 ns, stitched placement | run 5 |
| Hold, 50 ps, slow and fast corner | 0 ns slack | -0.652 ns, not repaired yet (SRAM data inputs) | run 5 |
| Synthesized cells | 210,000 | 84,556 (12,316 registers, L = 12) | synthesis, `make synth` |
| Detection interval x gate lanes | 12.0 | 1.000 x 12 = 12.0 | bench `test=workload` |
| Dense cluster interval | recorded | 1.322 clocks a detection | bench `test=queue` |
| Claim written after acceptance | 18 clocks | 17 clocks by the claim pipeline; not timed by the bench | `doc/claim.rst` |
| Outline | 7 mm2 | 5.989 mm2 (3.150 x 2.264 mm, notch 1.260 x 0.907 mm) | placement run 4 |
| Utilization at placement | 60% | 60.0% at floorplan, 61.7% placed | placement run 4 |
| Macro area | 1,785,000 um2 | 1,785,000 um2 from the LEFs (sign-off figure needs routing) | floorplan |
| Port budgets, constraints | limits file | early check PASS (sdc, constrained, exceptions) | `make early` |
| Static IR drop | 2.5% | not measured | none |
| Routing DRC, antennas, LVS | 0 | not reached | none |
| Scan chains, shift simulation | 8 chains, none crossing a clock | 8 chains (7 x 1,632 or 1,633 clk_core, 887 clk_trk), SCAN PASS | `make scan-shift`, run 5 |
| Coverage, lines and branches | 90% | PASS | `make test` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20, PASS | `make test` |

Closed: the specification and its review table, the protocol models, the
full RTL at L = 12, the testbench with its ten runs, coverage, mutants, equivalence of
the synthesized netlist, constraints for both modes, and the floorplan
through detailed placement with the early constraint check, the scan chains
and their shift simulation.

Open: clock trees, hold repair, routing, GDS, the power
analysis and the whole sign-off run. Every open sign-off item stands in
`signoff/pending` with its reason.

## Use

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD and the four flow tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | Does |
|---|---|
| `make test` | The test command: `signoff run signoff/tgs.toml --only lock,design,bench,coverage,mutants` |
| `make synth` | Synthesis at the slow corner into `build/synth/` |
| `make flow` | Floorplan, scan swap, macros, pins, power grid, placement |
| `make stitch`, `make scan-shift` | Scan chains by location, scan_en tree, shift simulation through every chain |
| `make early` | Sign-off's early check on the placed DEF |
| `make check-floorplan` | Placed design held to the floorplan and scan targets |
| `make equiv` | Synthesized netlist proved equal to the RTL |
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
