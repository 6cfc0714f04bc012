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

The top placed in run R08 (commit 971c52a) is shown below, with its two
columns of four partitions, the west strip and the crossbar strip. The
partition's own picture is doc/images/rsr_channel_place.png.

![otley_rsr placed](doc/images/otley_rsr_place.png)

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
which starts once the partition's views are written. Every step runs
whatever failed before it, each log is kept in build/ci/, and CI fails if
any step fails.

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
| `LEVEL-equiv` | equivalence of each placed netlist to its RTL |
| `LEVEL-scan-shift`, `scan-shift-case` | a scan shift through every chain of each placed netlist, and its failure on a cut and an inverted chain |
| `LEVEL-design-report`, `design-report-case` | utilization, SLVT share, outline, channels, and skew and trunk layers where there is a tree, and the report's failure on a broken layout |
| `LEVEL-coverage`, `coverage-files-case` | sign-off's coverage check with each RTL file's figures, and their failure on an unreached file |

`make` alone builds every result through placement from the committed files,
and `make signoff` runs the whole sign-off at both levels. Outside CI,
`make otley_rsr-mutants` runs the top's mutants check, `make LEVEL-picture` the
pictures, and `make model` the protocol models. `make LEVEL-scan-shift`
simulates a scan shift through every chain of the placed netlist,
`make LEVEL-coverage` runs sign-off's coverage check and lists each RTL file's
figures, and `make LEVEL-design-report` reports utilization, the SLVT share,
the outline, the channels between partitions and, once the database has a
clock tree, skew and trunk wire length by layer. `scan-shift-case`,
`coverage-files-case` and `design-report-case` run these checks on a broken
input and pass only when the checks fail. The build folder is
`build/`; a stage is redone when the content of its inputs changes.

## Targets and results

The table below sets each target against the latest measured figure. Layout
figures are from run R08, commit 971c52a placed from a clean clone with 4
threads, at the slow corner with the long-life derates and the scan
flip-flops in. Bench figures are from the same commit.

| target | specification | `rsr_channel` | `otley_rsr` | state |
|---|---|---|---|---|
| main clock | 689.66 ps, WNS no worse than about -35 ps at placement | WNS -53.6 ps, TNS -1.58 ns | WNS -114.4 ps, TNS -2.87 ns | open |
| global-route overflow | 0 | 0 | 0 | met |
| SLVT share | at most 25% of cells | 13.4% | 19.0% | met |
| partition utilization | 62% at the floorplan | 76.5% placed | -- | met at the floorplan |
| outline | 1.5 : 1 | 323.1 x 118.8 um | 793.8 x 529.2 um (1.50) | met |
| cells, synthesis | estimates 37,000 and 30,000; size bars 111,000 and 90,000 | about 85,000 | 52,058 | bars met, estimates missed |
| placed cells, block | about 325,000 | 148,453 each | 140,684 | missed: about 1.33 million |
| burst acceptance | at least 990 beats per 1,000 cycles | 993 at the committed seed; 965 to 1,000 over seeds 1 to 40, 13 below 990 (at 2f78523) | -- | met at the committed seed only |
| DAT throughput | at least 3,900 flits per 1,000 cycles | -- | 4,000 | met |
| header bound | at most 10 cycles | 5 (partition share) | 9 | met |
| benches | every run passes | 7 of 7 | 7 of 7 | met |
| mutants | 26 of 30 and 14 of 20 | passed (in CI) | 24 of 30 and 18 of 20 at 2f78523 (not in CI) | open at the top |

Run R07 (commit 2f78523) gave -113.1 ps in the partition and -66.8 ps at the
top. R08 moved the reservation read and the lane registers in the
partition, and the top, whose RTL and flow did not change, lost 48 ps on
configuration paths whose row registers were placed far from the
partitions' pins. Results move by about 30 ps between placements of nearly
the same design.

## Verification

- Both benches are self-checking against a reference model and a scoreboard
  of the ordering rules, seven runs each, about 17 s of simulation in all.
- The partition's mutants check runs in CI. The top's takes about 44 minutes
  and ran by hand at commit 2f78523: 24 of 30 caught, against a bar of 26.
- Coverage was last measured before the reorder-word check: partition 100% of
  lines and branches, top 99.5% of lines and 99.1% of branches.
- A four-state reset check at each level keeps every control output known
  from the seventh cycle of reset on, and fails on a planted lost reset.
- The protocol models (`make model`, outside CI, needs the apt package rumur)
  pass their three runs and find all eight counterexamples on replay.
- CI proves the placed netlist of each level equal to its RTL, with scan
  held off, in about a minute each (the placements of runs R07 and R08). The partition's proof takes three x values of its reference,
  on paths that the RTL never takes, as don't-care; the tools README (section 5) says
  what a pass claims.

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

## Closed and open

Closed: the specification, interface specification, ordering rules and
design review; the protocol models; the full RTL at size with its SRAM,
clock-gate and synchronizer wrappers; both benches with the review and model
cases and the partition's mutants; the constraints of both modes and the
long-life set-up; the flow through placement at both levels with scan swap
and stitching and no overflow; sign-off's early checks on both placed
levels; the equivalence of both placed netlists to their RTL; the floorplan
check and the four-state reset check, each with a case that must fail.

Open:

- Placed timing misses the period by 54 ps in the partition and 114 ps at
  the top (run R08). The partition met it alone in R06c (+10 ps), and
  results move by about 30 ps between placements.
- The burst acceptance goal is met at the committed seed only.
- The top's mutants check catches 24 of 30 against 26.
- The design is 2.3 times its cell estimate in the partition, and places
  about four times the cells that the requirements give for the block.
- Review findings DR-22 (parked records take staging slots) and DR-28
  (records are parked in staging slots, not in the reorder table that the
  requirements name) are open.
- Clock trees, routing, GDS and the whole sign-off have not been run. RTL
  freeze is not declared.
- The locked limits give `fab_rst_n` no budget; the constraints and the
  sign-off configuration give it 0 to 625 ps against `fab_clk`.

Every open item is listed in signoff/pending.
