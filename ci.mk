# The test command (make ci), the whole sign-off run (make signoff) and the release
# (make release). The test command also runs the scan shift and reset simulations and the
# equivalence check of the routed netlists.

SIGNOFF_OUT := $(B)/signoff

.PHONY: ci ci-sources ci-sources-top ci-sources-quad ci-sources-eco1 ci-early signoff signoff-quad signoff-top signoff-eco1 gds

ci: ci-sources ci-flow ci-early netlist-checks ci-eco1

# Sources and bench of both levels, with mutants and coverage, and the ECO's sources and
# bench, in three sessions side by side
ci-sources:
	@$(MAKE) --no-print-directory -j 3 ci-sources-top ci-sources-quad ci-sources-eco1

ci-sources-top:
	signoff run signoff/hdrf_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top_sources

ci-sources-quad:
	signoff run signoff/hdrf_quad.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_quad_sources

ci-sources-eco1: $(B)/eco1/src.done
	signoff run signoff/hdrf_top_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_eco1_sources

# The ECO on the 1.0 routed top through detailed routing, and its routed netlist proved
# equal to the patched RTL
.PHONY: ci-eco1
ci-eco1: $(B)/eco1/route.done eq-eco1

# Constraints and taps of each placed level
ci-early: $(B)/quad/place.done $(B)/top/place.done
	signoff run signoff/hdrf_quad.toml --early $(B)/quad/place.def --out $(SIGNOFF_OUT)/ci_quad_early
	signoff run signoff/hdrf_top.toml --early $(B)/top/place.def --out $(SIGNOFF_OUT)/ci_top_early

# Streamed layouts: the kit's cell layouts merged into the routed DEF; the SRAMs
# have no layout in the kit and stay black boxes.
BLOCKS_GDS_top := hdrf_quad
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream = klayout -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LEFS_$(1))" \
  -rd gds_in="$(2)" -rd def_in=$(B)/$(1)/route.def -rd top=$(DESIGN_$(1)) \
  -rd allow_empty='fakeram.*' -rd blocks="$(BLOCKS_GDS_$(1))" -rd gds_out=$(B)/$(1)/final.gds -r flow/common/stream.py \
  > $(B)/$(1)/logs/stream.log 2>&1 || { tail -5 $(B)/$(1)/logs/stream.log; exit 1; }

$(B)/quad/final.gds: $(B)/quad/route.done flow/common/stream.py
	$(call stream,quad,$(KIT_GDS))
	cp $(B)/quad/route.def $(B)/quad/final.def

$(B)/top/final.gds: $(B)/top/route.done $(B)/quad/final.gds flow/common/stream.py
	$(call stream,top,$(KIT_GDS) $(B)/quad/final.gds)
	cp $(B)/top/route.def $(B)/top/final.def

gds: $(B)/quad/final.gds $(B)/top/final.gds

# Whole sign-off, partition first, since the top needs its passing run. The core count is
# pinned so that a run repeats exactly.
SIGNOFF_CORES ?= 10

signoff-quad: $(B)/quad/final.gds
	signoff run signoff/hdrf_quad.toml -j $(SIGNOFF_CORES)

signoff-top: $(B)/top/final.gds signoff-quad
	signoff run signoff/hdrf_top.toml -j $(SIGNOFF_CORES)

signoff-eco1: $(B)/eco1/final.gds $(B)/eco1/synth.v signoff-quad
	signoff run signoff/hdrf_top_eco1.toml -j $(SIGNOFF_CORES)

# Then the project's own checks: the hand-off views, the simulations and equivalence of the
# routed netlists, and the flat checks across both levels, which read both runs' layouts
# and parasitics, for release 1.0 and for the ECO'd top of release 1.1
signoff: signoff-quad signoff-top signoff-eco1
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff netlist-checks flat-checks || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff-eco1 netlist-checks-eco1 flat-checks-eco1 || status=1; \
	exit $$status

# Release: the same runs under the release bars, which also hold the main figures to
# those of the last recorded runs in runs/signoff.csv. An open item fails a level there,
# so every step runs to the end and the target fails afterwards if any step did.
.PHONY: release
release: gds
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1 || status=1; \
	for config in hdrf_quad hdrf_top hdrf_top_eco1; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --release || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff netlist-checks flat-checks || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff-eco1 netlist-checks-eco1 flat-checks-eco1 || status=1; \
	exit $$status

# The synthesized netlists under the names that the sign-off configurations give
$(B)/quad/synth.v: $(B)/quad/synth.done
	cp $(B)/quad/synth/hdrf_quad.v $@

$(B)/top/synth.v: $(B)/top/synth.done
	cp $(B)/top/synth/hdrf_top.v $@

$(B)/quad/final.gds: $(B)/quad/synth.v
$(B)/top/final.gds: $(B)/top/synth.v
