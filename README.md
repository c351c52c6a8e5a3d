# rtxq: retransmission receive queue

`rtxq` is the downstream retransmission receive queue of a G.fast
customer-premises modem, in IHP SG13G2 at 135 MHz. It corrects each
Reed-Solomon codeword from the deinterleaver, checks each DTU's CRC, holds the
DTUs in an SRAM reorder buffer, releases the good ones in sequence order to the
Ethernet bridge, and tells the transmit framer once per upstream symbol which
recent DTUs it holds. An APB slave on its own clock holds the configuration and
the event counters. A second revision, `rtxq_eco`, is the same block after
one functional ECO on its routed database. Both revisions are signed off.

![Routed rtxq](doc/images/rtxq_routed.png)

The picture is the routed design of run route-3i (SLOTS = 32): eight
reorder-buffer macros in two columns of two facing pairs against the north
edge and the release strip, with each pair's pin-edge registers in the middle
rows of its 100 um channel, the three codeword buffers at the west edge, and
the decoder, table, head and request logic in the band below.

## Targets and results

Figures come from run rel-1: `make signoff` in a clean clone of commit
`773c103` with an empty build folder, which rebuilt `rtxq` from the RTL to GDS
(62 minutes from an empty build folder to GDS, with 8 threads through
placement and 4 after it, and 2 h 22 min for the whole target) and gave
SIGNOFF PASS, 31 checks, with every own script passing.
Its database equals route-3i's, the run of record before it (same netlist,
slack, hold and power), so the route-3i rows below hold for rel-1. The clone
was then brought to `fc20c13` (the revision's new ECO and its record), and
`make -j2 signoff-rtxq signoff-eco` redid no stage of `rtxq` and ran every
check of both revisions again, with SIGNOFF PASS for `rtxq` (31 checks) and
`rtxq_eco` (32 checks) in 25 min 44 s. The
checks are both modes at slow (1.08 V, 125 C), typical and fast, extracted
parasitics and 5% OCV. `rtxq` is **signed off**.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 220 ps | met, worst +0.152 ns at slow (`rel_ready` to the skid registers); +0.998 ns at typical | route-3i, sign-off |
| Hold | met at fast and slow, 50 ps uncertainty | +0.042 ns worst (fast), +0.095 ns at slow, both modes | route-3i, sign-off |
| Loop 1 (search to allocation) | single cycle, 0.25 ns kept for the late change | +1.402 ns | route-3i, own targets |
| Loop 2 (head retire) | 10% of the period (0.741 ns) | +2.175 ns | route-3i, own targets |
| Loop 2 clock cost | 0.120 ns (plan's loop budget) | 0.090 ns | route-3i, own targets |
| Macro clock offset | 0.638 ns slow, 0.321 ns fast (A_DIN) | met at every macro | route-3i, own targets |
| Port skew | 0.5 ns | 0.323 ns at slow, 0 of 167 port registers over | route-3i, sign-off |
| Slew, capacitance, fanout, port buffers | SDC 0.75 ns, Liberty | met (worst slew 0.739 ns, 0 pins over) | route-3i, sign-off |
| Sustained rate | `bench_bytes_per_kcycle` >= 1000 | 1000 | bench run workload |
| Verdict to the request port | at most 5 cycles after the last decoded byte | 3 cycles by design, checked on every DTU | bench runs |
| Size | planned about 38,700 placed cells at 32 slots (the specification's 31,000 is not reachable in the slot range) | 38,622 synthesized (30,614 without ABC buffers) | route-3i |
| Outline | die area at most 2,525,000 um2, 3:2, 53% at the start | 1946.88 x 1296.54 um (2,524,208 um2), 53.07% at the floorplan | route-3i, floorplan check |
| Static IR drop | 3% a rail | 0.149% (VDD), 0.088% (VSS) at 38.8 mW (workload, typical) | route-3i, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes) | route-3i, sign-off |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lines 100%, branches 100% (one exclusion); mutants 93.3% (28 of 30), 100% (20 of 20), survivors 8 and 27 equivalent (doc/models.rst) | route-3i, sign-off |
| Scan shift, four-state check | every chain shifts; no control output unknown | PASS (8 chains); PASS (3,618 core cycles) | route-3i, own scripts |
| Own targets | 45 rows | 45 of 45 pass | route-3i, own targets |

The design is flat, so the flat-timing script that a hierarchy needs does not
apply. The SDC sets no clock-path slew limit, so no clock-tree slew script is
needed.

### Revision rtxq_eco

The ECO stage ran on rel-1's final database of `rtxq` (`make eco-final
eco-views` in the clone at `301708d`), and
`signoff run signoff/rtxq_eco.toml --record` gave SIGNOFF PASS, 31 checks
(among them equivalence with the patched RTL, frozen, the patched bench on the
RTL and the netlist, DRC and LVS). The own targets and the cell count come
from `make signoff-eco` on the same build (eco-5c on route-3i gave the same
netlist). The revision is **signed off**.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added or moved | at most 250 | 158 (158 added, 0 moved, 0 resized, 1 tie cell removed), supply shapes unchanged | rel-1, own count |
| Equivalence with the patched RTL | proved | proved | rel-1, sign-off |
| Frozen placement, clock tree, ports, pins, outline | unchanged but for the spares | unchanged (frozen passes) | rel-1, sign-off |
| Setup at slow | met | +0.151 ns | rel-1, sign-off |
| Hold | met | +0.042 ns | rel-1, sign-off |
| Slew | 0.75 ns | met (0 pins over) | rel-1, sign-off |
| Loop 1 | 0.25 ns | +1.322 ns, reach 1,556 um | rel-1, own targets |
| Loop 2 | 0.741 ns | +0.916 ns (`head_wait` through the advance back to itself), reach 1,620 um | rel-1, own targets |
| Loop 2 clock cost | 0.120 ns | 0.000 ns | rel-1, own targets |
| Scan shift, four-state check | pass | PASS (8 chains, 4,525 flops), PASS (3,618 core cycles) | rel-1, own scripts |

The revision forms the wait a cycle ahead into a spare flip-flop
(`head_wait`), so the 12-bit compare of the arriving identifier with `HEAD`
is no part of loop 2 (runs/loops.rst, eco/README.rst).

## Release 1.0

Release 1.0 is commit `fc20c13`: `make release` in the rel-1 clone at that
commit wrote the hand-off of both revisions and gave SIGNOFF PASS with
`--release` for `rtxq` (31 checks) and `rtxq_eco` (32 checks). The runs,
commands and manifests are in runs/release.rst.

## RTL freeze

RTL freeze is declared at commit `4852724` (the RTL has not changed since
commit `ae1f136`). The synthesized area is 470,946 um2 of cells without ABC
buffers and 829,826 um2 of macros. The outline derived from it is now fixed in
the flow settings: die corners (0, 0) and (1946.88, 1296.54) um, core corners
(10.08, 11.34) and (1936.80, 1285.20) um (*Receive queue plan*, Floorplan).
After freeze an RTL change needs a reason from a report, a review or a failing
test.

## What is closed and what is open

Closed:

- Specification, design review, integration notes (figures of rel-1),
  protocol models and the reference model (brought to the drain-end rule,
  with a bench case on it).
- RTL at SLOTS = 32, the testbench (twelve runs), coverage, mutants (survivors
  8 and 27 are equivalent, with reasons), the four-state check and the scan
  shift simulation.
- The flow to GDS, with the outline fixed, pin-edge cells placed at their pins
  in 100 um channels, a buffer at every port, stages redone by the content of
  their inputs, port budgets timed from the extracted clock, slow nets given
  a stronger drive on the routed database, hold delay cells kept off the
  stems of setup-critical port paths, and port registers balanced on the
  clock tree (runs/route_3.rst).
- `make signoff` from a clean checkout (rel-1): SIGNOFF PASS for `rtxq` with
  its own scripts passing, in 2 h 22 min from an empty build folder.
- `rtxq_eco`: the patch, its bench cases, the ECO stage with the wait formed a
  cycle ahead, the own cell count (158 cells added, limit 250), its own
  targets (45 of 45) and its sign-off (SIGNOFF PASS, 31 checks, recorded).
- A rerun of `make -j2 signoff-rtxq signoff-eco` in the same clone after a
  commit that changed only the record and documents (`fc20c13`) redid no
  stage and took 25 min 44 s: SIGNOFF PASS for `rtxq` (31 checks) and for
  `rtxq_eco` (32 checks), every own script passing.
- `signoff/pending` is empty.

Open and noticed:

- The revision's bench gained, after release 1.0, a case with a copy of H + 1
  searched in the skip cycle of H (`eco/tb.patch`, commit after `b71952b`).
  In the release run the revision's control mutant 91 (`slot_table.sv`,
  `dtu_at_head` with the head stepping in the search cycle) survived, since
  the revision's wait changed the traffic of the `retransmit` run that
  catches it in `rtxq`, and doc/models.rst wrongly called it uncatchable.
  With the case, `signoff run signoff/rtxq_eco.toml --only design,bench`
  passes (16 of 16, 1000 bytes a kilocycle) and `--only mutants` catches 28
  of 30 and 20 of 20 (91 caught, survivors 8 and 27 as before), both on the
  revision's RTL. The case was seen to fail on the mutant. It has not yet run
  on the revision's netlist (gatesim), in a full `make signoff`, or on the
  `rtxq` RTL, and the revision's record and release bars were not run again
  with it.
- `flow/scripts/cts_macros.tcl` is still over 500 lines. It is an input of
  the clock-tree stage, so splitting it would redo `rtxq` from that stage.
- `eco/eco_repair.tcl` repeats the incremental reroute of
  `flow/scripts/route_repair.tcl` (the `duplicates` tool lists the pair).
  Sharing it would change an input of `rtxq`'s routed stages.
- The SDC views carry a 10 fF `set_load` on the supply ports `VDD` and `VSS`
  that the sign-off constraints lack.
- The SRAMs' fast Liberty view is the kit's 1.32 V, -55 C one (the kit ships
  no -40 C view), while the cells' fast corner is 1.32 V, -40 C.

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
