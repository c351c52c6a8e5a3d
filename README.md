# rtxq: retransmission receive queue

`rtxq` is the downstream retransmission receive queue of a G.fast
customer-premises modem, in IHP SG13G2 at 135 MHz. It corrects each
Reed-Solomon codeword from the deinterleaver, checks each DTU's CRC, holds the
DTUs in an SRAM reorder buffer, releases the good ones in sequence order to the
Ethernet bridge, and tells the transmit framer once per upstream symbol which
recent DTUs it holds. An APB slave on its own clock holds the configuration and
the event counters. A second revision, `rtxq_eco`, is the same block after
one functional ECO on its routed database. Release 1.5 (commit `908047f`,
run rel-10) carries the two mends of the APB reset of release 1.4 and a
placement step that keeps the pin-edge cells in their channels, and is
built from a clean checkout with an empty build folder. Sign-off passes for
both revisions, and one own target of each misses (loop 1's reach). A
derivative, `rtxq48`, builds the same RTL at 48 slots with 15 macros on
its own outline (see Derivative rtxq48). It is routed, and every sign-off
check passes but electrical (one net over the slew limit) and its record,
which stay open.

![Routed rtxq](doc/images/rtxq_routed.png)

The picture is the routed design of release 1.5 (run rel-10): eight
reorder-buffer macros in two columns of two facing pairs against the north
edge and the release strip, with each pair's pin-edge registers in the
middle rows of its 100 um channel, the three codeword buffers at the west
edge, and the decoder, table, head and request logic in the band below.
Both pictures are copies of the final stage's `reports/6_final.png`,
which `flow/scripts/final.tcl` writes.

## Targets and results

Figures come from run rel-10, the release run of 1.5 (runs/release.rst): a
clean clone of commit `2100259` with an empty build folder, where `make
signoff` built and judged all three cells. Both revisions were recorded
from that build, and `make release` followed on it at `908047f`. The
checks are both modes at slow (1.08 V, 125 C), typical and fast, extracted
parasitics and 5% OCV. The signed-off figures of releases 1.0 to 1.4 are in
runs/release.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 220 ps | met, worst +0.406 ns at slow (`rel_ready` to `skid_data[30]`), +1.159 ns at typical | rel-10, sign-off |
| Hold | met at fast and slow, 50 ps uncertainty | +0.034 ns worst (fast, `data_in[0]` to the scan input of `upper_selected` in pair 1), +0.222 ns at slow, both modes | rel-10, sign-off |
| Loop 1 (search to allocation) | single cycle, 0.25 ns kept for the late change | +0.982 ns, clock cost 0.119 ns | rel-10, own targets |
| Loop 1 reach | 1,700 um along the worst path | **1,796 um, missed** (`hdr_sid[1]` to `valid_bit[16]`, start and end 437 um apart) | rel-10, own targets |
| Loop 2 (head retire) | 10% of the period (0.741 ns); reach 1,700 um | +2.522 ns, reach 674 um | rel-10, own targets |
| Loop 2 clock cost | 0.120 ns (plan's loop budget) | 0.120 ns | rel-10, own targets |
| Macro clock offset | 0.638 ns slow, 0.321 ns fast (A_ADDR of the 256x16), 0.758 ns slow (A_DIN of the 256x64) | met at every macro, lowest 0.999 ns slow and 0.395 ns fast | rel-10, own targets |
| Port skew | 0.5 ns (func) | 0.104 ns at slow in func, 0 of 167 port registers over | rel-10, sign-off |
| Clock tree skew over the 4,462 register sinks of `clk` | 0.50 ns slow, 0.25 ns fast | 0.415 ns slow, 0.226 ns fast (`clk` 2.142 to 2.557 ns at slow); `pclk` 0.113 ns; by part from `make clock-parts` | rel-10, own targets |
| Gated against free register mean | within 0.10 ns at slow and fast | 0.015 ns slow, 0.005 ns fast | rel-10, own targets |
| Hold delay cells | at most 290 | 27 (53 more delay cells on clock nets) | rel-10, own targets |
| Slew, capacitance, fanout, port buffers | SDC 0.75 ns, Liberty | met (worst slew 0.493 ns, 0 pins over; clock pins 65.7 ps at typical) | rel-10, sign-off |
| Sustained rate | `bench_bytes_per_kcycle` >= 1000 | 1000 | rel-10, bench run workload |
| Verdict to the request port | at most 5 cycles after the last decoded byte | 3 cycles by design, checked on every DTU | rel-10, bench runs |
| Size | planned about 38,700 placed cells at 32 slots (the specification's 31,000 is not reachable in the slot range) | 38,890 synthesized (30,781 logic cells), 39,739 placed | rel-10, sign-off |
| Outline | die area at most 2,525,000 um2, 3:2, 53% at the start | 1946.88 x 1296.54 um (2,524,208 um2), 53.31% at the floorplan | rel-10, floorplan check and own targets |
| Static IR drop | 3% a rail | 0.089% at 38.54 mW (workload, typical), of which the clock tree 13.71 mW | rel-10, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes) | rel-10, sign-off |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lines 100%, branches 100% (one exclusion); mutants 93.3% (28 of 30), 100% (20 of 20), survivors 8 and 28 equivalent (doc/models.rst) | rel-10, sign-off |
| Scan shift, four-state check, resets as data across the clocks | every chain shifts; no control output unknown; no register takes the other domain's reset as data | PASS (8 chains, 4,611 flip-flops); PASS (3,618 core cycles); PASS (148 `pclk` bits against `rst_n`, 4,456 `clk` bits against `presetn`) | rel-10, own scripts |
| Own targets | 48 rows, 40 of them judged | **1 of 48 fails** (loop 1 reach) | rel-10, own targets |

The design is flat, so the flat-timing script that a hierarchy needs does not
apply. The SDC sets no clock-path slew limit, so no clock-tree slew script is
needed. The SRAMs are timed at the fast corner with the kit's 1.32 V, -55 C
model, because the kit has no -40 C model of them. The fast-corner figures
that rest on it (hold of the macro inputs, the macro clock offset at fast)
are listed in *Receive queue integration notes* (Fast corner of the SRAMs).

### Revision rtxq_eco

The revision is the same block after one functional ECO on its routed
database (eco/README.rst). Its figures come from release run rel-10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added or moved | 250 | 179 added, one spare tie removed, supply shapes unchanged | rel-10, own count |
| Frozen | ports, pins, outline, placement, clock tree, top metals unchanged | 0 changes | rel-10, sign-off |
| Core clock | 135 MHz | met, worst +0.404 ns at slow | rel-10, sign-off |
| Hold | met at fast and slow | +0.034 ns worst (fast) | rel-10, sign-off |
| Loop 1 | 0.25 ns kept | +0.835 ns, clock cost 0.117 ns | rel-10, own targets |
| Loop 1 reach | 1,700 um | **1,796 um, missed** (the path of `rtxq`, which the ECO leaves alone) | rel-10, own targets |
| Loop 2 | 0.741 ns, clock cost 0.120 ns, reach 1,700 um | +2.080 ns, clock cost 0.009 ns, reach 1,512 um (`retire` to the taken spare flip-flop) | rel-10, own targets |
| Slew | SDC 0.75 ns | 0 pins over | rel-10, sign-off |
| Static IR drop | 3% a rail | 0.089% at 38.57 mW (workload, typical), of which the clock tree 13.72 mW | rel-10, sign-off |
| Own targets | 48 rows | **1 of 48 fails** (loop 1 reach; clk skew 0.420 and 0.228 ns, gated against free 0.013 and 0.005 ns) | rel-10, own targets |

The ECO stage has run on these layouts of `rtxq`:

| Run | Start | Cells added or moved (limit 250) | Loop 2, reach (limit 1,700 um) | Outcome |
|---|---|---|---|---|
| eco-6 | dev-c's `rtxq` | 169 | 1,874 um | own targets failed on reach and on the inherited clk skew |
| eco-7 | dev-d's `rtxq` | 167 | +1.464 ns, 1,703 um | own targets failed on reach: the wait register stood in the spare bank 450 um from the skip gates, and a path through it of the same slack reached 1,874 um |
| rel-7 | rel-7's `rtxq`, spare bank by the retire and skip registers | 162 | +1.820 ns, 1,456 um | own targets failed on the inherited gated gap (0.121 ns); sign-off failed on 3 pins at 0.776 ns on a taken spare's net |
| rel-8 | rel-8's `rtxq` | 184 | +1.789 ns, 1,456 um | own targets pass; SIGNOFF OPEN on the record alone, then recorded and released (1.3) |
| rel-9 | rel-9's `rtxq` | 179 | +2.047 ns, 1,305 um | SIGNOFF FAIL on the record alone, then recorded and released (1.4); own targets fail on loop 1's reach, the path of `rtxq` |
| rel-10 | rel-10's `rtxq` | 179 | +2.080 ns, 1,512 um | SIGNOFF PASS (its record of rel-9 held), then recorded and released (1.5); own targets fail on loop 1's reach, the path of `rtxq` |

## Derivative rtxq48

`rtxq48` is the planned configuration of the specification: the RTL of
`rtxq` built with `RTXQ_SLOTS=48` and `RTXQ48`, 48 slots, twelve 256x64
reorder-buffer macros and three 256x16 codeword buffers, as a cell of its
own name. It ships the frozen function only: the late change of `rtxq_eco`
is not taken on it. Its plan is the last section of *Receive queue plan*,
its review rows R5-1 to R5-9 of *Receive queue design review*, and its
floorplan and clock runs are in runs/rtxq48_floorplan.rst and
runs/rtxq48_clock.rst. The figures below come from release run rel-10,
which built it beside `rtxq`. It is not released: sign-off fails it on one
net over the slew limit and reads its record open, which is not taken
while an own target misses, and loop 1's clock cost misses (What is closed
and what is open).

![Routed rtxq48](doc/images/rtxq48_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz, setup uncertainty 220 ps | met, +0.025 ns at slow (`dec_dtu_first` to `vrd_good`) | rel-10, sign-off |
| Hold | met at fast and slow | +0.057 ns at fast, +0.199 ns at slow | rel-10, sign-off |
| Loop 1 | 0.25 ns kept, reach 1,700 um | +1.302 ns, reach 1,456 um | rel-10, own targets |
| Loop 1 clock cost | 0.120 ns | **0.138 ns, missed** | rel-10, own targets |
| Loop 2 | 0.741 ns, clock cost 0.120 ns, reach 1,700 um | +1.683 ns, clock cost -0.003 ns, reach 1,407 um | rel-10, own targets |
| Clock skew of `clk` | 0.50 ns slow, 0.25 ns fast | 0.290 and 0.134 ns | rel-10, own targets |
| Gated against free mean | within 0.10 ns | -0.018 ns slow, -0.012 ns fast | rel-10, own targets |
| Hold delay cells | at most 290 | 38 | rel-10, own targets |
| Macro clock offset | as for `rtxq`, at all 15 macros | met, lowest 1.168 ns slow and 0.479 ns fast | rel-10, own targets |
| Port skew | 0.5 ns (func) | 0.093 ns at slow in func, 0 of 183 port registers over | rel-10, sign-off |
| Slew | SDC 0.75 ns | **2 pins over at slow, missed** (`wire22718/X` 1.124 ns, `place19899/A` 1.129 ns) | rel-10, sign-off |
| Outline | 3:2 at 53%, die at most 3,470,000 um2 | 2258.88 x 1504.44 um (3,398,349 um2), 53.31% at the floorplan | rel-10, own targets |
| Static IR drop | 3% a rail | 0.081% at 49.79 mW (workload, typical), clock tree 20.83 mW | rel-10, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes) | rel-10, sign-off |
| Sustained rate | 1000 bytes a kilocycle | 1000 | rel-10, bench run workload |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% lines and branches; 27 of 30 (survivor 27 open), 20 of 20 | rel-10, sign-off |
| Scan shift, four-state check, resets as data across the clocks | every chain shifts | PASS (8 chains, 5,613 flip-flops, longest 781); PASS; PASS | rel-10, own scripts |

The two sizes compare as follows (both from rel-10):

| Figure | `rtxq` | `rtxq48` |
|---|---|---|
| Slots, macros | 32, 11 | 48, 15 |
| Synthesized cells, placed cells | 38,890, 39,739 | 45,264, 48,463 |
| Die, core | 2,524,208 um2, 2,454,372 um2 | 3,398,349 um2, 3,317,246 um2 |
| Utilisation at the floorplan | 53.31% | 53.31% |
| Power at the workload (typical) | 38.54 mW, clock 13.71 mW | 49.79 mW, clock 20.83 mW |
| Worst setup, worst hold | +0.406 ns, +0.034 ns | +0.025 ns, +0.057 ns |
| Static IR drop | 0.089% | 0.081% |

## Release 1.5

Release 1.5 is commit `908047f`, from run rel-10 (runs/release.rst). `make
signoff` in a clean clone with an empty build folder gave SIGNOFF PASS for
`rtxq` (30 checks) and `rtxq_eco` (31 checks). Both were recorded from
that build, and `make release` on the same build read every view back
cleanly and gave SIGNOFF PASS with `--release` for `rtxq` (30 checks) and
`rtxq_eco` (31 checks). The views of `rtxq48` read back cleanly
too, and its release bars gave SIGNOFF FAIL on electrical and its open
record, so `make release` ended with an error.

It carries the two mends of the APB reset of release 1.4, in the RTL of all
three cells (commit `8f00bc4`, runs/apb_reset.rst):

| Defect | Mend | Check |
|---|---|---|
| After `presetn` alone, the first access saw the core in reset: a counter read ended with `apb_slverr` and `STATUS` read CORE_RESET 1, because the APB reset cleared the second stage of the core reset's view | The view's second stage has no reset, so it follows `rst_n` alone in every order of the two resets | `run_reset_view` at the end of the `resets` run, which fails on the RTL of release 1.3 |
| An assertion of `presetn` could be taken as data by the core's configuration copy and, through the counter index, by the counter snapshot | The core takes its copy from flip-flops without a reset that load only in the write that sets ENABLE, and the counter index has no reset | `make reset-data` in both directions, which fails on the RTL of release 1.3 (7 registers, 92 bits) |

Release 1.4 (commit `d82c2f0`, run rel-9) has the same RTL but fails the
floorplan check after placement, which CI runs: one gate that drives a
macro input of a pair was left 2.4 um outside its channel by legalization.
Release 1.5 changes the placement stage (commit `2100259`): after its
last legalization, each pin-edge cell outside its channel goes to the
nearest free sites in it. That moved one gate in each cell, and CI's
floorplan check passes on both. `make release` now judges the three
release bars side by side (commit `a6208e5`). Figures of `rtxq` that moved from 1.4
(rel-9) to 1.5 (rel-10): worst setup +0.278 to +0.406 ns, worst hold
+0.040 to +0.034 ns, power 38.41 to 38.54 mW (clock tree 13.60 to 13.71
mW), clk skew 0.432 and 0.138 ns to 0.415 and 0.226 ns, gated against free
mean 0.047 and 0.020 ns to 0.015 and 0.005 ns, hold delay cells 14 to 27,
loop 1 slack +1.068 to +0.982 ns (the same path and reach), loop 2 clock
cost 0.117 to 0.120 ns, placed cells 39,674 to 39,739.

No ECO script or patch became unneeded with the new layout: the late change
in `eco/` is taken again on it, and the routed repairs are stages of the
flow. Release 1.4 is commit `d82c2f0` (run rel-9), release 1.3 commit
`dc5e0b6` (run rel-8), release 1.2 commit `b55dee4` (run rel-5), release
1.1 commit `0615130` (run rel-2) and release 1.0 commit `fc20c13` (run
rel-1), all in runs/release.rst.

## RTL freeze

RTL freeze is declared at commit `4852724`. The RTL changed after it only
for the derivative's slot count and name, to mend the four defects in
release 1.3 and to mend the two defects of the APB reset in release 1.4
(carried by 1.5), each with a failing test as its reason. The outline is fixed in the flow
settings: die corners (0, 0) and (1946.88, 1296.54) um, core corners
(10.08, 11.34) and (1936.80, 1285.20) um (*Receive queue plan*, Floorplan).
After freeze an RTL change needs a reason from a report, a review or a failing
test.

## What is closed and what is open

Release 1.5 (commit `908047f`, run rel-10) is the signed-off design, and the
figures of `rtxq` and `rtxq_eco` in the tables above are its own. The
commits after it change only documents, one comment of
`flow/scripts/detail_place.tcl`, which does not change what the script
does, and the wording of the pending row `rtxq48:electrical`.

Closed:

- Specification, design review (rows R4-1 to R4-8 for the clock tree of
  release 1.2, R5-1 to R5-9 for `rtxq48`), protocol models and the
  reference model.
- RTL at 32 and 48 slots with the mends of releases 1.3 and 1.4, each with
  a case that fails on the RTL before it: testbench cases in the `sync`,
  `quiet` and `resets` runs, and the structural check `make reset-data`,
  which checks the registers of each clock against the other domain's
  reset.
- CI: lock, design, bench, coverage and mutants of both cells through
  `signoff`, the reset data check of both, and the flow of both through
  placement with the floorplan check (they pass on clean clones of `2100259`
  and `93bc881`).
- Release 1.5: a `make signoff` from a clean checkout and an empty build
  folder, then the record, hand-off and release bars of `rtxq` and
  `rtxq_eco` from that build (run rel-10).

Open:

- Loop 1's reach misses on `rtxq` (1,796 um against 1,700 um, slack
  +0.982 ns) and on `rtxq_eco`, which inherits the path. The worst path runs
  from `hdr_sid[1]` through its buffer tree to the comparator of a slot at
  the east edge (x = 1,897 um) and back to the allocation logic at 1,448 to
  1,583 um, and its start and end are 437 um apart. Release 1.3's layout
  read 1,649 um on another path. No ECO of the routed database was tried
  (`signoff/pending`).
- `rtxq48` is routed in rel-10 but not signed off. Sign-off fails it on
  electrical: the `sg13g2_buf_1` `wire22718`, which the second routed repair
  put after `capture[341]`, drives `place19899` 296 um east and 287 um
  south of it, at 1.124 ns against the 0.75 ns slew limit at slow (2 pins
  over). The first routed repair, which buffered this net in rel-9, left
  it unbuffered, and the cause was not traced. Its record stays
  open, and its own targets miss loop 1's clock cost (0.138 ns against
  0.120 ns: launch 2.708 ns, capture 2.379 ns, credit 0.190 ns), so `make
  signoff` ends with an error, and its release bars fail, so `make release`
  does too (`signoff/pending`).
- The new cases cover the configuration load at one point of a DTU's
  release, not swept against its last buffer read, and the wrapped bounds
  at `TICK.DIV` 0 only. The reference model has no ENABLE or reload step,
  so the reserved-read rule is not modelled there.
- The `resets` run fails with some seeds other than the configured one (3,
  4 and 12 of 1 to 24), in the APB reset in mid-traffic, on the current RTL
  and testbench too (run again at `2100259`). Read from the testbench, it
  drops the verdicts at once on an APB reset while the core sees ENABLE
  fall a few cycles later. Not fixed.
- The trials of `run_reset_view` cover each order of the resets once, at
  the configured seed.
- `rtxq48`'s release logic, the `rel_` registers included, sits in the
  corridor about 0.9 mm from the `rel_` pins. Its port budgets pass.
- Mutants: `rtxq` catches 28 of 30 (survivors 8 and 28, equivalent, in
  *Protocol and reference models*) and 20 of 20, and its coverage is 100% of
  lines and branches. `rtxq48`'s draw leaves survivor 27, the age top bit of
  slot 38 cleared in every cycle: the wrapped-bound cases hold the good DTU
  in the first, the three-quarter and the last slot, and one case per slot
  would cost about 65,000 cycles each, so no test reaches slot 38 yet. Its
  counterpart of `rtxq`'s survivor 28 survives too.

Noticed:

- The snapshot, which has no reset, could take a mix of old and cleared
  counts if `rst_n` fell in the edge of a snapshot; the acknowledge of that
  edge is cleared with it. `make reset-data` does not check a clock's
  registers against their own domain's reset. This is from reasoning only
  and was not simulated.
- The APB domain sees a core reset from the first `pclk` edge after
  `rst_n` falls, so a counter read whose setup phase ends at that edge is
  launched and ends with `apb_slverr` one cycle later (*Receive queue
  interface*, APB access).
- The lock check has no locked copy to compare with in a clean checkout
  on its own, and reads N/A there.
- In CI the four jobs keep up to about 39 threads running for two to three
  minutes while both sign-off runs simulate mutants.
- The clock stage's balancing moves by up to 0.2 ns when placement changes
  a little, and the routed repair corrects the release port's registers
  and the gated branches after routing, not at the cause (the tree's
  balancing weighs the sum of both corners). In rel-10 the gated-branch step
  did not act (free less gated 0.013 ns at slow after routing, under its
  0.08 ns start).
- The SDC views keep the port budgets' reference registers chosen at slow,
  so a port path timed at fast with the hand-off files reads differently
  from sign-off (in rel-10 lower, by up to 0.009 ns; *Receive queue
  integration notes*, Hand-off views).
- The SRAMs' fast model is the kit's -55 C one, while the cells' fast corner
  is -40 C. The kit has no -40 C model of the SRAMs.
- The first route (`flow/scripts/detail_route.tcl`) keeps antenna rounds of
  its own, apart from the shared ones in `flow/scripts/reroute.tcl`, and
  `flow/compare_db.tcl` keys objects by name.

## Using it

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), KLayout, Verilator, Icarus Verilog and
Python 3. Only SIGNOFF PASS from `signoff` signs the design off.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command, as four jobs side by side: lock, design, bench, coverage and mutants of `rtxq` and of `rtxq48` through `signoff` and the check that no register takes the other domain's reset as data, and the flow of each cell through placement (4 threads each) with its checks and `signoff run --early` |
| `make bench` | The testbench on the RTL |
| `make place` | Synthesis, floorplan, pins, scan replacement, power grid and placement into `build/rtxq` |
| `make cts`, `make groute`, `make route`, `make final` | Clock trees, global and detailed routing, repair, final database and GDS |
| `make views` | Timing models at slow, typical and fast, the LEF abstract and the SDC of each mode, from the final database |
| `make signoff` | For `rtxq`: scan shift simulation, four-state check, own targets, clock tree by part and the whole sign-off; then `make signoff-eco` for `rtxq_eco`, with `make signoff-rtxq48` beside the two. Every check runs, and the target fails at the end if any failed (at release 1.5 it fails on the own targets of all three cells and on `rtxq48`'s electrical check) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions in `build/handoff/rtxq` and `build/handoff/rtxq_eco`, and of `rtxq48` in `build/handoff/rtxq48` under its own cell name, each view then read back in a fresh OpenROAD session (logs in `build/handoff/logs`) |
| `make release` | The hand-off, then `signoff run --release` on the three configurations side by side, each with its log in `build/release`; each is judged, and the target fails at the end if any failed (at release 1.5 it fails on `rtxq48`) |
| `make xcheck` | Four-state simulation of the control outputs after reset |
| `make xcheck48` | The same for the 48-slot cell `rtxq48` (`design_rtxq48.json`) |
| `make rtxq48-TARGET` | Any flow target above for `rtxq48` into `build/rtxq48`, as in `make rtxq48-place` or `make rtxq48-final` |
| `make signoff-rtxq48` | The own scripts and the sign-off of `rtxq48`; `make signoff` runs it beside `rtxq` and `rtxq_eco` |
| `make clock-parts` | Clock insertion delay and skew by part of the tree, the gap between gated and free registers, the hold delay cells by the parts that they serve, and the cells that drive clock nets, on the final database. `CLOCK_STAGE` names another stage, `CLOCK_PARASITICS` the parasitics (`spef`, `placement` or `global_route`) and `CLOCK_POWER` an instance power table |
| `make model` | The Murphi models (outside CI) |

A stage is redone when the content of its own input files changes (scripts,
settings, constraints, RTL) or when the stage before it was redone, and not
for a file's date. Each stage keeps the hashes of its inputs in
`build/rtxq/stamps/` (`build/rtxq48/stamps/` for the derivative), so a new checkout with its build folder kept redoes
nothing, and an empty build folder rebuilds everything. `make -n` refreshes
the stamps and names the files that changed. The installed tools, the kit
and settings given through `RTXQ_SETTINGS` are not part of the stamps: use a
new build folder (`RTXQ_BUILD=...`) after changing them.

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rtxq` (`rtxq48` with `RTXQ48` defined) |
| `tb/` | The self-checking testbench |
| `tests/` | The replay case, the four-state check and planted faults |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, plan, design review, models and integration notes |
| `runs/` | The run table and the records of runs that decided something |
