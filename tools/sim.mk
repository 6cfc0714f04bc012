# ============================================================================
# sim.mk
# Simulation rules for poppy and laypnr
# ============================================================================

# $(call gate_sim,FILES,TOP,INCLUDE_DIR,LOG)
# The kit's cells run without their specify blocks, so with no delay.
gate_sim = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) +incdir+$(3) $(1) --top $(2) --seed 1 > $(4) 2>&1

# Netlist of the last layout stage, written as the equivalence rules write it
define stage_netlist_level
build/$(1)/scan/netlist.v: $$($(1)_LAST_DEF) tools/stage_netlist.tcl
	mkdir -p $$(@D)
	STAGE_DEF=$$< NETLIST_OUT=$$@ LEF_FILES="$$($(1)_STAGE_LEFS)" \
	    laypnr -no_init -no_splash -exit tools/stage_netlist.tcl > $$(@D)/netlist.log 2>&1 \
	    || { tail -n 20 $$(@D)/netlist.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call stage_netlist_level,$(level))))

# $(call bench_sim,FILES,TOP,PLUSARGS,LOG)
# A bench run from the RTL on one thread. The exit status is written at the
# end of the log, where the acceptance sweep reads it, so the rule itself
# never fails on a run.
bench_sim = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1; \
    echo "exit $$?" >> $(4)
