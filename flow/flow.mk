# ============================================================================
# flow.mk
# Layout stages of the partition and the top
# ============================================================================

LAYOUT_ROOT         ?= build
LONGLIFE_DIR        ?= build/longlife
rsr_channel_NETLIST ?= build/rsr_channel/synth/netlist.v
otley_rsr_NETLIST   ?= build/otley_rsr/synth/netlist.v
rsr_channel_SDC     ?= constraints/rsr_channel.sdc
otley_rsr_SDC       ?= constraints/otley_rsr.sdc

# The partition's views come from its latest finished stage.
rsr_channel_VIEWS_FROM ?= 5_finish
PARTITION_VIEWS        := $(LAYOUT_ROOT)/rsr_channel/views
PARTITION_VIEW_FILES   := $(PARTITION_VIEWS)/rsr_channel.lef \
                          $(addprefix $(PARTITION_VIEWS)/rsr_channel_,slow.lib typical.lib fast.lib)

FLOW_LIB    := flow/lib/common.tcl flow/lib/scan.tcl tools/layout_hooks.tcl
FLOW_INPUTS  = $(LONGLIFE_DIR)/corners.tcl $(LONGLIFE_DIR)/longlife.sdc $(FLOW_LIB)
BACK_INPUTS  = $(FLOW_INPUTS) flow/lib/backend.tcl

# Kit views for the GDS merge
PYTHON_EXE      ?= python3
KIT_DIR         := $(FLOW_HOME)/platforms/asap7
KIT_CELL_GDS    := $(foreach flavour,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LAYOUT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x34,$(KIT_DIR)/lef/$(macro).lef)

# The kit ships its SRAMs without a layout. Their cells stay empty in the
# GDS, and sign-off takes them as black boxes. Any other empty cell fails.
EMPTY_CELLS := fakeram.*

rsr_channel_GDS_LEFS  := $(KIT_LAYOUT_LEFS)
otley_rsr_GDS_LEFS    := $(KIT_LAYOUT_LEFS) $(PARTITION_VIEWS)/rsr_channel.lef
rsr_channel_GDS_CELLS := $(KIT_CELL_GDS)
otley_rsr_GDS_CELLS   := $(KIT_CELL_GDS) $(LAYOUT_ROOT)/rsr_channel/final.gds

# $(call layout_env,LEVEL)
layout_env = LEVEL=$(1) LAYOUT_DIR=$($(1)_LAYOUT) NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) \
             LONGLIFE_DIR=$(LONGLIFE_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
             PARTITION_VIEWS=$(PARTITION_VIEWS)

# ----------------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------------

# Each stage's database depends on a stamp of its inputs' content, which is
# rewritten only when that content changes, so a touched file or a fresh
# checkout redoes nothing. A stage's inputs include the database of the
# stage before it, so a stage that is redone with the same result stops
# there. The finish stage reads the ECO stage's database. The top's stages
# all read the partition's views, which the floorplan's database does not
# hold, so every stage hashes them.
define layout_level
$(1)_LAYOUT := $(LAYOUT_ROOT)/$(1)/layout

$$($(1)_LAYOUT)/1_floorplan.inputs.hash: $$($(1)_NETLIST) $$($(1)_SDC) $$(FLOW_INPUTS) \
        flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2) FORCE
	$$(call content_hash,$$(LAYOUT_VERSION))

$$($(1)_LAYOUT)/1_floorplan.odb: $$($(1)_LAYOUT)/1_floorplan.inputs.hash
	$$(call layout_env,$(1)) $$(call layout_run,flow/$(1)/floorplan.tcl,$$(@D)/1_floorplan.log)

$$($(1)_LAYOUT)/2_place.inputs.hash: $$($(1)_LAYOUT)/1_floorplan.odb $$($(1)_SDC) $$(FLOW_INPUTS) \
        flow/$(1)/setup.tcl flow/$(1)/place.tcl $(2) FORCE
	$$(call content_hash,$$(LAYOUT_VERSION))

$$($(1)_LAYOUT)/2_place.odb: $$($(1)_LAYOUT)/2_place.inputs.hash
	$$(call layout_env,$(1)) $$(call layout_run,flow/$(1)/place.tcl,$$(@D)/2_place.log)
	sed -n '/GRT-0096/,/^Total/p' $$(@D)/2_place.log >> $$(@D)/2_place.rpt

$$($(1)_LAYOUT)/3_cts.inputs.hash: $$($(1)_LAYOUT)/2_place.odb $$($(1)_SDC) $$(BACK_INPUTS) \
        flow/$(1)/setup.tcl flow/$(1)/cts.tcl $(2) $(3) FORCE
	$$(call content_hash,$$(LAYOUT_VERSION))

$$($(1)_LAYOUT)/3_cts.odb: $$($(1)_LAYOUT)/3_cts.inputs.hash
	$$(call layout_env,$(1)) $$(call layout_run,flow/$(1)/cts.tcl,$$(@D)/3_cts.log)

$$($(1)_LAYOUT)/4_route.inputs.hash: $$($(1)_LAYOUT)/3_cts.odb $$($(1)_SDC) $$(BACK_INPUTS) \
        flow/$(1)/setup.tcl flow/$(1)/route.tcl $(2) $(3) FORCE
	$$(call content_hash,$$(LAYOUT_VERSION))

$$($(1)_LAYOUT)/4_route.odb: $$($(1)_LAYOUT)/4_route.inputs.hash
	$$(call layout_env,$(1)) $$(call layout_run,flow/$(1)/route.tcl,$$(@D)/4_route.log)
	sed -n '/GRT-0096/,/^Total/p' $$(@D)/4_route.log >> $$(@D)/4_route.rpt

$$($(1)_LAYOUT)/4_eco.inputs.hash: $$($(1)_LAYOUT)/4_route.odb $$($(1)_SDC) $$(BACK_INPUTS) \
        flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(2) $(3) FORCE
	$$(call content_hash,$$(LAYOUT_VERSION))

$$($(1)_LAYOUT)/4_eco.odb: $$($(1)_LAYOUT)/4_eco.inputs.hash
	$$(call layout_env,$(1)) $$(call layout_run,flow/$(1)/eco.tcl,$$(@D)/4_eco.log)
	cat $$(@D)/4_eco.summary.rpt

$$($(1)_LAYOUT)/5_finish.inputs.hash: $$($(1)_LAYOUT)/4_eco.odb $$($(1)_SDC) $$(BACK_INPUTS) \
        flow/$(1)/setup.tcl flow/$(1)/finish.tcl $(2) $(3) FORCE
	$$(call content_hash,$$(LAYOUT_VERSION))

$$($(1)_LAYOUT)/5_finish.odb: $$($(1)_LAYOUT)/5_finish.inputs.hash
	$$(call layout_env,$(1)) ROUTED_STAGE=4_eco $$(call layout_run,flow/$(1)/finish.tcl,$$(@D)/5_finish.log)

$$($(1)_LAYOUT)/1_floorplan.def: $$($(1)_LAYOUT)/1_floorplan.odb ;
$$($(1)_LAYOUT)/2_place.def: $$($(1)_LAYOUT)/2_place.odb ;
$$($(1)_LAYOUT)/3_cts.def: $$($(1)_LAYOUT)/3_cts.odb ;
$$($(1)_LAYOUT)/4_route.def: $$($(1)_LAYOUT)/4_route.odb ;
$$($(1)_LAYOUT)/4_eco.def: $$($(1)_LAYOUT)/4_eco.odb ;
$$($(1)_LAYOUT)/5_finish.def: $$($(1)_LAYOUT)/5_finish.odb ;
$(LAYOUT_ROOT)/$(1)/final.def: $$($(1)_LAYOUT)/5_finish.odb ;

$(LAYOUT_ROOT)/$(1)/final_gds.inputs.hash: $(LAYOUT_ROOT)/$(1)/final.def scripts/merge_gds.py \
        $$($(1)_GDS_CELLS) $$($(1)_GDS_LEFS) FORCE
	$$(call content_hash,$(EMPTY_CELLS))

$(LAYOUT_ROOT)/$(1)/final.gds: $(LAYOUT_ROOT)/$(1)/final_gds.inputs.hash
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LAYOUT_ROOT)/$(1)/final.def --top $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lefs "$$($(1)_GDS_LEFS)" --cells "$$($(1)_GDS_CELLS)" --allow-empty '$(EMPTY_CELLS)' \
	    --out $$@ > $$(@D)/final_gds.log 2>&1 || { tail -n 20 $$(@D)/final_gds.log; rm -f $$@; exit 1; }
	tail -n 3 $$(@D)/final_gds.log

$(1)-floorplan: $$($(1)_LAYOUT)/1_floorplan.odb
$(1)-place: $$($(1)_LAYOUT)/2_place.odb
$(1)-cts: $$($(1)_LAYOUT)/3_cts.odb
$(1)-route: $$($(1)_LAYOUT)/4_route.odb
$(1)-eco: $$($(1)_LAYOUT)/4_eco.odb
$(1)-finish: $$($(1)_LAYOUT)/5_finish.odb
$(1)-gds: $(LAYOUT_ROOT)/$(1)/final.gds

$(1)-picture: $$($(1)_LAYOUT)/2_place.def
	LEVEL=$(1) STAGE_DEF=$$< PICTURE=$$($(1)_LAYOUT)/2_place.png PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $$($(1)_LAYOUT)/picture.log 2>&1
	mkdir -p doc/images
	magick $$($(1)_LAYOUT)/2_place.png -resize 900x -colors 64 -strip doc/images/$(1)_place.png

$(1)-picture-route: $$($(1)_LAYOUT)/5_finish.def
	LEVEL=$(1) STAGE_DEF=$$< PICTURE=$$($(1)_LAYOUT)/5_finish.png PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $$($(1)_LAYOUT)/picture_route.log 2>&1
	mkdir -p doc/images
	magick $$($(1)_LAYOUT)/5_finish.png -resize 900x -colors 64 -strip doc/images/$(1)_route.png

$(1)-check: $$($(1)_LAYOUT)/1_floorplan.def $$($(1)_LAYOUT)/2_place.def
	for stage in 1_floorplan 2_place; do \
	    LEVEL=$(1) STAGE=$$$$stage STAGE_DEF=$$($(1)_LAYOUT)/$$$$stage.def PARTITION_VIEWS=$(PARTITION_VIEWS) \
	        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	        > $$($(1)_LAYOUT)/check_$$$$stage.log 2>&1 || { grep -E "^(FAIL|Error)" $$($(1)_LAYOUT)/check_$$$$stage.log; exit 1; }; \
	    tail -1 $$($(1)_LAYOUT)/check_$$$$stage.log; \
	done

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-finish $(1)-gds $(1)-picture $(1)-picture-route $(1)-check
endef

# The top's floorplan reads the partition's views, and its back-end stages
# its own procedures.
$(eval $(call layout_level,rsr_channel))
$(eval $(call layout_level,otley_rsr,$(PARTITION_VIEW_FILES),flow/otley_rsr/backend.tcl flow/otley_rsr/trunk.tcl))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One session per corner, because a session with several corners loaded
# gives every view the slow clock-to-output.
$(PARTITION_VIEWS)/views.inputs.hash: $(rsr_channel_LAYOUT)/$(rsr_channel_VIEWS_FROM).odb flow/rsr_channel/views.tcl \
        $(FLOW_INPUTS) flow/rsr_channel/setup.tcl FORCE
	$(call content_hash,$(LAYOUT_VERSION) $(rsr_channel_VIEWS_FROM))

$(PARTITION_VIEWS)/rsr_channel.lef: $(PARTITION_VIEWS)/views.inputs.hash
	$(call layout_env,rsr_channel) VIEWS_FROM=$(rsr_channel_VIEWS_FROM) VIEW_CORNER=SLOW VIEWS_DIR=$(@D) \
	    $(call layout_run,flow/rsr_channel/views.tcl,$(@D)/views_slow.log)

$(PARTITION_VIEWS)/rsr_channel_typical.lib $(PARTITION_VIEWS)/rsr_channel_fast.lib: \
        $(PARTITION_VIEWS)/rsr_channel_%.lib: $(PARTITION_VIEWS)/rsr_channel.lef
	$(call layout_env,rsr_channel) VIEWS_FROM=$(rsr_channel_VIEWS_FROM) \
	    VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEWS_DIR=$(@D) \
	    $(call layout_run,flow/rsr_channel/views.tcl,$(@D)/views_$*.log)

$(PARTITION_VIEWS)/rsr_channel_slow.lib: $(PARTITION_VIEWS)/rsr_channel.lef

rsr_channel-views: $(PARTITION_VIEW_FILES)

.PHONY: rsr_channel-views

# ----------------------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------------------

# The floorplan check must fail on a partition with a misplaced pin and a
# turned macro.
check-floorplan-case: $(rsr_channel_LAYOUT)/2_place.def
	if LEVEL=rsr_channel STAGE=2_place STAGE_DEF=$< CHECK_CASE=tests/cases/floorplan_bad_pins.tcl \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(rsr_channel_LAYOUT)/check_case.log 2>&1; \
	then echo "floorplan check passed a broken layout"; exit 1; \
	else grep -E "^FAIL" $(rsr_channel_LAYOUT)/check_case.log; fi

.PHONY: check-floorplan-case
