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


## Required tools

The build needs the synthesis, layout, simulation and equivalence tools named
in tools/README.rst, OpenROAD (pictures and layout checks), Verilator (through
the sign-off command), `tclsh`, `python3` and GNU make. The machine's
`signoff` command is the project's sign-off and is required: only its verdict
SIGNOFF PASS counts as signed off. The kit is ASAP7 from the installed
OpenROAD flow platform (`FLOW_HOME`, default /opt/orfs/flow).

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is:

    make ci

It runs each step below whatever failed before it, keeps each log in
build/ci/, and fails if any step fails.

| step | what it does |
|---|---|
| `longlife` | writes the long-life derates and limits from the installed kit's Liberty |
| `rsr_channel-bench`, `otley_rsr-bench` | sign-off's lock, design and bench checks at each level |
| `LEVEL-synth` | synthesis, with the cell counts checked against the size setting and SLVT share |
| `LEVEL-floorplan`, `LEVEL-place` | floorplan, scan swap, placement with timing repair and scan stitching |
| `rsr_channel-views` | the partition's LEF and one timing view per corner, for the top |
| `LEVEL-early` | sign-off's early checks (constraints and taps) on the placed DEF |
| `LEVEL-check`, `check-floorplan-case` | the floorplan and scan check on each placed level, and its failure on a broken layout |
| `LEVEL-eqcheck` | equivalence of the placed netlist to the RTL |

`make` alone builds every result through placement from the committed files,
and `make signoff` runs the whole sign-off at both levels. The build folder is
`build/`; a stage is redone when the content of its inputs changes.

## Targets and results

The table below sets each target against the latest measured figure. Layout
figures are from run R02 (commit 9c84bef), the context sweep from R03, bench
figures from the sign-off bench runs at commit 9c84bef. Slacks are at the slow
corner with the long-life derates and the scan flip-flops in, at placement.

| target | specification | `rsr_channel` | `otley_rsr` | state |
|---|---|---|---|---|
| main clock | 689.66 ps, WNS no worse than about -35 ps at placement | WNS -102.2 ps, TNS -52.2 ns | WNS -226.7 ps, TNS -280.9 ns | open |
| global-route overflow | 0 | 0 | 175 (M7) | open at the top |
| SLVT share | at most 25% of cells | 15.4% | 24.4% | met |
| partition utilization | 62% at the floorplan | 62% floorplan, 78.2% placed | -- | met |
| outline | 1.5 : 1 | 324.9 x 118.8 um | 793.8 x 529.2 um (1.50) | met |
| cells, first synthesis | estimate 37,000 and 30,000; size bar 1.5 x 74,000 and 1.5 x 60,000 | 87,110 | 46,931 | bar met, estimate missed |
| placed cells (requirements: about 325,000 for the block) | -- | 153,629 | 128,915 | missed (1.36 million in all) |
| burst acceptance | at least 990 beats per 1,000 cycles | 996 | -- | met |
| DAT throughput | at least 3,900 flits per 1,000 cycles | -- | 4,000 | met |
| header bound | at most 10 cycles | 5 (partition) | 9 | met |
| benches | every run passes | 7 of 7 | 7 of 7 | met |

## Sizing parameter

`STREAM_CONTEXTS` is 3. The first synthesis of each level at commit 9c84bef
counted 87,110 cells in the partition and 46,931 at the top. The partition at
1, 2, 3 and 4 contexts counted 80,827, 83,970, 87,110 and 89,075 cells (run
R03), so one context costs about 3,000 cells and no setting comes near the
estimate of 37,000. The value stays at 3, because 1 would save only 7% and
allow one job at a time on a channel. The partition is 2.4 times the
estimate, mostly in register tables of 256 entries (the injector's ready
queue of completed lines, the assembly's CRC and line tables) and in wide
pipeline registers.

## Closed and open

Closed: the specification, interface specification, ordering rules and
design review; the protocol models (`make model`, outside CI); the full RTL at
size with its SRAM, clock-gate and synchronizer wrappers; both benches with
the review and model cases; the constraints of both modes and the long-life
set-up; the flow through placement at both levels with scan swap and
stitching; the floorplan check and the four-state reset check, each with a
case that must fail.

Open:

- Placed timing misses the period by 102 ps in the partition and 227 ps at
  the top, and the top overflows by 175 on M7 (run R02).
- The design is 2.4 times its cell estimate, and 4 times the placed count of
  the requirements, once the buffers are counted.
- Review findings DR-22 (parked records take staging slots), DR-23 (no check
  code on the reorder word) and DR-28 (records are parked in staging slots,
  not in the reorder table that the requirements name) are open.
- Clock trees, routing, GDS and the whole sign-off have not been run. RTL
  freeze is not declared.
- The locked limits give `fab_rst_n` no budget; the constraints and the
  sign-off configuration give it 0 to 625 ps against `fab_clk`.

Every open item with a check is listed in signoff/pending.
