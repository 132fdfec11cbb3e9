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

![routed layout](runs/pictures/2026-12-26-fourth-pass-repair.png)

The picture is the routed and filled layout of run `fourth-pass-repair`
(RTL b7ac170; clock tree and routing of the flow of commit c49c33c,
repair, final and GDS stages of commit 92126cd): the macro columns at the
west and east edges and back to back in the centre, the two logic
channels between them, and the north band.
The full sign-off ran on that layout; it is **not signed off**.
Its routing and static IR drop checks were run again alone on the same
database after the full run was stopped, and passed.
The figures below come from that run unless the row names another.
The flow at the head of the repository builds a different clock tree
(the trunk of commit 9a9f301), which has been taken through the tree and
its timing repair (run `trunk-tree`) but not yet routed.

## RTL freeze

The RTL is frozen at commit b7ac170; no file under `rtl/` has changed
since.
None of the runs on it asked for an RTL change: the remaining misses are
in the clock tree and in routing.
Later RTL changes need a reason from a report, a review or a failing test.

| measured at freeze | value |
|---|---|
| standard cells, synthesised | 12,363 um2 (97,588 cells) |
| macros | 33,516 um2 (12 of 33.25 x 84 um) |
| cells and macros | 45,879 um2 |
| core at 52% utilisation, with 3% for scan twins, taps and repair | 256.39 x 359.10 um, 92,070 um2, 1.40:1 |
| die, with the 2.16 um margin | 260.71 x 363.42 um, 94,748 um2 |

The die area of 94,748 um2 is the outline to hold as a goal on
`die_area_um2`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk setup at SS, 5% OCV | 0 ps slack at 1.25 ns | -4.8 ps at one endpoint, an input path from `snoop_addr[1]` to a port register clocked 94 ps before the budget's reference register (sign-off, extracted) | fourth-pass-repair |
| hold, functional | 0 ps | +1.4 ps at SS, +6.1 ps at TT, +0.7 ps at FF (sign-off) | fourth-pass-repair |
| hold in shift mode | 0 ps | +1.4 ps at SS, +0.7 ps at FF; setup +3.9 ns | fourth-pass-repair |
| slew, capacitance | Liberty and SDC limits | 5 pins over 320 ps at SS (worst 324.5 ps, a scan input in bank 2); none at TT or FF; capacitance passes | fourth-pass-repair |
| macro clock lead at FF | at least 30 ps | 27.3 to 61.0 ps (placement parasitics, after the tree); 43.2 to 85.8 ps on the trunk tree of run `trunk-tree` | fourth-pass, trunk-tree |
| snoop throughput | at least 0.99 per cycle | 0.998 | bench `workload`, 6db06e2 |
| update throughput | at least 0.495 per cycle | 0.500 | bench `workload`, 6db06e2 |
| snoop latency, uncontended | at most 7 cycles | 6 | bench `latency`, 6db06e2 |
| instances | about 50,000 (ceiling 100,000) | 97,600 synthesised, macros included | fourth-pass-repair |
| SLVT share | at most 35% | 5 cells of the routed instances | fourth-pass-repair |
| outline | near 1.4:1 at 52% | 256.4 x 359.1 um, 1.40:1, 53.6% routed | fourth-pass-repair |
| equivalence, RTL, structure, crossings | sign-off | pass | fourth-pass-repair |
| SDC, constrained, exceptions, corners, parasitics | sign-off | pass | fourth-pass-repair |
| clock pin slew at TT, port skew | 60 ps; 62.5 ps from the mean | pass (sign-off, 17 of 17 items) | fourth-pass-repair |
| placement, grid, macros, LVS | sign-off | pass | fourth-pass-repair |
| routing | no marker, open or short | pass: 0 rule violations, 0 of 116,219 signal nets open, 0 shorts | fourth-pass-repair |
| DRC | no class beyond a stock block's | pass (sign-off, 3 of 3 items) | fourth-pass-repair |
| gate-level bench | every run on both netlists | pass, 18 of 18 | fourth-pass-repair |
| coverage | 90% of lines and branches | 100% and 98.68% | bench, b7ac170 |
| mutants | 26 of 30, 14 of 20 in control | 29, 19 | bench, b7ac170 |
| unknown control outputs after reset | none | none on the RTL or the routed netlist | third-pass |
| scan shift through eight chains | every bit | 2,061 bits, no error, final netlist | fourth-pass-repair |
| idle power | at most 15% of workload cells | 17.65%: idle 3.80 mW (cells 2.26, of which the clock network 2.00; macros 1.55) against 21.55 mW of workload cells, TT, extracted | fourth-pass-repair |
| power, sign-off | reported | 73.7 mW on the workload at TT, macros at 3 mW each | second-pass |
| static IR drop | at most 2.5% per rail | pass: 1.08% VDD, 0.61% VSS (fed over the M9 pins) | fourth-pass-repair |

## Open

- Not signed off. The misses stand in `signoff/pending` with their
  figures and causes; the run records `runs/2026-12-26-fourth-pass-repair.rst`
  and `runs/2026-12-26-trunk-tree.rst` give the fixes that follow.
- Setup misses by 4.8 ps at one endpoint, an input port path into a port
  register of the ingress that its gated branch clocks 94 ps before the
  register that the input budget refers to.
- Slew: 5 pins over the 320 ps limit at SS, worst 324.5 ps.
- Idle power 17.65% against 15%, of which the clock network draws
  2.00 mW of 3.80 mW.
- The layout above carries the tree of the flow of c49c33c, whose check,
  capture and write subtrees of banks 2 and 3 end up to 107 ps after the
  median, and bank 0's macros lead its registers by 27.3 ps at FF
  against 30 ps (placement parasitics; 400 hold buffers before macro
  pins). The trunk tree of 9a9f301 (run `trunk-tree`) ends every branch
  within 35 ps of the median with 360 balance buffers instead of 752,
  leads every bank's registers by at least 43.2 ps with no hold buffer
  before a macro pin, and needed 4,513 hold buffers after the tree
  instead of 7,987; it adds about 43 ps of insertion delay at FF. Its
  routing (run `fifth-pass`) had started but not finished when this was
  written, and its idle power is not yet measured.
- The macro taps of banks 0 and 3 climb to the port on the trunk tree,
  and two BUFx2 at the port then delay every register; the climb keeps
  the last tap rather than the best one seen.
- Two mutants of the handshake's power-up flush survive: one can't be
  seen at the ports (the acknowledge clears a request that powers up high
  while `hresetn` is still low), the other shortens the flush to four
  `clk` cycles, a margin hazard against a 5 ns `hclk` that zero-delay
  simulation can't show.
- `make signoff` has not run from a clean checkout since the first pass;
  run `fourth-pass-repair` reused the tree and route checkpoints of run
  `fourth-pass` (`make -o`).
- The synthesised design has about twice the planned instance count.
- CI takes 25 to 55 minutes from a clean clone with an empty HOME, mostly
  global placement, against an aim of 20 minutes: 25 m 16 s for 7e5a392
  alone on the machine, 54 m 43 s for c49c33c with a clock tree step
  running beside it (both passed).

## Use

Tools needed: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, rumur for `make model`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the CI checks: sign-off of design, bench, mutants and coverage; the model's tests; synthesis, floorplan, power grid and placement with the floorplan check and `signoff run --early` |
| `make synth floorplan pdn place cts route final gds` | one flow stage each, with checkpoints under `build/snoop_filter/` |
| `make repair` | timing repair on the routed database with extracted parasitics, then every net routed again on its guides; the final stage reads its database |
| `make views` | the hand-off views under `build/snoop_filter/views/`: GDS, netlist, abstract LEF, SDC, and SPEF and Liberty timing model for SS and FF |
| `make signoff` | every stage to GDS and the views, `signoff run` in both modes, and the project's own checks (routed floorplan, scan shift, idle power, SLVT share, unknown outputs, each also on its bad input) |
| `make model-test` | the Python reference model's tests |
| `make model` | the Murphi models (outside CI) |

The test command is `make ci`.
