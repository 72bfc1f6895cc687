# Released layouts rebuilt at this commit

# A released commit, whose build of the released layouts (release 1.0's outline and the compact outline, A0 and B0)
# the layouts of this commit must equal; give it on the command line
RELEASE_REFERENCE ?=
REFERENCE_DIR := $(BUILD)/reference
RELEASED_OUTLINES := default compact

.PHONY: released-layouts reference-layouts released-identity

# Build the four released layouts at this commit
released-layouts:
	@for outline in $(RELEASED_OUTLINES); do \
	    name=$$outline; [ "$$outline" != default ] || outline=; \
	    $(MAKE) --no-print-directory layout layout-b0 OUTLINE=$$outline || exit 1; \
	done

# Build them at the reference commit, from a clone of this repository, in a build folder of their own
reference-layouts:
	@[ -n "$(RELEASE_REFERENCE)" ] || { echo "reference-layouts: give RELEASE_REFERENCE=COMMIT"; exit 1; }
	@rm -rf $(REFERENCE_DIR)
	@mkdir -p $(REFERENCE_DIR)
	git clone --quiet --no-checkout . $(REFERENCE_DIR)/source
	git -C $(REFERENCE_DIR)/source checkout --quiet $(RELEASE_REFERENCE)
	@for outline in $(RELEASED_OUTLINES); do \
	    [ "$$outline" != default ] || outline=; \
	    $(MAKE) --no-print-directory -C $(REFERENCE_DIR)/source layout layout-b0 OUTLINE=$$outline \
	        BUILD=$(abspath $(REFERENCE_DIR))/build || exit 1; \
	done

# Compare each final DEF byte for byte and each GDS record by record, the writer's timestamps aside
released-identity:
	@status=0; \
	for outline in $(RELEASED_OUTLINES); do \
	    folder=$$( [ "$$outline" = default ] && echo . || echo $$outline ); \
	    for revision in layout layout_b0; do \
	        python3 scripts/compare_layouts.py $(REFERENCE_DIR)/build/$$folder/$$revision $(BUILD)/$$folder/$$revision \
	            || status=1; \
	    done; \
	done; \
	exit $$status

# Release run
# Signs off every delivered outline, both revisions, under the release bars, with their own checks, from the layouts
# that this commit builds. Logs are in build/release.
RELEASE_OUTLINES ?= default compact lp
RELEASE_THREADS ?= 14

.PHONY: release

release:
	@rm -rf $(BUILD)/release
	@mkdir -p $(BUILD)/release
	@echo "release: started at $$(date +%T), logs in $(BUILD)/release"
	@status=0; \
	for outline in $(RELEASE_OUTLINES); do \
	    RELEASE=1 $(MAKE) --no-print-directory signoff OUTLINES=$$outline THREADS=$(RELEASE_THREADS) \
	        > $(BUILD)/release/$$outline.log 2>&1 || status=1; \
	    echo "release: outline $$outline ended at $$(date +%T)"; \
	    grep -h "^SIGNOFF\|^OWN CHECKS\|passed, .* failed$$" $(BUILD)/release/$$outline.log; \
	done; \
	echo "release: ended at $$(date +%T) with exit $$status"; \
	exit $$status
