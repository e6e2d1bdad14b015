# Eight-lane derivative: revision B's sources with LANES set to 8 in the top and in the bench's copy

# The Makefile sets BUILD after this file is read, and these rules name it in their targets.
BUILD ?= build
LANES8_SRC = $(BUILD)/src
LANES8_PATCHES := lanes8/lanes.patch

# Derivative's sources
# Revision B's patched copies are copied again and the derivative's patches applied, so rtl/, tb/ and
# model/ keep revision A.
.PHONY: lanes8-src
lanes8-src: $(LANES8_SRC)/patched.txt

$(BUILD)/src.sha: FORCE $(ECO_SRC)/patched.txt
	$(call stamp,$(LANES8_PATCHES) $(shell find $(ECO_SRC) -type f 2>/dev/null | sort),)

$(LANES8_SRC)/patched.txt: $(BUILD)/src.sha
	rm -rf $(LANES8_SRC) && mkdir -p $(LANES8_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(LANES8_SRC)/
	for patch in $(LANES8_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(LANES8_SRC) < $$patch || exit 1; done
	echo "revision B's sources with $(LANES8_PATCHES) applied" > $@

LANES8_RTL = $(addprefix $(LANES8_SRC)/,$(RTL))
