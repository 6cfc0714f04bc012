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
rsr_channel_VIEWS_FROM ?= 2_place
PARTITION_VIEWS        := $(LAYOUT_ROOT)/rsr_channel/views
PARTITION_VIEW_FILES   := $(PARTITION_VIEWS)/rsr_channel.lef \
                          $(addprefix $(PARTITION_VIEWS)/rsr_channel_,slow.lib typical.lib fast.lib)

FLOW_LIB    := flow/lib/common.tcl flow/lib/scan.tcl tools/layout_hooks.tcl
FLOW_INPUTS  = $(LONGLIFE_DIR)/corners.tcl $(LONGLIFE_DIR)/longlife.sdc $(FLOW_LIB)

# $(call layout_env,LEVEL)
layout_env = LEVEL=$(1) LAYOUT_DIR=$($(1)_LAYOUT) NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) \
             LONGLIFE_DIR=$(LONGLIFE_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
             PARTITION_VIEWS=$(PARTITION_VIEWS)

# ----------------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------------

define layout_level
$(1)_LAYOUT := $(LAYOUT_ROOT)/$(1)/layout

$$($(1)_LAYOUT)/1_floorplan.odb: $$($(1)_NETLIST) $$($(1)_SDC) $$(FLOW_INPUTS) \
        flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2)
	mkdir -p $$(@D)
	$$(call layout_env,$(1)) $$(call layout_run,flow/$(1)/floorplan.tcl,$$(@D)/1_floorplan.log)

$$($(1)_LAYOUT)/2_place.odb: $$($(1)_LAYOUT)/1_floorplan.odb $$($(1)_SDC) $$(FLOW_INPUTS) \
        flow/$(1)/setup.tcl flow/$(1)/place.tcl
	$$(call layout_env,$(1)) $$(call layout_run,flow/$(1)/place.tcl,$$(@D)/2_place.log)
	sed -n '/GRT-0096/,/^Total/p' $$(@D)/2_place.log >> $$(@D)/2_place.rpt

$$($(1)_LAYOUT)/1_floorplan.def: $$($(1)_LAYOUT)/1_floorplan.odb ;
$$($(1)_LAYOUT)/2_place.def: $$($(1)_LAYOUT)/2_place.odb ;

$(1)-floorplan: $$($(1)_LAYOUT)/1_floorplan.odb
$(1)-place: $$($(1)_LAYOUT)/2_place.odb

$(1)-picture: $$($(1)_LAYOUT)/2_place.def
	LEVEL=$(1) STAGE_DEF=$$< PICTURE=$$($(1)_LAYOUT)/2_place.png PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $$($(1)_LAYOUT)/picture.log 2>&1
	mkdir -p doc/images
	magick $$($(1)_LAYOUT)/2_place.png -resize 900x -colors 64 -strip doc/images/$(1)_place.png

$(1)-check: $$($(1)_LAYOUT)/1_floorplan.def $$($(1)_LAYOUT)/2_place.def
	for stage in 1_floorplan 2_place; do \
	    LEVEL=$(1) STAGE=$$$$stage STAGE_DEF=$$($(1)_LAYOUT)/$$$$stage.def PARTITION_VIEWS=$(PARTITION_VIEWS) \
	        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	        > $$($(1)_LAYOUT)/check_$$$$stage.log 2>&1 || { grep -E "^(FAIL|Error)" $$($(1)_LAYOUT)/check_$$$$stage.log; exit 1; }; \
	    tail -1 $$($(1)_LAYOUT)/check_$$$$stage.log; \
	done

.PHONY: $(1)-floorplan $(1)-place $(1)-picture $(1)-check
endef

$(eval $(call layout_level,rsr_channel))
$(eval $(call layout_level,otley_rsr,$(PARTITION_VIEW_FILES)))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One session per corner, because a session with several corners loaded
# gives every view the slow clock-to-output.
$(PARTITION_VIEWS)/rsr_channel.lef: $(rsr_channel_LAYOUT)/$(rsr_channel_VIEWS_FROM).odb flow/rsr_channel/views.tcl
	mkdir -p $(@D)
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
