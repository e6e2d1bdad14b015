# Derivative with two ring RAMs: revision B's sources with each ring bank in one 256x256 RAM

# The Makefile sets BUILD after this file is read, and these rules name it in their targets.
BUILD ?= build
RING2_SRC = $(BUILD)/src
RING2_FILES := ring2/ring.patch ring2/ser_ram_256x256.sv ring2/fakeram7_256x256.v

# Derivative's sources
# Revision B's patched copies are copied again, the ring patch is applied and the wide RAM's wrapper and
# model take the place of the narrow RAM's, so rtl/, tb/ and model/ keep revision A.
.PHONY: ring2-src
ring2-src: $(RING2_SRC)/patched.txt

$(BUILD)/src.sha: FORCE $(ECO_SRC)/patched.txt
	$(call stamp,$(RING2_FILES) $(shell find $(ECO_SRC) -type f 2>/dev/null | sort),)

$(RING2_SRC)/patched.txt: $(BUILD)/src.sha
	rm -rf $(RING2_SRC) && mkdir -p $(RING2_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(RING2_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(RING2_SRC) < ring2/ring.patch
	rm $(RING2_SRC)/rtl/ser_ram_256x64.sv $(RING2_SRC)/rtl/models/fakeram_256x64.v
	cp ring2/ser_ram_256x256.sv $(RING2_SRC)/rtl/
	cp ring2/fakeram7_256x256.v $(RING2_SRC)/rtl/models/
	echo "revision B's sources with ring2/ring.patch applied and the 256x256 RAM's wrapper and model" > $@

RING2_RTL = $(addprefix $(RING2_SRC)/,$(subst rtl/ser_ram_256x64.sv,rtl/ser_ram_256x256.sv,$(RTL)))
