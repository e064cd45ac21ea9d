# Stepping B: patched copies of the sources

STEPPING_B_DIR := build/stepping_b
STEPPING_B_TREES := rtl tb model models
STEPPING_B_PATCHES := $(sort $(wildcard eco/*.patch))
STEPPING_B_INPUTS := $(shell find $(STEPPING_B_TREES) -type f ! -name '*.pyc')

.PHONY: stepping-b-sources

# The copy is made afresh whenever a source or a patch changes, and a patch
# that does not apply whole fails the build.
$(STEPPING_B_DIR)/sources.done: $(STEPPING_B_PATCHES) $(STEPPING_B_INPUTS)
	rm -rf $(addprefix $(STEPPING_B_DIR)/,$(STEPPING_B_TREES)) $@
	mkdir -p $(STEPPING_B_DIR)
	cp -r $(STEPPING_B_TREES) $(STEPPING_B_DIR)/
	for patch in $(STEPPING_B_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(STEPPING_B_DIR) < $$patch || exit 1; \
	done
	touch $@

stepping-b-sources: $(STEPPING_B_DIR)/sources.done
