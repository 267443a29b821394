# Coefficient store unit test

COEF_STORE_DIR := build/coef_store
COEF_STORE_TB := tests/coef_store/enid_coef_store_tb.sv
COEF_STORE_RTL ?= rtl/enid_coef_store.sv
COEF_STORE_TIME_LIMIT := 120

# release 1.3's store, which repeats an AXI access while acc_req stays high
COEF_STORE_BASE := 566e7a7
COEF_STORE_BASE_RTL := $(COEF_STORE_DIR)/enid_coef_store_1_3.sv

# the store with access_sent held at 0, the mutant that the testbench cannot see at the ports
COEF_STORE_SENT_LOW := $(COEF_STORE_DIR)/enid_coef_store_sent_low.sv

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
	@echo "coef-store-test-selftest: the 1.3 store failed on its access count, as it must"
	@sed -e 's/access_sent <= acc_req & (access_sent | access_issue);/access_sent <= 1'"'"'b0;/' \
	  $(COEF_STORE_RTL) > $(COEF_STORE_SENT_LOW)
	@! cmp -s $(COEF_STORE_RTL) $(COEF_STORE_SENT_LOW) || \
	  { echo "coef-store-test-selftest: FAIL, no access_sent assignment to hold at 0 in $(COEF_STORE_RTL)"; exit 1; }
	@echo "coef-store-test-selftest: bench on the store with access_sent held at 0, expected to fail"
	@if $(call coef_store_run,$(COEF_STORE_SENT_LOW),$(COEF_STORE_DIR)/test_sent_low.log) > $(COEF_STORE_DIR)/selftest_sent_low.out; then \
	  cat $(COEF_STORE_DIR)/selftest_sent_low.out; echo "coef-store-test-selftest: FAIL, the store with access_sent held at 0 passed"; exit 1; \
	fi
	@tail -n 1 $(COEF_STORE_DIR)/test_sent_low.log
	@grep -qE '^COEF STORE FAIL: [1-9][0-9]* of [0-9]+ requests with a wrong access count' $(COEF_STORE_DIR)/test_sent_low.log || \
	  { cat $(COEF_STORE_DIR)/selftest_sent_low.out; \
	    echo "coef-store-test-selftest: FAIL, the bench stopped without its access count message"; exit 1; }
	@echo "coef-store-test-selftest: passed, the 1.3 store and the store with access_sent held at 0 failed on their access count"

# Coefficient bank accesses of the workload run

COEF_ACCESS_MONITOR := tests/coef_store/coef_access_count.sv
COEF_ACCESS_BENCH := tb/enid_che_tb_pkg.sv tb/enid_che_tb.sv
COEF_ACCESS_TESTS := +test=workload
COEF_ACCESS_BASE_DIR := $(COEF_STORE_DIR)/rtl_1_3
COEF_ACCESS_TIME_LIMIT := 900

.PHONY: coef-access-count

# run the workload with the monitor as run $(1) on sources $(2) with include folders $(3); it passes on exit status 0,
# BENCH PASS and every summary line
coef_access_log = $(COEF_STORE_DIR)/access_$(1).log
coef_access_run = ( echo "coef-access-count: workload on the $(1) RTL, $(words $(2)) files from $(firstword $(2))"; \
  test -n "$(strip $(2))" || { echo "coef-access-count: FAIL, the $(1) run has no sources"; exit 1; }; \
  for file in $(COEF_ACCESS_BENCH) $(COEF_ACCESS_MONITOR) $(2); do \
    test -f $$file || { echo "coef-access-count: FAIL, $$file is missing"; exit 1; }; \
  done; \
  $(call bench_sim,enid_che_tb coef_access_count,$(COEF_ACCESS_BENCH) $(COEF_ACCESS_MONITOR) $(2),$(COEF_ACCESS_TESTS),$(3),$(call coef_access_log,$(1)),$(COEF_ACCESS_TIME_LIMIT)); \
  status=$$?; \
  grep -E '^(BENCH|COEF ACCESS)' $(call coef_access_log,$(1)); \
  test $$status -eq 0 || { echo "coef-access-count: FAIL, the $(1) run ended with status $$status, see $(call coef_access_log,$(1))"; exit 1; }; \
  grep -qx 'BENCH PASS' $(call coef_access_log,$(1)) || \
    { echo "coef-access-count: FAIL, the $(1) run did not pass the testbench, see $(call coef_access_log,$(1))"; exit 1; }; \
  for summary in 'bank 0' 'bank 1' 'total'; do \
    grep -q "^COEF ACCESS $$summary: " $(call coef_access_log,$(1)) || \
      { echo "coef-access-count: FAIL, the $(1) run printed no $$summary summary"; exit 1; }; \
  done )

# Each summary item becomes a row, with one column for each log.
coef_access_table = awk 'FNR == 1 { run++ } \
  /^COEF ACCESS / { sub(/^COEF ACCESS /, ""); items = split($$0, part, /: |, /); \
    for (i = 2; i <= items; i++) { value = part[i]; sub(/ .*/, "", value); name = part[i]; sub(/^[^ ]* /, "", name); \
      key = part[1] " " name; if (!(key in known)) { known[key] = 1; order[++rows] = key } figure[key, run] = value } } \
  END { printf "%-32s %14s %14s\n", "workload run", "release 1.3", "current RTL"; \
    for (row = 1; row <= rows; row++) printf "%-32s %14s %14s\n", order[row], figure[order[row], 1], figure[order[row], 2] }' $(1)

coef-access-count:
	@rm -rf $(COEF_ACCESS_BASE_DIR) && mkdir -p $(COEF_ACCESS_BASE_DIR)
	@git archive $(COEF_STORE_BASE) rtl | tar -x -C $(COEF_ACCESS_BASE_DIR)
	@$(call coef_access_run,1_3,$(addprefix $(COEF_ACCESS_BASE_DIR)/,$(RTL_FILES)),$(COEF_ACCESS_BASE_DIR)/rtl)
	@$(call coef_access_run,current,$(RTL_FILES),$(RTL_INCLUDES))
	@$(call coef_access_table,$(call coef_access_log,1_3) $(call coef_access_log,current))
