# Enid-CHE formal proofs

FORMAL_DIR := build/formal
COEF_WAITING_SBY := formal/coef_waiting.sby
COEF_WAITING_MUTANT := $(FORMAL_DIR)/enid_coef_store_waiting0.sv
COEF_WAITING_FAILING := free_request free_reads short_linger short_reset strict_done
SCHEDULER_READS_SBY := formal/scheduler_reads.sby

.PHONY: coef-waiting-mutant prove-coef-waiting prove-coef-waiting-selftest

# the coefficient store with its waiting flag held at 0, made from the RTL at every run
coef-waiting-mutant:
	python3 formal/mutate_waiting.py rtl/enid_coef_store.sv $(COEF_WAITING_MUTANT)

# The scheduler proof gives the read order that the store proof assumes.
prove-coef-waiting: coef-waiting-mutant
	@formal/run_task.sh $(SCHEDULER_READS_SBY) prove pass $(FORMAL_DIR)/scheduler_reads_prove
	@echo "prove-coef-waiting: proved: two coefficient reads in a row never use one bank"
	@formal/run_task.sh $(COEF_WAITING_SBY) prove pass $(FORMAL_DIR)/coef_waiting_prove
	@echo "prove-coef-waiting: proved: coef_word, acc_rdata and the memory words of the store and its mutant are equal,"
	@echo "prove-coef-waiting:   acc_done is equal while acc_req is high, and every bank access of the mutant is one of the RTL's"
	@echo "prove-coef-waiting: assumed: a core reset of 2 clk cycles or more, and a coefficient clock that runs for"
	@echo "prove-coef-waiting:   HISTORY_LATENCY + 1 cycles after its last input"

# Every weakened assumption and the strict acc_done check must end in a counterexample. The cases run side by side.
prove-coef-waiting-selftest: coef-waiting-mutant
	@mkdir -p $(FORMAL_DIR)
	@pids=""; \
	for task in $(COEF_WAITING_FAILING); do \
	  echo "prove-coef-waiting-selftest: $$task started"; \
	  formal/run_task.sh $(COEF_WAITING_SBY) $$task fail $(FORMAL_DIR)/coef_waiting_$$task \
	    > $(FORMAL_DIR)/coef_waiting_$$task.out 2>&1 & pids="$$pids $$!"; \
	done; \
	echo "prove-coef-waiting-selftest: free_gate started"; \
	formal/run_task.sh $(SCHEDULER_READS_SBY) free_gate fail $(FORMAL_DIR)/scheduler_reads_free_gate \
	  > $(FORMAL_DIR)/scheduler_reads_free_gate.out 2>&1 & pids="$$pids $$!"; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for task in $(COEF_WAITING_FAILING); do cat $(FORMAL_DIR)/coef_waiting_$$task.out; done; \
	cat $(FORMAL_DIR)/scheduler_reads_free_gate.out; \
	if [ $$status -eq 0 ]; then echo "prove-coef-waiting-selftest: passed, every case ended in a counterexample"; \
	else echo "prove-coef-waiting-selftest: FAIL, a case ended without a counterexample"; exit 1; fi
