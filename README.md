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

![final layout](runs/pictures/2026-12-27-rebuild-final.png)

The picture is the final layout of run `rebuild`: the macro columns at
the west and east edges and back to back in the centre, the two logic
channels between them, and the north band.
That run built the frozen level from a fresh clone with an empty build
folder, on a new machine, by one `make signoff` at 12 threads a stage, in
2 h 23 min to its GDS.
Synthesis to the tree repair ran at commits cc2c3a4 to ea9c7cc, the
route and repair at ed61f2d, and closure and final at 399d3ff (run
`rebuild`, Stage times).
Its flow timing by its own extraction is met: setup +8.2 ps at SS, hold
+12.5 ps at SS and +6.5 ps at FF.

The design is **not signed off**.
`signoff run signoff/snoop_filter.toml` on the second final layout of
that run gave SIGNOFF FAIL with 26 groups passed, and its three failed
groups fail on the project's own files alone. The pending rows for
static IR drop and port skew had nothing left to fail under them (IR
drop 1.37% on VDD and 1.89% on VSS with the bump feed; the clock group's
other 16 items pass), and `runs/signoff.csv` still held the figures of
run `fifth-pass-repair` (cell area 15,642 against 16,312 um2, wire
length 1.144 against 1.173 m). The two rows are removed and the record
is renewed since, but no full run has confirmed a pass.
The first sign-off of the run failed LVS on 25 nets that the closure
had left without wires, which commit 1f4ef9f fixed.
The project's idle power check fails on the same layout with 15.15%
against 15% (idle 3.162 mW against 20.865 mW of workload cells), where
run `sixth-pass` passed with 14.57% on a tree without the port-skew
alignment; scan shift, unknown outputs, SLVT share and the routed
floorplan pass.
The late-release ECO's first build on this layout stopped in its setup
stage's route (DRT-1231); the second, with the route sessions that the
repair has, was stopped by the kernel for want of memory beside two
partial sign-off runs, and neither the ECO's sign-off nor the views have
run on this layout.
Each remaining miss stands in `signoff/pending` with its figure and
cause.

## RTL freeze

The RTL is frozen at commit b7ac170; no file under `rtl/` has changed
since.
None of the runs on it asked for an RTL change: the remaining misses are
in the clock tree and in routing.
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

Run `rebuild` is the clean build of commits cc2c3a4 to 399d3ff (its record gives the stage of each), signed off with `signoff run` at 6 jobs.

| target | limit | measured | run |
|---|---|---|---|
| clk setup at SS, 5% OCV | 0 ps slack at 1.25 ns | +8.3 ps at SS, +183.3 ps at TT, +267.7 ps at FF (sign-off, extracted) | rebuild |
| hold, functional | 0 ps | +11.7 ps at SS, +15.0 ps at TT, +6.6 ps at FF (sign-off, 36 of 36 slack items in both modes) | rebuild |
| hold in shift mode | 0 ps | +11.7 ps at SS, +15.0 ps at TT, +6.6 ps at FF; setup met by more than 3.8 ns | rebuild |
| slew, capacitance | Liberty and SDC limits | pass at every corner (sign-off, 13 of 13 items) | rebuild |
| macro clock lead at FF | at least 30 ps | miss: 25.3 ps for bank 0 and 42.1 to 58.4 ps for the others (placement parasitics, after the tree and its repair), 40 hold buffers before macro pins | rebuild |
| snoop throughput | at least 0.99 per cycle | 0.998 | bench `workload`, sign-off of run rebuild |
| update throughput | at least 0.495 per cycle | 0.500 | bench `workload`, sign-off of run rebuild |
| snoop latency, uncontended | at most 7 cycles | 6 | bench `latency`, sign-off of run rebuild |
| instances | about 98,000 synthesised at twelve ways, the size measured at RTL freeze (ceiling 100,000) | 97,600 synthesised (97,588 cells with 14,643 flip-flops, and 12 macros; by unit in the specification, Memories and sizing); 111,800 in the final layout, macros included | rebuild |
| SLVT share | at most 35% | 0.08% (87 of 111,800 instances) | rebuild |
| outline | near 1.4:1 at 52% | 256.4 x 359.1 um, 1.401:1, 53.4% in the final layout | rebuild |
| size, structure, design, equivalence, RTL, crossings | sign-off | pass | rebuild |
| corners, parasitics, electrical, power | sign-off | pass | rebuild |
| clock pin slew, port skew | 60 ps at TT; 62.5 ps from the mean | pass; the run failed the group only on the stale pending row for port skew (16 of 17 items), and a partial run without the row passed 16 of 16 | rebuild |
| placement, grid, macros, LVS | sign-off | pass (LVS 7 of 7 items, after the closure fix; the first final layout had 25 open nets) | rebuild |
| routing | no marker, open or short | pass (sign-off, 6 of 6 items) | rebuild |
| DRC | no class beyond a stock block's | pass (sign-off, 3 of 3 items) | rebuild |
| gate-level bench | every run on both netlists | pass, 20 of 20 | rebuild |
| coverage | 90% of lines and branches | pass (sign-off, 5 of 5 items) | rebuild |
| mutants | 26 of 30, 14 of 20 in control | pass (sign-off, 2 of 2 items): 100% of the mutants and 95% of those in control caught | rebuild |
| unknown control outputs after reset | none | none on the RTL or the final netlist | rebuild |
| scan shift through eight chains | every bit | 2,061 bits, no error, final netlist | rebuild |
| idle power | at most 15% of workload cells | fail, 15.15%: idle 3.162 mW (cells 1.615, macros 1.547) against 20.865 mW of workload cells, TT, extracted, final netlist; run `sixth-pass` passed with 14.57% | rebuild |
| static IR drop | at most 2.5% per rail | pass with the bump feed of the integration notes (35 source points a rail): 1.37% on VDD, 1.89% on VSS; the run failed the group only on the stale pending row (2 of 3 items), and a partial run without the row passed 2 of 2 | rebuild |
| clock insertion delay, port-register skew | reported (`make clock-report`) | clk 381 to 572 ps at SS and 218 to 357 ps at FF; port registers within 52.0 ps (SS) and 43.3 ps (FF) of the mean; hclk 365 to 516 ps and 197 to 277 ps, AHB-Lite port registers within 72.7 and 42.7 ps | rebuild |
| setup at the late release's RC | 0 ps after the ECO | -32.4 ps at SS on the frozen layout (20 endpoints), hold +7.6 ps at FF; the ECO's setup stage reached +10.2 ps by 32 swaps and stopped in its route (DRT-1231) | rebuild |
| | | after the ECO stages on the older layout: +10.0 ps at SS, hold +12.5 ps at FF | eco-trial, on fifth-pass-repair |

## Open

- Not signed off. The last full sign-off (run `rebuild`) failed only on
  two pending rows that had nothing left to fail under them and on the
  record file, and both are fixed since; one full `make signoff` must
  still give SIGNOFF PASS. Idle power fails the project's own check, the
  ECO has not been built to the end on this layout, and release 1.0 is
  not made.
- Idle power fails the project's check with 15.15% against 15% on the
  layout of run `rebuild` (idle 3.162 mW, of which the macros' leakage is
  1.547 mW). Of the idle cell power, 1.27 mW is drawn by the 213 clock
  buffers ahead of the gates, and 1.03 mW of that by 101 BUFx12: the
  tree stage's slew pass splits a buffer at the largest size and its
  copy keeps that size with half the loads, and no pass takes a buffer
  down again afterwards. The fix belongs in the tree stage (a
  smallest-size pass over the buffers ahead of the gates before the
  balance and the port-skew loop), so it needs the tree and every stage
  after it to run again. Taking flops and logic with slack to RVT at the
  closure cut idle by 0.038 mW but the workload by 0.245 mW, and left the
  ratio at 15.15% (a trial in run `rebuild`, not kept).
- The repair now routes again only the nets that it changed, with a
  route session that adds a kept net whose pin the router finds without
  access (one such pin in run `rebuild`), and the stage took 2,372 s
  where it took 7,671 s with the full reroute. That reroute moves timing
  more than the full one did: setup by -23.7 ps and hold at FF by
  -13.5 ps (run `clean-pass`, full reroute: -6.0 and -7.2 ps). The
  closure's swaps took setup back to +8.2 ps, and the 20 ps hold margin
  left +6.5 ps at FF. Why the changed nets drift further is not known.
- The closure used to swap threshold voltages through repair_timing in an
  incremental global route, and that session left 25 nets without wires
  (found as opens by sign-off's LVS in run `rebuild`). It now swaps by
  odb with the ECO's swap loop, and stops if any net is left without
  wires.
- The tree stage's last slew pass runs until a round changes nothing
  (commit ea9c7cc); on run `rebuild` it settled in its eighth round. On
  its database four tree buffers are still over the 45 ps target: two
  BUFx12f wire repeaters of the tree builder, whose size is not in the
  pass's ladder, and the drivers of `u_bank3.decide_victim[1]` (155 um
  away, 167.5 ps) and `decide_victim[0]`, which the pass read under the
  target for a reason not yet found. The route stage's repeaters (commit
  f3faf2b) fix the two register pins.
- The macro clock lead at FF after the tree repair is 25.3 ps for bank 0,
  against 30 ps, with 40 hold buffers before macro pins (run `rebuild`).
- The grid stage still draws the joins of commit 5cff946, which broke the
  m8 and v8 rules at the column edges facing a channel (run `grid-drc`),
  and the final stage takes them out and draws 316 VSS joins that pass
  the deck. The joins belong in the grid stage, which would make every
  later stage run again.
- The late release: the ECO stages ran on the layout of run
  `fifth-pass-repair` (runs `late-rc-timing`, `eco-trial`, `eco-views`)
  and start from the frozen final database of run `rebuild` in
  `make signoff`; on that layout the release's RC takes setup to -32.4 ps
  at SS before the ECO (20 endpoints), with hold at +7.6 ps at FF. The
  frozen layout holds no banned cell, so the replacement step has run
  only on a small test case.
- One mutant of the handshake's power-up flush survives the mutants run
  on commit b8f72cf: it can't be seen at the ports (the acknowledge clears
  a request that powers up high while `hresetn` is still low).
  The mutant that shortens the report crossing's flush to four `clk`
  cycles is caught by bench run `phases`, which places an `hclk` edge just
  before the edge that first samples `rst_n` low.
  That run needs `hclk` slightly slower than 200 MHz (5.012 ns), while
  Interface, "Clocks, resets and test", gives 200 MHz with no tolerance.
- CI misses its aim of 20 minutes from a clean clone with an empty HOME,
  by less than before. Commit 5cd8206 took 25 m 19 s and passed, under
  `nice -n 5` beside the tree stage of the full build (a load of about
  three). The flow now runs at the full build's 12 threads and the
  function group at 3 jobs beside it (done after about 15 minutes).
  Synthesis, floorplan and power grid took 5.5 minutes, placement
  17 m 14 s and the placed checks 2.4 minutes. The placed database is
  bit for bit the one of the full build. Commit 7db4770 took 55 m 52 s,
  with placement at 4 threads for 36 minutes.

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
frozen level took 2 h 23 min from a clean clone to its GDS (run
`rebuild`).

The test command is `make ci`.
