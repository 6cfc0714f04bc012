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
partition's placement views, so that its stream does not wait for the
partition's tree and route; its routed timing in CI is therefore far from
that on the routed partition's views. Every step runs whatever failed
before it, each log is kept in build/ci/, and CI fails if any step fails.

CI took 34 minutes with 4 threads on clean clones of commits cb53419 and
8fc574c, with all 42 steps passing, and 37 minutes on one of commit
6e939cb (42 of 42), with a sign-off run beside it. After 6e939cb only
documents, run records and signoff/pending rows changed. The top's mutants check (about
17 minutes) and the partition's detailed route (about 13) set it.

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
hold at the fast corner. The layouts are those of runs R20 (partition,
commit cb53419) and R21 (top, commit 15dc662, on R20's partition views),
both of the RTL at commit d253543, which differs from the freeze only in
simulation-only code; run R22 rebuilt them from commit 8fc574c with the
same figures. Sign-off's figures come from the whole runs of both levels
in run R22; the run records in runs/ give the report lines.

| target | specification | `rsr_channel` | `otley_rsr` | state |
|---|---|---|---|---|
| main clock, placed | 689.66 ps, WNS no worse than about -35 ps at placement | WNS -22.7 ps, TNS -0.35 ns (R14) | -67.8 ps on the routed partition's views (R21) | open at the top |
| main clock, routed | WNS 0 at every corner in sign-off | setup -54.5 ps, feedthrough bound -58.8 ps slow, -24.9 ps typical, -6.4 ps fast; hold -1.7 ps on 2 scan inputs (R22, whole run) | setup -234.5 ps slow, -69.9 ps typical, -4.2 ps fast; minimum period -45.1 ps at the partitions' clock pins; hold +5.2 ps (R22, whole run); -227.0 ps in the flow | open |
| flat timing | WNS 0 across the hierarchy | -- | setup -267.0 ps slow, -29.1 ps fast; hold -5.6 ps slow, -17.2 ps fast (R22) | open |
| global-route overflow | 0 | 0 (R20) | 14 (R21), left to detailed routing | open at the top |
| router DRC | 0 | 0 (R20) | 0 (R21) | met |
| DRC and LVS | clean | DRC and LVS pass (R22, whole run) | LVS passes; DRC fails on 3,898 markers of M6.W.2 at the grid's M5-to-M8 via stacks, in 848 of 4,240 windows (R22); the stacks are limited to 7 cut rows and the floorplan's width query passes (R24), DRC not run since | open at the top |
| IR drop | 2.4% static | passes, 0.55% (R22, R24) | sign-off's ir passes with 1.04% on the top's cells, the partitions taken at 0 W in that run; 0.70% VDD and 0.78% VSS at the partitions in OpenROAD's analysis (R24); 2.99% in R22 | met at the top's cells, partitions by analysis only |
| clock skew | 60 ps in a partition, 120 ps across the block | 45.5 ps over all sinks in the design report of R22's layout, sign-off's clocks items pass (R22) | 161.2 ps over every register of the block in the design report (R26; 168.4 ps on R22's layout) | open at the top |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 10.04 um off beyond the via landings (trunk report of R22's layout) | 4.01 um off, all on leaf-tree nets at their pins (R26; 21.55 um on R22's layout) | open |
| clock slew | 40 ps | within the limit in sign-off (R20) | 20.6 ps, sign-off's clocks check passes (R22) | met |
| transition | 60 ps | 1,346 pins over in sign-off, most on the feedthrough (R22) | 3,417 pins over in sign-off, worst 360 ps (R22) | open |
| port registers (DR-13) | within 30 ps of their mean | none outside (R20) | none outside in the flow (R21) | met in the flow |
| SLVT share | at most 25% of cells | 14.2% (R20) | 15.1% (R21) | met |
| partition utilization | 62% at the floorplan | 62.0% at the floorplan, 78.7% finished | -- | met at the floorplan |
| outline | 1.5 : 1 | 323.1 x 118.8 um | 793.8 x 529.2 um (1.50) | met |
| cells, synthesis | estimates 37,000 and 30,000; size bars 111,000 and 90,000 | 86,236 | 56,721 | bars met, estimates missed |
| finished cells, block | about 325,000 | 161,700 each (R20) | 170,589 (R21); sign-off's all_levels_cells (synthesized logic cells) 734,242 (R22) | missed: about 1.46 million placed |
| burst acceptance | at least 990 beats per 1,000 cycles | mixed jobs: 1,000 in sign-off's bench (R20) and at seeds 1 to 40 and 200 to 240 (R14); two-beat jobs 1,000 alone and two to a port; jobs of one or two beats 876 to 942 alone and 697 to 783 two to a port; one-beat jobs 643 alone and 484 to 526 two to a port (R23) | -- | met for mixed and two-beat jobs, missed for one-beat jobs |
| DAT throughput | at least 3,900 flits per 1,000 cycles | -- | 4,000 | met |
| header bound | at most 10 cycles | 5 (partition share) | 9 | met |
| benches | every run passes | 10 of 10 items (R22) | 11 of 11 items (R22) | met |
| gate-level simulation | every run passes | 14 of 14 (R22) | 14 of 14 (R22) | met |
| mutants | 26 of 30 and 14 of 20 | passes (R22, whole run) | passes (R22, whole run) | met |
| coverage | 90% of lines and branches | passes (R22, whole run) | passes (R22, whole run) | met |
| power | -- | 93.1 mW (R22) | 817.6 mW, 745.2 mW of it in the partitions (R22) | -- |

The routed misses share one cause. Port budgets count from the registers'
mean clock arrival, and with the long-life derates a path from a port
loses about a sixth of the clock latency: about 50 ps in the partition
(tree of about 300 ps) and 100 ps at the top (about 615 ps). The top's
tree is deep because its registers are balanced to the partitions' pins
plus the 287 ps inside them, and the tree builder pads its branches with
delay chains (run R20). The feedthrough's bound of 185 ps across the
partition is missed on the coupled M6 bus, whose repeaters also carry
most of the transition misses.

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

This state is that of the README's commit; its figures come from runs R20
(partition, commit cb53419), R21 (top, commit 15dc662) and R22 (both
levels rebuilt from commit 8fc574c, whole sign-off of each) and CI at
commits cb53419, 6e939cb and 8fc574c. Closed: the specification, interface
specification, ordering rules and design review; the protocol models; the
full RTL at size, frozen at 38aa6e7; both benches with the review and
model cases, the burst acceptance goal at every seed swept, and both
levels' mutants checks and coverage; the constraints of both modes and the
long-life set-up; the flow at both levels through scan, clock trees,
routing, repair on extracted wires at the top, fill and GDS, with no
router marker at either level; the partition's whole sign-off (run R22:
SIGNOFF OPEN, 26 checks pass, DRC and LVS among them, with slack and
electrical open); the top's whole sign-off (run R22: SIGNOFF FAIL, 24
checks pass, LVS, clocks, power and routing among them; DRC and IR fail,
slack, electrical and levels are open); the flat timing, floorplan, routed-database, scan shift,
design report, routed equivalence and four-state reset checks, each with
a case that must fail; CI through detailed routing at both levels in
about 35 minutes.

Open:

- Setup at both levels (see Targets and results): the partition misses by
  54.5 ps on its input ports and by 58.8 ps on the feedthrough's bound in
  sign-off, the top by 227.0 ps in the flow (234.5 ps in sign-off), and flat timing
  by 267.0 ps. Hold misses by 1.7 ps on two scan inputs in the partition
  and by 17.2 ps flat on the mesh flit outputs. The port budgets count
  from the mean arrival of deep trees under the derates, the top's tree is
  padded with delay chains, and the feedthrough's M6 bus is slow. A
  shorter top tree and a faster or registered feedthrough are the next
  decisions.
- Transition: 1,346 pins over the limit in the partition, most on the
  feedthrough, and more at the top behind the partitions' feedthrough
  outputs.
- The top's DRC failed in run R22 on 3,898 markers of M6.W.2 (M6 at
  most 640 nm across): the core grid's via stacks from M5 to M8 landed on
  M6 as tall as the 1.6 um M8 strap. The stacks now take at most 7 rows
  of cuts (landing 0.534 um), and the floorplan fails on any grid shape
  wider than its layer allows (run R24). Sign-off's DRC has not run on
  the top since.
- The top's static drop, 2.99% in run R22, sat at the middle of each
  partition's pin straps, where the drop analysis draws the partition's
  current. The partition grid's M7 straps now stand in pairs over each
  partition's middle (run R24). Sign-off's ir check passes on the top's
  cells (1.04%), but took the partitions at 0 W, whose share (0.70% and
  0.78%) rests on OpenROAD's analysis.
- The top's whole sign-off takes 3 hours 17 minutes with 8 cores and up
  to 41.3 GB as DRC gathers its markers, so it cannot run beside CI.
- The top's global route leaves an overflow of 14 to the detailed router,
  which ends clean.
- The top's trunk is laid by script (run R26): the partitions' clock pins
  come at 275.1 to 281.0 ps, against about 180 ps planned and 343.9 to
  387.8 ps before. The top's leaf trees differ in depth, so its registers
  spread from 452.8 to 587.6 ps, the block's skew is 161.2 ps against
  120 ps, and setup (-249.5 ps) and hold (-32.1 ps) at the top are worse
  than run R21's. The trunk report still finds 10.04 um off the layers in
  the partition and 4.01 um at the top, all close to pins.
- The design is 2.3 times its cell estimate in the partition, and places
  about 4.5 times the cells that the requirements give for the block.
- Review findings DR-22 (parked records take staging slots) and DR-28
  (records are parked in staging slots, not in the reorder table that the
  requirements name) are open.
- Bursts of short jobs miss 990 beats per 1,000 cycles in both benches
  (run R23): jobs of one or two beats reach 876 to 942 alone and 697 to 783
  two to a port, one-beat jobs 643 and 484. The assembly's record queue
  holds at 8 entries, which a record stream of one per cycle reaches while
  its CRCs are computed, and each line's REQ fills the injector's REQ queue
  when two channels share a port.
- The locked limits give `fab_rst_n` no budget; the constraints and the
  sign-off configuration give it 0 to 625 ps against `fab_clk`.

Every open item is listed in signoff/pending.
