# rtxq: retransmission receive queue

`rtxq` is the downstream retransmission receive queue of a G.fast
customer-premises modem, in IHP SG13G2 at 135 MHz. It corrects each
Reed-Solomon codeword from the deinterleaver, checks each DTU's CRC, holds the
DTUs in an SRAM reorder buffer, releases the good ones in sequence order to the
Ethernet bridge, and tells the transmit framer once per upstream symbol which
recent DTUs it holds. An APB slave on its own clock holds the configuration and
the event counters. A second revision, `rtxq_eco`, will be the same block after
one functional ECO on its routed database.

![Routed rtxq](doc/images/rtxq_routed.png)

The picture is the routed design of run route-2c (SLOTS = 32): eight
reorder-buffer macros in two columns of two facing pairs against the north
edge and the release strip, the three codeword buffers at the west edge, and
the decoder, table, head and request logic in the band below.

## Targets and results

Figures come from commit `ee5bc1a` (the flow of run route-2c) and the full
`signoff run signoff/rtxq.toml --record` on its final database, both modes,
slow (1.08 V, 125 C), typical and fast corners, extracted parasitics, 5% OCV.
The design is **not signed off**: the verdict is SIGNOFF FAIL, with slack,
clocks and electrical open (see below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 220 ps | setup -1.374 ns on 2 of 9,764 endpoints, all else met | route-2c, sign-off |
| Hold | met at fast and slow, 50 ps uncertainty | +0.037 ns | route-2c, sign-off |
| Loop 1 (search to allocation) | single cycle, 0.25 ns kept for the late change | +1.032 ns | route-2c, own targets |
| Loop 2 (head retire) | 10% of the period (0.741 ns) | +2.436 ns | route-2c, own targets |
| Macro clock offset | 0.758 ns slow, 0.321 ns fast (A_DIN) | lowest 0.938 ns slow, 0.373 ns fast | route-2c, own targets |
| Clock tree | fanout 8, clock-pin slew | worst clock-pin slew 0.071 ns; clk latency 1.53 to 2.51 ns at slow | route-2c |
| Port skew | 0.5 ns | 0.529 ns at one port register (open) | route-2c, sign-off |
| Slew, capacitance, port buffers | SDC 0.75 ns, Liberty | 74 pins over slew, 2 over capacitance, 167 ports unbuffered (open) | route-2c, sign-off |
| Sustained rate | `bench_bytes_per_kcycle` >= 1000 | 1000 | bench run workload |
| Verdict to the request port | at most 5 cycles after the last decoded byte | 3 cycles by design, checked on every DTU | bench runs |
| Size | about 31,000 placed cells | 38,622 synthesized (30,614 without ABC buffers), 38,743 placed | route-2c, sign-off |
| Outline | 3:2, starting utilisation 53% | die 1946.88 x 1296.54 um, 53.07% at the floorplan, 60.4% placed | route-2c |
| Static IR drop | 3% a rail | 0.17% at 37.2 mW (workload, typical) | route-2c, sign-off |
| DRC, LVS, antennas, routing | clean | clean | route-2c, sign-off |
| Coverage | 90% of lines and branches | 100% and 100% (one exclusion) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | sign-off mutants |
| Scan shift, four-state check | every chain shifts; no control output unknown | PASS (8 chains, 4,525 flops); PASS | `make signoff` scripts |

The design is flat, so the flat-timing script that a hierarchy needs does not
apply. The SDC sets no clock-path slew limit, so no clock-tree slew script is
needed.

## RTL freeze

RTL freeze is declared at commit `4852724` (the RTL has not changed since
commit `ae1f136`). The synthesized area is 470,946 um2 of cells without ABC
buffers and 829,826 um2 of macros, and at 53% the 3:2 outline is a core of
1926.72 x 1273.86 um in a die of 1946.88 x 1296.54 um (2,524,208 um2). After
freeze an RTL change needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed:

- Specification, design review (DR-1 to DR-10, R2-1 to R2-4, R3-1 to R3-6),
  integration notes, protocol models and the reference model.
- RTL at SLOTS = 32, the testbench (twelve runs), coverage, mutants, the
  four-state check and the scan shift simulation.
- The flow to GDS: floorplan with the buffer block at the north edge, scan,
  power grid, placement, clock trees with a hand-laid macro branch and local
  channel trees, repair at global route and after routing, detailed routing,
  antenna repair, fill and stream-out, and `make signoff`.
- Sign-off checks that pass on route-2c: design, size, structure, placement,
  macros, grid, routing, antenna, DRC, LVS, equivalence, RTL match, gate
  simulation, crossings, corners, parasitics, SDC, constraints, exceptions,
  bench, coverage, mutants, power and IR.

Open, each a row in `signoff/pending`:

- Setup on two read-data paths of pair 0 (-1.374 ns): their capture
  registers lie in the next channel and the wires run round the macros.
- Slew on 74 pins, capacitance at two codeword-buffer outputs, and 167 ports
  without a port buffer (the flow inserts none yet).
- Port skew of 0.529 ns at one port register against 0.5 ns.
- The own target check of loop 2's clock cost (0.207 ns against the 0.100 ns
  budget).
- The locked cell limit is twice the planned size.
- The `rtxq_eco` revision is not built.

## Using it

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), KLayout, Verilator, Icarus Verilog and
Python 3. Only SIGNOFF PASS from `signoff` signs the design off.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants through `signoff`, then the flow through placement with its checks and `signoff run --early` |
| `make bench` | The testbench on the RTL |
| `make place` | Synthesis, floorplan, pins, scan replacement, power grid and placement into `build/rtxq` |
| `make cts`, `make groute`, `make route`, `make final` | Clock trees, global and detailed routing, repair, final database and GDS |
| `make views` | Timing models at slow, typical and fast, the LEF abstract and the SDC of each mode, from the final database |
| `make signoff` | For `rtxq`: scan shift simulation, four-state check, own targets and the whole sign-off; then `make signoff-eco` for `rtxq_eco`. Every check runs, and the target fails at the end if any failed |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions in `build/handoff/rtxq` and `build/handoff/rtxq_eco` |
| `make release` | The hand-off, then `signoff run --release` on both configurations |
| `make xcheck` | Four-state simulation of the control outputs after reset |
| `make model` | The Murphi models (outside CI) |

A stage is redone when the content of its own input files changes (scripts,
settings, constraints, RTL) or when the stage before it was redone, and not
for a file's date. Each stage keeps the hashes of its inputs in
`build/rtxq/stamps/`, so a new checkout with its build folder kept redoes
nothing, and an empty build folder rebuilds everything. `make -n` refreshes
the stamps and names the files that changed. The installed tools, the kit
and settings given through `RTXQ_SETTINGS` are not part of the stamps: use a
new build folder (`RTXQ_BUILD=...`) after changing them.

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
