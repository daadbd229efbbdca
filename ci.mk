# The test command (make ci), the whole sign-off run (make signoff) and the release
# (make release). The test command also runs the scan shift and reset simulations and the
# equivalence check of the routed netlists.

SIGNOFF_OUT := $(B)/signoff

.PHONY: ci ci-grade-files ci-sources ci-sources-top ci-sources-quad ci-sources-top-1500 \
  ci-sources-quad-1500 ci-early signoff signoff-quad signoff-top signoff-quad-1500 signoff-top-1500 gds

ci: ci-grade-files ci-sources ci-flow ci-early netlist-checks eco-bad-inputs spare-bad-inputs \
  route-checks-bad-inputs

# The 1.5 GHz grade's design files and constraints follow the base ones.
ci-grade-files:
	python3 scripts/grade_files.py --check
	@$(MAKE) --no-print-directory grade-files-bad-input

.PHONY: grade-files-bad-input
grade-files-bad-input:
	@rm -rf $(B)/grade_bad && mkdir -p $(B)/grade_bad/designs $(B)/grade_bad/constraints
	@cp design.json $(B)/grade_bad/
	@cp designs/*.json $(B)/grade_bad/designs/
	@cp constraints/*.sdc $(B)/grade_bad/constraints/
	@sed -i 's/^set core_period 666.7$$/set core_period 680.0/' $(B)/grade_bad/constraints/hdrf_top_1500.func.sdc
	@if python3 scripts/grade_files.py --check --root $(B)/grade_bad > $(B)/grade_bad/check.out; then \
	  echo "the grade check passed a changed period"; exit 1; fi
	@grep -q "FAIL grade files out of date: constraints/hdrf_top_1500.func.sdc" $(B)/grade_bad/check.out \
	  || { cat $(B)/grade_bad/check.out; echo "the grade check failed for another reason"; exit 1; }
	@echo "grade check on a changed period: $$(cat $(B)/grade_bad/check.out)"

# The route stage's gates on the routed partition, a scratch session a case: the database as
# it stands must pass; a removed wire and a disconnected VDD pin must fail. With 40 ps more
# setup and 22 ps more hold uncertainty on core_clk, the slack gate must fail without pending
# rows and with rows of other figures, and pass with rows of the measured ones.
ROUTE_BAD_SDC = $(BAD)/route_slack.sdc
route_case = $(call pnr_session,CASE=$(1) $(call stage_env,quad,route,$(B)/quad/route.odb,$(2),$(LIBS_SS) $(MACRO_LIBS_quad)) $(3),scripts/route_check_case.tcl)

.PHONY: route-checks-bad-inputs
route-checks-bad-inputs: $(B)/quad/route.done
	@mkdir -p $(BAD)
	@$(call route_case,good,$(QUAD_SDC)) > $(BAD)/route-good.out 2>&1 \
	  || { cat $(BAD)/route-good.out; echo "the route gates failed the routed partition"; exit 1; }
	@echo "route gates on the routed partition: $$(grep -E '^PASS' $(BAD)/route-good.out)"
	@$(call must_fail,$(call route_case,unrouted,$(QUAD_SDC)),route-unrouted,FAIL unrouted nets: 1 of)
	@$(call must_fail,$(call route_case,supply,$(QUAD_SDC)),route-supply,FAIL supply pins: 1 of [0-9]+ open. \S+/VDD on no net)
	@sed -E -e 's/^(set_clock_uncertainty -setup) 20 (\[get_clocks core_clk\])$$/\1 60 \2/' \
	  -e 's/^(set_clock_uncertainty -hold) 8 (\[get_clocks core_clk\])$$/\1 30 \2/' $(QUAD_SDC) > $(ROUTE_BAD_SDC)
	@test "$$(diff $(QUAD_SDC) $(ROUTE_BAD_SDC) | grep -c '^>')" = 2 \
	  || { echo "the slack case found no core_clk uncertainty to raise in $(QUAD_SDC)"; exit 1; }
	@$(call must_fail,$(call route_case,slack,$(ROUTE_BAD_SDC)),route-slack,FAIL slack: hdrf_quad:flow:route_.* not listed)
	@sed -nE 's/^FAIL slack: (\S+) at (-[0-9.]+) ps.*/\1 \2/p' $(BAD)/route-slack.out > $(BAD)/route_slack_items.txt
	@{ cat signoff/pending; awk '{ printf "%s  scratch row at %.1f ps\n", $$1, $$2 - 1.0 }' $(BAD)/route_slack_items.txt; } \
	  > $(BAD)/route_pending_other
	@$(call must_fail,$(call route_case,slack,$(ROUTE_BAD_SDC),ROUTE_PENDING=$(BAD)/route_pending_other),route-slack-other,FAIL slack: .* not listed with that figure)
	@{ cat signoff/pending; awk '{ printf "%s  scratch row at %s ps\n", $$1, $$2 }' $(BAD)/route_slack_items.txt; } \
	  > $(BAD)/route_pending_listed
	@$(call route_case,slack,$(ROUTE_BAD_SDC),ROUTE_PENDING=$(BAD)/route_pending_listed) > $(BAD)/route-slack-listed.out 2>&1 \
	  || { cat $(BAD)/route-slack-listed.out; echo "the slack gate failed figures that the pending rows list"; exit 1; }
	@test "$$(grep -c -E 'ps +hdrf_quad:flow:route_\S+ listed$$' $(BAD)/route-slack-listed.out)" = "$$(wc -l < $(BAD)/route_slack_items.txt)" \
	  || { cat $(BAD)/route-slack-listed.out; echo "the slack gate did not read the listed rows"; exit 1; }
	@echo "slack gate with rows of the measured figures: $$(grep -E ' listed$$' $(BAD)/route-slack-listed.out | tr -s ' ' | paste -sd ';')"

# Sources and bench of both levels at both grades, with mutants and coverage at the base
# grade, in four sessions side by side
ci-sources:
	@$(MAKE) --no-print-directory -j 4 ci-sources-top ci-sources-quad ci-sources-top-1500 ci-sources-quad-1500

ci-sources-top:
	signoff run signoff/hdrf_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top_sources

ci-sources-quad:
	signoff run signoff/hdrf_quad.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_quad_sources

ci-sources-top-1500:
	signoff run signoff/hdrf_top_1500.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_top_1500_sources

ci-sources-quad-1500:
	signoff run signoff/hdrf_quad_1500.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_quad_1500_sources

# Constraints and taps of each placed level, at both grades, in four sessions side by side
EARLY_RUNS := $(foreach config,hdrf_quad_1500 hdrf_top_1500 hdrf_quad hdrf_top,ci-early-$(config))
.PHONY: $(EARLY_RUNS)
ci-early: $(B)/quad/place.done $(B)/top/place.done
	@$(MAKE) --no-print-directory -j 4 $(EARLY_RUNS)

$(EARLY_RUNS): ci-early-%:
	signoff run signoff/$*.toml --early $(B)/$(if $(findstring quad,$*),quad,top)/place.def --out $(SIGNOFF_OUT)/ci_$*_early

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

# Whole sign-off of the one layout at both grades, each partition run before the top that
# reads it. The core count is pinned so that a run repeats exactly.
SIGNOFF_CORES ?= 10
# SIGNOFF_FLAGS=--record writes each run's main figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := hdrf_quad_1500 hdrf_top_1500 hdrf_quad hdrf_top

signoff-quad-1500: $(B)/quad/final.gds
	signoff run signoff/hdrf_quad_1500.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-1500: $(B)/top/final.gds signoff-quad-1500
	signoff run signoff/hdrf_top_1500.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-quad: $(B)/quad/final.gds | signoff-top-1500
	signoff run signoff/hdrf_quad.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: $(B)/top/final.gds signoff-quad
	signoff run signoff/hdrf_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Then the project's own checks: the hand-off views, the simulations and equivalence of the
# routed netlists, and the flat checks across both levels at each grade, which read that
# grade's two runs
signoff: signoff-quad-1500 signoff-top-1500 signoff-quad signoff-top
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff netlist-checks flat-checks flat-checks-1500

# Release: the same runs under the release bars, which also hold the main figures to
# those of the last recorded runs in runs/signoff.csv. An open item fails a level there,
# so every step runs to the end and the target fails afterwards if any step did.
.PHONY: release
release: gds
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --release || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff netlist-checks flat-checks flat-checks-1500 || status=1; \
	exit $$status

# The synthesized netlists under the names that the sign-off configurations give
$(B)/quad/synth.v: $(B)/quad/synth.done
	cp $(B)/quad/synth/hdrf_quad.v $@

$(B)/top/synth.v: $(B)/top/synth.done
	cp $(B)/top/synth/hdrf_top.v $@

$(B)/quad/final.gds: $(B)/quad/synth.v
$(B)/top/final.gds: $(B)/top/synth.v

# The flat checks of the 1.5 GHz grade read that grade's two runs of the same layout.
.PHONY: flat-checks-1500
flat-checks-1500:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-checks CHECKS=$(B)/checks/1500 \
	  FLAT_QUAD_RUN=$(B)/signoff/hdrf_quad_1500 FLAT_TOP_RUN=$(B)/signoff/hdrf_top_1500 \
	  FLAT_SDC_func=constraints/hdrf_top_1500.func.sdc
