# Inishmore-RA: model tests, bench, physical flow and sign-off, from the repository root
include flow/Makefile
include checks/checks.mk

SIGNOFF = signoff
SIGNOFF_JOBS = 8
CI_OUT = build/ci

.PHONY: test ci model-test bench-checks early-checks floorplan-checks signoff views

# The test command of the README, run by CI
test: ci

ci: model-test bench-checks floorplan-checks early-checks

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

# Bench, coverage and mutants on the RTL, at both levels
bench-checks:
	$(SIGNOFF) run signoff/ra_site.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ra_site.bench
	$(SIGNOFF) run signoff/inishmore_ra.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/inishmore_ra.bench

# The partition through placement, the top on the placed partition's abstract (the routed one needs the whole
# back end), and the floorplan and scan targets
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

# Every level from a clean checkout to GDS, the whole sign-off of each level and the project's own checks. Each
# step runs even when an earlier one fails, and the target fails at the end if any did. A release passes
# SIGNOFF_FLAGS=--release, so that both sign-offs apply the release bars.
SIGNOFF_FLAGS =
signoff: ra_site-final inishmore_ra-final
	@status=0; \
	$(SIGNOFF) run signoff/ra_site.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/inishmore_ra.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
