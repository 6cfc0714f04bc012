# ============================================================================
# tools.mk
# Synthesis and equivalence rules for gatesyn and eqcheck
# ============================================================================

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
EQUIV_WALL_S  ?= 1800

PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
            $(foreach flavour,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x34,$(PLATFORM_LEF_DIR)/$(macro).lef)

rsr_channel_BLACKBOXES :=
otley_rsr_BLACKBOXES   := rsr_channel
rsr_channel_PLANNED    := 37000 74000
otley_rsr_PLANNED      := 30000 60000
rsr_channel_CLOCKS     := 'clk'
otley_rsr_CLOCKS       := 'clk', 'fab_clk'
rsr_channel_CONTROL    := on
otley_rsr_CONTROL      := off
rsr_channel_STAGE_LEFS := $(KIT_LEFS)
otley_rsr_STAGE_LEFS   := $(KIT_LEFS) build/rsr_channel/views/rsr_channel.lef

# The top's scan stitching drives each partition's scan_in from a top
# segment, where the RTL wires it to the scan_in port. With scan_en held low
# the partition's own proof shows that scan_in reaches nothing, so both sides
# tie those black-box pins low: pin, width, instance count.
rsr_channel_EQ_TIE :=
otley_rsr_EQ_TIE   := scan_in 4 8

# A level that lists the x findings of its reference here is proved with
# golden_x: dont_care, and only while the findings stay exactly these, in
# sorted order. The job file gives the reason for each.
rsr_channel_EQ_X := x Const in rsr_channel;x Index in rsr_channel;x u_injector.u_dat_queue.head;
otley_rsr_EQ_X   :=

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist is copied out of the run only when its content changes, so the
# layout stages see a new date only for a new netlist.
define synth_level
build/$(1)/synth/inputs.hash: $$($(1)_RTL) constraints/$(1).sdc tools/synth.tcl \
        scripts/cell_counts.tcl $$(LONGLIFE_FILES) FORCE
	$$(call content_hash,$$(SYNTH_VERSION) $$($(1)_BLACKBOXES) $$($(1)_PLANNED))

build/$(1)/synth/synth.stamp: build/$(1)/synth/inputs.hash
	@mkdir -p build/$(1)/synth/run
	gatesyn tools/synth.tcl $(1) build/$(1)/synth/run constraints/$(1).sdc $$(THREADS) \
	    "$$($(1)_BLACKBOXES)" $$($(1)_RTL) > build/$(1)/synth/synth.log 2>&1 \
	    || { tail -n 30 build/$(1)/synth/synth.log; exit 1; }
	cmp -s build/$(1)/synth/run/netlist.v build/$(1)/synth/netlist.v \
	    || cp build/$(1)/synth/run/netlist.v build/$(1)/synth/netlist.v
	grep -E 'FLOW-04[0-2]|SDC-00' build/$(1)/synth/synth.log || true
	tclsh scripts/cell_counts.tcl build/$(1)/synth/netlist.v $$($(1)_PLANNED) \
	    build/$(1)/synth/cell_counts.txt
	touch $$@

build/$(1)/synth/netlist.v: build/$(1)/synth/synth.stamp ;

$(1)-synth: build/$(1)/synth/synth.stamp

.PHONY: $(1)-synth
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses a path through the build link and inputs in its working
# folder, so it runs in the real folder with its inputs one level down. The
# candidate is the netlist of LEVEL_LAST_DEF, or the synthesized one while
# that is empty.
define equiv_level
$(1)-equiv: build/$(1)/synth/synth.stamp $$($(1)_LAST_DEF)
	$$(eval $(1)_EQ := $$(realpath build)/$(1)/eqcheck)
	rm -rf $$($(1)_EQ)
	mkdir -p $$($(1)_EQ)/in
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(SLOW_CELL_LIBS) $$(MACRO_LIBS)) \
	    $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) --remove-port scan_out \
	    -o $$($(1)_EQ)/in/ref.v --findings $$($(1)_EQ)/findings.txt $$($(1)_RTL) \
	    > $$($(1)_EQ)/ref.log 2>&1 || { tail -n 30 $$($(1)_EQ)/ref.log; exit 1; }
	$$(if $$($(1)_EQ_X),test "$$$$(grep '^x ' $$($(1)_EQ)/findings.txt | LC_ALL=C sort | tr '\n' ';')" = "$$($(1)_EQ_X)" \
	    || { echo "$(1)-equiv: golden_x needs a review because the x findings of the reference changed"; \
	         grep '^x ' $$($(1)_EQ)/findings.txt; exit 1; })
	$$(if $$($(1)_LAST_DEF),STAGE_DEF=$$($(1)_LAST_DEF) NETLIST_OUT=$$($(1)_EQ)/stage.v \
	    LEF_FILES="$$($(1)_STAGE_LEFS)" laypnr -no_init -no_splash -exit tools/stage_netlist.tcl \
	    > $$($(1)_EQ)/stage.log 2>&1 || { tail -n 30 $$($(1)_EQ)/stage.log; exit 1; }, \
	    cp build/$(1)/synth/netlist.v $$($(1)_EQ)/stage.v)
	tclsh scripts/remove_outputs.tcl $$($(1)_EQ)/stage.v $$($(1)_EQ)/in/net.v $(1) scan_out
	$$(if $$($(1)_EQ_TIE),tclsh scripts/tie_block_inputs.tcl $$($(1)_EQ)/in/ref.v $$($(1)_EQ)/in/ref.v $$($(1)_EQ_TIE))
	$$(if $$($(1)_EQ_TIE),tclsh scripts/tie_block_inputs.tcl $$($(1)_EQ)/in/net.v $$($(1)_EQ)/in/net.v $$($(1)_EQ_TIE))
	cp -r build/$(1)/synth/run/stages $$($(1)_EQ)/in/stages
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(SLOW_CELL_LIBS) $$(MACRO_LIBS),'$$(lib)'))|" \
	    -e "s|@CLOCKS@|$$($(1)_CLOCKS)|" -e "s|@CONTROL_RULE@|$$($(1)_CONTROL)|" \
	    -e "s|@GOLDEN_X@|$$(if $$($(1)_EQ_X),dont_care,free)|" \
	    -e "s|@WALL@|$$(EQUIV_WALL_S)|" -e "s|@THREADS@|$$(THREADS)|" \
	    tools/eqcheck.yaml > $$($(1)_EQ)/job.yaml
	cd $$($(1)_EQ) && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; \
	    tail -n 15 run.log; echo "eqcheck $(1): exit $$$$status"; exit $$$$status

.PHONY: $(1)-equiv
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

# The routed netlist against the placed one, which LEVEL-equiv proves equal
# to the RTL. LEVEL_ROUTE_DEF names the routed stage, by default the ECO
# stage's; the top's partitions are boxes compared at their pins, read from
# the partition's view.
rsr_channel_ROUTE_DEF  ?= build/rsr_channel/layout/4_eco.def
otley_rsr_ROUTE_DEF    ?= build/otley_rsr/layout/4_eco.def
rsr_channel_STAGE_LIBS :=
otley_rsr_STAGE_LIBS   := build/rsr_channel/views/rsr_channel_slow.lib

# $(call equiv_route_run,LEVEL,FOLDER,ROUTED_NETLIST_EDIT)
define equiv_route_run
	rm -rf $(2)
	mkdir -p $(2)/in
	STAGE_DEF=build/$(1)/layout/2_place.def NETLIST_OUT=$(2)/in/place.v \
	    LEF_FILES="$($(1)_STAGE_LEFS)" laypnr -no_init -no_splash -exit tools/stage_netlist.tcl \
	    > $(2)/place.log 2>&1 || { tail -n 30 $(2)/place.log; exit 1; }
	STAGE_DEF=$($(1)_ROUTE_DEF) NETLIST_OUT=$(2)/route.v \
	    LEF_FILES="$($(1)_STAGE_LEFS)" laypnr -no_init -no_splash -exit tools/stage_netlist.tcl \
	    > $(2)/route.log 2>&1 || { tail -n 30 $(2)/route.log; exit 1; }
	$(if $(3),$(3) $(2)/route.v > $(2)/in/route.v,cp $(2)/route.v $(2)/in/route.v)
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS) $(abspath $($(1)_STAGE_LIBS)),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$($(1)_CLOCKS)|" -e "s|@CONTROL_RULE@|$($(1)_CONTROL)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck_stages.yaml > $(2)/job.yaml
endef

define equiv_route_level
$(1)-equiv-route: build/$(1)/layout/2_place.def $$($(1)_ROUTE_DEF) $$($(1)_STAGE_LIBS)
	$$(call equiv_route_run,$(1),$$(realpath build)/$(1)/eqcheck_route,)
	cd $$(realpath build)/$(1)/eqcheck_route && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; \
	    tail -n 3 run.log; echo "eqcheck $(1) placed against routed: exit $$$$status"; exit $$$$status

.PHONY: $(1)-equiv-route
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_route_level,$(level))))

# The routed proof must fail on a routed netlist with one AND gate drawn as
# an OR gate.
EQUIV_ROUTE_FAULT := sed -e '0,/^ *AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /'

equiv-route-case: build/rsr_channel/layout/2_place.def $(rsr_channel_ROUTE_DEF)
	$(call equiv_route_run,rsr_channel,$(realpath build)/rsr_channel/eqcheck_route_case,$(EQUIV_ROUTE_FAULT))
	cmp -s $(realpath build)/rsr_channel/eqcheck_route_case/route.v \
	    $(realpath build)/rsr_channel/eqcheck_route_case/in/route.v \
	    && { echo "equiv-route-case: the fault was not planted"; exit 1; } || true
	cd $(realpath build)/rsr_channel/eqcheck_route_case && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 2 run.log; \
	    if [ $$status -eq 0 ]; then echo "equiv-route-case: a faulty routed netlist passed"; exit 1; fi; \
	    grep -q "differs\|NOT EQUIVALENT" run.log \
	        || { echo "equiv-route-case: exit $$status without a difference"; exit 1; }; \
	    echo "equiv-route-case: the faulty netlist failed (exit $$status)"

.PHONY: equiv-route-case

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# The simulator runs in four states, so a control output that no reset
# reaches stays x and fails the run.
RESET_STATE_MODELS := $(sort $(wildcard tb/models/*.v))

# $(call reset_state_run,RTL,BENCH,TOP,LOG)
reset_state_run = poppy sim $(RESET_STATE_MODELS) $(1) $(2) --top $(3) --seed 1 > $(4) 2>&1

rsr_channel-reset-state: $(rsr_channel_RTL) tb/reset_state_channel_tb.sv $(RESET_STATE_MODELS)
	@mkdir -p build/reset_state
	$(call reset_state_run,$(rsr_channel_RTL),tb/reset_state_channel_tb.sv,reset_state_channel_tb,build/reset_state/rsr_channel.log) \
	    || { grep -E "ERROR|FATAL|error" build/reset_state/rsr_channel.log | head -n 20; exit 1; }
	grep "RESET STATE PASS" build/reset_state/rsr_channel.log

otley_rsr-reset-state: $(otley_rsr_RTL) tb/reset_state_top_tb.sv $(RESET_STATE_MODELS)
	@mkdir -p build/reset_state
	$(call reset_state_run,$(otley_rsr_RTL),tb/reset_state_top_tb.sv,reset_state_top_tb,build/reset_state/otley_rsr.log) \
	    || { grep -E "ERROR|FATAL|error" build/reset_state/otley_rsr.log | head -n 20; exit 1; }
	grep "RESET STATE PASS" build/reset_state/otley_rsr.log

# The check must fail on a copy of the top whose link_up registers lost
# their reset.
reset-state-case: $(otley_rsr_RTL) tb/reset_state_top_tb.sv $(RESET_STATE_MODELS)
	@mkdir -p build/reset_state/case
	sed 's/link_up_q\[r\] <= 1.b0;/link_up_q[r] <= link_up_q[r];/' rtl/rsr_xbar.v > build/reset_state/case/rsr_xbar.v
	grep -q 'link_up_q\[r\] <= link_up_q\[r\];' build/reset_state/case/rsr_xbar.v \
	    || { echo "reset-state-case: the lost reset could not be planted"; exit 1; }
	if $(call reset_state_run,$(subst rtl/rsr_xbar.v,build/reset_state/case/rsr_xbar.v,$(otley_rsr_RTL)),tb/reset_state_top_tb.sv,reset_state_top_tb,build/reset_state/case.log); \
	then echo "reset state check passed a lost reset"; exit 1; fi
	grep "RESET STATE FAIL" build/reset_state/case.log

.PHONY: rsr_channel-reset-state otley_rsr-reset-state reset-state-case

# ----------------------------------------------------------------------------
# Tools on the machine
# ----------------------------------------------------------------------------

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

tools-present:
	@missing=""; \
	for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	if [ -n "$$missing" ]; then echo "not installed on this machine:$$missing"; exit 1; fi

.PHONY: tools-present
