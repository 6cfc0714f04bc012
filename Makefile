# ============================================================================
# Makefile
# Builds and checks Otley-RSR from RTL to layout
# ============================================================================

THREADS ?= 4
LEVELS  := rsr_channel otley_rsr

# Installed kit and flow platform
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Layout stages that the flow reaches today, and the last placed database
LAST_STAGE          ?= place
rsr_channel_LAST_DEF ?= build/rsr_channel/layout/2_place.def
otley_rsr_LAST_DEF   ?= build/otley_rsr/layout/2_place.def

LAYOUT_THREADS := $(THREADS)
export THREADS

comma := ,
empty :=
space := $(empty) $(empty)

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all longlife bench signoff ci FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_hash,EXTRA) in a recipe whose prerequisites are the inputs.
# The stamp is rewritten only when the inputs' content or EXTRA changes, so
# a target that depends on it is redone on content, never on dates.
# Each make writes its own temporary file, so that makes running side by
# side never take each other's.
define content_hash
@mkdir -p $(@D); temporary=$@.$$$$.tmp; \
{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $$temporary; \
if cmp -s $$temporary $@; then rm -f $$temporary; else mv -f $$temporary $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

rsr_channel_RTL := $(call design_files,designs/rsr_channel.json)
otley_rsr_RTL   := $(call design_files,designs/otley_rsr.json)

# Until the partition's RTL lands, a port-only stand-in in build/ takes its
# place, so that the partition can be floorplanned and the top linked.
ifeq ($(wildcard rtl/rsr_channel.v),)
rsr_channel_RTL := $(wildcard $(rsr_channel_RTL)) build/rsr_channel/stub/rsr_channel.v
otley_rsr_RTL   := $(wildcard $(otley_rsr_RTL)) build/rsr_channel/stub/rsr_channel.v
endif

# ----------------------------------------------------------------------------
# Long-life set-up
# ----------------------------------------------------------------------------

KIT_LIBERTY    := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*.lib*))
LONGLIFE_FILES := build/longlife/longlife.sdc build/longlife/corners.tcl build/longlife/corners.mk

build/longlife/inputs.hash: scripts/longlife.tcl $(KIT_LIBERTY) FORCE
	$(call content_hash,longlife)

build/longlife/longlife.stamp: build/longlife/inputs.hash
	tclsh scripts/longlife.tcl build/longlife
	touch $@

$(LONGLIFE_FILES): build/longlife/longlife.stamp ;

longlife: build/longlife/longlife.stamp

-include build/longlife/corners.mk

# ----------------------------------------------------------------------------
# Synthesis, layout and equivalence
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/layout.mk
include tools/sim.mk
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
-include model/model.mk

all: longlife $(foreach level,$(LEVELS),$(level)-synth $(level)-$(LAST_STAGE))

# ----------------------------------------------------------------------------
# Partition output loads
# ----------------------------------------------------------------------------

# The partition's constraints read each output's load from a file written
# from the top's routed nets. The file is committed and rewritten only on
# request, because the top is built on the partition.
PARTITION_LOADS  := constraints/rsr_channel_loads.sdc
LOADS_TOP_LAYOUT ?= $(otley_rsr_LAYOUT)

$(foreach stage,1_floorplan 2_place 3_cts 4_route 4_eco 5_finish,$(rsr_channel_LAYOUT)/$(stage).inputs.hash) \
        $(PARTITION_VIEWS)/views.inputs.hash: $(PARTITION_LOADS)

rsr_channel-loads: longlife scripts/partition_loads.tcl
	@mkdir -p build/otley_rsr
	$(call layout_env,otley_rsr) LAYOUT_DIR=$(LOADS_TOP_LAYOUT) LOADS_SDC=$(PARTITION_LOADS) \
	    $(call layout_run,scripts/partition_loads.tcl,build/otley_rsr/loads.log) \
	    || { tail -n 20 build/otley_rsr/loads.log; exit 1; }
	grep "^loads:" build/otley_rsr/loads.log

.PHONY: rsr_channel-loads

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Early checks on the placed database, else on the synthesized netlist
define signoff_level
$(1)-bench: longlife
	signoff run signoff/$(1).toml --only lock,design,bench --out build/signoff-bench/$(1)

$(1)-mutants: longlife
	signoff run signoff/$(1).toml --only mutants -j $(THREADS) --out build/signoff-mutants/$(1)

$(1)-early: longlife
	signoff run signoff/$(1).toml -j $(THREADS) --out build/signoff-early/$(1) \
	    --early $$(if $$(wildcard $$($(1)_LAST_DEF)),$$($(1)_LAST_DEF),build/$(1)/synth/netlist.v)

.PHONY: $(1)-bench $(1)-mutants $(1)-early
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

bench: $(foreach level,$(LEVELS),$(level)-bench)

# The partition is signed off whole before the top that holds it. Both
# levels are built to GDS first, and the project's own checks follow on the
# final layouts. Every part runs whatever failed before it.
signoff: longlife rsr_channel-gds otley_rsr-gds
	@status=0; \
	signoff run signoff/rsr_channel.toml -j $(THREADS) --out build/signoff/rsr_channel || status=1; \
	signoff run signoff/otley_rsr.toml -j $(THREADS) --out build/signoff/otley_rsr || status=1; \
	for check in flat-timing flat-timing-case rsr_channel-scan-shift otley_rsr-scan-shift \
	             rsr_channel-design-report otley_rsr-design-report rsr_channel-trunk-report otley_rsr-trunk-report \
	             rsr_channel-equiv-route otley_rsr-equiv-route; do \
	    $(MAKE) --no-print-directory $$check LAST_STAGE=finish \
	        rsr_channel_LAST_DEF=build/rsr_channel/final.def otley_rsr_LAST_DEF=build/otley_rsr/final.def \
	        rsr_channel_ROUTE_DEF=build/rsr_channel/final.def otley_rsr_ROUTE_DEF=build/otley_rsr/final.def \
	        || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Three streams run side by side after the long-life set-up: the benches
# and simulations, the partition's layout and checks, and the top's layout,
# which starts once the partition's views are written. Both levels are
# routed and their routed databases checked, the top's after its ECO stage.
# The partition's early sign-off ends the partition's stream.
CI_FIRST     := longlife
CI_VERIFY    := rsr_channel-bench otley_rsr-bench rsr_channel-accept-sweep accept-sweep-case \
                otley_rsr-accept-sweep rsr_channel-reset-state otley_rsr-reset-state reset-state-case \
                handoff-check-case rsr_channel-mutants otley_rsr-mutants
CI_HANDOFF   := rsr_channel-synth rsr_channel-floorplan rsr_channel-place rsr_channel-cts \
                rsr_channel-views rsr_channel-scan-netlist
CI_PARTITION := rsr_channel-check check-floorplan-case rsr_channel-route \
                rsr_channel-check-route check-route-case trunk-report-case rsr_channel-equiv \
                rsr_channel-equiv-route equiv-route-case \
                rsr_channel-scan-shift scan-shift-case rsr_channel-design-report design-report-case \
                rsr_channel-coverage coverage-files-case otley_rsr-coverage rsr_channel-early
CI_TOP       := otley_rsr-synth otley_rsr-floorplan otley_rsr-place otley_rsr-check \
                otley_rsr-cts otley_rsr-route otley_rsr-eco otley_rsr-check-route \
                otley_rsr-equiv otley_rsr-equiv-route otley_rsr-scan-shift otley_rsr-design-report otley_rsr-early

# CI builds the top on the partition's views from its clock tree stage, so
# that the top's stream does not wait for the partition's routing. Views
# from placement gave the partition's clk pin the load of every register,
# about 5.6 pF, which the top's scripted trunk cannot drive. The
# partition's checks read its routed database, because its ECO stage takes
# about a quarter of an hour more.
CI_SETTINGS  := rsr_channel_VIEWS_FROM=3_cts rsr_channel_ROUTE_STAGE=4_route \
                rsr_channel_ROUTE_DEF=build/rsr_channel/layout/4_route.def

ci:
	MAKE="$(MAKE) $(CI_SETTINGS)" scripts/ci.sh $(CI_FIRST) -- $(CI_VERIFY) -- $(CI_PARTITION) -- $(CI_HANDOFF) -- $(CI_TOP)
