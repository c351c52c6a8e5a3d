# rtxq: retransmission receive queue

`rtxq` is the downstream retransmission receive queue of a G.fast
customer-premises modem, in IHP SG13G2 at 135 MHz. It corrects each
Reed-Solomon codeword from the deinterleaver, checks each DTU's CRC, holds the
DTUs in an SRAM reorder buffer, releases the good ones in sequence order to the
Ethernet bridge, and tells the transmit framer once per upstream symbol which
recent DTUs it holds. An APB slave on its own clock holds the configuration and
the event counters. A second revision, `rtxq_eco`, will be the same block after
one functional ECO on its routed database.

![Placement of rtxq](doc/images/rtxq_place.png)

The picture is the placed design of flow run place-04d (SLOTS = 32): eight
reorder-buffer macros in two columns of two facing pairs against the release
strip at the east edge, the three codeword buffers at the west edge, the
decoder in the north band and the table, head and request logic in the south
band.

## Targets and results

Figures come from commit `ae1f136` and the placement run place-04d on it.
Nothing has been routed yet, so every timing figure is at placement, with ideal
clocks, at the slow corner (1.08 V, 125 C) with 5% derate, scan flip-flops,
clock gates and the stated uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 220 ps | WNS +0.255 ns, TNS 0 | place-04d |
| Loop 1 (search to allocation) | single cycle, met | +2.533 ns | place-04d |
| Loop 2 (head retire) | single cycle, 10% of the period as slack at sign-off | +1.422 ns into the retire and skip flip-flops (the flow's loop report, whose pattern misses them, gives +3.132 ns) | place-04d |
| Placed WNS for this stage | within 5% of the period (-0.37 ns) | +0.255 ns | place-04d |
| Sustained rate | `bench_bytes_per_kcycle` >= 1000 | 1000 | bench run workload |
| Verdict to the request port | at most 5 cycles after the last decoded byte | 3 cycles by design, checked on every DTU | bench runs |
| Size | about 31,000 placed cells | 38,622 synthesized (30,614 without ABC buffers), 37,193 placed instances | place-04d |
| Outline | 3:2, starting utilisation 53% | 1944.96 x 1296.54 um die, 53.0% at the floorplan, 58.7% placed | place-04d |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | signoff mutants |
| APB, scan, hold, IR drop, DRC, LVS | see the specification | not measured yet | none |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`, `doc/units.rst`, `doc/plan.rst`),
  the design review table (`doc/design_review.rst`) and the integration notes.
- The protocol models (`make model`, six variants, under four minutes) and the
  cycle-accurate reference model with its replay case.
- The full RTL at SLOTS = 32, the self-checking testbench (twelve runs, all
  passing), mutants, and the four-state Icarus check (`make xcheck`).
- Constraints by mode (`func`, `shift`) and the flow through placement, with
  its CI checks of the design and of the floorplan targets.

Open:

- Clock tree, routing, GDS and the whole sign-off run. `signoff run
  signoff/rtxq.toml` has not been run in full, so the design is not signed
  off. The clock-tree and global-route stages (`make cts`, `make groute`)
  have a first version. On the 32-slot placement (run record cts_2) the tree
  met the clock-pin slew, setup after the tree was -0.402 ns at slow and hold
  +0.051 ns at fast, and the global route overflowed (30,955), so the stage
  stopped before antenna repair and detailed routing.
- The floorplan at 32 slots leaves no room for the table beside the buffer
  block, and a trial global route overflowed (about 29,000) on vertical Metal4
  around the block. The floorplan needs a routing corridor or another place
  for the codeword column before routing (see the plan, section Floorplan).
- Hold, the fast corner, shift mode and IR drop have not been analysed.
- Coverage is not measured yet. One mutant survives (`dtu_checker` CRC
  register without reset), since the register is loaded at every DTU's first
  byte before it is read.
- RTL freeze is not declared. The `rtxq_eco` revision is not built.
- `signoff/pending` lists the locked cell limit, which is twice the planned
  size.

## Using it

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Verilator, Icarus Verilog and Python 3.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants through `signoff`, then the flow through placement with its checks and `signoff run --early` |
| `make bench` | The testbench on the RTL |
| `make place` | Synthesis, floorplan, pins, scan replacement, power grid and placement into `build/rtxq` |
| `make cts`, `make groute` | Clock trees with the macro branch, and global routing (first version, outside CI) |
| `make xcheck` | Four-state simulation of the control outputs after reset |
| `make model` | The Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rtxq` |
| `tb/` | The self-checking testbench |
| `tests/` | The replay case, the four-state check and planted faults |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, plan, design review, models and integration notes |
| `runs/` | The run table and the records of runs that decided something |
