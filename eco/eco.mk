# Revision B: a metal-only change on revision A's routed database

# The Makefile sets BUILD after this file is read, and these rules name it in their targets.
BUILD ?= build
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_COPIED := rtl tb model tests

# Patched sources
# Revision A's sources are copied and the patches applied to the copies, so rtl/, tb/ and model/
# always hold revision A.
.PHONY: eco-src
eco-src: $(ECO_SRC)/patched.txt

$(ECO)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/patched.txt: $(ECO)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	echo "$(ECO_PATCHES) applied to copies of $(ECO_COPIED)" > $@
