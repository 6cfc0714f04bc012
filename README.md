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
is signed off. Both route without a router marker. The layouts of run R33
(commit 8cd9294) carry the second set of RTL changes at the ports. On
them the top's ECO stage ends at -277.7 ps with hold -13.7 ps, against
-186.3 ps on the layouts of run R31. The partition's layout of run R35
(commit 6fcd783) is that of run R33 with the ECO stage's clock net splits,
which take its clock pins over the 40 ps slew limit at the typical corner
from 11 (43.035 ps) to 3 (40.226 ps), all under one clock gate; its ECO stage ends at -227.5 ps
of setup against -142.2 ps on run R31's layouts. Neither
level's whole sign-off has run on these layouts; the partition's sign-off
ran with `--only` (run R35, section 5).
The whole sign-off runs of run R31 (partition) and run R32 (top) are of
the RTL before these changes. The open items are listed in
signoff/pending and below.

| document | content |
|---|---|
| Otley-RSR specification (doc/) | units, pipeline, sizes, floorplan, clocking, timing budgets |
| Otley-RSR interface specification (doc/) | ports, flits, record, registers, behaviour at the pins |
| Otley-RSR ordering rules (doc/) | ordering rules, protocol models, decisions, counterexamples |
| Otley-RSR design review record (doc/) | review findings, fixes and the tests that cover them |
| Otley-RSR integration notes (doc/) | hand-off views, bump plan, clocks and resets for the SoC |
| run records (runs/) | the table of layout runs and a record of each run that decided something |
| tools (tools/) | the tool-specific scripts, their versions and which tool runs each step |

The top routed in run R33 (layouts of commit 8cd9294) is shown below, with its two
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

On a clean clone of commit 6fcd783, with 4 threads beside the
partition's ECO stage and sign-off of run R35, CI ran its 48 steps in
about 1 hour 14 minutes, and all 48 passed. The acceptance sweep's 64
draws a size took 91 s in the partition and 404 s at the top. The top's
mutants check (25 of 30 against 26) and the partition's skew at the clock
tree stage (65.4 ps) pass as the listed rows `otley_rsr:mutants` and
`skew-rsr_channel`. CI does not run the partition's ECO stage, which
holds the clock net splits. After commit 6fcd783 only comments in the
partition's settings, documents and records changed.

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
| `LEVEL-accept-sweep`, `accept-sweep-case` | the acceptance rate of every case of the interface specification at every burst size up to 240 slots in 64 draws a size, with each case under 990 listed in signoff/pending, and the judge's failure on a planted slow burst, a missing size, a missing draw, a burst given twice and a failed run |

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
hold at the fast corner. The layouts are those of run R33 (commit
8cd9294), built after the RTL changes of that run, and the partition's of
run R35 (commit 6fcd783), which adds the ECO stage's clock net splits. The
partition's timing, transition and clock slew figures come from its
sign-off with `--only` on those layouts, and its other clock figures from
the design report. DRC, LVS, IR drop and power were not run on them, and
their figures are of run R31's layouts, whose RTL came before. The top's
figures come from the flow and the design report of run R33, on the
partition's views of that run; its
sign-off and flat timing were not run on these layouts, and the figures
of its whole sign-off are of run R32 on run R31's layouts. Figures of
earlier runs are marked with their run. The run records in runs/ give
the report lines.

| target | specification | `rsr_channel` | `otley_rsr` | state |
|---|---|---|---|---|
| main clock, routed | WNS 0 at every corner in sign-off | setup -213.8 ps slow on 551 of 52,118 endpoints (into the assembly's record information table), -37.6 ps typical on 4; feedthrough bound -74.0 ps on 50 of 802 against 250 ps; hold met (R35, sign-off with `--only`); -134.4 ps in the whole sign-off of R31 | setup -277.7 ps and hold -13.7 ps in the flow on extracted wires (R33); -176.8 ps and hold -9.5 ps in the whole sign-off of R32 on R31's layouts | open |
| flat timing | WNS 0 across the hierarchy | -- | not run on R33's layouts; setup -214.2 ps, hold -3.1 ps slow and -29.3 ps fast (R32, on R31's layouts) | open |
| global-route overflow | 0 | 17, left to detailed routing (R33, the routing stage of R35) | 352, left to detailed routing (R33) | open |
| router DRC | 0 | 0 (R35) | 0 (R33) | met |
| DRC and LVS | clean | not run on R35's layouts; DRC and LVS pass (R31, whole run) | not run on R33's layouts; DRC and LVS pass (R32, whole run on R31's layouts) | open |
| IR drop | 0.6% in the partition, 2.4% at the top, 3% in all | not run on R35's layouts; 0.613% VDD, 0.621% VSS (R31, whole run) | not run on R33's layouts; 1.06% VDD, 0.78% VSS (R32) | open |
| clock skew | 60 ps in a partition, 120 ps across the block | 56.6 ps on the final layout, 58.2 ps on the routed one and 65.4 ps at the tree stage in the design report (R35) | 159.3 ps over every register of the block in the design report (R33) | open |
| clock latency | about 220 ps in the partition, about 180 ps to the partition pins | registers 292.4 to 349.0 ps after the pin in the design report (R35) | top registers 482.7 to 577.5 ps (R33) | missed |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 50.63 um off beyond the via landings (R35) | 0.86 um off (R33) | open |
| clock slew | 40 ps | 40.226 ps on 3 pins under one clock gate at the typical corner in sign-off (R35, `--only`); 43.035 ps on 11 pins on R33's layout | 20.6 ps in sign-off (R22) | open |
| transition | 60 ps | 1,899 pins over in sign-off, worst a scan enable in the assembly's record table (566.2 ps); four pins of the open hold's compares with no port buffer (R35, `--only`) | 122 pins over in the flow after the ECO stage (R33); 18 in the whole sign-off of R32 | open |
| SLVT share | at most 25% of cells | 22.6% (R35) | 17.8% (R33) | met |
| outline | goals of 39,500 and 433,000 um2, 1.5 : 1 | 329.2 x 118.8 um, 39,107 um2 (R33) | 793.8 x 529.2 um, 420,079 um2 (1.50) | met |
| cells, synthesis | estimates 37,000 and 30,000, replaced by the measured size; size bars 111,000 and 90,000 | 88,258 (R33) | 71,074 (R33) | bars met; a departure from the estimates (see Size) |
| burst acceptance | at least 990 beats per 1,000 cycles, for mixed jobs over bursts drawn at random and in the other cases over every burst | least over every burst size up to 240 slots in 256 draws a size, alone on a port: one-beat jobs 597 with full keep (the same in every draw) and 586 with mixed keep, two-beat jobs 1,000 and 914, jobs of one or two beats as low as one-beat jobs and at least 700 and 680 over random draws; mixed jobs 1,000 (R34 sweep) | behind the slice alone on a port: one-beat jobs 604 and 592, two-beat jobs 1,000 and 914, jobs of one or two beats as low as one-beat jobs and at least 733 and 720 over random draws; two to a port: one-beat jobs 477 with either keep, two-beat jobs 1,000 and 878, jobs of one or two beats as low as one-beat jobs and at least 580 and 593 over random draws (R34 sweep) | missed except for mixed jobs and two-beat jobs with full keep |
| DAT throughput | at least 3,900 flits per 1,000 cycles | -- | 4,000 | met |
| header bound | at most 10 cycles with the open 4 cycles ahead, and the shortfall more with a later open | 5 (partition share) | 10 at every lead from 4 to 8 cycles with a corrected job-table bit, 9 without; every lead from 0 to 3 and opens up to 8 cycles late within the bound plus the shortfall (R33) | met |
| benches | every run passes | 15 of 15 items with twelve runs (R33) | 16 of 16 items with twelve runs (R33) | met |
| gate-level simulation | every run passes | not run on R33's netlists; 22 of 22 (R32) | not run on R33's netlists; 24 of 24 (R32) | open |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (R33) | 25 of 30 and 18 of 20 (R33, CI) | missed at the top |
| coverage | 90% of lines and branches | 100% of lines, 98.5% of branches (CI on commit 6fcd783) | 99.9% of lines, 99.5% of branches (CI on commit 6fcd783) | met |
| power | -- | 91.7 mW (R31) | 866 mW for the block, each partition at the 91.7 mW of its own run (R32) | -- |

The top's setup misses have one main cause. Port budgets count from the
register nearest the mean clock arrival, and that register shares no
clock path with the capturing one, so the long-life derates take about a
sixth of the clock latency on setup and again on hold (Otley-RSR
specification, section 9.4). At the top's latency of about 545 ps the
capturing register stands about 140 ps ahead of the reference for setup,
and an input that goes straight to its register needs about 50 ps of hold
delay at the fast corner, which takes about 100 ps at the slow corner.
Run R28 balanced the leaf trees over their clock gates, widened the trunk
and split the hold repair, which took the top from -338.4 to about
-150 ps; the rest needs less clock latency than this floorplan's trunk
gives (run R28, section 5).

## Verification

- Both benches are self-checking against a reference model and a scoreboard
  of the ordering rules, with twelve runs in each. The top's error, open, header, interleave, acceptance and
  back-pressure runs reach all eight channels. The header figure is the
  largest over all eight channels at every open lead of 4 cycles or more,
  with and without a corrected job-table bit; leads from 0 to 3 and opens
  up to 8 cycles after the beat are checked against the bound plus the
  shortfall. The acceptance figure is the least over bursts of up to 240
  slots of one-beat, two-beat and one- or two-beat jobs, alone on a port
  in the partition bench, whose crossbar model returns a credit six cycles
  after the flit as the crossbar does, and two to a port in the top bench.
  Both figures are judged as sign-off goals. The accept runs sample five
  burst sizes in the partition and three at the top. `make accept-sweep`,
  which CI runs, measures every case at every burst size from the smallest
  to 240 slots, 64 draws of jobs a size in runs of 16 side by side
  (`SWEEP_DRAWS`, `SWEEP_CHUNK`), and gives the least per case over all
  draws and over the first 1, a quarter and half of them; a case under 990
  at any draw fails unless signoff/pending lists it. Jobs are drawn as the
  interface specification, section 3.1, gives, and a last job of one
  slot without kept bytes, or of full beats, makes a burst up to its size.
  At the top a burst of more than 128 jobs on a channel, which the
  bench's tags cannot hold beside the burst before it, is drawn again.
  With full keep, one-beat and two-beat jobs give the same figure at a
  size in every draw. Run R34 ran 256 draws a size (`make accept-sweep
  SWEEP_DRAWS=256`), whose first 64 are those of CI. The top's accept
  run also holds bursts of 116 one-beat jobs (232 slots) on port 0 to at
  most 186 cycles offered alone and 233 two to a port.
- Both levels' mutants checks run in CI and in the whole sign-off runs.
  On the RTL of run R33 the partition catches 27 of 30 and 19 of 20, and
  the top 25 of 30 and 18 of 20, against bars of 26 and 14, so the top's
  mutants check is a listed miss. Two of the top's survivors are in the
  new open hold: bit 1 of the ingress queue count inverted in the count of
  lookups ahead of an open whose old beat is in the slice's spare
  register, and the slice's spare flag raised without a spare beat. No
  run yet reopens an old spare beat's tag with the ingress queue empty or
  full, or checks the flag without a spare beat. The others are an
  assembly's `line_first` stuck at 0, the second staging check's
  `double_any`, row 1's stage reset of `cfg_ack`, and in control logic the
  ingress's `reserve_valid` reset value and the reorder table's enable.
  On the RTL of run R31 the top caught 27 of 30. The partition runs `fix_stall` and `empty_jobs` and the
  one-beat unopened jobs of the interleave run were added for three
  survivors of run R31: a REQ rebuilt in one place of the REQ queue, the
  record queue's hold into the ingress, and the age load of one ingress
  queue entry. The partition's survivors are the second staging bank's
  write-queue forwarding, which no run reaches (coverage misses its two
  branches, among seven missed on the RTL of run R33), its flags' double-error detect, which
  the error injection cannot reach, the record bodies' bank turn, which
  costs a few cycles in a run and only the missed acceptance goal would
  show, and in control logic the offer queue's empty flag, which the
  16-slot reserve keeps from falling. They stand as weaknesses of the
  benches.
- Coverage runs in CI with each RTL file's figures, at least 90% of lines
  and branches in every file, with no exclusion; both levels pass on the
  RTL of run R33 (CI on commit 6fcd783).
- Gate-level simulation (sign-off's gatesim) passes on the partition's
  synthesized netlist and run R31's final netlist with the eleven runs,
  and on the top's (run R32), where the partitions run as RTL. Three queue bounds in the partition's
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
  R31's layouts (run R32), in about a minute a session. Its misses are in signoff/pending.
  Its case, one register path slowed by 20 ns in shift mode, is seen to
  fail. The budgets of the top's ports count there from the mean over
  every register of the block, the partitions' included.

## Size

`STREAM_CONTEXTS` is 3. The first estimates were 37,000 cells a partition
and 30,000 at the top, about 325,000 for the block. Synthesis of the
present RTL gives 88,656 cells in the partition and 70,723 at the top,
779,971 for the block, and the specification takes these as the planned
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
commit message. The changes below followed:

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

- commit 9ad91a0 deepens the injector's REQ queue from eight entries to
  ten, held at three, since up to seven line requests are still in flight
  when the registered hold acts; nine overwrote an unsent REQ after a REQ
  credit stall.
- commit 9bec24f writes the record of a job over the interleave limit at
  its `tlast` beat, no longer at its first beat.
- commits a23ea28, a8278e6 and b78d5d8 take an open from the `dsp_` pins to
  the job table in four cycles, so that the header bound holds from a lead
  of 4 cycles, and count a first beat's 16-cycle open wait from the cycle
  in which it was taken at the pins, through any hold in the engine slice.
- commit 0ac5ed2 holds the register crossing's answer through a main reset
  until the fabric side has taken it, so that a read ending with OKAY
  returns the register's value.
- commits d345805 and 4016add carry each beat's wait in the engine slice to
  the partition in `eng_tuser`, which the partition's own pins take as 0,
  so that the 16-cycle open wait counts from the pins of either level. An
  open is held only while a beat of its tag that is already 16 cycles old
  waits for its lookup, in place of holding every open and then letting the
  oldest go once four waited, which let an old beat take an open accepted
  long after its wait. The slice's `tready` again rises in the cycle after
  the ingress takes the beat offered.
- commit 1a3ed9f lets the main side decide every register access in
  flight at a main reset, so that a write that ends with ERROR changes
  nothing.

Each change came with the tests that show its fault: the header figure
over all eight channels with a corrected bit, the back-pressure and reset
runs through the slices, and the acceptance bursts of short jobs. The
port changes came with the partition runs `req_stall` and `limit_record`
and the top runs `unopened_hold`, `header` (every lead from 0 to 8 cycles
and opens up to 8 cycles after the beat) and `reset_read`. The last two
came with the partition run `held_beats` (first beats behind a beat held
at the partition's own pins), the late opens of `unopened_hold` (an
unopened beat's tag opened again 17 to 152 cycles later with one to five
further opens, the beat at the pins or in the slice's spare register),
the short main resets of `reset_read` (a `PORT_MAP0` write sampled 5.0 to
6.8 cycles after `rst_n` falls) and the one-beat floor of the top's
`accept` run. Each was seen to fail on the RTL before its change.

## Closed and open

This state is that of the README's commit. Its figures come from run R35
(the partition's layout of commit 6fcd783: its ECO summary, design and
trunk reports, route proof, scan shift and sign-off with `--only`,
clocks included), from
run R33 (the layouts of commit 8cd9294: the top's flow, ECO summary,
design and trunk reports; the benches and mutants on the RTL of commit
4016add), from run R34 (the
acceptance sweep of 256 draws a size on that RTL), from run R32 (the top's whole sign-off on run R31's layouts), from run R31 (the
partition's whole sign-off on its layouts), and from the runs named in
the tables. CI on a clean clone of commit 6fcd783 is given in Building
and testing.

Closed:

- The specification, interface specification, ordering rules and design
  review, with the revision of the first full pass: DR-29 to DR-32 entered,
  DR-20 closed by the fabric reset's budget in the limits, DR-28 closed as
  the plan's reading (the reorder table holds each record's entry, the
  body is parked in a staging slot).
- The RTL changes after the freeze, each with its test seen to fail first
  (see RTL changes after the freeze): among them the REQ queue's room after
  a credit stall, the record of a job over the interleave limit written at
  its `tlast`, the first beat's open wait counted from the pins of either
  level through the slice's side band, an open never taken by a beat more
  than 16 cycles older than it, the header bound at every open lead from 4
  cycles (10 with a corrected job-table bit), a register read at a main
  reset that ends with OKAY and the register's value, or with ERROR, and a
  register write that ends with ERROR changing nothing.
- The acceptance figures as the least of every burst size up to 240
  slots and of 64 draws a size for each case of the interface
  specification, in CI, with the mix of each drawn case stated in the
  interface specification, section 3.1.
- The partition boundary's budgets derived within one cycle with the clock
  term, the partition's output loads from the routed top with the slices
  (run R27's), the top grid's via stacks sized to the width rules, the ECO
  stage at both levels, layout stages redone by content, the top's trunk
  laid by script, the design report's skew over every register, the trunk
  report and the hand-off views with their check, each check with a case
  that fails, and the nets of a surviving router marker routed again.
- The top's leaf trees balanced over their clock gates, its test enable
  trees built again after repair, its trunk on wide wires (run R28).
- Both levels route without a router marker on the layouts of run R33,
  and the partition on that of run R35.
- The partition's mutant bar: 27 of 30 and 19 of 20 (run R33).

Open (every item is listed in signoff/pending):

- The partition's setup on the layout of run R35: -213.8 ps on 551
  endpoints in its sign-off with `--only`, -227.5 ps in the flow, against
  -134.4 ps and -142.2 ps on run R31's layouts (run R33: -213.1 and
  -228.0 ps). The mended RTL placed to a
  global route 12.5% over capacity beside the second staging pair, and the
  incremental route after the setup repair detoured the assembly's nets
  into its record information table round it. The placement trials of
  run R32 (scan chains stitched after the timed placement, setup repair
  of failing paths alone) reached -21.8 ps on run R31's RTL, but on the
  mended RTL their global routes missed by 349.6 ps and the incremental
  route stopped on congestion (run R33, section 3), so the flow of run
  R31 builds these layouts. The trial's flow part stays in
  runs/R32-partition-flow-trial.patch, which applies to commit 4f70182,
  and its repair hook stays in tools/ unused by the flow.
- The partition's clock slew at the typical corner, where the 40 ps limit
  is judged: 40.226 ps on 3 of 25,486 pins in sign-off with `--only`
  (41.3 ps on 9 pins by the flow's extraction), all under the CRC clock
  gate of the assembly's record information table entry 5, on the layout
  of run R35. The ECO stage splits each
  clock leaf net with a pin over 40 ps at the slow corner, in one round,
  which took the 11 pins over the limit on run R33's layout (43.0 ps in
  sign-off) under it. A second round split the net under that gate too and
  met the limit, but made the gate's registers up to 47 ps later and the
  partition's skew 83.6 to 88.9 ps against 60 ps (run R35, section 3).
- The partition's feedthrough bound, 74.0 ps short of 250 ps on 50 of 802
  bits, and its 1,899 pins over the transition limit (run R35), most of them the
  feedthrough's repeater inputs, nets detoured round the staging channels
  and the scan enables of the assembly's record table; four pins of the
  open hold's registered compares (`eng_tuser[2]`, `job_tag[0]`, `[1]`
  and `[3]`) meet logic with no port buffer.
- The partition's IR drop, DRC, LVS, power and gate-level checks were not
  run on the layouts of runs R33 and R35. On run R31's layouts the IR drop
  was 0.613% on VDD and 0.621% on VSS against 0.6%. Its record in
  runs/signoff.csv renews the figures of the checks that run R35 ran
  (slack, sizes, areas and wire length); power and the bench figures
  stay run R31's.
- The top's setup and hold on the layouts of run R33: -277.7 ps and hold
  -13.7 ps in the flow, against -186.3 ps and -10.2 ps on run R31's, with
  the partition's views of the same run. The top's whole sign-off and
  flat timing were not run on these layouts; on run R31's layouts (run
  R32) sign-off gave setup -176.8 ps, hold -9.5 ps, 18 pins over the
  transition limit, five AHB inputs with no port buffer and the port
  registers' clock spread 43.1 ps against 34.5 ps.
- The top was not built again on the partition's views of run R35. Its
  figures are on those of run R33, and its record in runs/signoff.csv is
  still that of run R32's whole sign-off on run R31's layouts (setup
  -176.8 ps, against -277.7 ps in the flow of run R33). The top's whole
  sign-off takes over eight hours and was not run on these layouts.
- The top's mutants check on the RTL of run R33: 25 of 30 against 26, with
  two survivors in the new open hold (see Verification).
- Clock latency and skew: the partition's registers at 292 to 349 ps after
  the pin against about 220 ps planned, its skew 65.4 ps at the tree stage,
  58.2 ps once routed and 56.6 ps on the final layout (run R35), the top's registers at 483 to 578 ps, and the
  block spread by 159.3 ps against 120 ps (run R33).
- The clock trunks leave 50.63 um of wire off their layers in the
  partition (run R35) and 0.86 um at the top (run R33).
- Burst acceptance, against 990 beats per 1,000 cycles, as the least of
  every burst size up to 240 slots in 256 draws a size (acceptance sweep,
  run R34). With full keep, one-beat and two-beat jobs give the same
  figure at a size in every draw. The other cases are drawn at random
  (interface specification, section 3.1), and their figures are the least
  of the draws, which fell between 128 and 256 draws in five of the
  thirteen drawn cases, so lower bursts may exist. Alone on a port in the
  partition bench, with the crossbar's six-cycle credit loop, one-beat
  jobs reach 597 with full keep and 586 with mixed keep, and two-beat jobs
  with mixed keep 914. Behind the engine slice at the top, alone on a
  port, one-beat jobs reach 604 and 592, and two-beat jobs with mixed keep
  914. Two to a port, one-beat jobs reach 477 with either keep, and
  two-beat jobs with mixed keep 878. Jobs of one or two beats go as low as
  the one-beat figures, since a burst may hold one-beat jobs only; over
  256 random draws a size of jobs one or two beats long with equal chance
  they reach at least 700 (full keep) and 680 (mixed keep) in the
  partition, 733 and 720 alone behind the slice, and 580 and 593 two to a
  port. Mixed jobs, at 1,000 in every draw, and two-beat jobs with full
  keep meet 990. Each one-beat job needs a line REQ and a completion REQ
  where the lane sends one REQ a cycle, and the REQ queue's hold at three
  entries costs a line slot after each hold, so the REQ and record queues
  fill within the burst. The figures follow a sawtooth with the burst
  size, set by whether a burst's last beats arrive just before or after a
  hold. What holds two-beat jobs with mixed keep below 990 has not been
  traced. One-beat jobs with full keep two to a port give 477 against 479
  on the RTL of run R31. The top's accept run gives 480; the figure of 484
  given before run R31 came from an accept run of bursts of 110 jobs, on
  which the present RTL also gives 484.
- Review finding DR-22 (parked records take staging slots) stays a
  weakness.
- A channel alone on its port drains two thirds of a DAT flit per cycle,
  because the lane's credit loop is six cycles against four credits
  (specification, section 5.4); the drain target, with every port shared,
  is met.
- The injector's slot-offer queue holds only when the picker refills a
  slot within three cycles, which no run drives to its edge.
- An open whose tag is that of a first beat already 16 cycles old and not
  yet looked up is held until that beat's lookup (interface
  specification, section 5.2), with the opens behind it, and once the
  channel's nine queue entries fill `dsp_ready` falls for every channel
  until then. Opens of other tags keep flowing. After a main reset,
  main-domain register accesses end with ERROR for up to 12 clk cycles,
  against 6 before, while the register crossing settles.
- The top bench's twelve runs take about 58 s in all (sign-off's bench
  check, run R33), over the 40 s that keeps gate-level simulation and
  mutants quick, and twelve is the most that each bench configuration
  holds. The partition's twelve runs take about 5 s.
- The hand-off views were not written from the layouts of run R33 or
  R31, so those of run R30 do not match the present RTL.
- Release 1.0 has not been made: neither level is signed off, and
  `make signoff` has not run whole from a clean checkout.
