# COVERAGE
# Each level writes to a folder of its own, because a run empties its folder first.
SIGNOFF ?= signoff
COVERAGE_JOBS ?= 4

.PHONY: coverage coverage-link coverage-top

coverage: coverage-link coverage-top

coverage-link:
	$(SIGNOFF) run signoff/xch_link.toml --only coverage -j $(COVERAGE_JOBS) --out build/coverage/xch_link

coverage-top:
	$(SIGNOFF) run signoff/abaya_xch.toml --only coverage -j $(COVERAGE_JOBS) --out build/coverage/abaya_xch
