# Release 1.3: node 0's TEST register, an ECO of the routed top of 1.2

TEST_MODE := $(BUILD)/test_mode
TEST_MODE_SRC := $(TEST_MODE)/src
TEST_MODE_BENCH_ONLY := $(TEST_MODE)/bench_only
TEST_MODE_RTL_PATCH ?= eco/test_mode/rtl.patch
TEST_MODE_BENCH_PATCH ?= eco/test_mode/bench.patch
TOP_TEST_MODE := $(BUILD)/rename_top_test_mode
TEST_MODE_VIEWS := $(TOP_TEST_MODE)/views

# Patched copies
# Release 1.1's patches first, then this release's. The bench patch alone
# on the RTL of 1.1 is the copy on which the new checks must fail.
$(TEST_MODE)/sources.sha: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; \
	{ find $(ECO_TREES) -type f | LC_ALL=C sort | xargs sha256sum; \
	  sha256sum $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(TEST_MODE_RTL_PATCH) $(TEST_MODE_BENCH_PATCH); } \
	  > $@.new.$$$$ || { rm -f $@.new.$$$$; echo "test mode: cannot read the sources or patches"; exit 1; }; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi

TEST_MODE_BENCH_FOLDERS := $(subst $(eval) ,$(comma),$(ECO_BENCH_PATCH_TOUCHES))

$(TEST_MODE_SRC)/patched.txt: $(TEST_MODE)/sources.sha
	$(call eco_copy,$(TEST_MODE_SRC),$(ECO_RTL_PATCH):$(ECO_RTL_PATCH_TOUCHES) \
	  $(ECO_BENCH_PATCH):$(TEST_MODE_BENCH_FOLDERS) $(TEST_MODE_RTL_PATCH):$(ECO_RTL_PATCH_TOUCHES) \
	  $(TEST_MODE_BENCH_PATCH):$(TEST_MODE_BENCH_FOLDERS))

$(TEST_MODE_BENCH_ONLY)/patched.txt: $(TEST_MODE)/sources.sha
	$(call eco_copy,$(TEST_MODE_BENCH_ONLY),$(ECO_RTL_PATCH):$(ECO_RTL_PATCH_TOUCHES) \
	  $(ECO_BENCH_PATCH):$(TEST_MODE_BENCH_FOLDERS) $(TEST_MODE_BENCH_PATCH):$(TEST_MODE_BENCH_FOLDERS))

.PHONY: test-mode-sources
test-mode-sources: $(TEST_MODE_SRC)/patched.txt $(TEST_MODE_BENCH_ONLY)/patched.txt
