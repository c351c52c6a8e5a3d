# rtxq: retransmission receive queue

`rtxq` is the downstream retransmission receive queue of a G.fast
customer-premises modem, in IHP SG13G2 at 135 MHz. It corrects each
Reed-Solomon codeword from the deinterleaver, checks each DTU's CRC, holds the
DTUs in an SRAM reorder buffer, releases the good ones in sequence order to the
Ethernet bridge, and tells the transmit framer once per upstream symbol which
recent DTUs it holds. An APB slave on its own clock holds the configuration and
the event counters. A second revision, `rtxq_eco`, is the same block after
one functional ECO on its routed database. Release 1.5 (commit `908047f`,
run rel-10) is the last release. Its `rtxq` and `rtxq_eco` pass `signoff`,
but one own target of each misses (loop 1's reach, 1,796 um against
1,700 um), so neither is signed off. The current flow holds loop 1's start
registers at the slot comparators during placement and shortens late channel
trees after routing. Built from a clean checkout with an empty build folder
(run rel-12), `rtxq` and `rtxq_eco` pass `signoff` apart from their record,
which was then taken again, and every own script of both passes. The
hand-off and release bars of that build (`make release`) have not been run
yet, so release 1.6 is not made. A derivative, `rtxq48`, builds the same RTL
at 48 slots with 15 macros on its own outline (see Derivative rtxq48). It is
routed, and every sign-off check passes but electrical (one net over the
slew limit) and its record, which stay open.

![Routed rtxq](doc/images/rtxq_routed.png)

The picture is the routed design of run rel-12: eight
reorder-buffer macros in two columns of two facing pairs against the north
edge and the release strip, with each pair's pin-edge registers in the
middle rows of its 100 um channel, the three codeword buffers at the west
edge, and the decoder, table, head and request logic in the band below.
Both pictures are copies of the final stage's `reports/6_final.png`,
which `flow/scripts/final.tcl` writes.

## Targets and results

Figures come from run rel-12 (runs/release.rst): a clean clone of commit
`0de4fac` with an empty build folder, where `make signoff` built and judged
all three cells. Both revisions were recorded from that build. The checks
are both modes at slow (1.08 V, 125 C), typical and fast, extracted
parasitics and 5% OCV. The figures of releases 1.0 to 1.5 are in
runs/release.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 220 ps | met, worst +0.254 ns at slow (`rel_ready` to `rel_keep[3]`), +1.071 ns at typical | rel-12, sign-off |
| Hold | met at fast and slow, 50 ps uncertainty | +0.025 ns worst (fast, `arrival[10]` of slot 2 to the scan input of `arrival[9]` of slot 28), +0.171 ns at slow, both modes | rel-12, sign-off |
| Loop 1 (search to allocation) | single cycle, 0.25 ns kept for the late change | +1.726 ns, clock cost -0.128 ns | rel-12, own targets |
| Loop 1 reach | 1,700 um along the worst path | 966 um (`hdr_sid[0]` to `valid_bit[17]`, start and end 457 um apart) | rel-12, own targets |
| Loop 2 (head retire) | 10% of the period (0.741 ns); reach 1,700 um | +2.574 ns, reach 933 um | rel-12, own targets |
| Loop 2 clock cost | 0.120 ns (plan's loop budget) | 0.086 ns | rel-12, own targets |
| Macro clock offset | 0.638 ns slow, 0.321 ns fast (A_ADDR of the 256x16), 0.758 ns slow (A_DIN of the 256x64) | met at every macro, lowest 1.030 ns slow and 0.404 ns fast | rel-12, own targets |
| Port skew | 0.5 ns (func) | 0.129 ns at slow in func, 0 of 167 port registers over | rel-12, sign-off |
| Clock tree skew over the 4,462 register sinks of `clk` | 0.50 ns slow, 0.25 ns fast | 0.413 ns slow, 0.163 ns fast (`clk` 2.248 to 2.661 ns at slow); `pclk` 0.018 ns; by part from `make clock-parts` | rel-12, own targets |
| Gated against free register mean | within 0.10 ns at slow and fast | 0.037 ns slow, -0.015 ns fast | rel-12, own targets |
| Hold delay cells | at most 290 | 69 (55 more delay cells on clock nets) | rel-12, own targets |
| Slew, capacitance, fanout, port buffers | SDC 0.75 ns, Liberty | met (worst slew 0.559 ns, 0 pins over; clock pins 51.1 ps at typical) | rel-12, sign-off |
| Sustained rate | `bench_bytes_per_kcycle` >= 1000 | 1000 | rel-12, bench run workload |
| Verdict to the request port | at most 5 cycles after the last decoded byte | 3 cycles by design, checked on every DTU | rel-12, bench runs |
| Size | planned about 38,700 placed cells at 32 slots (the specification's 31,000 is not reachable in the slot range) | 38,890 synthesized (30,781 logic cells), 39,883 placed | rel-12, sign-off |
| Outline | die area at most 2,525,000 um2, 3:2, 53% at the start | 1946.88 x 1296.54 um (2,524,208 um2), 53.31% at the floorplan | rel-12, floorplan check and own targets |
| Static IR drop | 3% a rail | 0.107% at 39.90 mW (workload, typical), of which the clock tree 14.79 mW | rel-12, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes) | rel-12, sign-off |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lines 100%, branches 100% (one exclusion); mutants 93.3% (28 of 30), 100% (20 of 20), survivors 8 and 28 equivalent (doc/models.rst) | rel-12, sign-off |
| Scan shift, four-state check, resets as data across the clocks | every chain shifts; no control output unknown; no register takes the other domain's reset as data | PASS (8 chains, 4,611 flip-flops); PASS (3,618 core cycles); PASS (148 `pclk` bits against `rst_n`, 4,456 `clk` bits against `presetn`) | rel-12, own scripts |
| Own targets | 48 rows, 40 of them judged | 0 of 48 fail | rel-12, own targets |

The design is flat, so the flat-timing script that a hierarchy needs does not
apply. The SDC sets no clock-path slew limit, so no clock-tree slew script is
needed. The SRAMs are timed at the fast corner with the kit's 1.32 V, -55 C
model, because the kit has no -40 C model of them. The fast-corner figures
that rest on it (hold of the macro inputs, the macro clock offset at fast)
are listed in *Receive queue integration notes* (Fast corner of the SRAMs).

### Revision rtxq_eco

The revision is the same block after one functional ECO on its routed
database (eco/README.rst). Its figures come from run rel-12.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added or moved | 250 | 197 (195 added, 2 moved, 2 more resized in place), supply shapes unchanged | rel-12, own count |
| Frozen | ports, pins, outline, placement, clock tree, top metals unchanged | 0 changes | rel-12, sign-off |
| Core clock | 135 MHz | met, worst +0.254 ns at slow | rel-12, sign-off |
| Hold | met at fast and slow | +0.025 ns worst (fast) | rel-12, sign-off |
| Loop 1 | 0.25 ns kept | +1.709 ns, clock cost -0.031 ns | rel-12, own targets |
| Loop 1 reach | 1,700 um | 915 um (`hdr_sid[6]` to `valid_bit[18]`) | rel-12, own targets |
| Loop 2 | 0.741 ns, clock cost 0.120 ns, reach 1,700 um | +2.088 ns, clock cost 0.085 ns, reach 965 um (the taken spare flip-flop `head_wait` to `valid_bit[15]`) | rel-12, own targets |
| Slew | SDC 0.75 ns | 0 pins over | rel-12, sign-off |
| Static IR drop | 3% a rail | 0.107% at 39.95 mW (workload, typical), of which the clock tree 14.80 mW | rel-12, sign-off |
| Own targets | 48 rows | 0 of 48 fail (clk skew 0.409 and 0.163 ns) | rel-12, own targets |

The ECO stage has run on these layouts of `rtxq`:

| Run | Start | Cells added or moved (limit 250) | Loop 2, reach (limit 1,700 um) | Outcome |
|---|---|---|---|---|
| eco-6 | dev-c's `rtxq` | 169 | 1,874 um | own targets failed on reach and on the inherited clk skew |
| eco-7 | dev-d's `rtxq` | 167 | +1.464 ns, 1,703 um | own targets failed on reach: the wait register stood in the spare bank 450 um from the skip gates, and a path through it of the same slack reached 1,874 um |
| rel-7 | rel-7's `rtxq`, spare bank by the retire and skip registers | 162 | +1.820 ns, 1,456 um | own targets failed on the inherited gated gap (0.121 ns); sign-off failed on 3 pins at 0.776 ns on a taken spare's net |
| rel-8 | rel-8's `rtxq` | 184 | +1.789 ns, 1,456 um | own targets pass; SIGNOFF OPEN on the record alone, then recorded and released (1.3) |
| rel-9 | rel-9's `rtxq` | 179 | +2.047 ns, 1,305 um | SIGNOFF FAIL on the record alone, then recorded and released (1.4); own targets fail on loop 1's reach, the path of `rtxq` |
| rel-10 | rel-10's `rtxq` | 179 | +2.080 ns, 1,512 um | SIGNOFF PASS (its record of rel-9 held), then recorded and released (1.5); own targets fail on loop 1's reach, the path of `rtxq` |
| rel-12 | rel-12's `rtxq`, loop 1's start registers held at the comparators | 197 | +2.088 ns, 965 um | own targets pass; SIGNOFF FAIL on the record alone (30 passed), then recorded |

## Derivative rtxq48

`rtxq48` is the planned configuration of the specification: the RTL of
`rtxq` built with `RTXQ_SLOTS=48` and `RTXQ48`, 48 slots, twelve 256x64
reorder-buffer macros and three 256x16 codeword buffers, as a cell of its
own name. It ships the frozen function only: the late change of `rtxq_eco`
is not taken on it. Its plan is the last section of *Receive queue plan*,
its review rows R5-1 to R5-9 of *Receive queue design review*, and its
floorplan and clock runs are in runs/rtxq48_floorplan.rst and
runs/rtxq48_clock.rst. The figures below come from run rel-12, which built
it beside `rtxq`. Its database equals that of release run rel-10 at every
stage from placement to the final one (`flow/compare_db.tcl`), since the
new placement step is off for it and the new routed repair step found no
late channel. It is not released: sign-off fails it on one
net over the slew limit and reads its record open, which is not taken
while an own target misses, and loop 1's clock cost misses (What is closed
and what is open).

![Routed rtxq48](doc/images/rtxq48_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz, setup uncertainty 220 ps | met, +0.025 ns at slow (`dec_dtu_first` to `vrd_good`) | rel-12, sign-off |
| Hold | met at fast and slow | +0.057 ns at fast, +0.199 ns at slow | rel-12, sign-off |
| Loop 1 | 0.25 ns kept, reach 1,700 um | +1.302 ns, reach 1,456 um | rel-12, own targets |
| Loop 1 clock cost | 0.120 ns | **0.138 ns, missed** | rel-12, own targets |
| Loop 2 | 0.741 ns, clock cost 0.120 ns, reach 1,700 um | +1.683 ns, clock cost -0.003 ns, reach 1,407 um | rel-12, own targets |
| Clock skew of `clk` | 0.50 ns slow, 0.25 ns fast | 0.290 and 0.134 ns | rel-12, own targets |
| Gated against free mean | within 0.10 ns | -0.018 ns slow, -0.012 ns fast | rel-12, own targets |
| Hold delay cells | at most 290 | 38 | rel-12, own targets |
| Macro clock offset | as for `rtxq`, at all 15 macros | met, lowest 1.168 ns slow and 0.479 ns fast | rel-12, own targets |
| Port skew | 0.5 ns (func) | 0.093 ns at slow in func, 0 of 183 port registers over | rel-12, sign-off |
| Slew | SDC 0.75 ns | **2 pins over at slow, missed** (`wire22718/X` 1.124 ns, `place19899/A` 1.129 ns) | rel-12, sign-off |
| Outline | 3:2 at 53%, die at most 3,470,000 um2 | 2258.88 x 1504.44 um (3,398,349 um2), 53.31% at the floorplan | rel-12, own targets |
| Static IR drop | 3% a rail | 0.081% at 49.79 mW (workload, typical), clock tree 20.83 mW | rel-12, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes) | rel-12, sign-off |
| Sustained rate | 1000 bytes a kilocycle | 1000 | rel-12, bench run workload |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% lines and branches; 27 of 30 (survivor 27 open), 20 of 20 | rel-12, sign-off |
| Scan shift, four-state check, resets as data across the clocks | every chain shifts | PASS (8 chains, 5,613 flip-flops, longest 781); PASS; PASS | rel-12, own scripts |

The two sizes compare as follows (both from rel-12):

| Figure | `rtxq` | `rtxq48` |
|---|---|---|
| Slots, macros | 32, 11 | 48, 15 |
| Synthesized cells, placed cells | 38,890, 39,883 | 45,264, 48,463 |
| Die, core | 2,524,208 um2, 2,454,372 um2 | 3,398,349 um2, 3,317,246 um2 |
| Utilisation at the floorplan | 53.31% | 53.31% |
| Power at the workload (typical) | 39.90 mW, clock 14.79 mW | 49.79 mW, clock 20.83 mW |
| Worst setup, worst hold | +0.254 ns, +0.025 ns | +0.025 ns, +0.057 ns |
| Static IR drop | 0.107% | 0.081% |

## Since release 1.5

Release 1.5 missed loop 1's reach on both revisions (1,796 um against
1,700 um, *Receive queue plan*, Loop budget). Each bit of `hdr_sid` reaches
the comparator of every slot through a buffer tree, and every slot's hit
returns to each slot's valid and found registers. Timing-driven placement
gave the loop's nets no weight, since the loop has slack, and left the
`hdr_sid` registers beside the DTU checker, up to about 0.75 mm west of the
comparators at the core's east edge. Two flow changes followed, each with
its run record in runs/loops.rst (Loop 1's reach):

| Change | Commit | Effect in run rel-12 |
|---|---|---|
| Global placement first runs a quick placement, holds each `hdr_sid` register at the middle of the comparators that its bit drives, and runs the timing-driven placement from there (`rtxq` only) | `86f6dca` | loop 1 reach 1,796 to 966 um, slack +0.982 to +1.726 ns, clock cost 0.119 to -0.128 ns; `rtxq_eco` reach 915 um |
| The routed repair gives a channel tree whose registers come after the register tree's latest smaller delay elements in its balancing chain, while the macros of its pair keep their planned clock offset | `0de4fac` | clk skew 0.734 and 0.310 ns (run rel-11, placement change alone) to 0.413 and 0.163 ns |

The second change was needed because the new placement filled the gap
between the macro columns, and the global route took the macro branch's
trunk net into the lower row 1,983 um round the block for 325 um between
its pins. The clock stage had balanced on its own route, where the trunk
went straight.

Other figures of `rtxq` that moved from rel-10 to rel-12: worst setup +0.406
to +0.254 ns (`rel_ready` into the release block in both), worst hold +0.034
to +0.025 ns, power 38.54 to 39.90 mW (clock tree 13.71 to 14.79 mW), IR
drop 0.089% to 0.107%, hold delay cells 27 to 69, loop 2 clock cost 0.120 to
0.086 ns, placed cells 39,739 to 39,883. `rtxq48`'s database is unchanged.

## Release 1.5

Release 1.5 is commit `908047f`, from run rel-10 (runs/release.rst). `make
signoff` in a clean clone with an empty build folder gave SIGNOFF PASS for
`rtxq` (30 checks) and `rtxq_eco` (31 checks). Both were recorded from
that build, and `make release` on the same build read every view back
cleanly and gave SIGNOFF PASS with `--release` for `rtxq` (30 checks) and
`rtxq_eco` (31 checks). The views of `rtxq48` read back cleanly
too, and its release bars gave SIGNOFF FAIL on electrical and its open
record, so `make release` ended with an error. The own targets of both
revisions missed loop 1's reach in that run, so release 1.5 is not signed
off.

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

Release 1.5 (commit `908047f`, run rel-10) is the last release. It is not
signed off, because one own target of each revision misses (loop 1's
reach). The tables above come from run rel-12 at `0de4fac`, whose records of
`rtxq` and `rtxq_eco` are committed in `d4adbb0`. The commits after it
change only documents and run records.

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
  placement with the floorplan check (they pass on a clean clone of
  `0de4fac`).
- Loop 1's reach on `rtxq` and `rtxq_eco`: 966 and 915 um against
  1,700 um in run rel-12, with every own target of both revisions passing
  (0 of 48 failing on each).
- Run rel-12: a `make signoff` from a clean checkout and an empty build
  folder, with SIGNOFF FAIL for `rtxq` (29 passed) and `rtxq_eco` (30
  passed) on their records alone, and the records of both then taken from
  that build.

Open:

- Release 1.6 is not made. `make release` (hand-off, read-back and the
  release bars with `--release`) has not run on rel-12's build, so
  `rtxq` and `rtxq_eco` have no SIGNOFF PASS on their current layout yet
  and are not signed off.
- `rtxq48` is routed in rel-12 (the database of rel-10) but not signed off. Sign-off fails it on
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
  a little, and the routed repair corrects the release port's registers,
  the gated branches and the channel trees after routing, not at the cause
  (the tree's balancing weighs the sum of both corners). In rel-12 the
  gated-branch step delayed 22 gates (free less gated 0.117 ns at slow
  before it, 0.052 ns after).
- The clock stage balances on a global route with the placement's layer
  adjustments (Metal2 0.65, Metal3 0.5), while the global-route stage uses
  0.6 and 0.4. On rel-11's clock tree the two routes differ in the macro
  branch's trunk (straight against 1,983 um round the block). The channel
  step of the routed repair corrects the result. The trunk's detour itself
  stays, and channel 1 of `rtxq` still ends 0.055 ns after the register
  tree at slow, held there by the 0.40 ns offset floor of its macros at
  fast. Because a channel still ends late, the second routed repair round
  runs in full although it changes no chain.
- Power of `rtxq` rose from 38.54 mW (rel-10) to 39.90 mW (rel-12), 1.08 mW
  of it in the clock tree. The cause was not traced.
- The SDC views keep the port budgets' reference registers chosen at slow,
  so a port path timed at fast with the hand-off files reads differently
  from sign-off (in rel-10 lower, by up to 0.009 ns, not read again on rel-12; *Receive queue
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
| `make signoff` | For `rtxq`: scan shift simulation, four-state check, own targets, clock tree by part and the whole sign-off; then `make signoff-eco` for `rtxq_eco`, with `make signoff-rtxq48` beside the two. Every check runs, and the target fails at the end if any failed (in run rel-12 it fails on `rtxq48`'s own targets and electrical check, and on the records of `rtxq` and `rtxq_eco`, which were taken after it) |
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
