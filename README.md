# rtxq: retransmission receive queue

`rtxq` is the downstream retransmission receive queue of a G.fast
customer-premises modem, in IHP SG13G2 at 135 MHz. It corrects each
Reed-Solomon codeword from the deinterleaver, checks each DTU's CRC, holds the
DTUs in an SRAM reorder buffer, releases the good ones in sequence order to the
Ethernet bridge, and tells the transmit framer once per upstream symbol which
recent DTUs it holds. An APB slave on its own clock holds the configuration and
the event counters. A second revision, `rtxq_eco`, is the same block after
one functional ECO on its routed database. Both revisions are signed off in
release 1.3 (commit `dc5e0b6`, run rel-8), which mends four defects at the
ports of release 1.2. A derivative, `rtxq48`, builds the same RTL at 48
slots with 15 macros on its own outline (see Derivative rtxq48); it is
routed and sign-off reads it open (see What is closed and what is open).

![Routed rtxq](doc/images/rtxq_routed.png)

The picture is the routed design of release 1.3 (run rel-8): eight
reorder-buffer macros in two columns of two facing pairs against the north
edge and the release strip, with each pair's pin-edge registers in the
middle rows of its 100 um channel, the three codeword buffers at the west
edge, and the decoder, table, head and request logic in the band below.
Both pictures are copies of the final stage's `reports/6_final.png`,
which `flow/scripts/final.tcl` writes.

## Targets and results

Figures come from run rel-8, the release run of 1.3 (runs/release.rst): the
build folder of run rel-7, a clean clone of commit `ce2ac12` with an empty
build folder, carried to commit `7263bb1` and then `1eca604`, where `make
signoff` redid `rtxq` from the first routed repair on, the revision from
its ECO on and `rtxq48` from its first routed repair on. Both revisions
were recorded from that build (commits `f681954` and `dc5e0b6`), and `make
release` followed on it at `dc5e0b6`. The checks are both modes at slow (1.08 V,
125 C), typical and fast, extracted parasitics and 5% OCV. The signed-off
figures of releases 1.0 to 1.2 are in runs/release.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 220 ps | met, worst +0.028 ns at slow (inside the decoder's key equation), +1.105 ns at typical (`rel_ready` to `rel_data[28]`) | rel-8, sign-off |
| Hold | met at fast and slow, 50 ps uncertainty | +0.039 ns worst (fast), +0.099 ns at slow, both modes | rel-8, sign-off |
| Loop 1 (search to allocation) | single cycle, 0.25 ns kept for the late change; reach 1,700 um | +1.522 ns, clock cost 0.050 ns, reach 1,649 um | rel-8, own targets |
| Loop 2 (head retire) | 10% of the period (0.741 ns); reach 1,700 um | +2.181 ns, reach 1,342 um | rel-8, own targets |
| Loop 2 clock cost | 0.120 ns (plan's loop budget) | 0.012 ns | rel-8, own targets |
| Macro clock offset | 0.638 ns slow, 0.321 ns fast (A_ADDR of the 256x16), 0.758 ns slow (A_DIN of the 256x64) | met at every macro, lowest 0.894 ns slow and 0.388 ns fast | rel-8, own targets |
| Port skew | 0.5 ns (func) | 0.129 ns at slow in func, 0 of 167 port registers over | rel-8, sign-off |
| Clock tree skew over the 4,462 register sinks of `clk` | 0.50 ns slow, 0.25 ns fast | 0.447 ns slow, 0.226 ns fast (`clk` 2.065 to 2.512 ns at slow); `pclk` 0.022 ns; by part from `make clock-parts` | rel-8, own targets |
| Gated against free register mean | within 0.10 ns at slow and fast | 0.050 ns slow, -0.008 ns fast | rel-8, own targets |
| Hold delay cells | at most 290 | 31 (102 more delay cells on clock nets) | rel-8, own targets |
| Slew, capacitance, fanout, port buffers | SDC 0.75 ns, Liberty | met (worst slew 0.577 ns, 0 pins over; clock pins 60.8 ps at typical) | rel-8, sign-off |
| Sustained rate | `bench_bytes_per_kcycle` >= 1000 | 1000 | rel-8, bench run workload |
| Verdict to the request port | at most 5 cycles after the last decoded byte | 3 cycles by design, checked on every DTU | rel-8, bench runs |
| Size | planned about 38,700 placed cells at 32 slots (the specification's 31,000 is not reachable in the slot range) | 38,765 synthesized (30,647 logic cells), 39,620 placed | rel-8, sign-off |
| Outline | die area at most 2,525,000 um2, 3:2, 53% at the start | 1946.88 x 1296.54 um (2,524,208 um2), 53.17% at the floorplan | rel-8, floorplan check and own targets |
| Static IR drop | 3% a rail | 0.088% (`VDD`), 0.088% (`VSS`) at 39.78 mW (workload, typical), of which the clock tree 15.02 mW | rel-8, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes) | rel-8, sign-off |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lines 100%, branches 100% (one exclusion); mutants 93.3% (28 of 30), 100% (20 of 20), survivors 8 and 27 equivalent (doc/models.rst) | rel-8, sign-off |
| Scan shift, four-state check, core reset as APB data | every chain shifts; no control output unknown; no APB register takes `rst_n` as data | PASS (8 chains, 4,561 flip-flops); PASS (3,618 core cycles); PASS (98 bits checked) | rel-8, own scripts |
| Own targets | 48 rows, 40 of them judged | 0 of 48 fail | rel-8, own targets |

The design is flat, so the flat-timing script that a hierarchy needs does not
apply. The SDC sets no clock-path slew limit, so no clock-tree slew script is
needed. The SRAMs are timed at the fast corner with the kit's 1.32 V, -55 C
model, because the kit has no -40 C model of them. The fast-corner figures
that rest on it (hold of the macro inputs, the macro clock offset at fast)
are listed in *Receive queue integration notes* (Fast corner of the SRAMs).

### Revision rtxq_eco

The revision is the same block after one functional ECO on its routed
database (eco/README.rst). Its figures come from release run rel-8.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added or moved | 250 | 184 added, one spare tie removed, supply shapes unchanged | rel-8, own count |
| Frozen | ports, pins, outline, placement, clock tree, top metals unchanged | 0 changes | rel-8, sign-off |
| Core clock | 135 MHz | met, worst +0.028 ns at slow | rel-8, sign-off |
| Hold | met at fast and slow | +0.041 ns worst (fast) | rel-8, sign-off |
| Loop 1 | 0.25 ns kept, reach 1,700 um | +1.313 ns, clock cost 0.053 ns, reach 1,649 um | rel-8, own targets |
| Loop 2 | 0.741 ns, clock cost 0.120 ns, reach 1,700 um | +1.789 ns, clock cost 0.064 ns, reach 1,456 um (from the taken wait register) | rel-8, own targets |
| Slew | SDC 0.75 ns | 0 pins over | rel-8, sign-off |
| Static IR drop | 3% a rail | 0.088% (`VDD`), 0.088% (`VSS`) at 39.83 mW (workload, typical), of which the clock tree 15.04 mW | rel-8, sign-off |
| Own targets | 48 rows | 0 of 48 fail (clk skew 0.452 and 0.228 ns, gated against free 0.046 and -0.010 ns) | rel-8, own targets |

The ECO stage ran on the mended design as follows:

| Run | Start | Cells added or moved (limit 250) | Loop 2, reach (limit 1,700 um) | Outcome |
|---|---|---|---|---|
| eco-6 | dev-c's `rtxq` | 169 | 1,874 um | own targets failed on reach and on the inherited clk skew |
| eco-7 | dev-d's `rtxq` | 167 | +1.464 ns, 1,703 um | own targets failed on reach: the wait register stood in the spare bank 450 um from the skip gates, and a path through it of the same slack reached 1,874 um |
| rel-7 | rel-7's `rtxq`, spare bank by the retire and skip registers | 162 | +1.820 ns, 1,456 um | own targets failed on the inherited gated gap (0.121 ns); sign-off failed on 3 pins at 0.776 ns on a taken spare's net |
| rel-8 | rel-8's `rtxq` | 184 | +1.789 ns, 1,456 um | own targets pass; SIGNOFF OPEN on the record alone, then recorded and released |

## Derivative rtxq48

`rtxq48` is the planned configuration of the specification: the RTL of
`rtxq` built with `RTXQ_SLOTS=48` and `RTXQ48`, 48 slots, twelve 256x64
reorder-buffer macros and three 256x16 codeword buffers, as a cell of its
own name. It ships the frozen function only: the late change of `rtxq_eco`
is not taken on it. Its plan is the last section of *Receive queue plan*,
its review rows R5-1 to R5-9 of *Receive queue design review*, and its
floorplan and clock runs are in runs/rtxq48_floorplan.rst and
runs/rtxq48_clock.rst. The figures below come from release run rel-8, which
built it beside `rtxq` with the mended RTL. It is not released: sign-off
reads it OPEN on 9 pins over the slew limit and on its record, and two own
targets miss (What is closed and what is open).

![Routed rtxq48](doc/images/rtxq48_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz, setup uncertainty 220 ps | met, +0.107 ns at slow | rel-8, sign-off |
| Hold | met at fast and slow | +0.048 ns at fast, +0.164 ns at slow | rel-8, sign-off |
| Loop 1 | 0.25 ns kept, reach 1,700 um | +0.825 ns, reach 1,420 um | rel-8, own targets |
| Loop 1 clock cost | 0.120 ns | **0.161 ns, missed** | rel-8, own targets |
| Loop 2 | 0.741 ns, clock cost 0.120 ns | +1.926 ns, clock cost 0.023 ns | rel-8, own targets |
| Loop 2 reach | 1,700 um | **1,734 um, missed** | rel-8, own targets |
| Clock skew of `clk` | 0.50 ns slow, 0.25 ns fast | 0.320 and 0.166 ns | rel-8, own targets |
| Gated against free mean | within 0.10 ns | -0.022 ns slow, -0.009 ns fast | rel-8, own targets |
| Hold delay cells | at most 290 | 37 | rel-8, own targets |
| Macro clock offset | as for `rtxq`, at all 15 macros | met | rel-8, own targets |
| Port skew | 0.5 ns (func) | 0.142 ns at slow in func, 0 of 183 port registers over | rel-8, sign-off |
| Slew | SDC 0.75 ns | **9 pins over on one net, worst 1.292 ns at slow** | rel-8, sign-off |
| Outline | 3:2 at 53%, die at most 3,470,000 um2 | 2258.88 x 1504.44 um (3,398,349 um2), 53.19% at the floorplan | rel-8, own targets |
| Static IR drop | 3% a rail | 0.081% at 48.37 mW (workload, typical), clock tree 20.00 mW | rel-8, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes) | rel-8, sign-off |
| Sustained rate | 1000 bytes a kilocycle | 1000 | rel-8, bench run workload |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% lines and branches; 27 of 30 (survivor 26 open), 20 of 20 | rel-8, sign-off |
| Scan shift, four-state check, core reset as APB data | every chain shifts | PASS (8 chains, 5,563 flip-flops, longest 781); PASS; PASS | rel-8, own scripts |

The two sizes compare as follows (both from rel-8):

| Figure | `rtxq` | `rtxq48` |
|---|---|---|
| Slots, macros | 32, 11 | 48, 15 |
| Synthesized cells, placed cells | 38,765, 39,620 | 45,189, 47,622 |
| Die, core | 2,524,208 um2, 2,454,372 um2 | 3,398,349 um2, 3,317,246 um2 |
| Utilisation at the floorplan | 53.17% | 53.19% |
| Power at the workload (typical) | 39.78 mW, clock 15.02 mW | 48.37 mW, clock 20.00 mW |
| Worst setup, worst hold | +0.028 ns, +0.039 ns | +0.107 ns, +0.048 ns |
| Static IR drop | 0.088% | 0.081% |

## Release 1.3

Release 1.3 is commit `dc5e0b6`, from run rel-8 (runs/release.rst): `make
signoff` gave SIGNOFF OPEN for `rtxq` and `rtxq_eco` with only their record
open, every own script of both passing; both were recorded from that build,
and `make release` on the same build read every view back cleanly and gave
SIGNOFF PASS with `--release` for both. The read-back of `rtxq48`'s views
was clean too; its release bars gave SIGNOFF FAIL (electrical and record,
which `--release` counts as failed), so `make release` ended with an
error.

It mends four defects at the ports, each shown by a testbench case that
fails on the RTL of release 1.2, in the RTL of all three cells (commit
`a0e3928`, runs/port_defects.rst):

| Defect | Mend | Check |
|---|---|---|
| A DTU whose buffer reads were pending when the configuration was taken again was released a second time after resynchronization, since the reserved read retired nothing and `HEAD` stayed on it | The load that meets a read retires its DTU, so `HEAD` passes it at once | bench case in the `sync` run |
| With `BOUND.DELAY` near 0xFFFF and a small `TICK.DIV`, a missing head was never skipped on the 32-slot cell, since the one-slot-a-cycle check could miss the short time in which the modular age was at or above the bound | Each slot keeps the top bit of its age from its last check, and an age that has wrapped since counts as aged | bench case in the `quiet` run |
| `STATUS` read ACTIVE 1 with CORE_RESET 1 after `rst_n` fell | The APB domain sees the core reset through one flip-flop (`reset_view`), ACTIVE is held at 0 while it does, and a STATUS read that ends in that time shows 0b10 | bench case in the `resets` run |
| The core reset reached APB registers as data in several flip-flops at one edge (the reset indicator's second stage, and the counter snapshot) | Only the reset view's first stage is cleared by `rst_n`, and the snapshot has no reset | `make reset-data` (tests/reset_data), seen to fail on release 1.2's RTL |

*Receive queue interface* states the mended rules, with ten sentences made
exact where tests had to guess. The reference model has the mended expiry
rule. CI runs coverage on both cells and lock and mutants on `rtxq48` too.

The flow changed from placement on:

- The global route of the placed design offers Metal2 at 0.6 and Metal3 at
  0.4 (16 overflows at the codeword crossing on run dev-c with 0.65 and
  0.5), and the hold repair after the tree runs over a congested estimate.
- An early port register takes the delay element that fits, and the routed
  repairs of `rtxq` and of the revision strengthen nets from 85% of the
  slew limit, since the reroute and its antenna diodes load them further.
- The spare bank is centred on head control's retire and skip registers,
  which the late change gates. Centred on all of head control it put the
  wait register 450 um from the skip gates: the revision built on run
  dev-d reached 1,703 um along loop 2 (limit 1,700 um), and rel-7's,
  with the new bank, 1,456 um.
- The first routed repair delays the earliest gated branches of the
  register tree when the free registers' mean comes more than 0.08 ns
  after the gated ones' (step 11 of the tree in *Receive queue plan*).
  rel-7 read 0.125 ns at slow on its final database; rel-8 reads 0.050 ns,
  with delay elements on 11 counter gates and 9 slot gates.

Figures of `rtxq` that moved from release 1.2 (rel-5) to 1.3 (rel-8): worst
setup +0.135 to +0.028 ns (now a path inside the decoder's key equation),
worst hold +0.032 to +0.039 ns, power 38.80 to 39.78 mW (clock tree 14.39 to
15.02 mW), clk skew 0.462 and 0.182 ns to 0.447 and 0.226 ns, gated against
free mean 0.072 and 0.003 ns to 0.050 and -0.008 ns, hold delay cells 38 to
31, loop 2 +2.709 to +2.181 ns (clock cost 0.091 to 0.012 ns), placed cells
39,404 to 39,620, IR drop 0.099% to 0.088%.

No ECO script or patch became unneeded with the new layout: the late change
in `eco/` is taken again on it, and the routed repairs are stages of the
flow. Release 1.2 is commit `b55dee4` (run rel-5), release 1.1 commit
`0615130` (run rel-2) and release 1.0 commit `fc20c13` (run rel-1), all in
runs/release.rst.

## RTL freeze

RTL freeze is declared at commit `4852724`. The RTL changed after it only
for the derivative's slot count and name and to mend the four defects
in release 1.3, each with a failing test as its reason. The synthesized area is 470,946 um2 of cells without ABC
buffers and 829,826 um2 of macros. The outline derived from it is now fixed in
the flow settings: die corners (0, 0) and (1946.88, 1296.54) um, core corners
(10.08, 11.34) and (1936.80, 1285.20) um (*Receive queue plan*, Floorplan).
After freeze an RTL change needs a reason from a report, a review or a failing
test.

## What is closed and what is open

Release 1.3 (commit `dc5e0b6`, run rel-8) is the signed-off design, and
the figures of `rtxq` and `rtxq_eco` in the tables above are its own. The
commits after it change only documents, unless listed here.

Closed:

- Specification, design review (rows R4-1 to R4-8 for the clock tree of
  release 1.2, R5-1 to R5-9 for `rtxq48`), protocol models and the
  reference model.
- RTL at 32 and 48 slots with the four mends of release 1.3, each with a
  case that fails on the RTL of release 1.2: three in the testbench's runs
  and the structural check `make reset-data`.
- CI runs lock, design, bench, coverage and mutants of both cells, the
  core-reset data check and the flow of both cells through placement.
- Release 1.3: sign-off, record, hand-off and release bars of `rtxq` and
  `rtxq_eco` from one build (run rel-8), with 0 of 48 own targets failing
  on each.

Open:

- `rtxq48` is routed in rel-8 but not signed off. Sign-off reads it OPEN:
  9 pins over the slew limit at slow (worst 1.292 ns), all on one net whose
  buffer drives two gates 340 um away and five antenna diodes. The second
  routed repair judged slew before its antenna round, which found one net
  in violation; that this is the net was read from the reports, not
  traced. Its figures are not recorded. Its own targets miss the loop 1 clock cost
  (0.161 ns against 0.120 ns) and loop 2's reach (1,734 um against 1,700
  um, on a path with +1.926 ns of slack), so `make signoff` ends with an
  error (exit 2 in rel-8), and its release bars fail, so `make release`
  does too. The integration notes have no section for it
  (`signoff/pending`).
- The new cases cover the configuration load at one point of a DTU's
  release, not swept against its last buffer read, and the wrapped bounds
  at `TICK.DIV` 0 only. The reference model has no ENABLE or reload step,
  so the reserved-read rule is not modelled there.
- The `resets` run fails with some seeds other than the configured one (3,
  4 and 12 of 1 to 24 on the current testbench, 9, 10, 11 and 16 on
  release 1.2's), in the APB reset in mid-traffic. Read from the testbench,
  it drops the verdicts at once on an APB reset while the core sees ENABLE
  fall a few cycles later. Not fixed.
- `rtxq48`'s release logic, the `rel_` registers included, sits in the
  corridor about 0.9 mm from the `rel_` pins. Its port budgets pass.
- Mutants: `rtxq` catches 28 of 30 (survivors 8 and 27, equivalent, in
  *Protocol and reference models*) and 20 of 20, and its coverage is 100% of
  lines and branches. `rtxq48`'s draw leaves survivor 26, the age top bit of
  slot 38 cleared in every cycle: the wrapped-bound cases hold the good DTU
  in the first, the three-quarter and the last slot, and one case per slot
  would cost about 65,000 cycles each, so no test reaches slot 38 yet. Its
  counterpart of `rtxq`'s survivor 27 survives too.
- *Receive queue integration notes* still give the figures of release 1.2
  (run dev-b) for the hand-off views, clock insertion and port timing;
  they are not brought to release 1.3.
- `rtxq`'s worst setup slack is +0.028 ns at slow, inside the decoder's key
  equation (release 1.2: +0.135 ns at the release port).

Noticed:

- An asynchronous assertion of `presetn` can be taken as data by the
  core's configuration copy (`cfg_n`, `cfg_r`, `cfg_q`, `cfg_payload`,
  `cfg_bound`, `cfg_tick`) and, through the counter index, by the snapshot,
  if the copy or the snapshot is taken in the same edge. The synchronized
  request then falls and the next enable or read takes a fresh copy;
  whether the decoder can come to harm from a torn copy while it prepares
  was not checked. `make reset-data` checks only the core reset into the
  APB domain.
- The snapshot, which has no reset, could take a mix of old and cleared
  counts if `rst_n` fell in the edge of a snapshot, and the acknowledge of
  that edge could reach the APB side as a pulse of under one `clk` period.
  This is from reasoning only and was not simulated.
- The APB domain now sees a core reset one `pclk` edge later than before
  the mend (from the first edge after `rst_n` falls), so a counter read
  whose setup phase ends at that edge is launched and ends with
  `apb_slverr` one cycle later (*Receive queue interface*, APB access).
- The lock check has no locked copy to compare with in a clean checkout
  on its own, and reads N/A there.
- In CI the four jobs keep up to about 39 threads running for two to three
  minutes while both sign-off runs simulate mutants.
- The clock stage's balancing moves by up to 0.2 ns when placement changes
  a little. On the mended RTL the release port's registers came 0.35 to
  0.58 ns early after routing although the clock stage had them within
  0.25 ns on its estimate; the routed repair now corrects that.
- The channel trees end 0.10 ns before the register tree's mean at slow
  once extracted, although the route put them at it.
- The tree's balancing weighs the sum of both corners, so the gated
  branches' mean at one corner is corrected after detailed routing (step
  11), not at its cause. The delay elements that it added on rel-8 made
  the gated registers the latest at fast, and the skew at fast rose from
  0.188 to 0.226 ns (limit 0.25 ns).
- Release 1.3's build was carried from rel-7 (a clean clone at `ce2ac12`
  with an empty build folder) to the release commit: the content stamps
  found every stage before the first routed repair unchanged, and only
  later stages were rebuilt. No build of the release commit from an empty
  folder was run.
- Timed at fast with the hand-off files, the worst hold slack of a port
  path reads lower than at sign-off, because the SDC views keep the port
  budgets' reference registers chosen at slow (*Receive queue integration
  notes*, Hand-off views).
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
| `make ci` | The test command, as four jobs side by side: lock, design, bench, coverage and mutants of `rtxq` and of `rtxq48` through `signoff` and the check that no APB register takes the core reset as data, and the flow of each cell through placement (4 threads each) with its checks and `signoff run --early` |
| `make bench` | The testbench on the RTL |
| `make place` | Synthesis, floorplan, pins, scan replacement, power grid and placement into `build/rtxq` |
| `make cts`, `make groute`, `make route`, `make final` | Clock trees, global and detailed routing, repair, final database and GDS |
| `make views` | Timing models at slow, typical and fast, the LEF abstract and the SDC of each mode, from the final database |
| `make signoff` | For `rtxq`: scan shift simulation, four-state check, own targets, clock tree by part and the whole sign-off; then `make signoff-eco` for `rtxq_eco`, with `make signoff-rtxq48` beside the two. Every check runs, and the target fails at the end if any failed (at release 1.3 it fails on `rtxq48`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions in `build/handoff/rtxq` and `build/handoff/rtxq_eco`, and of `rtxq48` in `build/handoff/rtxq48` under its own cell name, each view then read back in a fresh OpenROAD session (logs in `build/handoff/logs`) |
| `make release` | The hand-off, then `signoff run --release` on the three configurations; each is judged, and the target fails at the end if any failed (at release 1.3 it fails on `rtxq48`) |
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
