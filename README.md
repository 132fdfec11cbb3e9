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

![routed layout](runs/pictures/2026-12-27-sixth-pass.png)

The picture is the routed and filled layout of run `sixth-pass` (RTL
b7ac170; placement of run `fourth-pass`, the clock tree of commit
4094f85, the repair of commit e44e441 and the closure and final stages of
commit f658f1e): the macro columns at the west and east edges and back to
back in the centre, the two logic channels between them, and the north
band.
It passes the project's idle power check (14.57% against 15%), which run
`fifth-pass-repair` missed, and its timing by the flow's own extraction
is met (setup +11.5 ps at SS, hold +9.6 ps at FF).
Of the sign-off, only the slack, electrical and clock checks have run on
it: slack and electrical pass in both modes at every corner, and the
clock check fails on port skew at SS (74.96 ps from the mean against
62.5 ps, where run `fifth-pass-repair` had 52.1 ps).

The design is **not signed off**.
The last full sign-off, on run `fifth-pass-repair`, passed every check
but idle power.
Since then the block's supply feed is given as bumps over its M9 straps,
and with that feed static IR drop fails on the grid of both runs
(11.06% on VDD, 15.54% on VSS, run `ir-sources`).
The grid of commit 5cff946 joins the macro columns to their neighbours.
Its joins broke the m8 and v8 rules at every column edge that faces a
channel (run `grid-drc`, a trial of the flow's deck before sign-off), so
the final stage draws them again (commit 0b4737a); the deck then finds
nothing beyond the rules that stock blocks break too.
An IR trial with the last sign-off's instance powers on the clean build's
placement gives 1.03% on VDD and 1.84% on VSS with those joins and 90% of
the power placed, against 2.5%, but no full layout on the new grid has
been signed off yet.
A clean `make signoff` is under way (see Open); its tree stage aligns the
clock on a wire rc fitted to the extracted layout and ends with a loop on
port skew (run `port-skew`), and its route stage gives far clock pins a
repeater (run `clean-pass`).
Each remaining miss stands in `signoff/pending` with its figure and cause.
The figures below come from run `fifth-pass-repair` (sign-off) or
`sixth-pass` (the flow and the project's checks) as each row says.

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

| target | limit | measured | run |
|---|---|---|---|
| clk setup at SS, 5% OCV | 0 ps slack at 1.25 ns | +2.8 ps (sign-off, extracted); +191.4 ps at TT, +270.2 ps at FF | fifth-pass-repair |
| | | +11.5 ps at SS, +172.0 ps at TT, +258.4 ps at FF (sign-off, extracted) | sixth-pass |
| hold, functional | 0 ps | +12.6 ps at SS, +19.4 ps at TT, +12.4 ps at FF | fifth-pass-repair |
| | | +8.6 ps at SS, +12.0 ps at TT, +9.6 ps at FF, the same in mode shift (sign-off, 36 of 36 items) | sixth-pass |
| hold in shift mode | 0 ps | the same figures as in mode func; setup met | fifth-pass-repair |
| slew, capacitance | Liberty and SDC limits | pass at every corner (sign-off, 13 of 13 items) | sixth-pass |
| macro clock lead at FF | at least 30 ps | 43.2 to 85.8 ps (placement parasitics, after the tree and its repair), no hold buffer before a macro pin | trunk-tree |
| | | miss: 26.7 ps for bank 0 and 43.6 to 58.4 ps for the others (placement parasitics, after the tree and its repair), 40 hold buffers before macro pins | clean-pass |
| snoop throughput | at least 0.99 per cycle | 0.998 | bench `workload`, 6db06e2 |
| update throughput | at least 0.495 per cycle | 0.500 | bench `workload`, 6db06e2 |
| snoop latency, uncontended | at most 7 cycles | 6 | bench `latency`, 6db06e2 |
| instances | about 98,000 synthesised at twelve ways, the size measured at RTL freeze (ceiling 100,000) | 97,600 synthesised (97,588 cells with 14,643 flip-flops, and 12 macros; by unit in the specification, Memories and sizing); 116,665 routed, macros included, of which 15,727 are hold buffers | sixth-pass |
| SLVT share | at most 35% | 0.06% (69 of 116,665 instances) | sixth-pass |
| outline | near 1.4:1 at 52% | 256.4 x 359.1 um, 1.40:1, 53.8% routed | sixth-pass |
| equivalence, RTL, structure, crossings | sign-off | pass | fifth-pass-repair |
| SDC, constrained, exceptions | sign-off | pass | fifth-pass-repair |
| corners, parasitics | sign-off | pass | fifth-pass-repair |
| clock pin slew at TT, port skew | 60 ps; 62.5 ps from the mean | pass (sign-off, 16 of 16 items) | fifth-pass-repair |
| | | fail: clk port registers up to 74.96 ps from the mean at SS, 130 of 2,861 over (TT 47.7 ps, FF 34.1 ps pass); 15 of 16 items | sixth-pass |
| placement, grid, macros, LVS | sign-off | pass | fifth-pass-repair |
| routing | no marker, open or short | pass (sign-off, 6 of 6 items) | fifth-pass-repair |
| DRC | no class beyond a stock block's | pass (sign-off, 3 of 3 items) | fifth-pass-repair |
| gate-level bench | every run on both netlists | pass, 18 of 18 | fifth-pass-repair |
| coverage | 90% of lines and branches | 100% and 98.68% | bench, b7ac170 |
| mutants | 26 of 30, 14 of 20 in control | 30, 19 | bench, b8f72cf (RTL b7ac170) |
| unknown control outputs after reset | none | none on the RTL or the routed netlist | sixth-pass |
| scan shift through eight chains | every bit | 2,061 bits, no error, final netlist | sixth-pass |
| idle power | at most 15% of workload cells | pass, 14.57%: idle 3.061 mW (cells 1.514, macros 1.547) against 21.012 mW of workload cells, TT, extracted, final netlist; run `fifth-pass-repair` missed with 16.13% | sixth-pass |
| power, sign-off | reported | 73.7 mW on the workload at TT, macros at 3 mW each | second-pass |
| static IR drop | at most 2.5% per rail | fail with the bump feed of the integration notes: 11.06% VDD, 15.54% VSS (with every M9 strap fed, 1.01% and 0.46%) | ir-sources, on fifth-pass-repair |
| | | grid of commit 5cff946, grid alone with the macros at 3 mW: 1.39% VDD, 1.52% VSS (trial, not sign-off) | grid-join |
| | | joins of the final stage (commit 0b4737a), clean build placed, 90% of the power: 1.03% VDD, 1.84% VSS (trial, not sign-off) | grid-drc |
| clock insertion delay, port-register skew | reported (`make clock-report`) | clk 431 to 618 ps at SS and 267 to 372 ps at FF; port registers within 52 ps (SS) and 24 ps (FF) of their mean; hclk 401 to 578 ps and 217 to 305 ps, AHB-Lite port registers within 73 and 43 ps | fifth-pass-repair |
| setup at the late release's RC | 0 ps after the ECO | -33.8 ps at SS on the frozen layout, 17 endpoints, hold still met (+12.5 ps at FF) | late-rc-timing, on fifth-pass-repair |
| | | after the ECO stages: +10.0 ps at SS, hold +12.5 ps at FF, by 29 threshold-voltage swaps with no cell moved and no net routed; sign-off's timing group and frozen check pass with the release's Liberty and rules (`signoff/snoop_filter-eco.toml`) | eco-trial, on fifth-pass-repair |

## Open

- Not signed off. The misses stand in `signoff/pending` with their
  figures and causes: static IR drop with the bump feed, port skew at SS
  on the tree of run `sixth-pass`, and idle power until a sign-off runs
  on a layout with that tree, which passes the project's check.
- The tree of run `sixth-pass` trades port skew for idle power: with
  every balance chain behind its gate, the clk port registers spread to
  74.96 ps from their mean at SS (the reset register the latest), against
  62.5 ps allowed and 52.1 ps on the tree of run `fifth-pass-repair`.
  The cause is the estimate that the tree is aligned with (run
  `port-skew`): at the platform's M5 clock rc it put the port registers
  23 ps early against extraction, so the tree that read 47 ps at the tree
  stage signed off at 75 ps. Commit 96ff8b9 aligns on a third of M5's
  resistance, which fits the extracted arrivals best (rms 10.7 ps against
  16.8 ps), and ends the tree stage with a loop that measures port skew as
  sign-off does and takes alignment buffers out or adds them. On the
  clean build the tree came out at 45.1 ps estimated and the loop took it
  to 33.4 ps; after routing, `make clock-report` gives 54.3 ps at SS and
  44.7 ps at FF (run `clean-pass`), inside the 62.5 ps limit but not yet
  signed off. On that tree the port registers came out 22 ps early as a
  group, so the fitted rc errs the other way by about 20 ps there.
- Static IR drop with the bump feed (run `ir-sources`): the grid
  generator ended every M8 strap at the last M9 strap of its net, so each
  macro column was a grid of its own below the north band, and a column
  without a bump of one rail drew that rail from 200 um away. The grid of
  commit 5cff946 carries the macro straps to the column edges (banks 1
  and 2 then share theirs) and joins the edge columns' VSS straps to the
  channels; the VDD straps of the edge columns still meet their channel's
  only in the north band, so the bump map must put a VDD bump over each
  edge column (doc/integration.rst, Power). The trial with the cells
  (run `grid-join`) gave 0.97% and 1.21%. A trial of the flow's DRC deck
  then found 32,863 markers outside the stock rules at the column edges
  that face a channel (run `grid-drc`): the grid stage had carried the
  macro grid's 40 nm m8 boxes along with the straps, and its joining vias
  fell 32 nm from the channel straps' own cut rows. The final stage now
  takes those shapes out and draws 316 joins on VSS that land on stack
  pads or take a via 90 nm clear of other m8, which leaves no marker
  outside the stock rules and 1.84% on VSS in the IR trial. The grid stage
  still draws the old joins, since changing it would restart the clean
  build from placement. Sign-off has not run on the new grid.
- The late release: the frozen layout loses 36.6 ps of setup at its RC
  (run `late-rc-timing`), and the ECO stages (`make eco`, doc/eco.rst)
  win it back by threshold-voltage swaps alone (run `eco-trial`, +10.0 ps
  at SS). They ran on the layout of run `fifth-pass-repair`, not on a
  signed-off database, and only the timing and frozen groups of the
  ECO's sign-off have run; its DRC, LVS, power, IR drop and the rest
  have not. The views and the project's own checks ran on its result
  (run `eco-views`), and all but idle power passed, which fails with
  15.95% on the tree of run `fifth-pass-repair`. The frozen layout holds no banned cell, so the
  replacement step has run only on a small test case. The frozen flow
  keeps +11.5 ps at SS (run `sixth-pass`, flow extraction), not the
  25 ps that the plan wanted.
- The repair routes every net again, since three ways of routing only
  the nets that it changed failed (runs `fourth-pass`,
  `fourth-pass-repair`, `sixth-pass`). The reroute moved hold by 9 ps
  (`sixth-pass`) and 18 ps (`fifth-pass-repair`), so the hold margin stays
  at 20 ps, and most of the 15,727 hold buffers of run `sixth-pass` sit on
  scan inputs (11,495). The scan stitch of commit 7e32b51 keeps each clock
  gate's flops together on a chain, which cuts neighbours under different
  gates from 6,017 to 521. The clean build is the first layout with it.
- The climb of a macro tap that misses its lead target now goes back to
  the tap with the largest lead (commit fef8cbc); on the tree of run
  `sixth-pass` every bank met the target on the way up, and no register
  delay was added at the port.
- One mutant of the handshake's power-up flush survives the mutants run
  on commit b8f72cf: it can't be seen at the ports (the acknowledge clears
  a request that powers up high while `hresetn` is still low).
  The mutant that shortens the report crossing's flush to four `clk`
  cycles is caught by bench run `phases`, which places an `hclk` edge just
  before the edge that first samples `rst_n` low.
  That run needs `hclk` slightly slower than 200 MHz (5.012 ns), while
  Interface, "Clocks, resets and test", gives 200 MHz with no tolerance.
- `make signoff` has not run from a clean checkout to the end since the
  first pass; runs `fourth-pass-repair` to `sixth-pass` reused earlier
  checkpoints (`make -o`). The clean build of run `clean-pass` started
  from a fresh clone at commit def9438. Its synthesis, floorplan, power
  grid and placement are kept, since no later commit changes their
  inputs; the tree stage ran at 96ff8b9, the route stage at f3faf2b, and
  the repair stage was started again at 3e7e21b after the first run
  stopped its hold calls at +3.1 ps instead of the 20 ps margin; the
  second run reached 20.0 ps in three calls, with setup at +7.0 ps before
  its reroute. Route ended with no overflow and no DRC violation. The
  repair's reroute, closure, final, the ECO and both sign-off runs have
  not finished. The flow takes about
  2.7 h to the end of the clock tree stage, 2 h to route, 2.3 h to
  repair and 2.6 h for the sign-off at 8 jobs, about 10 h in all. An
  interrupted `make signoff` goes on from the first stage whose inputs'
  content changed.
- The tree stage's last slew pass used to stop after a fixed number of
  rounds, and on the clean build of run `clean-pass` it stopped while
  still splitting, which left a register 155 um from its leaf buffer
  (168 ps of clock slew and 100 ps of hold). Since commit ea9c7cc it runs
  until a round changes nothing; on the build of run `rebuild` it settled
  in its eighth round, with two splits in each of the two rounds after the
  old limit. The route stage's repeaters for single far pins (commit
  f3faf2b) still found two register pins over the slew target on this
  tree and added three repeaters in two rounds, as on the tree of run
  `clean-pass`, and the tree repair left the same -100.4 ps of hold, so
  the longer pass did not remove that far pin.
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
