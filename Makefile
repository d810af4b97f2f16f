# Inishmore-RA: model tests, bench, physical flow and sign-off, from the repository root
include flow/Makefile
include checks/checks.mk

SIGNOFF = signoff
SIGNOFF_JOBS = 8
CI_OUT = build/ci

.PHONY: test ci model-test bench-checks early-checks floorplan-checks signoff views

# The test command of the README, run by CI
test: ci

ci: model-test bench-checks floorplan-checks early-checks check-antenna-bad

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

# Bench, coverage and mutants on the RTL, at both levels
bench-checks:
	$(SIGNOFF) run signoff/ra_site.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ra_site.bench
	$(SIGNOFF) run signoff/inishmore_ra.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/inishmore_ra.bench

# Both levels through placement and stitching, the top on the placed partition's abstract (the routed one needs the
# whole back end), and the floorplan and scan targets
CI_VIEWS = ABSTRACT_DB=place ABSTRACT_AFTER=report

floorplan-checks:
	$(MAKE) $(CI_VIEWS) ra_site-check inishmore_ra-check check-cases

# Constraints and taps of each placed level
early-checks:
	$(MAKE) $(CI_VIEWS) ra_site-place inishmore_ra-place
	$(SIGNOFF) run signoff/ra_site.toml --early build/ra_site/place.odb -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/inishmore_ra.toml --early build/inishmore_ra/place.odb -j $(SIGNOFF_JOBS)

# Hand-off views of both levels, GDS included. The level targets run one after another, because each starts its own
# make of its level and two at once would build the same stages together. The top also needs the partition's views.
views:
	$(MAKE) ra_site-views
	$(MAKE) ra_site-gds
	$(MAKE) inishmore_ra-views
	$(MAKE) inishmore_ra-gds

# Every level from a clean checkout to GDS, the whole sign-off of each level and the project's own checks. A release
# passes SIGNOFF_FLAGS=--release, so that both sign-offs apply the release bars.
#
# The steps run side by side as far as what each reads allows:
#   - the partition's flow (6 threads), with the four-state simulation of the RTL beside it;
#   - the top's flow (8 threads), with the partition's sign-off beside it on 6 cores, once the partition's views and
#     GDS exist, and the partition's antenna check (one thread) once its GDS exists;
#   - the top's sign-off (8 cores), with the scan shift check, flat timing, the floorplan targets, the SPEF corner
#     check and the top's antenna check beside it, one thread each, once the top's final layout exists; the top's
#     sign-off also waits for the partition's, whose report its DRC and LVS read for the black box;
#   - the IR drop and current-density checks, which read both sign-offs' power results, once both have ended.
# That keeps at most 15 threads busy, 16 while the partition's antenna check runs beside its sign-off. Only the two
# flow steps build stages, the partition's before the top's, so two makes never build one level's stages at once;
# each step's own make runs with -j1.
# Every step runs even when another one failed, as long as what it reads was built; a flow step that fails stops
# only the steps that read its level. Each step keeps its own folder (build/signoff/LEVEL for a sign-off,
# build/checks for a check) and its own log in build/steps/STEP.log, with its exit status, start and end in
# build/steps/STEP.status. The target fails at the end if any step failed or did not run; build/steps/summary.txt
# lists them.
SIGNOFF_FLAGS =
SIGNOFF_JOBS_BESIDE_FLOW = 6
STEPS_DIR = build/steps
# A step's make is named without $$(MAKE), so that 'make -n signoff' lists the steps without running them
STEP_MAKE = make -j1
SIGNOFF_STEPS = ra_site-flow check-xprop inishmore_ra-flow ra_site-signoff inishmore_ra-signoff check-scan \
  check-flat-timing check-floorplan-targets check-spef-corners check-ir check-em check-antenna-ra_site \
  check-antenna-inishmore_ra

# $(call step,NAME,COMMAND): runs COMMAND with its output in the step's log and writes its status; the recipe
# fails only for a flow step, so that the steps that read its level don't start
define step
	@echo "step $(1) started $$(date -u +%FT%TZ)"
	@start=$$(date -u +%FT%TZ); { $(2); } > $(STEPS_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "$$status $$start $$(date -u +%FT%TZ)" > $(STEPS_DIR)/$(1).status; \
	  echo "step $(1) ended $$(date -u +%FT%TZ) with status $$status"; \
	  case "$(1)" in *-flow) exit $$status;; esac
endef

.PHONY: signoff signoff-steps $(SIGNOFF_STEPS:%=step-%)
signoff:
	@rm -rf $(STEPS_DIR) && mkdir -p $(STEPS_DIR)
	-@$(MAKE) -k -j $(words $(SIGNOFF_STEPS)) signoff-steps
	@{ echo "step status started ended"; for name in $(SIGNOFF_STEPS); do \
	  if [ -f $(STEPS_DIR)/$$name.status ]; then echo "$$name $$(cat $(STEPS_DIR)/$$name.status)"; \
	  else echo "$$name not-run"; fi; done; } > $(STEPS_DIR)/summary.txt; \
	cat $(STEPS_DIR)/summary.txt; \
	! awk 'NR > 1 && $$2 != "0" { bad = 1 } END { exit !bad }' $(STEPS_DIR)/summary.txt

signoff-steps: $(SIGNOFF_STEPS:%=step-%)

step-ra_site-flow:
	$(call step,ra_site-flow,$(STEP_MAKE) ra_site-final)
step-check-xprop:
	$(call step,check-xprop,$(STEP_MAKE) check-xprop)
step-inishmore_ra-flow: step-ra_site-flow
	$(call step,inishmore_ra-flow,$(STEP_MAKE) inishmore_ra-final)
step-ra_site-signoff: step-ra_site-flow
	$(call step,ra_site-signoff,$(SIGNOFF) run signoff/ra_site.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS_BESIDE_FLOW))
step-inishmore_ra-signoff: step-inishmore_ra-flow step-ra_site-signoff
	$(call step,inishmore_ra-signoff,$(SIGNOFF) run signoff/inishmore_ra.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))
step-check-scan: step-inishmore_ra-flow
	$(call step,check-scan,$(STEP_MAKE) check-scan)
step-check-flat-timing: step-inishmore_ra-flow
	$(call step,check-flat-timing,$(STEP_MAKE) check-flat-timing)
step-check-floorplan-targets: step-inishmore_ra-flow
	$(call step,check-floorplan-targets,$(STEP_MAKE) check-floorplan-targets)
step-check-spef-corners: step-inishmore_ra-flow
	$(call step,check-spef-corners,$(STEP_MAKE) check-spef-corners)
step-check-ir: step-ra_site-signoff step-inishmore_ra-signoff
	$(call step,check-ir,$(STEP_MAKE) check-ir)
step-check-em: step-ra_site-signoff step-inishmore_ra-signoff
	$(call step,check-em,$(STEP_MAKE) check-em)
step-check-antenna-ra_site: step-ra_site-flow
	$(call step,check-antenna-ra_site,$(STEP_MAKE) check-antenna-ra_site)
step-check-antenna-inishmore_ra: step-inishmore_ra-flow
	$(call step,check-antenna-inishmore_ra,$(STEP_MAKE) check-antenna-inishmore_ra)
