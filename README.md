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

![routed layout](runs/pictures/2026-12-26-fifth-pass-repair.png)

The picture is the routed and filled layout of run `fifth-pass-repair`
(RTL b7ac170; the trunk clock tree and routing of the flow of commit
9a9f301, then the repair, final and GDS stages of commit 3773b90): the
macro columns at the west and east edges and back to back in the centre,
the two logic channels between them, and the north band.
The full sign-off ran on that layout; it is **not signed off**, because
idle power is 16.13% of the workload's cell power against 15%.
Setup and hold are met in both modes at every corner, and DRC, LVS,
routing and IR drop pass.
The figures below come from run `fifth-pass-repair` unless the row names
another.
The flow at the head of the repository builds a new clock tree for the
idle limit (run `sixth-pass`), which has been taken through the tree and
its repair but not yet to the end.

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
| clk setup at SS, 5% OCV | 0 ps slack at 1.25 ns | +2.8 ps (sign-off, extracted); +191.4 ps at TT, +270.2 ps at FF | fifth-pass-repair |
| hold, functional | 0 ps | +12.6 ps at SS, +19.4 ps at TT, +12.4 ps at FF | fifth-pass-repair |
| hold in shift mode | 0 ps | the same figures as in mode func; setup met | fifth-pass-repair |
| slew, capacitance | Liberty and SDC limits | pass at every corner (sign-off, 13 of 13 items) | fifth-pass-repair |
| macro clock lead at FF | at least 30 ps | 43.2 to 85.8 ps (placement parasitics, after the tree and its repair), no hold buffer before a macro pin | trunk-tree |
| snoop throughput | at least 0.99 per cycle | 0.998 | bench `workload`, 6db06e2 |
| update throughput | at least 0.495 per cycle | 0.500 | bench `workload`, 6db06e2 |
| snoop latency, uncontended | at most 7 cycles | 6 | bench `latency`, 6db06e2 |
| instances | about 98,000 synthesised at twelve ways, the size measured at RTL freeze (ceiling 100,000) | 97,600 synthesised (97,588 cells with 14,643 flip-flops, and 12 macros; by unit in the specification, Memories and sizing), 121,073 routed, macros included (about 8,660 hold buffers) | fifth-pass-repair |
| SLVT share | at most 35% | 9 of 121,073 instances | fifth-pass-repair |
| outline | near 1.4:1 at 52% | 256.4 x 359.1 um, 1.40:1, 54.1% routed | fifth-pass-repair |
| equivalence, RTL, structure, crossings | sign-off | pass | fifth-pass-repair |
| SDC, constrained, exceptions | sign-off | pass | fifth-pass-repair |
| corners, parasitics | sign-off | pass | fifth-pass-repair |
| clock pin slew at TT, port skew | 60 ps; 62.5 ps from the mean | pass (sign-off, 16 of 16 items) | fifth-pass-repair |
| placement, grid, macros, LVS | sign-off | pass | fifth-pass-repair |
| routing | no marker, open or short | pass (sign-off, 6 of 6 items) | fifth-pass-repair |
| DRC | no class beyond a stock block's | pass (sign-off, 3 of 3 items) | fifth-pass-repair |
| gate-level bench | every run on both netlists | pass, 18 of 18 | fifth-pass-repair |
| coverage | 90% of lines and branches | 100% and 98.68% | bench, b7ac170 |
| mutants | 26 of 30, 14 of 20 in control | 30, 19 | bench, b8f72cf (RTL b7ac170) |
| unknown control outputs after reset | none | none on the RTL or the routed netlist | fifth-pass-repair |
| scan shift through eight chains | every bit | 2,061 bits, no error, final netlist | fifth-pass-repair |
| idle power | at most 15% of workload cells | 16.13%: idle 3.45 mW (cells 1.90, macros 1.55) against 21.36 mW of workload cells, TT, extracted; the tree of run `sixth-pass` estimates 3.08 mW at the tree stage | fifth-pass-repair |
| power, sign-off | reported | 73.7 mW on the workload at TT, macros at 3 mW each | second-pass |
| static IR drop | at most 2.5% per rail | pass: 1.01% VDD, 0.46% VSS (static, fed over the M9 pins) | fifth-pass-repair |

## Open

- Not signed off. The one miss, idle power, stands in `signoff/pending`
  with its figure and cause.
- Idle power 16.13% against 15% (run `fifth-pass-repair`). The clk tree
  ahead of the clock gates draws about 1.78 mW of the 3.45 mW, mostly in
  the tree builder's leaf buffers (four gates to a leaf) and in balance
  chains ahead of 110 gates. The flow at the head of the repository puts
  every balance chain behind its gate and twelve gates on a leaf; on the
  same placement its tree estimates 3.08 mW in idle against 3.47 mW for
  the old tree, with the enables closed by the repair after the tree (run
  `sixth-pass`). That tree has not yet been routed, repaired and signed
  off. Balance chains of the kit's delay cell were tried before and not
  adopted (run `delay-cell-trial`).
- Setup at SS is met by 2.8 ps after the reroute that follows the repair
  (+16.5 ps before it), which leaves the late release little room on the
  bank check paths. The 20 ps hold margin of the repair added about 8,660
  hold buffers.
- The macro taps of banks 0 and 3 climb to the port on the trunk tree,
  and two BUFx2 at the port then delay every register; the climb keeps
  the last tap rather than the best one seen.
- One mutant of the handshake's power-up flush survives the mutants run
  on commit b8f72cf: it can't be seen at the ports (the acknowledge clears
  a request that powers up high while `hresetn` is still low).
  The mutant that shortens the report crossing's flush to four `clk`
  cycles is caught by bench run `phases`, which places an `hclk` edge just
  before the edge that first samples `rst_n` low.
  That run needs `hclk` slightly slower than 200 MHz (5.012 ns), while
  Interface, "Clocks, resets and test", gives 200 MHz with no tolerance.
- `make signoff` has not run from a clean checkout since the first pass;
  runs `fourth-pass-repair`, `fifth-pass` and `fifth-pass-repair` reused
  earlier checkpoints (`make -o`), and the detailed route of run
  `fifth-pass` was run again alone from its global-route checkpoint after
  the first was stopped.
- CI misses its aim of 20 minutes from a clean clone with an empty HOME.
  Commit 7db4770 took 55 m 52 s and passed, run under `nice -n 10` on the
  shared 15-core machine at a load average of 15.8 at the start and 11.2
  at the end (7e5a392 took 25 m 16 s alone on the machine). The function
  group (8 jobs, done after 11 minutes) ran beside synthesis, floorplan
  and power grid (13.5 minutes together) and placement (36 m 11 s), and
  the placed timing, placement checks, early sign-off and refusal test
  then ran side by side in 6 m 8 s. In a timed run of the same placement,
  25 of its 36 minutes went to the first timing-driven iteration of global
  placement, which uses little more than one core, so the aim can't be
  met without a change to the placement stage.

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
