# Sign-off checks of our own, beside the signoff command's. Included by the Makefile after the stage rules, so S, T,
# OPENROAD and NUM_CORES are set. Each target runs every case it has and fails at the end if one failed.

SLICE_FINAL ?= $(S)/final/6_final.odb
TOP_FINAL ?= $(T)/final/6_final.odb
STA := sta -no_init -no_splash -threads $(NUM_CORES) -exit
FLAT ?= build/flat

# Clock slew at every pin of a level's tree, in both modes, on our own extraction of the final layout
define clock_slew
	@mkdir -p $(3)
	rm -rf $(3)/parasitics
	status=0; \
	for mode in func shift; do \
	  LEVEL=$(1) MODE=$$mode CHECK_DB=$(2) CHECK_WORK=$(3) $(OPENROAD) scripts/clock_slew.tcl 2>&1 \
	    | tee $(3)/clock_slew_$$mode.log || status=1; \
	done; \
	exit $$status
endef

# Trunk wiring of a level
define clock_trunks
	@mkdir -p $(3)
	LEVEL=$(1) CHECK_DB=$(2) CHECK_WORK=$(3) $(OPENROAD) scripts/clock_trunks.tcl 2>&1 | tee $(3)/clock_trunks.log
endef

.PHONY: checks cfs_slice-clock-slew cfs_top-clock-slew cfs_slice-trunks cfs_top-trunks
.PHONY: flat-clock-latency flat-timing cfs_slice-scan-shift cfs_top-scan-shift xprop

cfs_slice-clock-slew: $(SLICE_FINAL)
	$(call clock_slew,cfs_slice,$<,$(S)/checks)

cfs_top-clock-slew: $(TOP_FINAL)
	$(call clock_slew,cfs_top,$<,$(T)/checks)

cfs_slice-trunks: $(SLICE_FINAL)
	$(call clock_trunks,cfs_slice,$<,$(S)/checks)

cfs_top-trunks: $(TOP_FINAL)
	$(call clock_trunks,cfs_top,$<,$(T)/checks)

# Flat across both levels, from the netlists and parasitics that the signoff command writes for each level
flat-clock-latency:
	@mkdir -p $(FLAT)
	status=0; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    MODE=$$mode CORNER=$$corner CHECK_WORK=$(FLAT) $(STA) scripts/clock_latency_flat.tcl 2>&1 \
	      | tee $(FLAT)/clock_latency_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

flat-timing:
	@mkdir -p $(FLAT)
	status=0; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    MODE=$$mode CORNER=$$corner CHECK_WORK=$(FLAT) $(STA) scripts/flat_timing.tcl 2>&1 \
	      | tee $(FLAT)/timing_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Scan shift through every chain; the top's chains 0 to 15 run through the slice's
cfs_slice-scan-shift: $(SLICE_FINAL)
	NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh cfs_slice $< $(S)/checks/scan_shift

cfs_top-scan-shift: $(TOP_FINAL) cfs_slice-scan-shift
	NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh cfs_top $< $(T)/checks/scan_shift $(S)/checks/scan_shift

# Four-state reset check of the top's RTL
xprop:
	tests/xprop/run.sh build/xprop

checks: cfs_slice-clock-slew cfs_top-clock-slew cfs_slice-trunks cfs_top-trunks flat-clock-latency flat-timing \
  cfs_slice-scan-shift cfs_top-scan-shift xprop cfs_top-floorplan-check-final

# Sign-off: both levels rebuilt to their final layouts, the signoff command on each, then our own checks on what
# it wrote. The slice's signoff run, the top's build and the random-start runs go side by side, since the top takes
# its slice views from the flow's own extraction. Every part runs, and the target fails at the end if one of them
# failed.
SIGNOFF_THREADS ?= 6
# Further options of the signoff command, as --release for a release run
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-cfs_slice signoff-cfs_top release
signoff-cfs_slice: $(S)/final/6_final.odb
	signoff run signoff/cfs_slice.toml --out build/signoff/cfs_slice -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-cfs_top: $(T)/final/6_final.odb
	signoff run signoff/cfs_top.toml --out build/signoff/cfs_top -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff:
	status=0; \
	$(MAKE) -k -j 3 signoff-cfs_slice $(T)/final/6_final.odb random-start || status=1; \
	for target in signoff-cfs_top checks; do \
	  $(MAKE) -k $$target || status=1; \
	done; \
	exit $$status

# Release: the signoff command's release bars at both levels, our own checks, then the hand-off views and their check
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff handoff-view-check || status=1; \
	exit $$status
