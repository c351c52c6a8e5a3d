# rtxq: retransmission receive queue

`rtxq` is the downstream retransmission receive queue of a G.fast
customer-premises modem, in IHP SG13G2 at 135 MHz. It corrects each
Reed-Solomon codeword from the deinterleaver, checks each DTU's CRC, holds the
DTUs in an SRAM reorder buffer, releases the good ones in sequence order to the
Ethernet bridge, and tells the transmit framer once per upstream symbol which
recent DTUs it holds. An APB slave on its own clock holds the configuration and
the event counters. A second revision, `rtxq_eco`, is the same block after
one functional ECO on its routed database (not yet signed off).

![Routed rtxq](doc/images/rtxq_routed.png)

The picture is the routed design of run route-3b (SLOTS = 32): eight
reorder-buffer macros in two columns of two facing pairs against the north
edge and the release strip, with each pair's pin-edge registers in the middle
rows of its 100 um channel, the three codeword buffers at the west edge, and
the decoder, table, head and request logic in the band below.

## Targets and results

Figures come from commit `f7e5279` (the flow of run route-3b) and the full
`signoff run signoff/rtxq.toml -D build=build/rtxq-3b --record` on its final
database, both modes, slow (1.08 V, 125 C), typical and fast corners,
extracted parasitics, 5% OCV, and from the project's own scripts on the same
database. The design is **not signed off**: the verdict is SIGNOFF OPEN for
`rtxq` (27 checks pass; slack, electrical and clocks are open, see below),
and `rtxq_eco` has not passed its sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 220 ps | setup -0.048 ns on 19 of 9,765 endpoints (`rel_ready` to the skid registers), all else met | route-3b, sign-off |
| Hold | met at fast and slow, 50 ps uncertainty | +0.037 ns (fast), +0.048 ns (slow), both modes | route-3b, sign-off |
| Loop 1 (search to allocation) | single cycle, 0.25 ns kept for the late change | +1.031 ns | route-3b, own targets |
| Loop 2 (head retire) | 10% of the period (0.741 ns) | +2.203 ns | route-3b, own targets |
| Loop 2 clock cost | 0.120 ns (plan's loop budget) | 0.123 ns (open) | route-3b, own targets |
| Macro clock offset | 0.758 ns slow, 0.321 ns fast (A_DIN) | lowest 1.041 ns slow, 0.421 ns fast | route-3b, own targets |
| Port skew | 0.5 ns | 0.808 ns at 4 of 167 port registers (open) | route-3b, sign-off |
| Slew, capacitance, port buffers | SDC 0.75 ns, Liberty | 21 pins over slew (open); capacitance and port buffers met | route-3b, sign-off |
| Sustained rate | `bench_bytes_per_kcycle` >= 1000 | 1000 | bench run workload |
| Verdict to the request port | at most 5 cycles after the last decoded byte | 3 cycles by design, checked on every DTU | bench runs |
| Size | planned about 38,700 placed cells at 32 slots (the specification's 31,000 is not reachable in the slot range) | 38,622 synthesized (30,614 without ABC buffers), 39,578 placed | route-3b |
| Outline | die area at most 2,525,000 um2, 3:2, 53% at the start | 1946.88 x 1296.54 um (2,524,208 um2), 53.07% at the floorplan | route-3b, floorplan check |
| Static IR drop | 3% a rail | 0.15% at 38.7 mW (workload, typical) | route-3b, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes; density was not checked) | route-3b, sign-off |
| Coverage | 90% of lines and branches | 100% and 100% (one exclusion) | route-3b, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% (20 of 20); survivors 8 and 27 are equivalent (doc/models.rst) | route-3b, sign-off |
| Scan shift, four-state check | every chain shifts; no control output unknown | PASS (8 chains, 4,525 flops); PASS | route-3b, own scripts |

The design is flat, so the flat-timing script that a hierarchy needs does not
apply. The SDC sets no clock-path slew limit, so no clock-tree slew script is
needed.

### Revision rtxq_eco

The ECO stage (`make eco-final`) ran on route-3b's final database, and
`make signoff-eco` judged it (build/signoff/rtxq_eco). The patched bench
passes 12 of 12 runs on the revision's RTL and on its final netlist. The
revision is not signed off: setup, electrical and clocks are open and frozen
failed, because two of its four spare-cell exceptions matched no change. The
exception list now names the spares as a whole; that change has not been
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added or moved | at most 250 | 75 (73 added, 2 moved; 2 resized, 2 removed), supply shapes unchanged | ECO on route-3b, own count |
| Equivalence with the patched RTL | proved | proved | ECO on route-3b, sign-off |
| Setup at slow | met | -0.075 ns at 20 endpoints (open) | ECO on route-3b, sign-off |
| Loop 1 | 0.25 ns | +0.143 ns (open) | ECO on route-3b, own targets |
| Loop 2 | 0.741 ns | -0.075 ns (open) | ECO on route-3b, own targets |
| Scan shift, four-state check | pass | PASS, PASS | ECO on route-3b, own scripts |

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

- Specification, design review, integration notes, protocol models and the
  reference model (brought to the drain-end rule, with a bench case on it).
- RTL at SLOTS = 32, the testbench (twelve runs), coverage, mutants (survivors
  8 and 27 are equivalent, with reasons), the four-state check and the scan
  shift simulation.
- The flow to GDS, with the outline fixed, pin-edge cells placed at their pins
  in 100 um channels, a buffer at every port, and stages redone by the content
  of their inputs. Setup on the read-data paths, capacitance and port buffers
  are met (route-3a, route-3b).

Open, each a row in `signoff/pending`:

- Setup at 19 `rel_ready` endpoints (-0.048 ns).
- Slew on 21 pins.
- Port skew of 0.808 ns at four port registers (scan-chain heads on early
  leaves, and a register moved to a channel end on a late one).
- Loop 2's clock cost (0.123 ns against 0.120 ns, own target).
- `rtxq_eco`: both loops and setup miss after the ECO; its sign-off does not
  pass. The hand-off (`make handoff`) and the release (`make release`) have
  not been run.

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
