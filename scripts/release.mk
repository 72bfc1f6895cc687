# Released layouts rebuilt at this commit

# Release 1.1's commit, whose build of the four released layouts (release 1.0 and the compact outline, A0 and B0) the
# layouts of this commit must equal
RELEASE_REFERENCE ?= 6f6e4f1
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
# Signs off the outlines of RELEASE_OUTLINES under the release bars, with their own checks, while the released
# layouts are built at this commit and at the reference commit beside it, each with RELEASED_THREADS threads. The
# released layouts are then compared, and an outline whose layouts differ from the reference is signed off again
# under the release bars in the same run. Logs are in build/release.
RELEASE_OUTLINES ?= lp
RELEASE_THREADS ?= 10
RELEASED_THREADS ?= 2

.PHONY: release

release:
	@rm -rf $(BUILD)/release
	@mkdir -p $(BUILD)/release
	@echo "release: started at $$(date +%T), logs in $(BUILD)/release"
	@for part in released reference; do \
	    ( $(MAKE) --no-print-directory $$part-layouts THREADS=$(RELEASED_THREADS) > $(BUILD)/release/$$part.log 2>&1; \
	      echo $$? > $(BUILD)/release/$$part.exit ) & \
	done; \
	RELEASE=1 $(MAKE) --no-print-directory signoff OUTLINES="$(RELEASE_OUTLINES)" THREADS=$(RELEASE_THREADS); \
	status=$$?; \
	wait; \
	echo "release: sign-off of $(RELEASE_OUTLINES) ended at $$(date +%T) with exit $$status"; \
	for part in released reference; do \
	    code=$$(cat $(BUILD)/release/$$part.exit 2> /dev/null || echo missing); \
	    echo "release: $$part layouts exit $$code at $$(date +%T)"; \
	    [ "$$code" = 0 ] || { tail -20 $(BUILD)/release/$$part.log; status=1; }; \
	done; \
	resign=; \
	for outline in $(RELEASED_OUTLINES); do \
	    folder=$$( [ "$$outline" = default ] && echo . || echo $$outline ); \
	    same=1; \
	    for revision in layout layout_b0; do \
	        python3 scripts/compare_layouts.py $(REFERENCE_DIR)/build/$$folder/$$revision $(BUILD)/$$folder/$$revision \
	            || same=0; \
	    done; \
	    [ $$same = 1 ] || resign="$$resign $$outline"; \
	done; \
	if [ -n "$$resign" ]; then \
	    echo "release: the layouts of$$resign differ from the reference and are signed off again"; \
	    RELEASE=1 $(MAKE) --no-print-directory signoff OUTLINES="$$resign" THREADS=$(RELEASE_THREADS) || status=1; \
	else \
	    echo "release: the released layouts equal the reference"; \
	fi; \
	echo "release: ended at $$(date +%T) with exit $$status"; \
	exit $$status
