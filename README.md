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
`rsr_channel`, placed eight times, and the top `otley_rsr` with the
dispatcher, the crossbar and the registers.

| document | content |
|---|---|
| Otley-RSR specification (doc/) | units, pipeline, sizes, floorplan, clocking, timing budgets |
| Otley-RSR interface specification (doc/) | ports, flits, record, registers, behaviour at the pins |
| Otley-RSR ordering rules (doc/) | ordering rules, protocol models, decisions, counterexamples |
| Otley-RSR design review record (doc/) | review findings, fixes and the tests that cover them |
| Otley-RSR integration notes (doc/) | hand-off views, bump plan, clocks and resets for the SoC |
| run records (runs/) | the table of layout runs and a record of each run that decided something |
| tools (tools/) | the tool-specific scripts, their versions and which tool runs each step |

The top routed in run R15 (commit 58151c2, on the views of the partition
routed in run R13) is shown below, with its two columns of four
partitions, the west strip on the left and the crossbar strip on the right.
The partition's routed layout of run R13 is doc/images/rsr_channel_route.png,
and the placements of runs R10 and R08 are doc/images/otley_rsr_place.png
and doc/images/rsr_channel_place.png. Fill cells are left out of the routed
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
checked. The top is built on the partition's placement views, so that its
stream does not wait for the partition's tree and route; its routed timing
in CI is therefore far from that on the routed partition's views (setup
-1,262 ps and hold -690 ps in CI against -275.3 ps and +4.7 ps in run
R15). Every step runs whatever failed before it, each log is kept in
build/ci/, and CI fails if any step fails.

CI took 71 minutes with 4 threads on a clean clone of commit 7557b58, and
65 minutes on one of e69ec5e, with all 39 steps passing both times. After
e69ec5e only documents and signoff/pending rows changed. The partition's stream sets it, with its clock tree
(about 25 minutes) and detailed route (about 17 minutes). A CI that waited
for the routed partition and used the flow changes of runs R17 and R18
(commit 263255d) failed: on the frozen RTL the partition's global route
overflowed by 224 and detailed routing ended with 820 markers. Those
changes were taken back in commit 1dfba36.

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
| `LEVEL-cts`, `LEVEL-route` | clock tree with hold repair, then global and detailed routing |
| `LEVEL-check-route`, `check-route-case` | the routed database's constraints, unconstrained endpoints, macros, supply pins, unrouted nets and router DRC, and setup and hold slack at both corners in both modes on extracted wires, and the check's failure on a broken layout |
| `LEVEL-equiv` | equivalence of each placed netlist to its RTL |
| `LEVEL-scan-shift`, `scan-shift-case` | a scan shift through every chain of each placed netlist, and its failure on a cut and an inverted chain |
| `LEVEL-design-report`, `design-report-case` | utilization, SLVT share, outline, channels, and skew and trunk layers where there is a tree, and the report's failure on a broken layout |
| `LEVEL-coverage`, `coverage-files-case` | sign-off's coverage check with each RTL file's figures, and their failure on an unreached file |

The route check fails on a router DRC marker or a negative slack unless
signoff/pending lists it under `route-drc-LEVEL` or `route-slack-LEVEL`. CI
proves equivalence on the placed netlists only, because the proof on run
R13's routed partition ran for 21 minutes and ended without an answer.

`make` alone builds every result through placement from the committed
files. `make LEVEL-cts`, `LEVEL-route`, `LEVEL-finish` and `LEVEL-gds` take a
level through its clock tree, routing, fill and GDS; the top's stages read
the partition's views from its finished layout. `make signoff` builds both
levels to GDS, runs the whole sign-off of each, and then the flat timing,
scan shift and design report checks on the final layouts, and the flat
timing's case that must fail. `make model` runs the protocol models, and
`make LEVEL-picture` and `LEVEL-picture-route` the placed and routed
pictures. The build folder is
`build/`. Synthesis is redone when the content of its inputs changes, and a
layout stage when an input is newer than its database.

## Targets and results

The table below sets each target against the latest measured figure, at
the slow corner with the long-life derates and the scan flip-flops in,
hold at the fast corner. "With the flow of R17" and "R18" name figures of flow
changes that were taken back. The RTL is that of the freeze (commit 38aa6e7)
at placement and in the benches. The routed figures are of the RTL before
it (commit 4465788): the partition of runs R13 and R18 and the top of runs
R15 and R17, built on the views of run R13's finished partition. The flow
changes of runs R17 and R18 are in commits 386814b and dacecaf and were
taken back in 1dfba36 (see Building and testing), so the committed flow is
that of runs R13 and R15. Sign-off's
figures come from its runs on runs R13 and R15 (run R16) and its
slack, electrical and clocks checks on run R18. The run records in runs/
give the commit of each figure.

| target | specification | `rsr_channel` | `otley_rsr` | state |
|---|---|---|---|---|
| main clock, placed | 689.66 ps, WNS no worse than about -35 ps at placement | WNS -22.7 ps, TNS -0.35 ns (R14) | -21.4 ps on placement views (R10); -160.5 ps on the routed partition's views (R15) | met on the plan's views |
| main clock, routed | WNS 0 at every corner in sign-off | setup -216.2 ps (R13, whole run), -121.7 ps (R18); hold met | setup -258.2 ps slow, -105.2 ps typical, -25.1 ps fast in sign-off (R15); -240.3 ps in the flow of R17; hold met | open |
| flat timing | WNS 0 across the hierarchy | -- | setup -290.8 ps slow, -43.8 ps fast; hold +10.8 ps slow, -9.6 ps fast (R15 with R13) | open |
| global-route overflow | 0 | 1 (R13); 3 with the flow of R18 | 4 (R15); 0 with the flow of R17 | open |
| router DRC | 0 | 4 (R13, abutting SRAMs); 0 with the flow of R18 | 0 (R15) | open in the partition |
| clock skew | 60 ps in a partition, 120 ps across the block | 45.3 ps spread (R13), passing sign-off's skew items (R16) | spread 84.5 ps in the flow (R15), 37.0 ps with the flow of R17 | met |
| clock slew | 40 ps | 65.5 ps on 107 pins in sign-off (R13); 27.7 ps with the flow of R18 | 304 clock-path lines up to 66.7 ps in the flow (R15); none with the flow of R17 | open |
| transition | 60 ps | 1,630 pins over in sign-off (R13); 850 with the flow of R18, 785 on the feedthrough | 3,733 report lines in the flow (R15); 3,065 with the flow of R17, nearly all behind the feedthrough | open |
| port registers (DR-13) | within 30 ps of their mean | none outside (R13) | 28 outside (R15); none with the flow of R17 | open at the top |
| SLVT share | at most 25% of cells | 14.5% (R14) | 17.3% (R15) | met |
| partition utilization | 62% at the floorplan | 62.0% at the floorplan, 76.5% placed | -- | met at the floorplan |
| outline | 1.5 : 1 | 323.1 x 118.8 um | 793.8 x 529.2 um (1.50) | met |
| cells, synthesis | estimates 37,000 and 30,000; size bars 111,000 and 90,000 | 86,244 | 56,721 | bars met, estimates missed |
| placed cells, block | about 325,000 | 150,173 each (R14) | 150,918 (R15) | missed: about 1.35 million |
| burst acceptance | at least 990 beats per 1,000 cycles | 1,000 at the committed seed and at seeds 1 to 40 and 200 to 240 (R14) | -- | met |
| DAT throughput | at least 3,900 flits per 1,000 cycles | -- | 4,000 | met |
| header bound | at most 10 cycles | 5 (partition share) | 9 | met |
| benches | every run passes | 7 of 7 | 7 of 7 | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | 27 of 30 and 18 of 20 (at 603c769) | met |
| coverage | 90% of lines and branches | 100% and 99.6% | 99.5% and 99.0% | met |

The routed misses share one cause. Port budgets count from the registers'
mean clock arrival, and with the long-life derates a path from a port
loses about a sixth of the clock latency, about 50 ps in the partition
(tree of about 300 ps) and 100 ps at the top (about 620 ps). The
partition's input minimum of 0 ps then needs about 63 ps of hold delay at
the fast corner on inputs whose setup room at the slow corner is 4 to 65
ps (run R18), and the top's engine ports pass the feedthrough (188 ps)
into those inputs (runs R15 and R17).

## Verification

- Both benches are self-checking against a reference model and a scoreboard
  of the ordering rules, seven runs each. The top's error, open and
  interleave runs reach all eight channels.
- Both levels' mutants checks run in CI. The partition caught 28 of 30 and
  18 of 20, and the top 27 of 30 and 18 of 20 at commit 603c769, against
  bars of 26 and 14.
- Coverage runs in CI with each RTL file's figures. At commit 9551592 the
  partition reached 100% of lines and 99.6% of branches and the top 99.5%
  and 99.0%, with no exclusion.
- A four-state reset check at each level keeps every control output known
  from the seventh cycle of reset on, and fails on a planted lost reset.
- A scan shift through every chain of each placed netlist (4 chains in the
  partition, 33 at the top with each partition's netlist) returns each
  pattern after exactly the chain's length, in zero-delay simulation. No
  netlist after the clock tree has been simulated.
- The protocol models (`make model`, outside CI, needs the apt package rumur)
  pass their three runs and find all eight counterexamples on replay.
- CI proves the placed netlist of each level equal to its RTL, with scan
  held off, in about a minute each. The partition's proof takes three x
  values of its reference, on paths that the RTL never takes, as
  don't-care; the tools README (section 5) says what a pass claims.
- Flat timing (`make flat-timing`) reads the top's netlist with each
  partition's netlist and parasitics from the sign-off runs of run
  R16, at both corners in both modes, in about two minutes and 6 GB a
  session. Its figures are in the table above and its misses in
  signoff/pending. Its case, one register path slowed by 20 ns in shift
  mode, is seen to fail. The budgets of the top's ports count there from
  the mean over every register of the block, the partitions' included.
- An equivalence proof of the routed partition against its RTL ran 21
  minutes and ended undecided (1,926 registers without a partner), so CI
  proves the placed netlists only.

## Sizing parameter

`STREAM_CONTEXTS` is 3. The first synthesis of each level at commit 9c84bef
counted 87,110 cells in the partition and 46,931 at the top. The partition at
1, 2, 3 and 4 contexts counted 80,827, 83,970, 87,110 and 89,075 cells (run
R03), so one context costs about 3,000 cells and no setting comes near the
estimate of 37,000. The value stays at 3, because 1 would save only 7% and
allow one job at a time on a channel. The partition is 2.3 times the
estimate, mostly in register tables of 256 entries (the injector's ready
queue of completed lines, the assembly's CRC and line tables) and in wide
pipeline registers.

## RTL freeze

The RTL is frozen at commit 38aa6e7, the queue holds of run R14. From
then on a change under rtl/ needs a reason from a report, a review finding
or a failing test, given in its commit message. The routed layouts of runs
R13, R15, R17 and R18 and the sign-off runs of run R16 are of the RTL
before the freeze (commit 4465788), which differs from it only in the
assembly's and the injector's queue holds. The next pass at both levels
takes the frozen RTL.

## Closed and open

This state is that of the README's commit. Closed: the specification,
interface specification, ordering rules and design review; the protocol
models; the full RTL at size, frozen at 38aa6e7; both benches with the
review and model cases, the burst acceptance goal at every seed swept,
and both levels' mutants checks and coverage; the constraints of both
modes and the long-life set-up; the flow at both levels through scan,
clock trees, routing, fill and GDS, with placed timing within about 5% of
the period on the plan's views; the whole sign-off of the partition (run
R16: 25 checks pass, DRC, LVS, equivalence, crossings, IR, power,
gate-level simulation, coverage and mutants among them), and the top's
sign-off short of DRC, LVS and a second rtl check (run R16: lock, size,
design, bench, coverage, gate-level simulation, mutants, grid, macros and
power pass, and structure, crossings and equivalence pass once the
configuration was completed); the flat timing, floorplan, routed-database, scan
shift, design report and four-state reset checks, each with a case that
must fail; CI through detailed routing at both levels.

Open:

- Setup at both levels (see Targets and results): -216.2 ps in the
  partition's whole sign-off (run R13's layout), -121.7 ps with the flow of
  run R18, which was taken back,
  -258.2 ps in the top's sign-off (run R15's layout), and -290.8 ps flat. The partition's input minimum of
  0 ps against a tree of about 300 ps under the derates, and the
  feedthrough's delay on the coupled M6 bus (-31.7 ps against its 185 ps
  bound, 785 slew misses), are the causes. A shorter tree or a budget that
  the hierarchy can meet is the next decision.
- The routed layouts and sign-off runs are of the RTL before the freeze.
- The top's DRC and LVS have not run: its whole run was stopped in DRC at
  39 GB of the machine's 47.
- CI's time (65 to 71 minutes against the aim of about 30), its top on the
  partition's placement views, and equivalence of the routed netlists.
- The flow changes of runs R17 and R18 did not route the frozen RTL's
  partition in CI (overflow 224, 820 markers) and were taken back.
- The design is 2.3 times its cell estimate in the partition, and places
  about four times the cells that the requirements give for the block.
- Review findings DR-22 (parked records take staging slots) and DR-28
  (records are parked in staging slots, not in the reorder table that the
  requirements name) are open.
- The locked limits give `fab_rst_n` no budget; the constraints and the
  sign-off configuration give it 0 to 625 ps against `fab_clk`.
- The design report and the flow read the top's skew differently (218.7
  ps against a spread of 84.5 ps on run R15), which is not reconciled.

Every open item is listed in signoff/pending.
