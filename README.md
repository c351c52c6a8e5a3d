# rtxq: retransmission receive queue

`rtxq` is the downstream retransmission receive queue of a G.fast
customer-premises modem, in IHP SG13G2 at 135 MHz. It corrects each
Reed-Solomon codeword from the deinterleaver, checks each DTU's CRC, holds the
DTUs in an SRAM reorder buffer, releases the good ones in sequence order to the
Ethernet bridge, and tells the transmit framer once per upstream symbol which
recent DTUs it holds. An APB slave on its own clock holds the configuration and
the event counters. A second revision, `rtxq_eco`, is the same block after
one functional ECO on its routed database. Both revisions are signed off in
release 1.2 (commit `b55dee4`, run rel-5), with the clock tree balanced on
its global route. A derivative, `rtxq48`, builds the same RTL at 48 slots
with 15 macros on its own outline (see Derivative rtxq48). The current
commit mends four defects at the ports in all three cells and is not signed
off yet (see What is closed and what is open).

![Routed rtxq](doc/images/rtxq_routed.png)

The picture is the routed design of run dev-b (commit `8f380f5`), whose
final database compares SAME with release 1.2's: eight
reorder-buffer macros in two columns of two facing pairs against the north
edge and the release strip, with each pair's pin-edge registers in the
middle rows of its 100 um channel, the three codeword buffers at the west
edge, and the decoder, table, head and request logic in the band below.

## Targets and results

Figures come from run rel-5, the release run of 1.2: `make signoff` in a
clean clone of commit `b55dee4` with an empty build folder, then `make
release` on the same build. It rebuilt `rtxq` from the RTL to GDS in 40
minutes (8 threads through placement and 4 after it), and the own scripts
and the sign-off passed for both revisions (runs/release.rst). The checks are
both modes at slow (1.08 V, 125 C), typical and fast, extracted parasitics
and 5% OCV. Every database of rel-5 from the floorplan on compares SAME with
run dev-b's, the development build of commit `8f380f5`. The signed-off
figures of release 1.1 (run rel-2, commit `0615130`) are in runs/release.rst
and in the plan's clock table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 220 ps | met, worst +0.135 ns at slow (`rel_ready` to `rel_data[24]`), +1.015 ns at typical | rel-5, sign-off |
| Hold | met at fast and slow, 50 ps uncertainty | +0.032 ns worst (fast), +0.054 ns at slow, both modes | rel-5, sign-off |
| Loop 1 (search to allocation) | single cycle, 0.25 ns kept for the late change | +1.328 ns, clock cost 0.044 ns | rel-5, own targets |
| Loop 2 (head retire) | 10% of the period (0.741 ns) | +2.709 ns | rel-5, own targets |
| Loop 2 clock cost | 0.120 ns (plan's loop budget) | 0.091 ns | rel-5, own targets |
| Macro clock offset | 0.638 ns slow, 0.321 ns fast (A_ADDR of the 256x16), 0.758 ns slow (A_DIN of the 256x64) | met at every macro, lowest 1.049 ns slow and 0.426 ns fast | rel-5, own targets |
| Port skew | 0.5 ns (func) | 0.120 ns at slow in func, 0 of 167 port registers over | rel-5, sign-off |
| Clock tree skew over the 4,427 register sinks of `clk` | 0.50 ns slow, 0.25 ns fast | 0.462 ns slow, 0.182 ns fast (`clk` 2.084 to 2.546 ns at slow); `pclk` 0.025 ns; by part in *Receive queue plan* | rel-5, own targets |
| Gated against free register mean | within 0.10 ns at slow and fast | 0.072 ns slow, 0.003 ns fast | rel-5, own targets |
| Hold delay cells | at most 290 | 38 (96 more delay cells balance the clock tree) | rel-5, own targets |
| Slew, capacitance, fanout, port buffers | SDC 0.75 ns, Liberty | met (worst slew 0.584 ns, 0 pins over; clock pins 47.5 ps at typical) | rel-5, sign-off |
| Sustained rate | `bench_bytes_per_kcycle` >= 1000 | 1000 | rel-5, bench run workload |
| Verdict to the request port | at most 5 cycles after the last decoded byte | 3 cycles by design, checked on every DTU | rel-5, bench runs |
| Size | planned about 38,700 placed cells at 32 slots (the specification's 31,000 is not reachable in the slot range) | 38,622 synthesized (30,612 logic cells), 39,404 placed | rel-5, sign-off |
| Outline | die area at most 2,525,000 um2, 3:2, 53% at the start | 1946.88 x 1296.54 um (2,524,208 um2), 53.07% at the floorplan | rel-5, floorplan check |
| Static IR drop | 3% a rail | 0.099% (`VDD`), 0.085% (`VSS`) at 38.80 mW (workload, typical), of which the clock tree 14.39 mW | rel-5, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes) | rel-5, sign-off |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lines 100%, branches 100% (one exclusion); mutants 93.3% (28 of 30), 100% (20 of 20), survivors 8 and 27 equivalent (doc/models.rst) | rel-5, sign-off |
| Scan shift, four-state check | every chain shifts; no control output unknown | PASS (8 chains, 4,525 flip-flops); PASS (3,618 core cycles) | rel-5, own scripts |
| Own targets | 48 rows, 40 of them judged | 0 of 48 fail | rel-5, own targets |

The design is flat, so the flat-timing script that a hierarchy needs does not
apply. The SDC sets no clock-path slew limit, so no clock-tree slew script is
needed. The SRAMs are timed at the fast corner with the kit's 1.32 V, -55 C
model, because the kit has no -40 C model of them. The fast-corner figures
that rest on it (hold of the macro inputs, the macro clock offset at fast)
are listed in *Receive queue integration notes* (Fast corner of the SRAMs).

### Revision rtxq_eco

The revision is the same block after one functional ECO on its routed
database (eco/README.rst). Its figures come from run rel-5, and equal
those recorded from run dev-b (eco-5), whose revision databases compare
SAME with rel-5's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added or moved | 250 | 155 added, one spare tie removed, supply shapes unchanged | rel-5, own count |
| Core clock | 135 MHz | met, worst +0.135 ns at slow | rel-5, sign-off |
| Hold | met at fast and slow | +0.031 ns worst (fast) | rel-5, sign-off |
| Loop 1 | 0.25 ns kept | +1.259 ns, clock cost 0.050 ns | rel-5, own targets |
| Loop 2 | 0.741 ns | +1.380 ns, clock cost 0.000 ns (budget 0.120 ns) | rel-5, own targets |
| Static IR drop | 3% a rail | 0.099% (`VDD`), 0.085% (`VSS`) at 38.83 mW (workload, typical), of which the clock tree 14.40 mW | rel-5, sign-off |
| Own targets | 48 rows | 0 of 48 fail | rel-5, own targets |

The ECO stage ran several times on the rebuilt database of release 1.2:

| Run | Cells added or moved (limit 250) | Loop 1, clock cost | Loop 2, clock cost (budget 0.120 ns) | Outcome |
|---|---|---|---|---|
| rel-3 | 151 | +1.406 ns, 0.186 ns | +0.931 ns, 0.000 ns | own targets failed on loop 1's clock cost, fixed in the clock stage (commit `8f380f5`) |
| dev-b | none | | | the revision's repair stopped with RSZ-3006 on a held scan input, fixed in commit `54c8ccb` |
| dev-b eco-2 | 155 | +1.268 ns, 0.045 ns | +1.071 ns, 0.141 ns | own targets failed on loop 2's clock cost: the wait register took the earliest-clocked spare flip-flop, 0.28 ns before `skip_ready` |
| dev-b eco-3 (`7dadc6d`) | 152 | 0.045 ns | 0.139 ns | the same, since the script matched only 5 of loop 2's registers |
| dev-b eco-4 (`b2d995b`) | 158 | 0.050 ns | 0.000 ns | spare nearest the mean of all 233 registers; sign-off failed frozen placement, because the sweep of dead cells removed a load-less clock branch of `rtxq` |
| dev-b eco-5 (`085e38b`) | 155 | +1.259 ns, 0.050 ns | +1.380 ns, 0.000 ns | clock cells kept; SIGNOFF PASS with `--record` |

## Derivative rtxq48

`rtxq48` is the planned configuration of the specification: the RTL of
`rtxq` built with `RTXQ_SLOTS=48` and `RTXQ48`, 48 slots, twelve 256x64
reorder-buffer macros and three 256x16 codeword buffers, as a cell of its
own name. It ships the frozen function only: the late change of `rtxq_eco`
is not taken on it. Its plan is the last section of *Receive queue plan*,
its review rows R5-1 to R5-9 of *Receive queue design review*, and its
floorplan runs are in runs/rtxq48_floorplan.rst. The figures below come
from run r48-4 (commit `1380d4d` with r48-3d's databases through global
routing, then `make rtxq48-final` and `make signoff-rtxq48`). They are not
a release: the own clock targets miss and the figures are not recorded.

Since r48-4 the clock stage of `rtxq48` builds the upper levels of its
register tree for each part of the core, repeats clock nets over 300 um,
hangs the loops' registers on a tree of their own and balances on the
placement's estimate (runs/rtxq48_clock.rst). At the clock stage of run
c48-8 the skew is 0.240 ns at slow and 0.127 ns at fast (r48-3d: 0.508
and 0.318 ns), loop 2's clock cost 0.018 ns (0.272 ns) and loop 1's 0.095
ns, with 17 hold delay cells, and the global route after it has no
overflow (setup +0.002 ns, hold +0.053 ns after its repair). Loop 1's reach
along its worst path reads 1,731 um there against 1,700 um (1,663 um on
r48-4's routed database). c48-8 has not been routed in detail.

![Routed rtxq48](doc/images/rtxq48_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz, setup uncertainty 220 ps | met, +0.137 ns at slow | r48-4, sign-off |
| Hold | met at fast and slow | +0.033 ns at fast, +0.068 ns at slow | r48-4, sign-off |
| Loop 1 | 0.25 ns kept, reach 1,700 um | +1.578 ns, clock cost 0.061 ns, reach 1,663 um | r48-4, own targets |
| Loop 2 | 0.741 ns | +2.152 ns | r48-4, own targets |
| Loop 2 clock cost | 0.120 ns | **0.376 ns, missed** | r48-4, own targets |
| Clock skew of `clk` | 0.50 ns slow, 0.25 ns fast | **0.583 and 0.269 ns, missed** | r48-4, own targets |
| Gated against free mean | within 0.10 ns | 0.083 ns slow, 0.047 ns fast | r48-4, own targets |
| Hold delay cells | at most 290 | 141 | r48-4, own targets |
| Macro clock offset | as for `rtxq`, at all 15 macros | met | r48-4, own targets |
| Port skew | 0.5 ns (func) | 0.118 ns at slow in func, 0 of 183 port registers over | r48-4, sign-off |
| Outline | 3:2 at 53%, die at most 3,470,000 um2 | 2258.88 x 1504.44 um (3,398,349 um2), 53.07% at the floorplan | r48-4, sign-off and floorplan check |
| Static IR drop | 3% a rail | 0.108% at 45.63 mW (workload, typical) | r48-4, sign-off |
| DRC, LVS, antennas, routing | clean | clean (the SRAMs are black boxes) | r48-4, sign-off |
| Sustained rate | 1000 bytes a kilocycle | 1000 | r48-4, bench run workload |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 28 of 30, 20 of 20 | r48-4, sign-off |
| Scan shift, four-state check | every chain shifts | PASS (8 chains, 5,511 flip-flops, longest 774); PASS | `6c33d4b` on r48-4's netlist; r48-4 |

The two sizes compare as follows (rel-5 for `rtxq`, r48-4 for `rtxq48`):

| Figure | `rtxq` | `rtxq48` |
|---|---|---|
| Slots, macros | 32, 11 | 48, 15 |
| Synthesized cells, placed cells | 38,622, 39,404 | 44,815, 46,924 |
| Die, core | 2,524,208 um2, 2,454,340 um2 | 3,398,349 um2, 3,317,246 um2 |
| Utilisation at the floorplan | 53.07% | 53.07% |
| Power at the workload (typical) | 38.80 mW, clock 14.39 mW | 45.63 mW, clock 17.42 mW |
| Worst setup, worst hold | +0.135 ns, +0.032 ns | +0.137 ns, +0.033 ns |
| Static IR drop | 0.099% | 0.108% |

## Release 1.2

Release 1.2 is commit `b55dee4`, from run rel-5 (runs/release.rst): `make
signoff` in a clean clone with an empty build folder gave SIGNOFF PASS for
`rtxq` (31 checks) and `rtxq_eco` (32 checks) with every own script
passing, and `make release` on the same build read every view back cleanly
and gave SIGNOFF PASS with `--release` for both. The clock targets are met
on the final database of both revisions. Changes since release 1.1:

- The clock tree is balanced on its global route (*Receive queue plan*,
  Clocks, resets and modes, and runs/clock_tree.rst). The skew over
  the 4,427 register sinks of `clk` fell from 1.414 to 0.462 ns at slow and
  from 0.607 to 0.182 ns at fast, the gated registers' mean lies within
  0.072 ns (slow) and 0.003 ns (fast) of the free ones' instead of 0.684
  and 0.257 ns, and the hold delay cells fell from 587 to 38. The tree has
  246 more cells (96 of them delay cells) and 2,573 um2 more area, the
  block 6,392 um2 less standard-cell area. The clock tree's power went from
  14.32 to 14.39 mW and the block's from 38.77 to 38.80 mW.
- The builder's branch buffers that the legalizer had put in a pair's
  channel are moved to their loads. They had made the east logic up to
  0.5 ns late at fast.
- The route's estimate takes each corner's wire capacitance as extraction
  does, and the balancing weighs both corners alike.
- Every macro's clock offset is set at both corners against the registers
  that drive it (lowest 1.049 ns at slow and 0.426 ns at fast).
- The start registers of loop 1 are moved to leaves no later than the
  loop's end registers (loop 1 clock cost 0.044 ns, loop 2 0.091 ns).
- Setup repair after the tree is left to the global-route stage, port
  register balancing moves into the clock stage, and port registers no
  longer take the clock leaves kept free for the late change.
- The own target check judges the clock skew, the gated-to-free gap and the
  hold delay cells, and `make clock-parts` reads a stage on its global
  route and gives the clock cells, their area and, after sign-off, their
  power.
- The ECO stage shares its legalization and antenna rounds with the repair
  stages in `flow/scripts/reroute.tcl`. It takes, for each new flip-flop,
  the spare clocked nearest the mean of loop 2's registers, and leaves every
  clock cell in place. The revision adds 155 cells (158 in 1.1), and its
  loop 1 reads +1.259 ns with a clock cost of 0.050 ns, loop 2 +1.380 ns
  with none.
- Figures of `rtxq` that moved: worst setup +0.152 to +0.135 ns, worst hold
  +0.042 to +0.032 ns, port skew 0.323 to 0.120 ns, loop 1 +1.402 to +1.328
  ns, loop 2 +2.175 to +2.709 ns and its clock cost 0.090 to 0.091 ns, IR
  drop 0.149% to 0.099% on `VDD`, placed cells 39,726 to 39,404.

Release 1.1 is commit `0615130` (run rel-2) and release 1.0 is commit
`fc20c13` (run rel-1), both in runs/release.rst.

## Changes after release 1.2

Four defects at the ports, each shown by a testbench case that fails on the
RTL of release 1.2, are mended in the RTL of all three cells (commit
`a0e3928`, runs/port_defects.rst):

| Defect | Mend | Check |
|---|---|---|
| A DTU whose buffer reads were pending when the configuration was taken again was released a second time after resynchronization, since the reserved read retired nothing and `HEAD` stayed on it | The load that meets a read retires its DTU, so `HEAD` passes it at once | bench case in the `sync` run |
| With `BOUND.DELAY` near 0xFFFF and a small `TICK.DIV`, a missing head was never skipped on the 32-slot cell, since the one-slot-a-cycle check could miss the short time in which the modular age was at or above the bound | Each slot keeps the top bit of its age from its last check, and an age that has wrapped since counts as aged | bench case in the `quiet` run |
| `STATUS` read ACTIVE 1 with CORE_RESET 1 after `rst_n` fell | The APB domain sees the core reset through one flip-flop (`reset_view`), ACTIVE is held at 0 while it does, and a STATUS read that ends in that time shows 0b10 | bench case in the `resets` run |
| The core reset reached APB registers as data in several flip-flops at one edge (the reset indicator's second stage, and the counter snapshot) | Only the reset view's first stage is cleared by `rst_n`, and the snapshot has no reset | `make reset-data` (tests/reset_data), seen to fail on release 1.2's RTL |

*Receive queue interface* states the mended rules, with ten sentences made
exact where tests had to guess. CI now runs coverage on both cells and lock
and mutants on `rtxq48` too. The flow gives the global route of the placed
design more of Metal2 and Metal3, lets the hold repair after the tree run
over a congested estimate, delays an early port register by the element
that fits, and strengthens routed nets from 85% of the slew limit. The
spare bank is centred on head control's retire and skip registers, which
the late change gates, instead of on all of head control: on the revision
built from run dev-d, the taken wait register stood 450 um east of the skip
gates and loop 2 reached 1,703 um (1,874 um on a path of the same slack).

## RTL freeze

RTL freeze is declared at commit `4852724`. The RTL changed after it only
for the derivative's slot count and name and to mend the four defects
above, each with a failing test as its reason. The synthesized area is 470,946 um2 of cells without ABC
buffers and 829,826 um2 of macros. The outline derived from it is now fixed in
the flow settings: die corners (0, 0) and (1946.88, 1296.54) um, core corners
(10.08, 11.34) and (1936.80, 1285.20) um (*Receive queue plan*, Floorplan).
After freeze an RTL change needs a reason from a report, a review or a failing
test.

## What is closed and what is open

Release 1.2 (commit `b55dee4`, run rel-5) is the last signed-off design,
and the figures of `rtxq` and `rtxq_eco` in the tables above are its own.
The commits after it add the derivative `rtxq48`, mend four defects at the
ports in the RTL of all three cells (Changes after release 1.2), and change
the flow from the clock stage on, so `rtxq` and `rtxq_eco` at the current
commit are not signed off until a release run rebuilds them. The newest
figures of the mended design come from development runs dev-c and dev-d
(runs/port_defects.rst), which refreshed the stamps of unchanged stages by
hand and are no release run.

Closed:

- Specification, design review (rows R4-1 to R4-8 for the clock tree of
  release 1.2, R5-1 to R5-9 for `rtxq48`), protocol models and the
  reference model.
- RTL at 32 and 48 slots with the four mends, each with a case that fails
  on the RTL of release 1.2: three in the testbench's runs and the
  structural check `make reset-data`.
- CI runs lock, design, bench, coverage and mutants of both cells, the
  core-reset data check and the flow of both cells through placement.
- The flow to GDS with the clock tree balanced on its global route.
- `rtxq` of the mended RTL (run dev-d, not a release run): 0 of 48 own
  targets fail (clk skew 0.381 ns slow and 0.195 ns fast, 163 hold delay
  cells), and every physical and timing check of sign-off passes (setup
  +0.056 ns, hold +0.019 ns, 40.29 mW of which the clock tree 15.53 mW, IR
  0.096%, DRC and LVS clean). Its bench, coverage, mutants and gatesim
  checks ran with the testbench from before the mends' cases, whose own
  model still held the old reserved-read rule and failed the `sync` run.
- Release 1.2: sign-off, hand-off and release bars of both revisions from
  one clean checkout.

Open:

- Release 1.3 is not made. `make signoff` and `make release` from a clean
  checkout remain to be run on the mended design, and `rtxq` and
  `rtxq_eco` are to be recorded from that run (`signoff/pending`).
- `rtxq_eco` built from dev-d's `rtxq` adds 167 cells (limit 250) and
  misses loop 2's reach by 3 um (1,703 um against 1,700 um).
- `rtxq48` (run dev-c, before the dev-d scripts) misses the loop 1 clock
  cost (0.164 ns against 0.120 ns) and loop 2's reach (1,734 um), and 32
  pins are over the slew limit. Its clk skew (0.324 and 0.120 ns) and loop
  2 clock cost (0.024 ns) now pass. Its figures are not recorded, and the
  integration notes have no section for it.
- The reference model (`model/rtxq_model.py`) has the mended expiry rule
  (a slot with `BOUND.DELAY` 0xFFFF, 0xFFF8 or 0xFFF1 at `TICK.DIV` 0
  expires 65,541 cycles after its stamp, and never with the old rule, from
  an unsaved script), and its replay cases at 32 and 48 slots are
  regenerated byte for byte. It has no ENABLE or reload step, so the
  reserved-read rule is not modelled.
- The new cases cover the configuration load at one point of a DTU's
  release, not swept against its last buffer read, and the wrapped bounds
  at `TICK.DIV` 0 only.
- The `resets` run fails with some seeds other than the configured one (3,
  4 and 12 of 1 to 24 on the current testbench, 9, 10, 11 and 16 on
  release 1.2's), in the APB reset in mid-traffic. Read from the testbench,
  it drops the verdicts at once on an APB reset while the core sees ENABLE
  fall a few cycles later. Not fixed.
- `rtxq48`'s release logic, the `rel_` registers included, sits in the
  corridor about 0.9 mm from the `rel_` pins. Its port budgets pass.
- Mutants: `rtxq` catches 28 of 30 (survivors 8 and 27, equivalent, in
  *Protocol and reference models*) and 20 of 20, and its coverage is 100% of
  lines and branches with the new cases. `rtxq48`'s draw leaves survivor 26,
  the age top bit of slot 38 cleared in every cycle: the wrapped-bound cases
  hold the good DTU in the first, the three-quarter and the last slot, and
  one case per slot would cost about 65,000 cycles each, so no test reaches
  slot 38 yet. Its counterpart of `rtxq`'s survivor 27 survives too.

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
| `make signoff` | For `rtxq`: scan shift simulation, four-state check, own targets, clock tree by part and the whole sign-off; then `make signoff-eco` for `rtxq_eco` and `make signoff-rtxq48`. Every check runs, and the target fails at the end if any failed |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions in `build/handoff/rtxq` and `build/handoff/rtxq_eco`, and of `rtxq48` in `build/handoff/rtxq48` under its own cell name, each view then read back in a fresh OpenROAD session (logs in `build/handoff/logs`) |
| `make release` | The hand-off, then `signoff run --release` on the three configurations |
| `make xcheck` | Four-state simulation of the control outputs after reset |
| `make xcheck48` | The same for the 48-slot cell `rtxq48` (`design_rtxq48.json`) |
| `make rtxq48-TARGET` | Any flow target above for `rtxq48` into `build/rtxq48`, as in `make rtxq48-place` or `make rtxq48-final` |
| `make signoff-rtxq48` | The own scripts and the sign-off of `rtxq48`; `make signoff` runs it after `rtxq_eco` |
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
