HANDOFF_DIR := build/handoff
REVISIONS := base eco

.PHONY: handoff $(addprefix handoff-,$(REVISIONS))

handoff: $(addprefix handoff-,$(REVISIONS))

# where each revision is built
revision_dir_base = build/$(1)
revision_dir_eco = build/eco/$(1)

# Each hand-off file and the built file it is copied from, for a revision
# and level. The SPEF are the flow's own extraction, from which the
# Liberty views were written: one file per corner, all with the same
# figures, since ASAP7 has one set of extraction rules.
handoff_pairs = $(2).gds:6_final.gds $(2).v:6_final.v $(2).lef:views/$(2).lef \
  $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib:views/$(2)_$(corner).lib $(2)_$(corner).spef:views/$(2)_$(corner).spef) \
  $(foreach mode,$(MODES),$(2)_$(mode).sdc:views/$(2)_$(mode).sdc) \
  $(if $(filter eco,$(1)),eco_round.rpt:reports/eco_round.rpt)

handoff_files = $(foreach level,$(LEVELS),$(foreach pair,$(call handoff_pairs,$(1),$(level)),\
  $(HANDOFF_DIR)/$(1)/$(level)/$(firstword $(subst :, ,$(pair)))))

define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2)/$(3): $(call revision_dir_$(1),$(2))/$(4)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(foreach pair,$(call handoff_pairs,$(revision),$(level)),\
  $(eval $(call handoff_copy,$(revision),$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))))

# checksums of every file of a revision
$(foreach revision,$(REVISIONS),$(eval $(HANDOFF_DIR)/$(revision)/SHA256SUMS: $(call handoff_files,$(revision))))

$(HANDOFF_DIR)/%/SHA256SUMS:
	cd $(HANDOFF_DIR)/$* && sha256sum $(sort $(patsubst $(HANDOFF_DIR)/$*/%,%,$^)) > SHA256SUMS

$(foreach revision,$(REVISIONS),$(eval handoff-$(revision): $(HANDOFF_DIR)/$(revision)/SHA256SUMS))
