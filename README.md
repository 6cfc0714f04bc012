<!-- ======================================================================
     README.md
     Otley-RSR result stash router
     ====================================================================== -->

# Otley-RSR

Otley-RSR is the result stash router of a server SoC's offload complex. Eight
engine channels deliver finished results as AXI4-Stream beats of 256 bits, a
dispatcher opens each job ahead of its data, and the block packs the kept
bytes into 64-byte lines and stashes each line into the cache of the
submitting core over four CHI-style mesh ports. Once all lines of a job have
left, a 16-byte completion record is written into a ring in memory, in
sequence order per channel queue. Registers sit on an AHB-Lite port in the
fabric clock domain.

The block is built for ASAP7 at 1.45 GHz (689.66 ps) and closed for a
ten-year life at the slow corner. It has two levels: the hardened partition
`rsr_channel`, placed eight times, and the top `otley_rsr` with the engine
input slices, the dispatcher, the crossbar and the registers. Neither level
is signed off: both route without a router marker, but setup misses at
both levels (by 85.5 ps in the partition and 338.4 ps at the top in run
R27), and the open items are listed in signoff/pending and below.

| document | content |
|---|---|
| Otley-RSR specification (doc/) | units, pipeline, sizes, floorplan, clocking, timing budgets |
| Otley-RSR interface specification (doc/) | ports, flits, record, registers, behaviour at the pins |
| Otley-RSR ordering rules (doc/) | ordering rules, protocol models, decisions, counterexamples |
| Otley-RSR design review record (doc/) | review findings, fixes and the tests that cover them |
| Otley-RSR integration notes (doc/) | hand-off views, bump plan, clocks and resets for the SoC |
| run records (runs/) | the table of layout runs and a record of each run that decided something |
| tools (tools/) | the tool-specific scripts, their versions and which tool runs each step |

The top routed in run R27 (commit 5957b8c) is shown below, with its two
columns of four partitions, the west strip with the engine slices on the
left and the crossbar strip on the right. The partition's routed layout
of the same run is doc/images/rsr_channel_route.png, and the placements of
runs R10 and R08 are doc/images/otley_rsr_place.png and
doc/images/rsr_channel_place.png. Fill cells are left out of the routed
pictures.

![otley_rsr routed](doc/images/otley_rsr_route.png)

## Required tools

The build needs the synthesis, layout, simulation and equivalence tools named
in the tools README (tools/, section 1), OpenROAD (pictures and layout checks), Verilator (through
the sign-off command), `tclsh`, `python3` and GNU make. The machine's
`signoff` command is the project's sign-off and is required: only its verdict
SIGNOFF PASS counts as signed off. The kit is ASAP7 from the installed
OpenROAD flow platform (`FLOW_HOME`, default /opt/orfs/flow).

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is:

    make ci

After the long-life set-up it runs three streams side by side: the benches
and simulations, the partition's layout and checks, and the top's layout,
which starts once the partition's views are written. Both levels are taken
through their clock tree and detailed routing, and each routed database is
checked and proved equal to its placed netlist. The top is built on the
partition's views from its clock tree stage, so that its stream does not
wait for the partition's route; its routed timing in CI therefore differs
from that on the routed partition's views. Every step runs whatever failed
before it, each log is kept in build/ci/, and CI fails if any step fails.

CI took 30 minutes with 4 threads on a clean clone of commit 7e09f7d,
with all 45 steps passing. After 7e09f7d only documents changed. The top's
mutants check (about 19 minutes) and the top's stream, which waits for the
partition's clock tree views, set it.

| step | what it does |
|---|---|
| `longlife` | writes the long-life derates and limits from the installed kit's Liberty |
| `rsr_channel-bench`, `otley_rsr-bench` | sign-off's lock, design and bench checks at each level |
| `LEVEL-mutants` | sign-off's mutants check of each level |
| `LEVEL-reset-state`, `reset-state-case` | the four-state reset check of each level, and its failure on a planted lost reset |
| `LEVEL-synth` | synthesis, with the cell counts checked against the size setting and SLVT share |
| `LEVEL-floorplan`, `LEVEL-place` | floorplan, scan swap, placement with timing repair and scan stitching |
| `rsr_channel-views` | the partition's LEF and one timing view per corner, for the top |
| `LEVEL-early` | sign-off's early checks (constraints and taps) on the placed DEF |
| `LEVEL-check`, `check-floorplan-case` | the floorplan and scan check on each placed level, and its failure on a broken layout |
| `LEVEL-cts`, `LEVEL-route`, `otley_rsr-eco` | clock tree with hold repair, global and detailed routing, and the top's ECO stage, its repair on extracted wires |
| `LEVEL-check-route`, `check-route-case` | the routed database of the partition and the ECO stage's database of the top: constraints, unconstrained endpoints, macros, supply pins, unrouted nets and router DRC, and setup and hold slack at both corners in both modes on extracted wires, and the check's failure on a broken layout |
| `LEVEL-equiv` | equivalence of each placed netlist to its RTL |
| `LEVEL-equiv-route`, `equiv-route-case` | equivalence of each routed netlist to the placed one of the same build, and its failure on a planted gate fault |
| `LEVEL-scan-shift`, `scan-shift-case` | a scan shift through every chain of each placed netlist, and its failure on a cut and an inverted chain |
| `LEVEL-design-report`, `design-report-case` | utilization, SLVT share, outline, channels, and skew and trunk layers where there is a tree, and the report's failure on a broken layout |
| `trunk-report-case` | the clock trunk report's failure on a routed partition with 10 um of one trunk net moved to M3 |
| `handoff-check-case` | the hand-off folder check's failure on a missing view, a wrong checksum and a stray file |
| `LEVEL-coverage`, `coverage-files-case` | sign-off's coverage check with each RTL file's figures, and their failure on an unreached file |

The route check fails on a router DRC marker or a negative slack unless
signoff/pending lists it under `route-drc-LEVEL` or `route-slack-LEVEL`.
A routed netlist is proved against the placed one, whose own proof carries
the RTL over; a proof of the routed partition straight against its RTL
ended without an answer (tools README, section 5).

`make` alone builds every result through placement from the committed
files. `make LEVEL-cts`, `LEVEL-route`, `LEVEL-eco`, `LEVEL-finish` and
`LEVEL-gds` take a level through its clock tree, routing, the ECO stage,
fill and GDS; the top's stages read the partition's views from its
finished layout. The ECO stage (flow/LEVEL/eco.tcl) closes the routed
database by sizing, buffers and hold cells on extracted wires, with the
changed nets routed again, and writes the setup and hold slack of each
corner and mode and the transition misses before and after it to
`4_eco.summary.rpt` in the layout folder. `make signoff` builds both
levels to GDS, runs the whole sign-off of each, and then the flat timing,
scan shift, design report and clock trunk report checks on the final
layouts, and the flat timing's case that must fail. `make LEVEL-trunk-report`
reports the clock trunk's wire length by layer over the level's latest
routed database, and fails on any trunk wire off the level's clock layers
beyond the via landing at a pin (0.3 um). The design report measures the
skew across the block over every register, the lockup latches and each
partition's registers included. A partition register counts at its
partition's pin arrival plus its own arrival after the pin, which the
partition's report writes from its routed database. Both levels' routed
stages are timed with the flow's extraction, read back through a SPEF. `make handoff` writes the hand-off views of both levels from their final
databases into build/handoff/ with a manifest of checksums, and checks the
folder against it (Otley-RSR integration notes, section 2). `make model` runs the protocol models, and
`make LEVEL-picture` and `LEVEL-picture-route` the placed and routed
pictures. The build folder is
`build/`. Synthesis, every layout stage, the partition's views and the GDS
are redone when the content of their inputs changes, not their dates, so a
fresh checkout or a touched file redoes nothing. A stage's inputs include
the database of the stage before it, so a stage that is redone with the
same result stops the chain there. With 8 threads the
partition takes about 25 minutes from synthesis to GDS and the top about
12; the partition's routed database was the same at 4 and 8 threads.

## Targets and results

The table below sets each target against the latest measured figure, at
the slow corner with the long-life derates and the scan flip-flops in,
hold at the fast corner. The layouts are those of run R27 (commit 5957b8c,
the RTL with the engine slices, the three-cycle crossbar and the staging
bank arbitration); the commits after it change documents, records and
signoff/pending only, apart from the top's floorplan check (commit
b443b1f). The partition's figures come from its whole sign-off of run R27
and the top's from the flow, the design report and sign-off's slack and
electrical checks of run R27; the top's whole sign-off has not run on this
layout. The run records in runs/ give the report lines.

| target | specification | `rsr_channel` | `otley_rsr` | state |
|---|---|---|---|---|
| main clock, routed | WNS 0 at every corner in sign-off | setup -80.4 ps on 812 endpoints (staging bank 0 reads into the check), feedthrough bound -13.2 ps on 11 of 802 against 250 ps; hold met (R27, whole run) | setup -336.6 ps slow on 5,716 endpoints (engine pins into the slices), -121.6 ps typical, -24.4 ps fast; mesh outputs -79.2 ps; minimum period -85.5 ps at the partitions' clock pins; hold -6.0 ps on 10 engine pins (R27, sign-off's slack check); -338.4 ps in the flow | open |
| flat timing | WNS 0 across the hierarchy | -- | setup -368.1 ps slow, -32.8 ps fast; hold -27.7 ps slow, -52.5 ps fast on the mesh flit outputs (R27) | open |
| global-route overflow | 0 | 7, left to detailed routing (R27) | 61, left to detailed routing (R27) | open |
| router DRC | 0 | 0 (R27) | 0 (R27) | met |
| DRC and LVS | clean | DRC and LVS pass (R27, whole run) | LVS passed in R22; DRC failed in R22 on 3,898 M6.W.2 markers, which the grid's width query now rules out (R24, R27); sign-off's DRC not run since | open at the top |
| IR drop | 0.6% in the partition, 2.4% at the top, 3% in all | 0.59% (R27, whole run) | 1.04% on the top's cells in sign-off (R24, the partitions taken at 0 W); 0.70% VDD and 0.78% VSS at the partitions in OpenROAD's analysis (R24) | met in the partition; the top's share rests on an analysis |
| clock skew | 60 ps in a partition, 120 ps across the block | 37.5 ps in sign-off, 43.2 ps in the design report (R27) | 167.6 ps over every register of the block in the design report (R27) | open at the top |
| clock latency | about 220 ps in the partition, about 180 ps to the partition pins | 289.6 ps in sign-off (R27) | partition pins 273.7 to 279.4 ps, top registers 456.5 to 609.6 ps (R27) | missed |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 37.35 um off beyond the via landings (R27) | 0.59 um off (R27) | open |
| clock slew | 40 ps | 33.2 ps in sign-off (R27) | 20.6 ps in sign-off (R22) | met |
| transition | 60 ps | 1,483 pins over in sign-off (R27) | 12,674 pins over in sign-off, worst 443 ps on clock gate test enables (R27); 907 in the flow | open |
| SLVT share | at most 25% of cells | 14.6% (R27) | 22.3% (R27) | met |
| outline | goals of 39,500 and 433,000 um2, 1.5 : 1 | 328.8 x 118.8 um, 39,056 um2 (R27) | 793.8 x 529.2 um, 420,079 um2 (1.50) | met |
| cells, synthesis | estimates 37,000 and 30,000, replaced by the measured size; size bars 111,000 and 90,000 | 88,029 | 70,591 | bars met; a departure from the estimates (see Size) |
| burst acceptance | at least 990 beats per 1,000 cycles | 635 at the least, on one-beat jobs alone on a port; two-beat and mixed jobs 1,000 (R27, whole run) | 484 at the least, on one-beat jobs two to a port (R27 bench) | missed for jobs of one beat |
| DAT throughput | at least 3,900 flits per 1,000 cycles | -- | 4,000 | met |
| header bound | at most 10 cycles | 5 (partition share) | 10, with a corrected job-table bit; 9 without | met |
| benches | every run passes | 10 of 10 items (R27, whole run) | 13 of 13 items (bench of commit 105657f) | met |
| gate-level simulation | every run passes | 14 of 14 (R27, whole run) | 14 of 14 (R22) | met in the partition |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 (R27, whole run) | 27 of 30 and 18 of 20 (commit 105657f) | met |
| coverage | 90% of lines and branches | 100% and 99.6% (R27, whole run) | passes in CI | met |
| power | -- | 94.1 mW (R27) | 817.6 mW (R22) | -- |

The top's misses have one cause. Port budgets count from the registers'
mean clock arrival, and with the long-life derates a path between a pin
and a register loses about 15% of the clock latency, on setup and on hold
alike. The top's registers are clocked at about 560 ps, so the engine
pins' paths into the slice registers need about 175 ps of hold delay at
the fast corner, which costs about 490 ps at the slow corner (run R27).
The plan's latency (about 180 ps to the partition pins, and the top's
registers with the partitions') is what the slices need, and the scripted
trunk reaches the partition pins at about 277 ps.

## Verification

- Both benches are self-checking against a reference model and a scoreboard
  of the ordering rules, with seven runs in the partition and nine at the
  top. The top's error, open, interleave, acceptance and back-pressure runs
  reach all eight channels. The header figure is the largest over all
  eight channels, with and without a corrected job-table bit, and the
  acceptance figure the least over bursts of one- and two-beat jobs; both
  are judged as sign-off goals.
- Both levels' mutants checks run in CI and in the whole sign-off runs.
  On the present RTL the partition caught 26 of 30 and 19 of 20 and the
  top 27 of 30 and 18 of 20, against bars of 26 and 14. The partition's
  survivors are the second staging bank's write-queue forwarding, which no
  run reaches, its flags' double-error detect, which the error injection
  cannot reach, the record bodies' bank turn, which only the missed
  acceptance goal would show, the assembly's record-queue hold, and the
  offer queue's empty flag, which the 16-slot reserve keeps from falling.
  They stand as weaknesses of the benches.
- Coverage runs in CI with each RTL file's figures. At commit 9551592 the
  partition reached 100% of lines and 99.6% of branches and the top 99.5%
  and 99.0%, with no exclusion.
- Gate-level simulation (sign-off's gatesim) passes on the partition's
  synthesized and final netlists (run R20) and on the top's (run R21),
  where the partitions run as RTL. Three queue bounds in the partition's
  RTL are judged only once reset has acted, by a simulation-only flag
  (commit d253543).
- A four-state reset check at each level keeps every control output known
  from the seventh cycle of reset on, and fails on a planted lost reset.
- A scan shift through every chain returns each pattern after exactly the
  chain's length, in zero-delay simulation: in CI on the placed netlists,
  and on the final netlists of runs R20 and R21 (4 chains of 6,317 to
  6,318 flip-flops in the partition, 33 at the top with each partition's
  netlist, 98 to 7,799 cycles).
- The protocol models (`make model`, outside CI, needs the apt package rumur)
  pass their three runs and find all eight counterexamples on replay.
- CI proves the placed netlist of each level equal to its RTL, with scan
  held off, in about a minute each, and the routed netlist equal to the
  placed one in seconds. The partition's proof takes three x values of its
  reference, on paths that the RTL never takes, as don't-care; the tools
  README (section 5) says what a pass claims. A proof of the routed
  partition straight against its RTL ended undecided.
- Flat timing (`make flat-timing`) reads the top's netlist with each
  partition's netlist and parasitics from the sign-off runs, at both
  corners in both modes, on the outputs of the whole sign-off runs of run
R22, in about a minute a session. Its misses are in signoff/pending.
  Its case, one register path slowed by 20 ns in shift mode, is seen to
  fail. The budgets of the top's ports count there from the mean over
  every register of the block, the partitions' included.

## Size

`STREAM_CONTEXTS` is 3. The first estimates were 37,000 cells a partition
and 30,000 at the top, about 325,000 for the block. Synthesis of the
present RTL gives 88,029 cells in the partition and 70,591 at the top,
774,823 for the block, and the specification takes these as the planned
size (Otley-RSR specification, section 6.2, with the counts by unit and
the largest register tables). This is a departure from the estimate: most
of the cells are register tables of 256 entries in the partition (the
injector's ready queue of completed lines, the assembly's CRC and line
tables) and the crossbar's queues and candidate flits at the top, which
the estimate did not count. No setting of `STREAM_CONTEXTS` comes near it
(80,827 partition cells at 1, run R03). The outlines follow from the
measured sizes at 62% utilization and stay within the goals of 39,500 and
433,000 um2.

## RTL changes after the freeze

The RTL was frozen at commit 38aa6e7, and a change under rtl/ needs a
reason from a report, a review finding or a failing test, given in its
commit message. Four changes followed:

- commit d253543 judges three queue bounds only once reset has acted,
  after the top's gate-level simulation failed on them (run R20). It is
  simulation-only code.
- commit d647338 adds a register slice on each engine channel in the west
  strip (review findings DR-29 and DR-30, from run R22's slack report), so
  that every path into or across a partition starts at a register.
- commit 56025ca takes the crossbar from four cycles to three (DR-31), so
  that the header bound keeps 10 cycles with the slice and a corrected
  job-table bit.
- commits 68e40e0, e27d3a1 and 665c550 count the parked record bodies in
  the staging banks' budget, place bodies in both banks and move two
  entries a cycle into the injector's ready queue (DR-32, run R23).

Each change came with the tests that show its fault: the header figure
over all eight channels with a corrected bit, the back-pressure and reset
runs through the slices, and the acceptance bursts of short jobs.

## Closed and open

This state is that of the README's commit. Its figures come from run R27
(both levels built from commit 5957b8c, the partition's whole sign-off,
the top's slack and electrical checks, and flat timing) and from the runs named in the
tables, and CI passed on a clean clone of commit 7e09f7d (45 of 45 steps, 30 minutes).

Closed:

- The specification, interface specification, ordering rules and design
  review, with the revision of the first full pass: DR-29 to DR-32 entered,
  DR-20 closed by the fabric reset's budget in the limits, DR-28 closed as
  the plan's reading (the reorder table holds each record's entry, the
  body is parked in a staging slot).
- The RTL changes after the freeze, each with its test seen to fail first:
  the engine input slices, the three-cycle crossbar (header bound 9, and 10
  with a corrected job-table bit, on all eight channels) and the staging
  bank arbitration (two-beat jobs at 1,000 beats per 1,000 cycles alone and
  two to a port).
- The partition boundary's budgets derived within one cycle with the clock
  term, the partition's output loads from the top's routed nets, the top
  grid's via stacks sized to the width rules, the ECO stage at both
  levels, layout stages redone by content, the top's trunk laid by script,
  the design report's skew over every register, the trunk report and the
  hand-off views with their check, each check with a case that fails.
- The partition's whole sign-off (run R27): SIGNOFF OPEN, 25 checks pass,
  DRC, LVS, IR (0.59%), power, gate-level simulation, mutants and coverage
  among them.

Open (every item is listed in signoff/pending):

- Setup at both levels. The partition misses by 80.4 ps in sign-off, on
  reads of the first staging bank into its check across the widened pin
  channel, and the feedthrough bound by 13.2 ps. The top misses by
  336.6 ps in sign-off (338.4 ps in the flow), on the engine pins' paths into the slice registers, padded
  with hold delay against a mean clock arrival of about 560 ps.
- Clock latency and skew: the partition's tree reaches its registers at
  about 290 ps against about 220 ps planned, the top's trunk the partition
  pins at about 277 ps against about 180 ps, and the block spreads by
  167.6 ps against 120 ps. A planned spine in the partition was tried and
  came out later than the tree builder's own tree (run R25).
- Transition: 1,483 pins over the limit in the partition and 12,674
  at the top.
- The clock trunks leave 37.35 um of wire off their layers in the
  partition and 0.59 um at the top.
- The top's whole sign-off has not run on run R27's layout; its DRC last
  ran in run R22, before the grid's via stacks were sized, and its IR in
  run R24 took the partitions at 0 W. The whole run takes over three hours
  and up to 41 GB, so it cannot run beside other work on this machine.
- Burst acceptance of one-beat jobs: 635 beats per 1,000 cycles alone on a
  port and 484 two to a port, against 990. Each one-beat job needs two REQ
  flits where the lane sends one a cycle, so the REQ and record queues fill
  within the burst. Two-beat and mixed jobs reach 1,000.
- Review finding DR-22 (parked records take staging slots) stays a
  weakness.
- A channel alone on its port drains two thirds of a DAT flit per cycle,
  because the lane's credit loop is six cycles against four credits
  (specification, section 5.4); the drain target, with every port shared,
  is met.
- The partition's output loads come from run R22's top, which had no
  slices; they are to be taken again from a routed top with slices.
- Flat timing on run R27's layouts misses setup by 368.1 ps and hold by
  52.5 ps at the fast corner on the mesh flit outputs.
- Release 1.0 has not been made: neither level is signed off.
