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
