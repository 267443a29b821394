# Enid-CHE abstract and layout view check

VIEWS_LAYOUT_DIR := build/views_layout
VIEWS_LAYOUT_LEF ?= $(VIEWS_DIR)/$(TOP).lef
VIEWS_LAYOUT_GDS ?= $(VIEWS_DIR)/$(TOP).gds
VIEWS_LAYOUT_DEF ?= $(LAYOUT_DIR)/final.def

.PHONY: check-views-layout check-views-layout-selftest

# check the views in $(1) (abstract, GDS, DEF and integration notes) against the RTL and the specification
views_layout_check = $(PYTHON_EXE) scripts/check_views_layout.py --top $(TOP) --rtl rtl/$(TOP).sv \
  --specification doc/specification.rst --layer-map $(PLATFORM_DIR)/sg13g2.map $(1)

check-views-layout:
	$(call views_layout_check,--lef $(VIEWS_LAYOUT_LEF) --gds $(VIEWS_LAYOUT_GDS) --def $(VIEWS_LAYOUT_DEF) \
	  --notes doc/integration.rst)

# Every damaged copy must fail with its own message, and the undamaged set must pass.
check-views-layout-selftest:
	@rm -rf $(VIEWS_LAYOUT_DIR)/cases
	@mkdir -p $(VIEWS_LAYOUT_DIR)/cases
	@$(PYTHON_EXE) tests/cases/views_layout_cases.py --lef $(VIEWS_LAYOUT_LEF) --gds $(VIEWS_LAYOUT_GDS) \
	  --def $(VIEWS_LAYOUT_DEF) --notes doc/integration.rst --out $(VIEWS_LAYOUT_DIR)/cases
	@count=0; \
	while IFS='|' read -r case expected; do \
	  folder=$(VIEWS_LAYOUT_DIR)/cases/$$case; \
	  echo "check-views-layout-selftest: $$case, expected: $$expected"; \
	  $(call views_layout_check,--lef $$folder/$(TOP).lef --gds $$folder/$(TOP).gds --def $$folder/final.def \
	    --notes $$folder/integration.rst) > $$folder.log 2>&1; \
	  status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    tail -1 $$folder.log; \
	    [ $$status -eq 0 ] && tail -1 $$folder.log | grep -q ': PASS' || \
	      { echo "check-views-layout-selftest: FAIL, the undamaged views did not pass, see $$folder.log"; exit 1; }; \
	  else \
	    grep -F -- "FAIL, $$expected" $$folder.log | head -2; \
	    [ $$status -eq 1 ] && grep -qF -- "FAIL, $$expected" $$folder.log || \
	      { echo "check-views-layout-selftest: FAIL, $$case ended with status $$status without its message," \
	          "see $$folder.log"; exit 1; }; \
	  fi; \
	  count=$$((count + 1)); \
	done < $(VIEWS_LAYOUT_DIR)/cases/cases.txt; \
	test $$count -gt 1 || { echo "check-views-layout-selftest: FAIL, no cases ran"; exit 1; }; \
	echo "check-views-layout-selftest: passed, $$count cases"
