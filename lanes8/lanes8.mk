# Eight-lane derivative: revision B's sources with LANES set to 8 in the top and in the bench's copy,
# and the bench's small-field window

# The Makefile sets BUILD after this file is read, and these rules name it in their targets.
BUILD ?= build
LANES8_SRC = $(BUILD)/src
LANES8_PATCHES := lanes8/lanes.patch lanes8/window.patch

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

# Synthesis pair
# Revision B's sources at six lanes (the ECO stage's synthesis in this folder) and the derivative's at
# eight, with one script, give the growth by unit. Revision B's power by unit comes from its routed
# netlist and power report in a sign-off of revision B (REVISION_B_SIGNOFF), with the IR analysis's RAM
# power added as the sign-off figure adds it.
REVISION_B_SIGNOFF ?= build/signoff/gaeta_ser_eco
REVISION_B_POWER ?= 88.709
.PHONY: synth-pair
synth-pair: $(BUILD)/synth/gaeta_ser.v $(ECO)/synth/gaeta_ser.v
	mkdir -p $(BUILD)/reports
	python3 scripts/unit_cells.py $(ECO)/synth/gaeta_ser.v --csv $(BUILD)/reports/units_six.csv
	python3 scripts/unit_cells.py $(BUILD)/synth/gaeta_ser.v --csv $(BUILD)/reports/units_eight.csv
	python3 scripts/unit_cells.py $(REVISION_B_SIGNOFF)/layout/final.v --power $(REVISION_B_SIGNOFF)/power/instances.tsv \
	  --add-power fakeram_256x64=3 --add-power fakeram7_64x28=1 --csv $(BUILD)/reports/units_power.csv
	python3 scripts/lanes_goals.py --six $(ECO)/synth --eight $(BUILD)/synth --six-units $(BUILD)/reports/units_six.csv \
	  --eight-units $(BUILD)/reports/units_eight.csv --power-units $(BUILD)/reports/units_power.csv \
	  --power $(REVISION_B_POWER) --area-goal 11200 --instance-goal 70000 | tee $(BUILD)/reports/synth_pair.txt
