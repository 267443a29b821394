# Coefficient store unit test

COEF_STORE_DIR := build/coef_store
COEF_STORE_TB := tests/coef_store/enid_coef_store_tb.sv
COEF_STORE_RTL ?= rtl/enid_coef_store.sv
COEF_STORE_TIME_LIMIT := 120

# release 1.3's store, which repeats an AXI access while acc_req stays high
COEF_STORE_BASE := 566e7a7
COEF_STORE_BASE_RTL := $(COEF_STORE_DIR)/enid_coef_store_1_3.sv

.PHONY: coef-store-test coef-store-test-selftest

# run the bench on store $(1) into log $(2); it passes on exit status 0 and a last line COEF STORE PASS
coef_store_sources = $(COEF_STORE_TB) $(1) rtl/enid_coef_ram.sv rtl/enid_clock_gate.sv
coef_store_run = ( mkdir -p $(COEF_STORE_DIR); \
  echo "coef-store-test: bench on $(1)"; \
  for file in $(call coef_store_sources,$(1)); do \
    test -f $$file || { echo "coef-store-test: FAIL, $$file is missing"; exit 1; }; \
  done; \
  $(call unit_sim,enid_coef_store_tb,$(call coef_store_sources,$(1)),$(2),$(COEF_STORE_TIME_LIMIT)); \
  status=$$?; \
  grep -E '^(coef_store_tb|COEF STORE)' $(2) | head -n 80; \
  if [ $$status -eq 0 ] && tail -n 1 $(2) | grep -q '^COEF STORE PASS'; then \
    echo "coef-store-test: passed"; \
  else echo "coef-store-test: FAIL with status $$status, see $(2)"; exit 1; fi )

coef-store-test:
	@$(call coef_store_run,$(COEF_STORE_RTL),$(COEF_STORE_DIR)/test.log)

# The bench must fail on release 1.3's store with its access count message, and only after it has run.
coef-store-test-selftest:
	@mkdir -p $(COEF_STORE_DIR)
	@git show $(COEF_STORE_BASE):rtl/enid_coef_store.sv > $(COEF_STORE_BASE_RTL).new || \
	  { echo "coef-store-test-selftest: FAIL, no store at $(COEF_STORE_BASE)"; exit 1; }
	@mv -f $(COEF_STORE_BASE_RTL).new $(COEF_STORE_BASE_RTL)
	@echo "coef-store-test-selftest: bench on the store of $(COEF_STORE_BASE), expected to fail"
	@if $(call coef_store_run,$(COEF_STORE_BASE_RTL),$(COEF_STORE_DIR)/test_1_3.log) > $(COEF_STORE_DIR)/selftest.out; then \
	  cat $(COEF_STORE_DIR)/selftest.out; echo "coef-store-test-selftest: FAIL, the 1.3 store passed"; exit 1; \
	fi
	@grep -E 'FAIL access count' $(COEF_STORE_DIR)/test_1_3.log | head -n 4
	@tail -n 1 $(COEF_STORE_DIR)/test_1_3.log
	@grep -qE '^COEF STORE FAIL: [1-9][0-9]* of [0-9]+ requests with a wrong access count' $(COEF_STORE_DIR)/test_1_3.log || \
	  { cat $(COEF_STORE_DIR)/selftest.out; \
	    echo "coef-store-test-selftest: FAIL, the bench stopped without its access count message"; exit 1; }
	@echo "coef-store-test-selftest: passed, the 1.3 store failed on its access count"
