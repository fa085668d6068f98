# Gate-level simulations

These runs take the flow's netlists (`build/flow/1_synth.v`, `3_place.v`, `6_final.v`) with the
ASAP7 cell models and our behavioral macro models, and check what the RTL bench cannot: the reset of
the real flops, the scan chains as stitched, and the switching activity of the final netlist. The
targets are in `gate.mk`, the driver is `scripts/gate_sim.py`, and everything is built in
`build/gate` (`GATE_BUILD`). `NETLIST=path` selects another netlist for any target.

| target | default netlist | passes when |
|---|---|---|
| `xcheck` | `1_synth.v` | every control output is 0 or 1 through and after both resets |
| `xcheck-bad` | `1_synth.v` | the same check rejects a copy whose `noc_out_valid` flop has lost its reset |
| `scan-shift` | `6_final.v` | every chain traces from `scan_in[i]` to `scan_out[i]` and shifts a random pattern |
| `scan-shift-bad` | `6_final.v` | both the trace and the shift reject a copy with two SI nets swapped across chains 2 and 5 |
| `gate-vcd` | `6_final.v` | the bench runs `full_load`, `one_lane` and `idle` pass on the netlist, and their replay in Icarus matches and leaves `vcd/NAME.vcd` |

A run that cannot start, does not compile, times out or prints no verdict fails. Each prints one
`GATE <target> PASS|FAIL` line and exits nonzero on failure.

## Cell models

The netlists use `_L`, `_R` and `_SL` cells, and the kit ships Verilog for `_R` only, so
`scripts/gate_cells.py` writes renamed copies into `build/gate/cells` at every run. Two changes are
made to the kit's text. The specify blocks are dropped, with their delayed signals driven straight
from the pins, as Icarus would do anyway. The flop and latch outputs get a 10 ps delay. Everything
else is zero delay, so the clock tree and the clock gates settle before any flop output moves, and a
deeper clock branch cannot sample the new value of a shallower one. Without that delay a zero-delay
netlist has hold races wherever a chain or a data path crosses from a gated to an ungated clock.

Verilator cannot read the kit's UDP tables. For it the flops (`DFFHQN`, `SDFH`), latches (`DLL`,
`DHL`) and clock gates (`ICG`) are replaced by behavioral models, and the combinational cells keep the
kit's gate primitives. Verilator is two-state, so it cannot show X and serves only to run the
bench. The replay below checks its results against the kit models in Icarus.

## Four-state check

The check starts from an all-X state, with `clk` at 1.25 ns and `axi_clk` at 2.5 ns. Both resets
are asserted at time 0 and held for their minimum lengths (16 core cycles and 8 AXI cycles), with
`scan_en` and `scan_mode` at 0. The other inputs are idle, with every ready input low so that a flop
without reset keeps its X, and `link_out_up` high. From the fifth cycle of each reset the outputs
that the interface specification holds low in reset must read 0. After both resets the control
outputs below must be known at every falling edge of `clk` for 64 cycles.

| output | bits |
|---|---|
| `noc_in_ready`, `noc_out_valid` | 2 |
| `link_out_valid`, `link_in_credit`, `link_in_up` | 3 |
| `s_axi_awready`, `s_axi_wready`, `s_axi_arready` | 3 |
| `s_axi_bvalid`, `s_axi_bresp[1:0]`, `s_axi_rvalid`, `s_axi_rresp[1:0]` | 6 |
| `scan_out[7:0]` | 8 |

The data buses `noc_out_data`, `link_out_data` and `s_axi_rdata` are not checked. Note that on a
stitched netlist `scan_out` comes from the last flop of each chain, which has no reset.

The bad input is made by `scripts/gate_variant.py drop-reset`. It follows the output back through
buffers to its flop and ties the synchronized reset inputs in that flop's fanout-free input cone to
their inactive value, so no other flop changes.

## Scan shift

`scripts/scan_trace.py` walks back from each `scan_out[i]` through buffers and inverters, from a
scan flop's QN to its SI and from the lockup latch's Q to its D, until it reaches a port. A chain
fails the trace when it ends on a port other than `scan_in[i]`, passes through logic, loops or has an
open SI. The trace also fails when a scan flop is on no chain, when its SE does not come from
`scan_en` without inversion, or when a chain's length and end flops differ from the stitching report
(`build/flow/reports/scan_chains.txt`, when it exists). Every SDFH stage inverts and the lockup latch
in chain 7 does not, so the expected output is the input delayed by the chain length and inverted
when the number of inversions is odd.

The simulation runs in shift mode (`scan_mode` = 1, `scan_en` = 1, both resets inactive) with `clk` at
10 ns, drives an independent pseudo-random stream into each `scan_in[i]` and compares `scan_out[i]`
with the stream once the chain is full. By default 256 bits are compared on each chain. Each of them
has passed every stage of its chain, so a stuck or bypassed stage is seen within a few bits, and
`--compare` above the chain length also flushes a full load.

For the bad input the SI nets of the 1,000th flop of chain 2 and the 1,200th flop of chain 5 are
swapped. The copy is traced on its own and shifted against the chains of the good netlist, and both
must fail.

## Activity for power

Icarus cannot read the bench (unpacked structs and `inside`), and Verilator 5.046 stops with an
internal error (V3Localize) as soon as it traces any net of the tile under the bench's clock
process. So `gate-vcd` works in two steps. The bench is built with Verilator around the netlist and
run with `+test=NAME +period_ns=1.25`. `port_capture.sv` is bound into it and writes every value of
the tile's ports, with the time, to `vcd/NAME.ports`. Icarus then replays those values on the same
netlist with the four-state kit models (`replay_tb.sv`, which takes the bench's module name so that
the dump scope is `douse_tb.dut`) and writes `vcd/NAME.vcd` with the tile's nets and the pins of
every cell. OpenSTA `read_vcd -scope douse_tb/dut` annotates pins only, so a dump of the nets alone
annotates just the ports. The replay
compares the tile's outputs with the captured ones at every falling edge of `clk`, and a difference
fails the run, so a VCD always belongs to a bench run that passed. The bench log keeps the
`power_from_ns` and `power_to_ns` figures that bound the power window.
