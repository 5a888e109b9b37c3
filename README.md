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

<img src="runs/routed_full_size.png" width="480" alt="Routed revision 0 of releases 1.4 and 1.5: bank tiles in the west column, tag and claim macros under the notch">

## Layouts

Five layouts are built from this repository. Revision 0 (the base) ships for
the current tracker. Revision 1 limits the retries of displaced detections
and adds the DISPLACED register (interface specification, section 11).
Revision 2 adds the LIMIT register at 0x07, whose OFF bit turns that limit
off for a frame (section 12), and is made on spare cells in metal and via
masks only. Revision 3 is revision 2's function as a full mask set with 58
more clock gates, for the next tracker's power budget (specification,
section 10.1). The 180 MHz speed grade is revision 0's RTL laid out again at
5.555 ns. All five share one footprint (outline, macro sites, pins and power
grid), frozen in `flow/footprint`. Revisions 0 to 2 carry 2,032 spare cells
in 127 groups (plan, section 9.1), revision 3 1,920 in 120 groups, and the
speed grade none. Release 1.4 lays out all five again with the detection
input that holds a packet behind a frame end (`runs/release_1_4.rst`).
Release 1.5 maps revision 2 again onto its spares, by a mapping that gives
one result at any thread count, and keeps the other four layouts
(`runs/release_1_5.rst`). Revisions 1 and 2 are made by the same ECO and metal-change
stages on each new layout, so no ECO script or patch is left unused;
release 1.4's spare mapping, which release 1.5 replaced, runs at commit
ff777b4.

The table gives the targets against each layout's whole sign-off run with
the release bars (`runs/README.rst`), on the layout files of commit
08fffa9 (revision 2: aa151fd), whose DEF and GDS `make release-digests`,
`make rev2-digest`, `make rev3-digest` and `make grade-digest` check against
the release 1.5 rows of `signoff/released_layouts.txt`.

| Target | Limit | Revision 0 | Revision 1 | Revision 2 | Revision 3 | Speed grade (180 MHz) |
|---|---|---|---|---|---|---|
| Whole sign-off with `--release` | SIGNOFF PASS | run 36: PASS, 31 passed | run 38: PASS, 31 passed | run 41: PASS, 31 passed | run 37: PASS, 31 passed | run 35: PASS, 30 passed |
| Setup, every mode and corner, 5% OCV, extracted | 0 ns slack | +0.611 ns | +0.487 ns | +0.146 ns | +0.298 ns | +0.075 ns |
| Hold, 50 ps uncertainty, every corner | 0 ns slack | +0.066 ns | +0.057 ns | +0.057 ns | +0.104 ns | +0.096 ns |
| Clock insertion, clock-pin slew, functional port skew (slow) | sign-off's | 2.623 ns, 73 ps, 0.256 ns | 2.627 ns, 93 ps, 0.252 ns | revision 1's tree | 2.755 ns, 61 ps, 0.205 ns | 2.453 ns, 62 ps, 0.142 ns |
| Power at the workload, typical; static IR drop per rail | 2.5% | 118.5 mW; 0.39% (4.7 mV) | 118.9 mW; 0.39% (4.7 mV) | 118.9 mW; 0.39% (4.7 mV) | 90.5 mW; 0.27% (3.2 mV) | 139.1 mW; 0.49% (5.8 mV) |
| Router DRC, antennas, KLayout DRC, LVS | none | 0; PASS | 0; PASS | 0; PASS | 0; PASS | 0; PASS |
| Synthesized cells | 210,000 | 84,768 | 85,059 | 84,756 | 85,653 | 85,476 |
| Detection interval x gate lanes | 12.0 | 1.000 x 12 | 1.000 x 12 | 1.000 x 12 | 1.000 x 12 | 1.000 x 12 |
| Claim written after acceptance, alone | 18 clocks | 17 | 17 | 17 | 17 | 17 |
| Outline: L (floorplan check), bounding rectangle (sign-off) | 7 mm2 | 5.989 mm2, 7,131,750 um2 | same | same | same | same |
| Macro area | 1,785,000 um2 | 1,785,109 um2 | same macros and places | same | same | same |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 97.8% | 100% / 100% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 17 | 27 / 16 | 27 / 17 | 26 / 16 | 27 / 17 |
| Scan chains, shift simulation | 8, none crossing a clock | 7 clk_core, 1 clk_trk, PASS | chain 5 at 1,690, PASS | chains 3 and 5 at 1,634 and 1,691, PASS | 7 clk_core of 1,641 or 1,642, 1 clk_trk of 887, PASS | the base's lengths, PASS |
| Spare cells (own plan) | 1% to 2%, 200 um | 2,032 (1.92%), farthest cell 184 um | the same 2,032 | 24 in use, 2,008 left | 1,920 (1.82%), farthest cell 186 um | none |
| Cells added or moved | 400 | - | 381 added, 0 moved | 0 added, moved or removed; 84 nets rerouted | - | - |
| Masks changed | metal and via only | full set | full set | Metal1 to Metal5, Via1 to Via4 | full set | full set |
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
| `make bench-extra` | The base's bench on `frame_end_gaps`, at the base's and the speed grade's clocks, beyond sign-off's twelve runs |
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
| `make early`, `make eco-early`, `make rev2-early`, `make rev3-early`, `make grade-early` | Sign-off's early check on each level (revisions 1 and 2 on their routed DEF) |
| `make model`, `make model-test` | Claim protocol models (Debian package `rumur`, outside CI), reference-model tests |
| `make sim-xcheck`, `make eco-xcheck`, `make rev2-xcheck`, `make rev3-xcheck` | Four-state check after reset on each revision's RTL |

`.ci/run` runs these in five groups side by side (the grade, the base,
revision 1 once the base is routed, revision 2 once revision 1 is, and
revision 3 once the base's footprint exists, its proof first), with
each revision's bench with coverage and mutants, the early check of every
level, the four-state check of every revision's RTL, and sign-off's layout
checks but not its routing check (`LAYOUT_CHECKS`). The
ECO stages import the Python package `python-sat`, which CI installs. The
planted faults of the own checks and what they show are listed in the run
records and in `signoff/tgs.toml`.

## Closed and open

Closed: the specification and its review tables; the protocol models; the
RTL and the three revision patches, with the detection input that holds a
packet behind a frame end, and its bench case `frame_end_gaps`, which fails
on the RTL before the mend in every bench and passes after it; each
revision's testbench, coverage and mutants; constraints of both modes, with
`scan_en` timed in the shift mode at both corners; the frozen footprint;
all five layouts, signed off with the release bars (runs 36, 38, 41, 37
and 35); revision 2's spare mapping, which gives one result at any thread
count of the checker (16 gates on 24 spares, setup +0.146 ns); revision 1 at 381 cells added
(limit 400); revision 3 at 90.5 mW against revision 2's 118.9 mW, proved
equal to revision 2's RTL register by register by name, the proof seen to
fail on two planted changes (`runs/rev3_proof.rst`); the hand-off views of
all five layouts (revision 2's in CI), read back, with the abstract check,
the pin order and the models' comparison with the block and with sign-off's
port timing passing (`runs/release_1_4.rst`); CI within its 30-minute
aim: 27 min 2 s at 26db5f3 in a clean clone with an empty environment on 15
cores, 79 steps passed (36 min 29 s at 73f539d before the test command,
revision 2's layout checks and the views were moved beside the layouts).

Open, and left as they are:

- The whole sign-offs ran one at a time on the working checkout's build,
  not in a clean clone, and `make -j4 signoff` was not run for releases 1.4
  and 1.5.
  CI rebuilds every layout from a clean checkout and holds each to its
  digest.
- Revision 3's spare flip-flops stay clock sinks of the free-running tree,
  power recovery by downsizing was not run, the clock gates are placed with
  the rest of the logic and not moved towards their sinks, and the macro
  read enables are unchanged; the target is met without them
  (specification, section 10.1).
- Revision 3's proof leaves only the clock gates unpaired (125 of revision
  2 and 183 of revision 3), which it proves as enables; the 576 bits of the
  packed arrays pair by a committed list of names. A difference list that
  the checker cuts short still stops the proof without naming the points
  (review table, row V1; run record of revision 3's proof).
- Revision 1's new registers are moved into the box of the clock leaf they
  join, and leaves that feed an SRAM clock are left out; its shift mode's
  port skew is 0.674 ns (limit 1.2 ns).
- Sign-off times with an older revision of the kit's standard-cell library
  than the flow and the views (the open flow platform's copy).
- Revision 2's spares lie up to 1,425 um from the patch's anchor. Sign-off's
  mutant draw puts no mutant in revision 2's logic, and the bench's
  `off_edges` case catches none of the eight bad RTL copies (run record of
  the revision 2 bench).
- Revision 3's mutant survivors (8, 14, 16 and 27 of the all draw, 93, 102, 103 and 109 of the control draw, run 37) have no test in the locked bench.
- The netlist patch of revision 1 misses changes rarer than 1 in 16,384
  random patterns; the proof of each round catches them.
- Mutant survivors 14, 16, 28, 91, 101 and 104 of the base draw have no
  test that sign-off's port-level bench can count; 14, 16 and 101 fail the
  probed bench, 104 is equivalent at the ports
  (`runs/mutants_yosys_read.rst`). `frame_end_gaps` catches none of them.
- The base's and the grade's sign-off benches hold sign-off's twelve runs
  and play one case a run, so `frame_end_gaps` runs beside them in `make
  bench-extra`, not in sign-off's bench check. Its gaps of 0, 1 and 2
  clocks rest on the locked bench driver's timing, which the case does not
  check.
- The project's layout tool takes the abstract's bounding box as its
  placement footprint, so a chip laid out with it places no cell in the
  notch (`doc/integration.rst`, section 3).
- L = 6 elaborates and passes the unit tests but was never synthesized.
- SRAM clock leads are 0.38 to 1.95 ns at the slow corner in revision 0
  (0.70 to 2.00 ns in the grade) against the 0.8 ns aim.

The figures of this README come from the runs named in the table, on the
layout files of 08fffa9, and for revision 2 of aa151fd; later commits
change records, documents and the order of CI's steps only.
The release history is in `doc/releases.rst`.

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
