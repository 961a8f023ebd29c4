# A bad input must fail with the message given
#
# $(call fails_with,TAG,OUT_DIR,MESSAGE,COMMAND) runs COMMAND into
# OUT_DIR/last.log and stops the recipe when the command passes or when its
# output lacks MESSAGE (a grep pattern). The selftests of the own measures use
# it with their own tag and folder.
define fails_with
	@if $(4) > $(2)/last.log 2>&1; then cat $(2)/last.log; echo "$(1): passed where it must fail: $(3)"; exit 1; fi
	@grep -q -- "$(3)" $(2)/last.log || { cat $(2)/last.log; echo "$(1): no '$(3)' in the output"; exit 1; }
	@echo "$(1): failed as expected with '$(3)'"
endef
