# Enid-CHE formal proofs

FORMAL_DIR := build/formal
COEF_ACCESS_SBY := formal/coef_access.sby
COEF_ACCESS_FAILING := short_linger short_reset free_axi_clock free_axi_reset free_start store_1_3
SCHEDULER_READS_SBY := formal/scheduler_reads.sby

# the release 1.3 store, which the self-test must see fail
COEF_STORE_1_3_COMMIT := 566e7a7
COEF_STORE_1_3 := $(FORMAL_DIR)/enid_coef_store_1_3.sv

.PHONY: prove-coef-access prove-coef-access-selftest

# The scheduler proof gives the read order that bounds an AXI access's wait to one core cycle.
prove-coef-access:
	@formal/run_task.sh $(SCHEDULER_READS_SBY) prove pass $(FORMAL_DIR)/scheduler_reads_prove
	@echo "prove-coef-access: proved: two coefficient reads in a row never use one bank"
	@formal/run_task.sh $(COEF_ACCESS_SBY) prove pass $(FORMAL_DIR)/coef_access_prove
	@formal/run_task.sh $(COEF_ACCESS_SBY) min_linger pass $(FORMAL_DIR)/coef_access_min_linger
	@formal/run_task.sh $(COEF_ACCESS_SBY) reach reach $(FORMAL_DIR)/coef_access_reach
	@echo "prove-coef-access: proved, behind the AXI slave and clock bridge RTL, for any number of blocked cycles:"
	@echo "prove-coef-access:   an acc_req period makes at most one access of its bank, in its first cycle with the"
	@echo "prove-coef-access:   bank free of estimate reads, with its address, write enable and data at the macro pins"
	@echo "prove-coef-access:   no bank access without an estimate read or acc_req"
	@echo "prove-coef-access:   acc_done exactly 4 cycles after the issue and never otherwise, at most once per period,"
	@echo "prove-coef-access:   with the bank's word in acc_rdata for a read"
	@echo "prove-coef-access:   every estimate read at its bank 2 cycles later, its word in coef_word 4 cycles later,"
	@echo "prove-coef-access:   and coef_word held in every other cycle"
	@echo "prove-coef-access:   acc_req held with its address and data until acc_done, and low in the cycle after"
	@echo "prove-coef-access: assumed: axi_clk at every other clk edge, resets asserted at power-up, the AXI reset changed"
	@echo "prove-coef-access:   at axi_clk edges only, a core reset of 2 clk cycles or more, and a coefficient clock that"
	@echo "prove-coef-access:   runs for 3 cycles or more after its last input (HISTORY_LINGER, 5, in the design)"
	@echo "prove-coef-access: not assumed: any order of estimate reads"

$(COEF_STORE_1_3):
	@mkdir -p $(FORMAL_DIR)
	git show $(COEF_STORE_1_3_COMMIT):rtl/enid_coef_store.sv > $@.part
	mv $@.part $@

# Every weakened assumption, the release 1.3 store and the scheduler with a free clock gate must end in a
# counterexample. The cases run side by side.
prove-coef-access-selftest: $(COEF_STORE_1_3)
	@pids=""; \
	for task in $(COEF_ACCESS_FAILING); do \
	  echo "prove-coef-access-selftest: $$task started"; \
	  formal/run_task.sh $(COEF_ACCESS_SBY) $$task fail $(FORMAL_DIR)/coef_access_$$task \
	    > $(FORMAL_DIR)/coef_access_$$task.out 2>&1 & pids="$$pids $$!"; \
	done; \
	echo "prove-coef-access-selftest: free_gate started"; \
	formal/run_task.sh $(SCHEDULER_READS_SBY) free_gate fail $(FORMAL_DIR)/scheduler_reads_free_gate \
	  > $(FORMAL_DIR)/scheduler_reads_free_gate.out 2>&1 & pids="$$pids $$!"; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for task in $(COEF_ACCESS_FAILING); do cat $(FORMAL_DIR)/coef_access_$$task.out; done; \
	cat $(FORMAL_DIR)/scheduler_reads_free_gate.out; \
	if [ $$status -eq 0 ]; then echo "prove-coef-access-selftest: passed, every case ended in a counterexample"; \
	else echo "prove-coef-access-selftest: FAIL, a case ended without a counterexample"; exit 1; fi
