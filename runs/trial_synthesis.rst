Trial synthesis and the lane count
==================================

The first synthesis of the complete RTL sets the lane count. The flow's synthesis stage
(``make synth``, slow corner, LVT first, clock gating on register enables) ran on the RTL of
commit 9219984 with ``LANES`` set on the command line, so both runs see the same sources.

.. list-table::
   :header-rows: 1

   * - LANES
     - edge banks
     - synthesized cells
     - flip-flops
     - clock gates
     - cell area with macros (um2)
     - run time
   * - 4
     - 8
     - 112,633
     - 22,412
     - 384
     - 29,400
     - 7 min 22 s
   * - 3
     - 6
     - 86,368
     - 17,515
     - 310
     - 23,100
     - 4 min 30 s

The specification plans about 50,000 placed instances and accepts three to five lanes. Both
counts lie well above the plan, and three lanes comes nearest, so ``LANES`` is 3 from here on.
The locked ceiling of 100,000 cells holds at three lanes (size ratio 0.86), but not with the
placement and hold buffers that four lanes would add.

Where the cells go
------------------

A generic Yosys synthesis of each unit alone (same commit, gate counts before mapping) shows
where the size comes from. At four lanes each lane is about 13,600 gates with 2,400 flops, the
crossbar 17,900 with 2,100 flops, dispatch 12,000, and the atomic unit 18,500 with 2,200 flops.
The operand FIFOs (two of six 128-bit words in every lane) and the crossbar registers account for
most of the flops, as the plan expected, but the plan counted 45,000 other cells where synthesis
gives about 64,000 at three lanes. About 7,400 of those are two-input buffers that ABC adds, so
the placed count will move with timing repair.

What was not run
----------------

No placement was made from these netlists. The cell counts that decide the outline come from the
netlist of the frozen RTL, so the outline is not fixed by this record.
