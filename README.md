# Douse-SDS scheduler tile

Douse-SDS is the sparse dataflow scheduler tile of a graph-analytics accelerator. It keeps
sorted neighbor lists in edge banks, intersects pairs of lists in three lanes, and turns every
common neighbor into an atomic add or min on a vertex property held in four vertex banks. Work
arrives and results leave on a 256-bit NoC port, updates for the neighbor tile's vertices leave
on a 96-bit credit link, and registers sit behind AXI4-Lite. The tile is built flat in ASAP7 at
800 MHz (`douse_tile`, `LANES = 3`: 6 edge banks of 256x128 and 4 vertex banks of 256x64), on a
die of 255.204 x 196.290 um fixed at RTL freeze (commit 6fa2865) and kept through the later mends.

![routed tile, release 1.3](runs/img/release_1_3_routing.png)

**Release 1.3 is the last tile signed off** (runs/release_1_3.rst). It is release 1.2 with the
atomic unit's turns mended: a dispatch update, a received update and a host request each get
turns against the other two sources on their vertex bank, so no stream from one source holds
another for good. `make signoff SIGNOFF_FLAGS=--record` in a clean clone built it from RTL to GDS
without a restart (every flow stage from commit ec01e6b; the clone was brought forward to
b1a71e1, which changes only tests, models and documents, before the sign-off command ran) and
ended in `SIGNOFF PASS douse_tile: 28 passed` (signoff 1.6d). Every own check passed except
one: one busy lane takes 53.6% of full-load standard-cell power against 40%, which stands in
`signoff/pending`.

Release 1.2 (commit 80f96e0, tag `v1.2`, runs/release_1_2.rst) is the tile before the turn
mends, release 1.1 (commit a5717eb, tag `v1.1`, runs/release_1_1.rst) the tile before the port
and ordering mends, and release 1.0 (commit 430c10d, tag `v1.0`, runs/release_1_0.rst) is
release 1.1 without the repair ECO stage.

## Targets and measured results

Figures come from the release 1.3 run (runs/release_1_3.rst, commit ec01e6b, sign-off on b1a71e1),
measured by the sign-off command or by our own checks on its final, extracted database. Timing is
at SS for setup and at SS, TT and FF for hold, with 5% derates.

| target | specification | measured | measured by |
|---|---|---|---|
| lane time, two 256-key lists | at most 140 cycles | 135 cycles | bench `test=throughput`, sign-off function group |
| full-load bank duty, edge / vertex | at least 95% | 100% / 100% at the macro pins over the 153-cycle power window | `make macro-check` |
| core clock setup | 800 MHz | +14.1 ps in func at SS (mbist +64.7 ps) | sign-off |
| hold at SS, TT and FF | no negative slack | +7.4 ps at FF (worst over modes and corners) | sign-off |
| slew | 320 ps | 0 pins over | sign-off |
| clock insertion at every core flop and macro | at most 350 ps at SS | 268.7 to 346.0 ps | `make clock-check` |
| core clock skew | at most 80 ps | 77.3 ps at SS, 60.5 ps at TT, 54.0 ps at FF | `make clock-check` |
| utilization | 53% | 52.80% placed; 15,502 um2 of standard cells at sign-off after the clock tree and repairs | sign-off |
| width to height | 1.3 | 1.3001 | `make outline-check` |
| placed instances | about 50,000 | 91,828 placed, 105,659 standard cells at sign-off (taps excluded, no fill) | sign-off |
| static IR drop at 1.25 x full load | 3% per rail (2.4% at full load) | 1.80% on VDD, 1.92% on VSS at full load (12.6 and 13.4 mV), 2.25% and 2.40% scaled | sign-off, `make ir-map` |
| idle standard-cell power | at most 15% of full load | 14.0% (3.080 of 22.061 mW) | `make power-ratio` |
| one-lane standard-cell power | at most 40% of full load | 53.6% (11.834 of 22.061 mW): **miss** | `make power-ratio` |
| macros enabled only for an access | every cycle | no enable without an access in all three power windows | `make macro-check` |
| SLVT share | at most 28% of cells | 7.63% (8,062 of 105,659) on the final database | `make vt-check` |
| flops behind clock gates | at least 90% | 99.37% (17,915 of 18,028), at most 2 gates on a path, on the final database | `make gating-check` |
| control outputs known after reset | every one | 22 of 22 on the synthesized and final netlists | `make xcheck xcheck-final` |
| scan shift | 8 chains | 8 chains of 2,250 to 2,254 flops shift | `make scan-shift` |
| coverage, lines / branches | at least 90% | 100% / 100% | sign-off function group |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off function group |
| netlist simulations | every bench run | 24 of 24 on the synthesized and final netlists | sign-off |
| DRC, LVS, equivalence, crossings | clean | pass | sign-off |

## Power and IR drop

At TT on the final netlist with extracted parasitics, over the bench's three power windows
(`make power-ratio`, release 1.3 run). The macro column is the fakeram Liberty's own power, an
estimate.

| run | window | clock (mW) | sequential (mW) | combinational (mW) | macro (mW) | total (mW) | standard cells to full load |
|---|---|---|---|---|---|---|---|
| full_load | 2121 to 2312 ns, 153 cycles | 8.514 | 7.947 | 5.600 | 22.850 | 44.909 | 100% (22.061 mW) |
| one_lane | 491 ns, 393 cycles | 5.719 | 3.522 | 2.592 | 12.393 | 24.225 | 53.6% (11.834 mW) |
| idle | 1001 ns, 801 cycles | 2.834 | 0.157 | 0.089 | 1.289 | 4.369 | 14.0% (3.080 mW) |

Idle clock power is 2.834 mW, against 2.978 mW on release 1.2 and 2.669 mW on release 1.1; the
unit breakdown of `make power-units` was not read on this run.

The sign-off command adds the specification's macro power (2.5 mW for each active edge bank and
1.5 mW for each active vertex bank) and reads 66.3 mW at full load. Its static IR analysis at that
load gives 12.6 mV (1.80%) on VDD and 13.4 mV (1.92%) on VSS, which scale to 2.25% and 2.40% at
1.25 times full load against 3% (release 1.3 run).

![static IR drop at full load](runs/img/release_1_3_ir.png)

## Closed and open

Closed on the closure pass: the full-load power window (100% macro duty over the window that power
and IR use), skew at every corner, hold margin, and tests for the second mutant draw (27 of 30,
bar 26). Closed after it: the repair ECO stage on the routed tile, a clean-checkout sign-off run
with it in the chain (release 1.1), and in the RTL the port, ordering and reset faults above, each
with a bench check that fails on release 1.1's RTL, laid out and signed off as release 1.2, and the
atomic unit's turns between its three sources (design review MR-2, TR-1 to TR-7), each with a bench
check that fails on release 1.2's RTL, laid out and signed off as release 1.3. Open,
with the pending rows of `signoff/pending` (own checks under keys without a colon):

- `power_ratio_one_lane`: one busy lane takes 53.6% of full-load standard-cell power against 40%
  on release 1.3. With one lane L = 5.13 mW and the power common to one_lane and full_load
  I + S = 6.77 mW, the target needs I + S at most L/3 = 1.71 mW. Three clock structures were tried
  and the best is in the chain (runs/closure_pass.rst); the update path's share is set by the RTL.

Also known:

- In the repair ECO the router changed two held nets beside new buffers although their wires were
  FIXED. The stage lists such nets and checks them for connection and design rules
  (runs/eco_stage.rst), so it leaves all but the changed nets' routing alone, not every wire. Its
  rule-check comparison listed 4 new entries on release 1.2, which were not read further; the
  sign-off DRC of the final GDS passed.
- The sign-off command's clock skew figure reads 109.4 ps on release 1.2 (no bar; 97.6 ps on
  release 1.1, from `scan_clk` in `scan_shift`). It was not traced on release 1.2.
- Streams of SETs or received updates that each wait on the entry before them leave dispatch
  slots on other banks, and requests that owe the dispatch group a turn, about one turn in six,
  or one in twelve while host requests and received updates of one vertex alternate
  (specification, Atomic update unit, known limits; design review TR-9).
- The atomic unit's unit testbench (`tb/unit/atomic_unit_tb.sv`, which no make target runs) fails
  its check that the two update groups alternate, because the side group keeps its turn until the
  requests that began it have entered, and it does not connect the compare inputs added since
  release 1.1 (`host_rx_same`, `host_rx_bank`, `rx_load`, `rx_vertex_next`). The turn bounds are
  checked at the ports by the hazards and link runs of the top-level bench and by the turn model.
- `make handoff` and the integration notes' port, clock and power figures were not redone on
  release 1.3; they are release 1.2's.
- The placed instance count is far above the plan's 50,000 (see runs/trial_synthesis.rst).
- BIST start samples the idle state three cycles late, so the host must stop NoC traffic before
  it starts BIST (specification, section Test).
- On the default draw two mutants survive over all modules and one in control logic, and on the
  second draw (`--seed 2`) four, each with its reason in the specification's verification section.
  The default draw's are an address generator's one-word grant timing, a vertex bank's chip enable
  stuck on (visible only at the macro pins) and the lookup turn's reset value (order only).
- Timing figures that touch the fakeram macros, and the macro power, rest on their typical-only
  views and are estimates. The timing views read more slack at the ports than the flat tile (doc/integration.rst, section Port budgets).

## Rebuilding

From a clean checkout, `make signoff` builds everything and runs the sign-off command and our own
checks; `make handoff` then collects the views in `build/handoff/`. On the release 1.3 run this
took about 300 minutes on 15 cores with `THREADS=8` (detailed routing 74 minutes, the repair ECO
112 minutes with two routes, the threshold-voltage stage 31 minutes, the sign-off command 34
minutes). Detailed
routing holds 40 GB and the repair ECO's route 44 GB, so the machine needs 48 GB and nothing else
large may run beside them. Every other stage stays under 8 GB. The flow repeats exactly at a fixed thread
count, so keep `THREADS=8`. A stage is redone only when the content of its inputs changes.
`build/` may be a link to a folder elsewhere; every result in it is rebuilt from committed files.

CI runs `make check` (about 17 minutes).

## Tools

| tool | version |
|---|---|
| `signoff` (the sign-off command) | 1.6d |
| OpenROAD | 26Q2, with OpenROAD-flow-scripts at `$FLOW_HOME` |
| Yosys (with `read_slang`) | 0.69 |
| KLayout | 0.30.8 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| Python | 3.11 |
| rumur (Debian package, `make model` only) | 2025.02.02 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `douse_tile.sv` is the top |
| `tb/` | top-level testbench (`douse_tb.sv`), neighbor-tile model, unit testbenches in `tb/unit/`, behavioural cell and SRAM models in `tb/models/`, gate-level harnesses in `tb/gate/` |
| `model/` | Python reference model and case generator, Murphi models of the link, the pending-address table and the table's group turns |
| `tests/cases/` | stimulus generated by `model/make_cases.py`, and the bad inputs of our own checks |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `mbist` |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS and timing views |
| `scripts/` | our own checks, the gate-level simulation driver and CI's step list |
| `signoff/` | sign-off configuration; `douse_tile.limits.toml` is the specification's locked limits, `bumps.toml` the bump landing points |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Commands

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: bench, mutants and coverage through `signoff`, the flow to global placement, `signoff --early` on the placed database, and the floorplan check with its bad input |
| `make bench` | the testbench on the RTL (`signoff run signoff/douse_tile.toml --only lock,design,bench`) |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap, global placement, scan stitching and repair in `build/flow/` |
| `make gds` | clock tree and repair, global route with slew, setup and hold repair on its estimate in every mode, fill, detailed routing, the repair and threshold-voltage ECOs, the final database with its DEF, netlist, SDC, abstract LEF and SPEF, and the GDS |
| `make views` | Liberty timing views of the routed tile, one corner a session |
| `make vt-eco` | the threshold-voltage ECO after the repair ECO (stage `5_vt`, which writes the final database); `make vt-eco-bad` shows its check refusing a bad input |
| `make eco` | the repair ECO on the routed database (stage `5_eco`, before the threshold-voltage stage): hold buffers and sizing, then a detailed route of the changed nets with every other wire held; `make eco-bad` shows its wire check failing on a bad input |
| `make images` | pictures of the routed tile (placement, routing, clock nets) in `build/flow/reports/` |
| `make handoff` | the hand-off views in `build/handoff/` with their manifest (GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, the modes' SDC, pin map), after `make signoff`; `make handoff-ports` times the SS view at its ports against flat sign-off; `make handoff-bad` shows each view check failing |
| `make power-units` | power of each unit and clock-tree level over the three power windows |
| `make cts-power` | a clock structure judged at the clock-tree stage: gate-level activity, power table and clock check on the placement estimate |
| `make signoff` | all of the above from a clean checkout, then `signoff run signoff/douse_tile.toml` and every own check below |
| `make own-checks-bad` | every own check on its bad input, each of which must fail |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Our own checks, for what the sign-off command does not measure: `outline-check`, `vt-check`,
`gating-check`, `clock-check` (insertion at SS and skew at SS, TT and FF on the extracted routed tile, with the insertion of `axi_clk` and of `clk` through the test clock mux for the integration notes),
`xcheck` and `xcheck-final` (four-state Icarus runs of the synthesized and final netlists),
`scan-shift` (all eight chains), `gate-vcd` and `power-ratio` (idle and one-lane power against
full load at TT), `macro-check` (macro clock edges against chip enables in the
same three windows), `ir-map` (the picture of the sign-off IR drop), and the floorplan check
`scripts/check_floorplan.py` that CI runs.

