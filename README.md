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

![final layout](runs/pictures/2026-12-29-rebuild-csr-final.png)

The picture is the frozen level's final layout of run `rebuild-csr`: the
macro columns at the west and east edges and back to back in the centre,
the two logic channels between them, and the north band.
That run built both levels at commit 534f524 (RTL, flow and checks; the
documents and bench run `inject_reset` of commits a1540ed and 181c361
were pulled in during the route) from a fresh clone with an empty build
folder by one `make signoff SIGNOFF_ARGS=--record`, at 12 threads a stage.

The design is **not signed off**.
Both levels gave SIGNOFF FAIL on one real miss, the crossings item
`synchroniser/u_csr.clk_ready_level`: the scan stitch ended the `hclk`
run of chain 7 on the ready synchroniser's first stage, which then also
drove the lockup latch.
Commit 0b11aa9 fixes the stitch (seen at placement); no layout has been
built with it, and the item stands in `signoff/pending`.
The frozen level's clock group also failed, only because its port-skew
row in `signoff/pending` had nothing left under it; that row is removed.
Every other group passed on both levels: slack (frozen: setup +14.9 ps
at SS, hold +9.7 ps at SS and +4.8 ps at FF; ECO at the release's RC:
setup +10.5 ps, hold +5.6 ps at FF), port skew (30.5 ps at SS against
62.5), clock slew, electrical, LVS, DRC, routing, IR drop (1.25% on VDD,
1.89% on VSS), power, the gate-level bench, mutants, coverage,
equivalence and the ECO's frozen items.
The project's own checks pass on both levels: idle power 14.67% frozen
and 14.49% for the ECO, scan shift of 2,058 bits, no unknown output,
SLVT share 0.12% and 0.13%, no banned cell in the ECO.
The run recorded both levels in `runs/signoff.csv`.
Release 1.0 is not made.
The table below still gives run `closure` where it names that run.

## RTL freeze

The RTL was frozen at commit b7ac170, and has changed once since, at
commit 534f524, for a fault found after layout.
A done report of an ECC injection made before `hresetn` could clear an
`INJECT.ARM` set after it, so the new fault was never written.
The clk side now drops its arming and any unsent done report while it
sees `hresetn` through a synchroniser (Specification, Reset).
Bench run `inject_reset` fails on the old CSR at 15 of its 130 points
and passes on the new one.
The figures below were measured at freeze.
Later RTL changes need a reason from a report, a review or a failing test.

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

Run `closure` is the clean build of both levels by one `make signoff`,
with every stage from the clock tree on at commit 28362de, signed off
with `signoff run` at 6 jobs for each level, the two runs side by side.
The frozen level's own checks ran on a copy of its final netlist as soon
as its GDS was written.

| target | limit | measured, frozen level | run |
|---|---|---|---|
| clk setup at SS, 5% OCV | 0 ps slack at 1.25 ns | +16.1 ps at SS, +185.9 ps at TT, +274.7 ps at FF (sign-off, extracted) | closure |
| hold, functional | 0 ps | +7.2 ps at SS, +9.6 ps at TT, +1.9 ps at FF (sign-off, 36 of 36 slack items in both modes) | closure |
| hold in shift mode | 0 ps | +7.2 ps at SS, +9.6 ps at TT, +1.9 ps at FF; setup met by more than 3.8 ns | closure |
| slew, capacitance | Liberty and SDC limits | pass at every corner (sign-off, 13 of 13 items) | closure |
| macro clock lead at FF | at least 30 ps | miss: 27.5 ps for bank 0 and 25.7 ps for bank 3, 48.9 and 52.2 ps for banks 1 and 2 (placement parasitics, after the tree and its repair); no hold buffer before a macro pin | closure |
| snoop throughput | at least 0.99 per cycle | 0.998 | bench `workload`, sign-off of run closure |
| update throughput | at least 0.495 per cycle | 0.500 | bench `workload`, sign-off of run closure |
| snoop latency, uncontended | at most 7 cycles | 6 | bench `latency`, sign-off of run closure |
| instances | about 98,000 synthesised at twelve ways, the size measured at RTL freeze (ceiling 100,000) | 97,600 synthesised (97,588 cells with 14,643 flip-flops, and 12 macros; by unit in the specification, Memories and sizing); 111,190 in the final layout, macros included, taps and fill left out | closure |
| SLVT share | at most 35% | 0.00% (0 of 111,190 instances) | closure |
| outline | near 1.4:1 at 52% | 256.4 x 359.1 um, 1.401:1, 53.3% in the final layout | closure |
| size, structure, design, equivalence, RTL, crossings | sign-off | pass | closure |
| corners, parasitics, electrical, power | sign-off | pass | closure |
| clock pin slew, port skew | 60 ps at TT; 62.5 ps from the mean | fail on port skew alone: 83.7 ps at SS in functional mode, 143 of 2,861 port registers over (56.3 ps at TT, 41.1 ps at FF); clock pin slew 49.8 ps at TT; 15 of 16 items | closure |
| placement, grid, macros, LVS | sign-off | pass (placement 4 of 4 items, grid 7 of 7, macros 7 of 7, LVS 7 of 7) | closure |
| routing | no marker, open or short | pass (sign-off, 6 of 6 items) | closure |
| DRC | no class beyond a stock block's | pass (sign-off, 3 of 3 items) | closure |
| gate-level bench | every run on both netlists | pass, 20 of 20 | closure |
| coverage | 90% of lines and branches | pass (sign-off, 5 of 5 items) | closure |
| mutants | 26 of 30, 14 of 20 in control | pass (sign-off, 2 of 2 items) | closure |
| unknown control outputs after reset | none | none on the RTL or the final netlist | closure |
| scan shift through eight chains | every bit | 2,061 bits, no error, final netlist | closure |
| idle power | at most 15% of workload cells | pass, 14.46%: idle 3.004 mW (cells 1.457, macros 1.547) against 20.775 mW of workload cells, TT, extracted, propagated clocks, final netlist | closure |
| static IR drop | at most 2.5% per rail | pass with the bump feed of the integration notes (35 source points a rail): 1.28% on VDD, 1.89% on VSS | closure |
| clock insertion delay, port-register skew | reported (`make clock-report`) | clk 370 to 587 ps at SS and 227 to 339 ps at FF; port registers within 83.7 ps (SS, over the limit) and 41.1 ps (FF) of the mean; hclk 364 to 521 ps and 198 to 278 ps, AHB-Lite port registers within 73.5 and 43.0 ps | closure |
| setup at the late release's RC | 0 ps after the ECO | -18.6 ps at SS on the frozen layout before the ECO (10 endpoints); +10.5 ps after its 19 swaps, hold +1.2 ps at FF (the ECO's own extraction at the release's rules); ECO sign-off: slack 36 of 36 items pass (setup +10.5 ps at SS, hold +1.2 ps at FF), port skew 84.3 ps at SS fails | closure |

## Open

- Not signed off (run `rebuild-csr`): the crossings item of both levels,
  from the scan stitch order, fixed in the flow at commit 0b11aa9 and not
  yet rebuilt. The port skew of run `closure` passes in run `rebuild-csr`
  (30.5 ps at SS), with the tree stage's timer fix.
- The repair's three route sessions in run `rebuild-csr` stopped on
  DRT-1231 on untouched pins, and the last session routed every net
  again (2,417 s).
- The repair's reroute moved hold at FF by -18.3 ps (20 ps margin,
  +1.7 ps left by the flow's extraction, +1.9 ps at sign-off). The
  cause of the drift is not known (run `rebuild`: -13.5 ps).
- The macro clock lead at FF after the tree repair is 27.5 ps for bank 0
  and 25.7 ps for bank 3, against 30 ps (placement parasitics; run
  `closure`); no hold buffer stands before a macro pin.
- The grid stage still draws the joins of commit 5cff946, which broke the
  m8 and v8 rules at the column edges facing a channel (run `grid-drc`),
  and the final stage takes them out and draws 316 VSS joins that pass
  the deck. The joins belong in the grid stage, which would make every
  later stage run again.
- One mutant survives the mutants run on commit 181c361: bit 11 of the
  report crossing's flush counter stuck at 0, so that a request that
  powers up high is never flushed. It can't be seen at the ports, because
  `hclk` runs while `hresetn` is low at power-up and the acknowledge then
  clears the request, whose transfer the `hclk` side drops in reset.
  The mutant that shortens the report crossing's flush to four `clk`
  cycles is caught by bench run `phases`, which places an `hclk` edge just
  before the edge that first samples `rst_n` low.
  That run needs `hclk` slightly slower than 200 MHz (5.012 ns), while
  Interface, "Clocks, resets and test", gives 200 MHz with no tolerance.
- CI misses its aim of 20 minutes from a clean clone with an empty HOME.
  Commit 5cd8206 took 25 m 19 s and passed, under `nice -n 5` beside the
  tree stage of a full build (a load of about three), with the function
  group at 3 jobs beside the flow at 12 threads. Synthesis, floorplan and
  power grid took 5.5 minutes, placement 17 m 14 s and the placed checks
  2.4 minutes. CI has not run since; the commits after it change the
  tree, route, repair, closure and ECO stages (their scripts and the
  Makefile's lists of their inputs), the idle power check and the
  documents, none of which `make ci` runs.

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
frozen level took 2 h 23 min from a clean clone to its GDS in run
`rebuild`, and 3 h 19 min in run `closure`, whose early stages ran
beside trials of the tree stage and an ECO build.

The test command is `make ci`.
