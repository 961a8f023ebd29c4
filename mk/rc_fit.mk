# Wire parasitics fitted to sign-off's extraction

.PHONY: rc-fit

# Refit each level's layer values from its last sign-off
# The fit reads the routed database and the slow corner's extraction that
# sign-off wrote, and rewrites the level's layer_rc.tcl. Name the run in
# RC_FIT_RUN, since the file records it.
RC_FIT_RUN ?= $(error name the sign-off's run in RC_FIT_RUN)
WIRE_LENGTHS = openroad -no_init -exit -threads $(NUM_CORES) scripts/wire_lengths.tcl
rc-fit:
	@mkdir -p $(MEASURES)/rc_fit
	for level in sector top; do \
	  out=$(SIGNOFF_OUT)/spf_$$level; \
	  ODB=$$out/layout/final.odb OUT=$(MEASURES)/rc_fit/$$level.txt $(WIRE_LENGTHS) || exit 1; \
	  python3 scripts/rc_fit.py $(MEASURES)/rc_fit/$$level.txt $$out/parasitics/slow_1p08V_125C.spef \
	    flow/spf_$$level/layer_rc.tcl --source "$(RC_FIT_RUN)" || exit 1; \
	done
