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
and simulations, the partition's layout and checks, and the top's layout.
The partition is taken through its clock tree, routing and finishing
stage first, and the top starts once the partition's views are written
from that finished database. Both levels are routed and each routed
database is checked. Every step runs whatever failed before it, each log
is kept in build/ci/, and CI fails if any step fails.

CI took 71 minutes with 4 threads on a clean clone of commit 7557b58, with
all 39 steps passing, when the top was still built on the partition's
placement views. Those views gave the top a tree and repair that filled the
west strip with buffers, so CI now waits for the routed partition, and its
time is given under Closed and open.

| step | what it does |
|---|---|
| `longlife` | writes the long-life derates and limits from the installed kit's Liberty |
| `rsr_channel-bench`, `otley_rsr-bench` | sign-off's lock, design and bench checks at each level |
| `LEVEL-mutants` | sign-off's mutants check of each level |
| `LEVEL-reset-state`, `reset-state-case` | the four-state reset check of each level, and its failure on a planted lost reset |
| `LEVEL-synth` | synthesis, with the cell counts checked against the size setting and SLVT share |
| `LEVEL-floorplan`, `LEVEL-place` | floorplan, scan swap, placement with timing repair and scan stitching |
| `rsr_channel-views` | the partition's LEF and one timing view per corner from its finished database, for the top |
| `LEVEL-early` | sign-off's early checks (constraints and taps) on the placed DEF |
| `LEVEL-check`, `check-floorplan-case` | the floorplan and scan check on each placed level, and its failure on a broken layout |
| `LEVEL-cts`, `LEVEL-route`, `rsr_channel-finish` | clock tree with hold repair, global and detailed routing, and the partition's fill |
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

The table below sets each target against the latest measured figure. Layout
figures at placement are from commit 9551592, placed by CI's steps from a
clean clone with 4 threads (runs R09 and R10 give the changes), at the slow
corner with the long-life derates and the scan flip-flops in. The
partition's placement and acceptance figures are from run R14, which changed
its queue holds. Other bench figures are from the same run as the layout.
The figures after the clock tree and routing are from the partition's second
back-end pass (run R13, commit 4465788, the RTL before R14) and the top's
first (run R12, the placement of 2cb2ee9).

| target | specification | `rsr_channel` | `otley_rsr` | state |
|---|---|---|---|---|
| main clock, placed | 689.66 ps, WNS no worse than about -35 ps at placement | WNS -22.7 ps, TNS -0.35 ns (R14) | WNS -21.4 ps, TNS -0.04 ns | met |
| main clock, routed | WNS 0 at every corner in sign-off | setup -216.2 ps at the slow corner, hold met (R13) | WNS -368.3 ps, hold -3.0 ps in the flow (R12) | open |
| global-route overflow | 0 | 0 placed; 1 routed (R13) | 0 placed and routed (R12) | open in the partition |
| router DRC | 0 | 4 (R13, M4 spacing between abutting SRAMs) | 0 (R12) | open in the partition |
| clock skew | 60 ps in a partition, 120 ps across the block | 45.3 ps (R13) | 81.5 ps (R12) | met in the flows; sign-off's clocks check not run |
| SLVT share | at most 25% of cells | 14.5% | 23.1% | met |
| partition utilization | 62% at the floorplan | 62.0% at the floorplan, 76.5% placed | -- | met at the floorplan |
| outline | 1.5 : 1 | 323.1 x 118.8 um | 793.8 x 529.2 um (1.50) | met |
| cells, synthesis | estimates 37,000 and 30,000; size bars 111,000 and 90,000 | 86,244 | 56,721 | bars met, estimates missed |
| placed cells, block | about 325,000 | 150,173 each | 146,550 | missed: about 1.35 million |
| burst acceptance | at least 990 beats per 1,000 cycles | 1,000 at the committed seed and at seeds 1 to 40 and 200 to 240 (R14) | -- | met |
| DAT throughput | at least 3,900 flits per 1,000 cycles | -- | 4,000 | met |
| header bound | at most 10 cycles | 5 (partition share) | 9 | met |
| benches | every run passes | 7 of 7 | 7 of 7 | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | 27 of 30 and 18 of 20 (at 603c769) | met |
| coverage | 90% of lines and branches | 100% and 99.6% | 99.5% and 99.0% | met |

The partition's placed figure is one sample of a placement that moves by
about 30 ps between runs of nearly the same design. The RTL before run R14
placed at +3.0 ps, and R14's worst paths (the job-table read and the tag
inputs) lie outside the queue logic that it changed. The top's worst path is the DAT valid of `u_chan0` into
its crossbar queue (run R10).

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
- The flat timing check across the hierarchy (`make flat-timing`) needs both
  levels' whole sign-off runs and has not run.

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
R13, R15, R17 and R18 and the whole sign-off runs of run R16 are of the RTL
before the freeze (commit 4465788), which differs from it only in the
assembly's and the injector's queue holds. The next pass at both levels
takes the frozen RTL.

## Closed and open

This state is that of the README's commit. Closed: the specification,
interface specification, ordering rules and design review; the protocol
models; the full RTL at size with its SRAM, clock-gate and synchronizer
wrappers; both benches with the review and model cases, and both levels'
mutants checks and coverage; the constraints of both modes and the
long-life set-up; the flow through placement at both levels with scan swap
and stitching, no overflow, and placed timing within about 5% of the period
(+3.0 ps and -21.4 ps); sign-off's early checks on both placed levels; the
equivalence of both placed netlists to their RTL; the floorplan, scan shift,
design report and four-state reset checks, each with a case that must fail.

Open:

- The back end has run at both levels. The partition (run R13, current
  RTL) routes with 4 DRC markers from abutting SRAMs and an overflow of 1,
  meets hold at every corner with a register spread of 45.3 ps, and misses
  setup by 216 ps in sign-off, set by input-port paths that carry hold
  delay under the derates. 1,630 pins miss the transition limit, most on
  the copied clock gates' test enables. The top (run R12, earlier
  placement) routes clean but misses setup by 368 ps, as its port paths
  carry the derates on 640 to 735 ps of latency.
- The partition's whole sign-off ran on run R11's layout (earlier RTL) and
  ended SIGNOFF FAIL: 25 checks pass (among them structure, design, LVS,
  DRC, equivalence, crossings, IR, power, gate-level simulation, coverage,
  mutants and bench), and slack, clocks (clock slew 81 ps against 40 on 92
  pins), electrical and record fail. The top has no whole sign-off run, its
  GDS is not merged, and the flat timing check has not run.
- CI routes both levels and checks each routed database, but takes about
  65 minutes against the aim of 30, and its route checks fail on run R12's
  and R13's databases: 3,410 and 328 supply pins of cells added after the
  floorplan were off VDD and VSS (the route stage now joins them, not yet
  rerun). The router DRC markers and negative slack of both levels are
  listed as pending. Equivalence is proved on the placed netlists only.
- The design is 2.3 times its cell estimate in the partition, and places
  about four times the cells that the requirements give for the block.
- Review findings DR-22 (parked records take staging slots) and DR-28
  (records are parked in staging slots, not in the reorder table that the
  requirements name) are open.
- The locked limits give `fab_rst_n` no budget; the constraints and the
  sign-off configuration give it 0 to 625 ps against `fab_clk`.

Every open item is listed in signoff/pending.
