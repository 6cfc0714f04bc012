# ============================================================================
# handoff.mk
# Hand-off views of the partition and the top
# ============================================================================

HANDOFF_DIR        ?= build/handoff
HANDOFF_WORK       ?= build/handoff_work
HANDOFF_COMMIT     := $(shell git describe --always --dirty 2>/dev/null)
RUN                ?= $(HANDOFF_COMMIT)
HANDOFF_CORNERS    := slow fast
HANDOFF_MODES      := func shift
HANDOFF_LONGLIFE   := longlife.sdc corners.tcl corners.mk kit.txt

# The clock trunk report by layer over a routed database
CLOCK_TRUNK_REPORT ?= scripts/clock_trunk_report.tcl

# Views of a level, as named inside the hand-off folder
handoff_views = $(addprefix $(1)/$(1),.gds .lef .v _physical.v _clock_trunk.rpt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(call handoff_views,$(level))) \
                 $(addprefix longlife/,$(HANDOFF_LONGLIFE))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# $(call handoff_record,FILE,SOURCE) in a recipe records the commit, run and
# source of a hand-off file for the manifest.
handoff_record = mkdir -p $(dir $(HANDOFF_WORK)/made/$(patsubst $(HANDOFF_DIR)/%,%,$(1))) && \
    printf '%s\t%s\t%s\n' '$(HANDOFF_COMMIT)' '$(RUN)' '$(2)' \
    > $(HANDOFF_WORK)/made/$(patsubst $(HANDOFF_DIR)/%,%,$(1))

# $(call handoff_copy,SOURCE,NOTE)
define handoff_copy
@mkdir -p $(@D) $(HANDOFF_WORK)
cp $(1) $(HANDOFF_WORK)/$(@F).tmp
mv -f $(HANDOFF_WORK)/$(@F).tmp $@
@$(call handoff_record,$@,$(2))
endef

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------

# One session writes the netlists, parasitics and mode constraints from the
# final database, and the top's abstract. Each record names every file that
# the session wrote.
define handoff_level
$(1)_HANDOFF_SESSION := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v _physical.v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(3))

$$($(1)_HANDOFF_SESSION) $(HANDOFF_WORK)/$(1)/$(1)_views.sdc &: $$($(1)_LAYOUT)/5_finish.odb $$($(1)_SDC) \
        $$(FLOW_INPUTS) flow/lib/backend.tcl flow/$(1)/setup.tcl scripts/handoff_level.tcl $(2)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	$$(call layout_env,$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	    $$(call layout_run,scripts/handoff_level.tcl,$(HANDOFF_WORK)/$(1)/level.log) \
	    || { tail -n 20 $(HANDOFF_WORK)/$(1)/level.log; exit 1; }
	grep "^handoff:" $(HANDOFF_WORK)/$(1)/level.log
	@$$(foreach file,$$($(1)_HANDOFF_SESSION),$$(call handoff_record,$$(file),$$($(1)_LAYOUT)/5_finish.odb);)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(LAYOUT_ROOT)/$(1)/final.gds
	$$(call handoff_copy,$$<,$$<)

# The report's FAIL passes only while signoff/pending lists its key, as the
# other misses of a routed database do.
$(HANDOFF_DIR)/$(1)/$(1)_clock_trunk.rpt: $$($(1)_LAYOUT)/5_finish.odb flow/$(1)/setup.tcl signoff/pending \
        $(wildcard $(CLOCK_TRUNK_REPORT) $(dir $(CLOCK_TRUNK_REPORT))clock_trunk.tcl)
	@test -f $(CLOCK_TRUNK_REPORT) || { echo "FAIL no clock trunk report: $(CLOCK_TRUNK_REPORT) is missing"; exit 1; }
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	@rm -f $(HANDOFF_WORK)/$(1)/trunk.rpt
	@status=0; \
	LEVEL=$(1) TRUNK_DB=$$($(1)_LAYOUT)/5_finish.odb REPORT=$(HANDOFF_WORK)/$(1)/trunk.rpt PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    $$(call layout_run,$(CLOCK_TRUNK_REPORT),$(HANDOFF_WORK)/$(1)/trunk.log) || status=1; \
	verdict=$$$$(grep -E "^(PASS|FAIL) trunk-layers-$(1)" $(HANDOFF_WORK)/$(1)/trunk.rpt 2>/dev/null | tail -n 1); \
	if [ -z "$$$$verdict" ]; then tail -n 20 $(HANDOFF_WORK)/$(1)/trunk.log; exit 1; fi; \
	echo "$$$$verdict"; \
	case "$$$$verdict" in \
	    PASS*) [ $$$$status = 0 ] || { echo "FAIL the trunk report passed but its session failed"; exit 1; } ;; \
	    *) grep -q "^trunk-layers-$(1) " signoff/pending \
	           || { echo "FAIL trunk-layers-$(1) is not in signoff/pending"; exit 1; } ;; \
	esac
	cp $(HANDOFF_WORK)/$(1)/trunk.rpt $$@
	@$$(call handoff_record,$$@,$(CLOCK_TRUNK_REPORT) on $$($(1)_LAYOUT)/5_finish.odb)
endef

$(eval $(call handoff_level,rsr_channel))
$(eval $(call handoff_level,otley_rsr,$(PARTITION_VIEW_FILES) flow/otley_rsr/backend.tcl,.lef))

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The partition's abstract and timing views are those that the top was
# built on and signed off with, so they are copied rather than written again.
$(HANDOFF_DIR)/rsr_channel/rsr_channel.lef: $(PARTITION_VIEWS)/rsr_channel.lef
	$(call handoff_copy,$<,$< (the top was built and signed off on it))

$(addprefix $(HANDOFF_DIR)/rsr_channel/rsr_channel_,$(addsuffix .lib,$(HANDOFF_CORNERS))): \
        $(HANDOFF_DIR)/rsr_channel/rsr_channel_%.lib: $(PARTITION_VIEWS)/rsr_channel_%.lib
	$(call handoff_copy,$<,$< (the top was built and signed off on it))

# The top's own view is written one corner a session, from its functional
# constraints without input drivers.
$(addprefix $(HANDOFF_DIR)/otley_rsr/otley_rsr_,$(addsuffix .lib,$(HANDOFF_CORNERS))): \
        $(HANDOFF_DIR)/otley_rsr/otley_rsr_%.lib: $(HANDOFF_DIR)/otley_rsr/otley_rsr_%.spef \
        $(HANDOFF_WORK)/otley_rsr/otley_rsr_views.sdc $(PARTITION_VIEW_FILES) scripts/handoff_timing.tcl
	$(call layout_env,otley_rsr) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) \
	    HANDOFF_DIR=$(HANDOFF_DIR)/otley_rsr HANDOFF_WORK=$(HANDOFF_WORK)/otley_rsr \
	    $(call layout_run,scripts/handoff_timing.tcl,$(HANDOFF_WORK)/otley_rsr/timing_$*.log) \
	    || { tail -n 20 $(HANDOFF_WORK)/otley_rsr/timing_$*.log; exit 1; }
	@$(call handoff_record,$@,$(otley_rsr_LAYOUT)/5_finish.odb in a $* corner session)

# ----------------------------------------------------------------------------
# Long-life set-up
# ----------------------------------------------------------------------------

$(addprefix $(HANDOFF_DIR)/longlife/,$(HANDOFF_LONGLIFE)): $(HANDOFF_DIR)/longlife/%: $(LONGLIFE_DIR)/longlife.stamp
	$(call handoff_copy,$(LONGLIFE_DIR)/$*,$(LONGLIFE_DIR)/$* (scripts/longlife.tcl))

# ----------------------------------------------------------------------------
# Manifest and folder check
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write $(HANDOFF_DIR) $(HANDOFF_WORK)/made \
	    '$(HANDOFF_COMMIT)' '$(RUN)' $(HANDOFF_VIEWS)

# CI builds the top on the partition's placement views, which are never
# handed over.
handoff: $(HANDOFF_DIR)/manifest.txt
	@test "$(rsr_channel_VIEWS_FROM)" = 5_finish \
	    || { echo "FAIL the partition's views come from $(rsr_channel_VIEWS_FROM), not from its final database"; exit 1; }
	python3 scripts/handoff_manifest.py check $(HANDOFF_DIR) $(HANDOFF_VIEWS)

.PHONY: handoff
