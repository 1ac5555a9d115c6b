# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage is redone when its inputs' content changes, not their dates.
# $(call stamp,STAMP,INPUTS)
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:
.PHONY: FORCE
