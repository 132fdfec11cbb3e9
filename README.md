# Snoop filter

A per-core reverse-translation snoop filter for a virtually indexed and
tagged 512 KB L2.
It records every resident L2 line in a physically indexed, 12-way table of
12,288 entries (four banks of 256 sets, twelve `fakeram7_256x256` macros),
answers mesh snoops by physical address, and sends the L2 an invalidate,
downgrade or back-invalidate only when the line must change.
It is built in the ASAP7 PDK for 800 MHz with its own Yosys and OpenROAD
flow.
The specification is in `doc/` (reStructuredText): `doc/specification.rst`,
`doc/interface.rst` (ports, registers and behaviour) and
`doc/design_review.rst`.

![final layout of the frozen level](runs/pictures/2026-12-29-rebuild-stitch-final.png)

The picture is the frozen level's final layout of run `rebuild-stitch`
(the ECO build differs from it by threshold-voltage swaps only): the
macro columns at the west and east edges and back to back in the centre,
the two logic channels between them, and the north band.

Both levels are **signed off**: `signoff run` gave SIGNOFF PASS for
`snoop_filter` (28 groups passed) and for `snoop_filter-eco`, the late
kit release taken by ECO on the frozen final database (29 passed), in run
`rebuild-stitch`.
That run built both levels, their own checks and the ECO's hand-off views
from a fresh clone at commit df5c1cf, with an empty build folder, by one
`make signoff SIGNOFF_ARGS=--record` at 12 threads a stage; commit
b5075eb, which empties `signoff/pending`, was pulled in before the
sign-off runs and changes no file that a flow stage reads.
`make signoff` ended with exit status 0, and `signoff/pending` holds no
row.
Every figure in the table below is from that run.

## RTL

The RTL was frozen at commit b7ac170 and changed once, at commit 534f524,
in the CSR unit: the `clk` side takes the `hresetn` level through a
two-flop synchroniser and, while it sees it, drops an armed injection and
any unsent report of its completion (Specification, Reset).
Later RTL changes need a reason from a report, a review or a failing test.
The table gives the size measured at freeze, from which the outline was
derived.

| measured at freeze | value |
|---|---|
| standard cells, synthesised | 12,856 um2 (97,588 cells, SS Liberty areas) |
| macros | 33,516 um2 (12 of 33.25 x 84 um) |
| cells and macros | 45,879 um2 in the synthesis report, which takes each macro at its Liberty area of 2,751.9 um2; 46,372 um2 with the macro footprints above |
| core at 52% utilisation, with 3% for scan twins, taps and repair | 256.39 x 359.10 um, 92,070 um2, 1.40:1 |
| die, with the 2.16 um margin | 260.71 x 363.42 um, 94,748 um2 |

The outline was derived from the 45,879 um2 of the synthesis report, so
it is about 1% tighter than the 52% it aimed at.
The die area of 94,748 um2 is the outline to hold as a goal on
`die_area_um2`.

## Targets and results

Run `rebuild-stitch`: both levels signed off with `signoff run` at 6 jobs
each, the two runs side by side; the ECO figures are at the late
release's Liberty and RC rules.

| target | limit | frozen level | ECO build |
|---|---|---|---|
| clk setup, functional, 5% OCV | 0 ps slack at 1.25 ns | +14.4 ps at SS, +218.2 at TT, +297.0 at FF | +10.7 ps at SS, +206.9 at TT, +289.9 at FF |
| hold, functional and shift | 0 ps | +3.9 ps at SS, +9.0 at TT, +5.4 at FF | +9.1 ps at SS, +11.4 at TT, +6.2 at FF |
| setup in shift mode | 0 ps at 10 ns | +3.87 ns at SS | +3.85 ns at SS |
| slew, capacitance | Liberty and SDC limits | pass, 13 of 13 items | pass, 13 of 13 items |
| clock pin slew | at most 60 ps at TT | 43.4 ps | 46.4 ps |
| port skew from the mean arrival | clk 62.5 ps, hclk 250 ps | clk 26.8 ps at SS, 18.8 at TT, 20.7 at FF; hclk 71.8 ps at SS | clk 26.0 ps at SS, 22.2 at TT, 23.4 at FF; hclk 72.7 ps at SS |
| macro clock lead at FF | at least 30 ps | 54.4, 37.1, 51.0 and 58.4 ps for banks 0 to 3 (placement parasitics, after the tree and its repair); no hold buffer before a macro pin | not measured |
| snoop throughput | at least 0.99 per cycle | 0.998 (bench `workload`) | the same RTL and bench |
| update throughput | at least 0.495 per cycle | 0.500 (bench `workload`) | the same RTL and bench |
| snoop latency, uncontended | at most 7 cycles | 6 (bench `latency`) | the same RTL and bench |
| instances | about 98,000 synthesised at twelve ways (ceiling 100,000) | 97,528 synthesised cells (14,646 registers) and 12 macros; 114,372 placed cells in the final layout | 114,384 instances, taps and fill left out |
| SLVT share | at most 35% | 0.13% (143 instances) | 0.13% (151 instances) |
| outline | near 1.4:1 at 52% | 256.4 x 359.1 um core, 1.401:1, 53.9% in the final layout | the same outline |
| static IR drop, bump feed of the integration notes | at most 2.5% per rail | 1.23% on VDD, 1.89% on VSS | 1.27% on VDD, 1.89% on VSS |
| idle power | at most 15% of the workload's cells | 14.67%: idle 3.037 mW (cells 1.490, macros 1.547) against 20.700 mW | 14.49%: idle 3.071 mW (cells 1.524, macros 1.547) against 21.192 mW |
| scan shift through eight chains | every bit | 2,058 bits, no error | 2,058 bits, no error |
| unknown control outputs after reset | none | none on the RTL and the final netlist | none on the final netlist |
| banned cells of the late release | none | not applicable | none in netlist or layout (the check fails on its bad input) |
| frozen outline, pins, placement, clock tree, logic and grid | no change | not applicable | pass, 11 of 11 items |
| routing, DRC, LVS | no marker, open or short; no DRC class beyond a stock block's | pass (6, 3 and 7 items) | pass (6, 3 and 7 items) |
| placement, grid, macros | sign-off | pass | pass |
| size, structure, design, equivalence, RTL, crossings | sign-off | pass | pass |
| corners, parasitics, electrical, power, clocks, SDC, constraints, exceptions | sign-off | pass | pass |
| gate-level bench | every run on both netlists | pass, 22 of 22 | pass, 22 of 22 |
| coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | the same |
| mutants | 85% of all, 70% in control | 100% (30 of 30), 95% in control (19 of 20) | the same |

The ECO stages (`eco/`) ran at commit df5c1cf in this run: the replace
stage found no banned instance among 114,384, the setup stage took setup
at SS from -29.2 ps to +10.7 ps at the release's RC by 20 threshold-voltage
swaps (12 RVT to LVT, 8 LVT to SLVT), with no new cell and no wire
changed, and the hold stage found nothing to repair (+6.2 ps at FF).
The frozen level's closure stage made no swap.

## Open

- The repair's first route session stopped on DRT-1231 at a pin of a
  net it had not touched, and a second session with that net added
  routed clean; the failed session cost 987 s.
- The repair's reroute moved hold at FF by -14.7 ps (from +20.0 to +5.3 ps) against its
  20 ps margin; the cause of the drift is not known.
- The grid stage still draws the joins of commit 5cff946, which break the
  m8 and v8 rules at the column edges facing a channel, and the final
  stage takes them out and draws 316 VSS joins that pass the deck. The
  joins belong in the grid stage, which would make every later stage run
  again.
- The clock insertion delays in the integration notes are from the
  final layout of run `closure`; `make clock-report` has not been run on
  the layout of run `rebuild-stitch`. Sign-off's port skew figures above
  are from that layout.
- The macro clock lead of the ECO build is not measured; the ECO changes
  no clock cell.
- Interface, Reset gives a bound of 64 `hclk` cycles on the clearing of
  `INJECT.ARM`; the bench does not check that bound.
- One mutant survives the mutants run: bit 11 of the report crossing's
  flush counter stuck at 0, so that a request that powers up high is
  never flushed. It can't be seen at the ports, because `hclk` runs while
  `hresetn` is low at power-up and the acknowledge then clears the
  request, whose transfer the `hclk` side drops in reset.
  The mutant that shortens the report crossing's flush to four `clk`
  cycles is caught by bench run `phases`, which places an `hclk` edge just
  before the edge that first samples `rst_n` low.
  That run needs `hclk` slightly slower than 200 MHz (5.012 ns), while
  Interface, "Clocks, resets and test", gives 200 MHz with no tolerance.
- CI misses its aim of 20 minutes from a clean clone with an empty HOME:
  `.ci/run` at commit b5075eb passed in 1,841 s, under `nice -n 5` beside
  the tree stage of run `rebuild-stitch`.
- Release 1.0 is not made.

## Use

Tools needed: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, rumur for `make model`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the CI checks: sign-off of design, bench, mutants and coverage; the model's tests; synthesis, floorplan, power grid and placement with the floorplan check and `signoff run --early` |
| `make synth floorplan pdn place cts route final gds` | one flow stage each, with checkpoints under `build/snoop_filter/` |
| `make repair` | timing repair on the routed database with extracted parasitics, then the nets with a new, moved or resized cell routed again (a kept net whose pin the router finds without access joins them in a second session, and a last session routes every net) |
| `make closure` | threshold-voltage swaps for the last setup misses after the repair's reroute, with no change of footprint or wire; the final stage reads its database |
| `make clock-report`, `make unit-cells` | insertion delay and skew at the port registers; cells by unit on the synthesised netlist |
| `make late-release`, `make late-rc-timing`, `make banned-cell-check` | the kit's late release derived under `build/late_release/`, timing of a routed database at its RC, and the check that no banned cell remains |
| `make eco` | the late-release ECO stages on the frozen final database, under `build/snoop_filter-eco/`; `signoff run signoff/snoop_filter-eco.toml` judges the result |
| `make views` | the hand-off views of the ECO build under `build/snoop_filter-eco/views/`: GDS, netlist, abstract LEF, SPEF and Liberty timing model for SS and FF, and SDC for modes func and shift (Integration notes, Views); `make views-frozen` writes the same views of the frozen level with the kit's files |
| `make own-checks`, `make eco-own-checks` | the project's own checks of the frozen level (routed floorplan, scan shift, idle power, SLVT share, unknown outputs, each also on its bad input) and of the ECO build (banned cells, SLVT share, idle power with the release's Liberty and rules, scan shift, unknown outputs, and the banned-cell check on its bad input) |
| `make signoff` | both levels from a clean checkout: the frozen level to GDS with `signoff run signoff/snoop_filter.toml` and its own checks, then the late release, the ECO with `signoff run signoff/snoop_filter-eco.toml`, its own checks and its views |
| `make model-test` | the Python reference model's tests |
| `make model` | the Murphi models (outside CI) |

`make signoff` starts the frozen level's sign-off run as soon as its GDS
is written, and the ECO's run as soon as the ECO's GDS is written, so
that the two runs overlap. Each runs at `-j 6` (`SIGNOFF_JOBS`) into its
own folder under `build/signoff/`, and the project's own checks and the
views run beside them. Every part whose
inputs were built runs, and the target fails if any part fails. `make
signoff-run-snoop_filter` and `make signoff-run-snoop_filter-eco` run one
level's sign-off on what is built, and `SIGNOFF_ONLY` restricts them to
some groups.

Every flow stage runs at 12 threads (`FLOW_THREADS`), and the ECO stages
at 6 beside the frozen level's sign-off. A stage repeats exactly only at
the thread count it ran with, so the count enters each stage's content
hash. The detailed router needs about 23 GB. On the 15-core machine the
frozen level took 3 h 16 min from a clean clone to its GDS in run
`rebuild-stitch`, the ECO 16 minutes more to its GDS, and the whole of
`make signoff` 4 h 41 min.

The test command is `make ci`.
