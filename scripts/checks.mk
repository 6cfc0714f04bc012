# ============================================================================
# checks.mk
# Scan shift, coverage, design report and route checks
# ============================================================================

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so the simulation reads renamed copies kept in build/.
KIT_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CELL_MODELS     := $(foreach flavour,R L SL,build/cell_models/cells_$(flavour).v)

build/cell_models/cells_%.v: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in the kit"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# The kit's models hold the clock gate, so the testbench's own model of it
# stays out.
SCAN_MACRO_MODELS := $(filter-out tb/models/ICG%,$(sort $(wildcard tb/models/*.v)))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

rsr_channel_SCAN_CHAINS := 4
otley_rsr_SCAN_CHAINS   := 33
rsr_channel_SCAN_BENCH  := scan_shift_channel_tb
otley_rsr_SCAN_BENCH    := scan_shift_top_tb
rsr_channel_SCAN_BLOCK  :=
otley_rsr_SCAN_BLOCK    := build/rsr_channel/scan/netlist.v

# $(call scan_shift_run,DIR,NETLIST,BLOCK_NETLIST,CHAINS,BENCH)
# The chains are traced in the netlist first. The simulation runs even when
# a chain is broken, so that every other chain is still judged.
define scan_shift_run
status=0; \
tclsh scripts/scan_chains.tcl $(2) $(4) $(1) $(3) > $(1)/chains.log 2>&1 || status=1; \
grep -E "^(FAIL|info)" $(1)/chains.log; \
test -f $(1)/scan_lengths.svh || exit 1; \
start=$$(date +%s); \
$(call gate_sim,$(CELL_MODELS) $(SCAN_MACRO_MODELS) $(3) $(2) tb/scan/scan_shift_check.sv tb/scan/$(5).sv,$(5),$(1),$(1)/shift.log) \
    || status=1; \
grep -E "^(PASS|FAIL)|SCAN SHIFT" $(1)/shift.log || tail -n 20 $(1)/shift.log; \
echo "simulation $$(( $$(date +%s) - start )) s"; \
grep -q "^SCAN SHIFT PASS" $(1)/shift.log || status=1; \
exit $$status
endef

define scan_shift_level
$(1)-scan-shift: build/$(1)/scan/netlist.v $$($(1)_SCAN_BLOCK) $$(CELL_MODELS) $$(SCAN_MACRO_MODELS) \
        scripts/scan_chains.tcl tb/scan/scan_shift_check.sv tb/scan/$$($(1)_SCAN_BENCH).sv
	$$(call scan_shift_run,build/$(1)/scan,build/$(1)/scan/netlist.v,$$($(1)_SCAN_BLOCK),$$($(1)_SCAN_CHAINS),$$($(1)_SCAN_BENCH))

.PHONY: $(1)-scan-shift
endef

$(foreach level,$(LEVELS),$(eval $(call scan_shift_level,$(level))))

# The top's check reads the partition's netlist too, so CI writes it once
# before both levels' checks start.
rsr_channel-scan-netlist: build/rsr_channel/scan/netlist.v

.PHONY: rsr_channel-scan-netlist

# The check must fail the partition's chain 1, cut in the middle, and its
# chain 2, inverted in the middle, and pass chains 0 and 3. The cut chain
# is also simulated with the lengths of the intact netlist, to show that
# the simulation finds it without the trace.
scan-shift-case: build/rsr_channel/scan/netlist.v $(CELL_MODELS) $(SCAN_MACRO_MODELS) \
        scripts/scan_chains.tcl tests/cases/scan_chain_faults.tcl \
        tb/scan/scan_shift_check.sv tb/scan/scan_shift_channel_tb.sv
	rm -rf build/scan_case
	mkdir -p build/scan_case/intact
	tclsh scripts/scan_chains.tcl $< 4 build/scan_case/intact > /dev/null
	tclsh tests/cases/scan_chain_faults.tcl $< build/scan_case/intact/scan_chains.txt build/scan_case/netlist.v
	if $(call gate_sim,$(CELL_MODELS) $(SCAN_MACRO_MODELS) build/scan_case/netlist.v tb/scan/scan_shift_check.sv tb/scan/scan_shift_channel_tb.sv,scan_shift_channel_tb,build/scan_case/intact,build/scan_case/intact/shift.log); \
	then echo "scan shift simulation passed a broken chain"; exit 1; fi
	grep -E "^FAIL chain 1:" build/scan_case/intact/shift.log
	if ( $(call scan_shift_run,build/scan_case,build/scan_case/netlist.v,,4,scan_shift_channel_tb) ) \
	    > build/scan_case/case.log 2>&1; \
	then cat build/scan_case/case.log; echo "scan shift check passed a broken chain"; exit 1; fi
	grep -E "^(FAIL|PASS)" build/scan_case/case.log
	grep -q "^FAIL chain 1:" build/scan_case/shift.log
	grep -q "^FAIL chain 2:" build/scan_case/shift.log
	grep -q "^PASS chain 0:" build/scan_case/shift.log
	grep -q "^PASS chain 3:" build/scan_case/shift.log

.PHONY: scan-shift-case

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Sign-off judges the whole RTL of a level. The file figures come from the
# same runs, with the simulator's own line and branch points.
define coverage_level
$(1)-coverage: longlife
	@mkdir -p build/signoff-coverage
	status=0; \
	signoff run signoff/$(1).toml --only coverage -j $$(THREADS) --out build/signoff-coverage/$(1) \
	    > build/signoff-coverage/$(1).log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)|SIGNOFF" build/signoff-coverage/$(1).log; \
	tclsh scripts/coverage_files.tcl build/signoff-coverage/$(1)/coverage 90 || status=1; \
	exit $$$$status

.PHONY: $(1)-coverage
endef

$(foreach level,$(LEVELS),$(eval $(call coverage_level,$(level))))

# The file figures must fail a copy of the partition's coverage data in
# which no point of the ingress was reached. It reads the data of the last
# rsr_channel-coverage.
coverage-files-case:
	test -d build/signoff-coverage/rsr_channel/coverage/line0 \
	    || { echo "no coverage data: run make rsr_channel-coverage"; exit 1; }
	rm -rf build/coverage_case
	mkdir -p build/coverage_case/line0
	for run in build/signoff-coverage/rsr_channel/coverage/line0/*.dat; do \
	    sed -E "/rtl\/rsr_ingress\.v/s/' [0-9]+$$/' 0/" "$$run" > "build/coverage_case/line0/$$(basename "$$run")"; \
	done
	if tclsh scripts/coverage_files.tcl build/coverage_case 90 > build/coverage_case/case.log; \
	then cat build/coverage_case/case.log; echo "coverage figures passed an unreached file"; exit 1; fi
	grep "^FAIL" build/coverage_case/case.log
	grep -q "^FAIL rtl/rsr_ingress.v" build/coverage_case/case.log

.PHONY: coverage-files-case

# ----------------------------------------------------------------------------
# Design report
# ----------------------------------------------------------------------------

REPORT_STAGES := 1_floorplan 2_place 3_cts 4_route 5_finish

# The report runs in the layout tool, so that a routed stage is extracted
# as the flow extracts it.
# $(call design_report,LEVEL,STAGE,DEF,LOG,CASE)
design_report = LEVEL=$(1) STAGE=$(2) STAGE_DEF=$(3) CHECK_CASE=$(5) PARTITION_VIEWS=$(PARTITION_VIEWS) REPORT_LOG=$(4) \
    ARRIVALS_OUT=$(if $(filter rsr_channel,$(1)),$(dir $(4))$(2).arrivals) PARTITION_ARRIVALS=$(PARTITION_ARRIVALS) \
    $(call layout_run,scripts/design_report.tcl,$(4))

# The top's skew across the block takes the partition's registers from the
# partition's own report on its latest routed stage.
PARTITION_ARRIVALS ?= $(lastword $(wildcard build/rsr_channel/report/4_route.arrivals \
                                            build/rsr_channel/report/5_finish.arrivals))

# Every stage database of the level is reported. LEVEL_REPORT_LAYOUT may
# name another build's layout folder, which is only read.
define design_report_level
$(1)_REPORT_LAYOUT ?= $$($(1)_LAYOUT)

$(1)-design-report: longlife $$(if $$(filter $$($(1)_LAYOUT),$$($(1)_REPORT_LAYOUT)),$$($(1)_LAST_DEF))
	@mkdir -p build/$(1)/report
	@status=0; found=0; \
	for stage in $$(REPORT_STAGES); do \
	    def=$$($(1)_REPORT_LAYOUT)/$$$$stage.def; \
	    [ -f $$$$def ] || continue; \
	    found=1; \
	    echo "$(1) $$$$stage"; \
	    $$(call design_report,$(1),$$$$stage,$$$$def,build/$(1)/report/$$$$stage.log) || status=1; \
	    grep -E "^(PASS|FAIL|info)|^[0-9]+ checks" build/$(1)/report/$$$$stage.log \
	        || { tail -n 5 build/$(1)/report/$$$$stage.log; status=1; }; \
	    grep -E "^Error" build/$(1)/report/$$$$stage.log && status=1; \
	done; \
	[ $$$$found = 1 ] || { echo "FAIL no stage database in $$($(1)_REPORT_LAYOUT)"; status=1; }; \
	exit $$$$status

.PHONY: $(1)-design-report
endef

$(foreach level,$(LEVELS),$(eval $(call design_report_level,$(level))))

# The report must fail a placed partition with two in five cells in SLVT and
# a clock trunk wire on M3.
design-report-case: longlife $(rsr_channel_LAYOUT)/2_place.def
	@mkdir -p build/rsr_channel/report/case
	if $(call design_report,rsr_channel,2_place,$(rsr_channel_LAYOUT)/2_place.def,build/rsr_channel/report/case/case.log,tests/cases/design_report_faults.tcl); \
	then echo "design report passed a broken layout"; exit 1; fi
	grep -E "^(PASS|FAIL)" build/rsr_channel/report/case/case.log
	grep -q "^FAIL SLVT share" build/rsr_channel/report/case/case.log
	grep -q "^FAIL clock trunk wire off M5-M6 .*(M3 " build/rsr_channel/report/case/case.log

.PHONY: design-report-case

# ----------------------------------------------------------------------------
# Clock trunk report
# ----------------------------------------------------------------------------

# $(call trunk_report,LEVEL,DATABASE,REPORT,LOG,CASE)
trunk_report = LEVEL=$(1) TRUNK_DB=$(2) REPORT=$(3) CHECK_CASE=$(5) PARTITION_VIEWS=$(PARTITION_VIEWS) \
    $(call layout_run,scripts/clock_trunk_report.tcl,$(4))

# Trunk wire by layer over the level's latest routed database. It fails on
# any trunk wire off the level's clock layers beyond the via landings.
define trunk_report_level
$(1)_TRUNK_DB ?= $$(lastword $$(wildcard $$($(1)_LAYOUT)/4_route.odb $$($(1)_LAYOUT)/5_finish.odb))

$(1)-trunk-report: longlife
	@mkdir -p build/$(1)/report
	@test -n "$$($(1)_TRUNK_DB)" || { echo "FAIL trunk-layers-$(1) no routed database in $$($(1)_LAYOUT)"; exit 1; }
	@status=0; \
	$$(call trunk_report,$(1),$$($(1)_TRUNK_DB),build/$(1)/report/trunk.rpt,build/$(1)/report/trunk.log,) || status=1; \
	grep -E "^(PASS|FAIL)" build/$(1)/report/trunk.log || { tail -n 5 build/$(1)/report/trunk.log; status=1; }; \
	exit $$$$status

.PHONY: $(1)-trunk-report
endef

$(foreach level,$(LEVELS),$(eval $(call trunk_report_level,$(level))))

# The report must fail a routed partition in which one clean trunk net
# gets 10 um of M3 away from its pins, and name that net.
trunk-report-case: longlife scripts/clock_trunk_report.tcl scripts/clock_trunk.tcl tests/cases/trunk_faults.tcl \
        $(rsr_channel_LAYOUT)/4_route.odb
	@mkdir -p build/rsr_channel/report/case
	if $(call trunk_report,rsr_channel,$(rsr_channel_LAYOUT)/4_route.odb,build/rsr_channel/report/case/trunk.rpt,build/rsr_channel/report/case/trunk.log,tests/cases/trunk_faults.tcl); \
	then echo "trunk report passed a trunk wire off its layers"; exit 1; fi
	grep -E "^(PASS|FAIL)|^case:" build/rsr_channel/report/case/trunk.log
	net=$$(sed -n 's/^case: 10 um of M3 on \([^ ]*\) .*/\1/p' build/rsr_channel/report/case/trunk.log); \
	test -n "$$net" && grep -F "  $$net " build/rsr_channel/report/case/trunk.rpt | grep -q "M3 1[0-9]\."

.PHONY: trunk-report-case

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

# $(call route_check,LEVEL,LAYOUT,OUT,CASE,STAGE)
route_check = $(call layout_env,$(1)) LAYOUT_DIR=$(2) CHECK_DIR=$(3) CHECK_CASE=$(4) ROUTE_STAGE=$(5) \
    $(call layout_run,scripts/check_route.tcl,$(3)/check.log)

# A slack or router DRC miss passes only while signoff/pending lists it under
# route-slack-LEVEL or route-drc-LEVEL. LEVEL_ROUTE_LAYOUT may name another
# build's layout folder, which is only read. The routed database checked is
# the ECO stage's, LEVEL_ROUTE_STAGE.
define route_check_level
$(1)_ROUTE_LAYOUT ?= $$($(1)_LAYOUT)
$(1)_ROUTE_STAGE  ?= 4_eco

$(1)-check-route: longlife scripts/check_route.tcl \
        $$(if $$(filter $$($(1)_LAYOUT),$$($(1)_ROUTE_LAYOUT)),$$($(1)_LAYOUT)/$$($(1)_ROUTE_STAGE).odb)
	@mkdir -p build/$(1)/route_check
	@status=0; \
	$$(call route_check,$(1),$$($(1)_ROUTE_LAYOUT),build/$(1)/route_check,,$$($(1)_ROUTE_STAGE)) || status=1; \
	grep -E "^(PASS|FAIL|info)|^[0-9]+ checks" build/$(1)/route_check/check.log \
	    || { tail -n 20 build/$(1)/route_check/check.log; status=1; }; \
	exit $$$$status

.PHONY: $(1)-check-route
endef

$(foreach level,$(LEVELS),$(eval $(call route_check_level,$(level))))

# The check must fail a routed partition with a constraint on a missing pin,
# an output without its delay, a macro moved off the core and its track
# grid, a macro's VDD pin off its net and a net without wire.
check-route-case: longlife scripts/check_route.tcl tests/cases/route_faults.tcl \
        $(if $(filter $(rsr_channel_LAYOUT),$(rsr_channel_ROUTE_LAYOUT)),$(rsr_channel_LAYOUT)/4_route.odb)
	@mkdir -p build/rsr_channel/route_case
	if $(call route_check,rsr_channel,$(rsr_channel_ROUTE_LAYOUT),build/rsr_channel/route_case,tests/cases/route_faults.tcl,4_route); \
	then echo "route check passed a broken layout"; exit 1; fi
	grep -E "^(PASS|FAIL)|^[0-9]+ checks" build/rsr_channel/route_case/check.log
	grep -q "^FAIL constraints that match nothing: [1-9]" build/rsr_channel/route_case/check.log
	grep -q "^FAIL unconstrained endpoints: [1-9]" build/rsr_channel/route_case/check.log
	grep -q "^FAIL .*macros.*off the track grid.*outside the core" build/rsr_channel/route_case/check.log
	grep -q "^FAIL supply pins .*(macros [1-9]" build/rsr_channel/route_case/check.log
	grep -q "^FAIL signal nets without wire: [1-9]" build/rsr_channel/route_case/check.log

.PHONY: check-route-case

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top's netlist with each partition's netlist and parasitics, from both
# levels' whole sign-off runs, at both corners in both modes. A miss fails
# unless signoff/pending lists its key.
FLAT_TOP_OUT       ?= build/signoff/otley_rsr
FLAT_PARTITION_OUT ?= build/signoff/rsr_channel

flat-timing: longlife scripts/flat_timing.tcl
	@mkdir -p build/flat_timing
	@status=0; \
	for corner in slow fast; do \
	    for mode in func shift; do \
	        TOP_OUT=$(FLAT_TOP_OUT) PARTITION_OUT=$(FLAT_PARTITION_OUT) CORNER=$$corner MODE=$$mode \
	        REPORT=build/flat_timing/$$corner-$$mode.txt LONGLIFE_DIR=$(LONGLIFE_DIR) \
	            $(call layout_run,scripts/flat_timing.tcl,build/flat_timing/$$corner-$$mode.log) \
	            || { tail -n 5 build/flat_timing/$$corner-$$mode.log; status=1; continue; }; \
	        cat build/flat_timing/$$corner-$$mode.txt; \
	    done; \
	done; \
	for key in $$(grep -h "^FAIL" build/flat_timing/slow-*.txt build/flat_timing/fast-*.txt 2>/dev/null | awk '{print $$2}'); do \
	    grep -q "^$$key " signoff/pending || { echo "FAIL $$key is not in signoff/pending"; status=1; }; \
	done; \
	exit $$status

.PHONY: flat-timing

# Flat timing must fail in shift mode, where it passes, with one register
# path's net slowed past the period.
flat-timing-case: longlife scripts/flat_timing.tcl tests/cases/flat_timing_faults.tcl
	@mkdir -p build/flat_timing
	TOP_OUT=$(FLAT_TOP_OUT) PARTITION_OUT=$(FLAT_PARTITION_OUT) CORNER=slow MODE=shift \
	REPORT=build/flat_timing/case.txt LONGLIFE_DIR=$(LONGLIFE_DIR) CHECK_CASE=tests/cases/flat_timing_faults.tcl \
	    $(call layout_run,scripts/flat_timing.tcl,build/flat_timing/case.log)
	grep -E "^(PASS|FAIL)|^case:" build/flat_timing/case.log
	grep -q "^FAIL flat-slow-shift-setup" build/flat_timing/case.txt || { echo "flat timing passed a slowed path"; exit 1; }

.PHONY: flat-timing-case

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# The folder check must pass a small stand-in of the hand-off under the real
# view names, and fail a copy without the partition's abstract, one whose
# manifest gives the top's netlist a wrong checksum, and one with a stray
# file.
HANDOFF_CASE := build/handoff_case

handoff-check-case: scripts/handoff_manifest.py
	rm -rf $(HANDOFF_CASE)
	for view in $(HANDOFF_VIEWS); do \
	    mkdir -p $(HANDOFF_CASE)/intact/$$(dirname $$view) $(HANDOFF_CASE)/made/$$(dirname $$view); \
	    echo "stand-in for $$view" > $(HANDOFF_CASE)/intact/$$view; \
	    printf 'case\tcase\tstand-in\n' > $(HANDOFF_CASE)/made/$$view; \
	done
	python3 scripts/handoff_manifest.py write $(HANDOFF_CASE)/intact $(HANDOFF_CASE)/made case case $(HANDOFF_VIEWS)
	python3 scripts/handoff_manifest.py check $(HANDOFF_CASE)/intact $(HANDOFF_VIEWS)
	cp -r $(HANDOFF_CASE)/intact $(HANDOFF_CASE)/missing
	rm $(HANDOFF_CASE)/missing/rsr_channel/rsr_channel.lef
	if python3 scripts/handoff_manifest.py check $(HANDOFF_CASE)/missing $(HANDOFF_VIEWS) > $(HANDOFF_CASE)/missing.log; \
	then echo "hand-off check passed a missing view"; exit 1; fi
	grep "^FAIL" $(HANDOFF_CASE)/missing.log
	grep -q "^FAIL handoff view missing: rsr_channel/rsr_channel.lef" $(HANDOFF_CASE)/missing.log
	cp -r $(HANDOFF_CASE)/intact $(HANDOFF_CASE)/checksum
	sed -i -E '/^otley_rsr\/otley_rsr\.v /s/[0-9a-f]{64}/$(subst $(space),,$(foreach digit,1 2 3 4 5 6 7 8,00000000))/' \
	    $(HANDOFF_CASE)/checksum/manifest.txt
	! cmp -s $(HANDOFF_CASE)/intact/manifest.txt $(HANDOFF_CASE)/checksum/manifest.txt \
	    || { echo "handoff-check-case: the wrong checksum was not planted"; exit 1; }
	if python3 scripts/handoff_manifest.py check $(HANDOFF_CASE)/checksum $(HANDOFF_VIEWS) > $(HANDOFF_CASE)/checksum.log; \
	then echo "hand-off check passed a wrong checksum"; exit 1; fi
	grep "^FAIL" $(HANDOFF_CASE)/checksum.log
	grep -q "^FAIL handoff checksum of otley_rsr/otley_rsr.v" $(HANDOFF_CASE)/checksum.log
	cp -r $(HANDOFF_CASE)/intact $(HANDOFF_CASE)/extra
	echo "stray" > $(HANDOFF_CASE)/extra/otley_rsr/notes.txt
	if python3 scripts/handoff_manifest.py check $(HANDOFF_CASE)/extra $(HANDOFF_VIEWS) > $(HANDOFF_CASE)/extra.log; \
	then echo "hand-off check passed a stray file"; exit 1; fi
	grep "^FAIL" $(HANDOFF_CASE)/extra.log
	grep -q "^FAIL handoff extra file: otley_rsr/notes.txt" $(HANDOFF_CASE)/extra.log

.PHONY: handoff-check-case

# ----------------------------------------------------------------------------
# Acceptance sweep
# ----------------------------------------------------------------------------

# Every case of the acceptance rate at every burst size from the smallest to
# 240 slots: a channel alone on its port in the partition bench, whose
# crossbar model has the crossbar's six-cycle credit loop, and in the top
# bench two to a port and, for the jobs of one or two beats, alone on it
# behind the engine slice, which the partition does not hold. The sign-off
# benches sample a few sizes, because the sweep takes minutes. Each case
# sweeps every size SWEEP_DRAWS times with new jobs, in runs of SWEEP_CHUNK
# draws side by side; run N starts the bench's generator from seed N, and
# run 0 from the bench's own start, so its first draw is the sweep of one
# draw a size. A case under 990 at any draw fails unless signoff/pending
# lists its key, accept-CASE. The cases of mixed keep, which have twice the
# sizes, start first.
SWEEP_DRAWS   ?= 64
SWEEP_CHUNK   ?= 16
SWEEP_CHUNKS  := $(shell seq 0 $$(( $(SWEEP_DRAWS) / $(SWEEP_CHUNK) - 1 )))
SWEEP_LENGTHS := one-beat two-beat one-or-two-beat
SWEEP_MODELS  := $(sort $(wildcard tb/models/*.v))

rsr_channel_SWEEP_CASES := alone-mixed-jobs \
    $(foreach length,$(SWEEP_LENGTHS),$(foreach keep,full mixed,alone-$(length)-$(keep)))
otley_rsr_SWEEP_CASES   := $(foreach keep,mixed full,$(foreach length,$(SWEEP_LENGTHS),shared-$(length)-$(keep))) \
    $(foreach keep,mixed full,$(foreach length,$(SWEEP_LENGTHS),top-alone-$(length)-$(keep)))

bench_field = $(shell python3 -c 'import json, sys; field = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(" ".join(field) if isinstance(field, list) else field)' $(1) $(2))

# $(call sweep_judge,PENDING,REPORT,LOG_DIR,CASES)
sweep_judge = tclsh scripts/accept_sweep.tcl $(1) $(2) $(SWEEP_DRAWS) \
    $(foreach case,$(4),$(foreach chunk,$(SWEEP_CHUNKS),$(case) $(3)/$(case)/$(chunk).log))

define accept_sweep_level
$(1)_SWEEP_TOP   := $$(call bench_field,designs/$(1).json,top)
$(1)_SWEEP_FILES := $$(call bench_field,designs/$(1).json,files) $$($(1)_RTL) $$(SWEEP_MODELS)
$(1)_SWEEP_LOGS  := $$(foreach case,$$($(1)_SWEEP_CASES),$$(foreach chunk,$$(SWEEP_CHUNKS),build/accept_sweep/$(1)/$$(case)/$$(chunk).log))

$$($(1)_SWEEP_LOGS): build/accept_sweep/$(1)/%.log: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	$$(call bench_sim,$$($(1)_SWEEP_FILES),$$($(1)_SWEEP_TOP),+test=accept_sweep +sweep=$$(patsubst %/,%,$$(dir $$*)) \
	    +seed=$$(notdir $$*) +first_draw=$$$$(( $$(notdir $$*) * $$(SWEEP_CHUNK) + 1 )) +draws=$$(SWEEP_CHUNK),$$@)

$(1)-accept-sweep:
	@start=$$$$(date +%s); \
	$$(MAKE) --no-print-directory -j $$(THREADS) $$($(1)_SWEEP_LOGS) > /dev/null; \
	echo "simulation $$$$(( $$$$(date +%s) - start )) s"; \
	$$(call sweep_judge,signoff/pending,build/accept_sweep/$(1).txt,build/accept_sweep/$(1),$$($(1)_SWEEP_CASES)); \
	status=$$$$?; cat build/accept_sweep/$(1).txt; exit $$$$status

.PHONY: $(1)-accept-sweep
endef

$(foreach level,$(LEVELS),$(eval $(call accept_sweep_level,$(level))))

accept-sweep: rsr_channel-accept-sweep otley_rsr-accept-sweep

.PHONY: accept-sweep

# The judge must fail copies of the partition's last sweep logs with one
# burst of mixed jobs planted at 900, every draw of one size of two-beat
# jobs with full keep missing, one draw of one size of two-beat jobs with
# mixed keep missing, one burst of jobs of one or two beats given twice, and
# a failed run of some draws of one-beat jobs. It reads no open items, so
# that a listed case cannot hide the planted rate.
SWEEP_CASE      := build/accept_sweep/case
SWEEP_LAST      := $(lastword $(SWEEP_CHUNKS))
SWEEP_CASE_LIST := alone-mixed-jobs alone-two-beat-full alone-two-beat-mixed alone-one-or-two-beat-full \
                   alone-one-beat-full

accept-sweep-case: scripts/accept_sweep.tcl
	for case in $(SWEEP_CASE_LIST); do for chunk in $(SWEEP_CHUNKS); do \
	    test -f build/accept_sweep/rsr_channel/$$case/$$chunk.log \
	        || { echo "no sweep log of $$case, part $$chunk: run make rsr_channel-accept-sweep"; exit 1; }; \
	done; done
	rm -rf $(SWEEP_CASE)
	for case in $(SWEEP_CASE_LIST); do mkdir -p $(SWEEP_CASE)/$$case; \
	    cp build/accept_sweep/rsr_channel/$$case/*.log $(SWEEP_CASE)/$$case/; done
	sed -i -E 's/^(sweep alone-mixed-jobs 120 slots, [0-9]+ interleaved, draw 1:) [0-9]+ /\1 900 /' \
	    $(SWEEP_CASE)/alone-mixed-jobs/0.log
	grep -q "^sweep alone-mixed-jobs 120 slots, [0-9]* interleaved, draw 1: 900 per" $(SWEEP_CASE)/alone-mixed-jobs/0.log \
	    || { echo "accept-sweep-case: the slow burst was not planted"; exit 1; }
	sed -i "/^sweep alone-two-beat-full 100 slots, draw /d" $(SWEEP_CASE)/alone-two-beat-full/*.log
	sed -i "/^sweep alone-two-beat-mixed 57 slots, draw 2:/d" $(SWEEP_CASE)/alone-two-beat-mixed/0.log
	sed -i -E 's/^(sweep alone-one-or-two-beat-full 40 slots, draw 1: .*)$$/\1\n\1/' \
	    $(SWEEP_CASE)/alone-one-or-two-beat-full/0.log
	test "$$(grep -c '^sweep alone-one-or-two-beat-full 40 slots, draw 1:' $(SWEEP_CASE)/alone-one-or-two-beat-full/0.log)" = 2 \
	    || { echo "accept-sweep-case: the repeated burst was not planted"; exit 1; }
	sed -i -e 's/^BENCH PASS$$/BENCH FAIL watchdog/' -e 's/^exit 0$$/exit 1/' \
	    $(SWEEP_CASE)/alone-one-beat-full/$(SWEEP_LAST).log
	if $(call sweep_judge,/dev/null,$(SWEEP_CASE)/report.txt,$(SWEEP_CASE),$(SWEEP_CASE_LIST)) \
	    > $(SWEEP_CASE)/case.log; \
	then cat $(SWEEP_CASE)/case.log; echo "acceptance sweep passed a planted fault"; exit 1; fi
	grep "^FAIL" $(SWEEP_CASE)/case.log
	grep -q "^FAIL accept-alone-mixed-jobs: 900 per 1,000 at 120 slots over $(SWEEP_DRAWS) draws" $(SWEEP_CASE)/case.log
	grep -q "^FAIL accept-alone-two-beat-full: 1 sizes not measured, first 100" $(SWEEP_CASE)/case.log
	grep -q "^FAIL accept-alone-two-beat-mixed: 1 sizes without $(SWEEP_DRAWS) draws of each interleave, first 57" \
	    $(SWEEP_CASE)/case.log
	grep -q "^FAIL accept-alone-one-or-two-beat-full: bursts measured twice, first 40 slots, draw 1" $(SWEEP_CASE)/case.log
	grep -q "^FAIL accept-alone-one-beat-full: the simulation did not pass .*/$(SWEEP_LAST).log" $(SWEEP_CASE)/case.log

.PHONY: accept-sweep-case
