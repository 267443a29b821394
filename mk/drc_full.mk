# Enid-CHE: DRC of the final GDS with the kit's extra rules
#
# The regular sign-off configuration leaves the extra rules out, as the sign-off command allows above 10,000
# cells, since they take over an hour at this size. This target runs the drc check once with them: it writes a
# copy of the layout's sign-off settings with extra_rules = true, included by a copy of the
# specification grade's configuration, and runs that check alone into its own folder.

DRC_FULL_DIR := build/drc_full
DRC_FULL_THREADS ?= 4

.PHONY: drc-full
drc-full: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(DRC_FULL_DIR)/config/common
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/common/layout.toml > $(DRC_FULL_DIR)/config/common/layout.toml
	@grep -q '^extra_rules = true$$' $(DRC_FULL_DIR)/config/common/layout.toml || \
	  { echo "drc-full: the layout's settings have no 'extra_rules = false' line to turn on"; exit 1; }
	sed -e 's#"signoff/common/layout.toml"#"$(DRC_FULL_DIR)/config/common/layout.toml"#' signoff/$(TOP).toml \
	  > $(DRC_FULL_DIR)/config/$(TOP).toml
	@grep -qF '"$(DRC_FULL_DIR)/config/common/layout.toml"' $(DRC_FULL_DIR)/config/$(TOP).toml || \
	  { echo "drc-full: the configuration does not include the layout's settings to change"; exit 1; }
	sha256sum $(LAYOUT_DIR)/final.gds > $(DRC_FULL_DIR)/gds.sha256
	signoff run $(DRC_FULL_DIR)/config/$(TOP).toml --only drc --out $(DRC_FULL_DIR)/out -j $(DRC_FULL_THREADS) \
	  -D flow_dir=$(LAYOUT_DIR) 2>&1 | tee $(DRC_FULL_DIR)/drc_full.log
	@tail -1 $(DRC_FULL_DIR)/drc_full.log | grep -q 'SIGNOFF PARTIAL' && \
	  ! grep -q '^ *fail' $(DRC_FULL_DIR)/drc_full.log
