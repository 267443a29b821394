# Enid-CHE checks that CI runs

SIGNOFF_CONFIG := signoff/enid_che.toml
CI_DIR := build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-checks ci-selftests

# model self-checks
ci-model:
	python3 model/test_model.py

# testbench and mutants by the sign-off command, at the specification's grade
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j 6

# four-state simulation and scan shift of the placed design, the coefficient store's unit test and proof, and the
# grades' design descriptions against design.json
ci-checks: xcheck scan-shift coef-store-test prove-coef-access check-designs

# the own checks on their bad inputs
ci-selftests: check-tm2-selftest scan-shift-selftest xcheck-selftest coef-store-test-selftest prove-coef-access-selftest \
  check-designs-selftest period-sdc-selftest

# Each part runs to its end, the function checks beside the flow, and the last line counts them.
ci:
	@mkdir -p $(CI_DIR)
	@( $(MAKE) --no-print-directory ci-function > $(CI_DIR)/function.log 2>&1; echo $$? > $(CI_DIR)/function.status ) & \
	passed=0; failed=0; \
	for part in ci-model ci-flow ci-checks ci-selftests; do \
	  echo "ci: $$part"; \
	  if $(MAKE) --no-print-directory $$part > $(CI_DIR)/$$part.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$part passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$part FAILED"; tail -30 $(CI_DIR)/$$part.log; \
	  fi; \
	done; \
	wait; \
	echo "ci: ci-function"; tail -12 $(CI_DIR)/function.log; \
	if [ "$$(cat $(CI_DIR)/function.status)" = 0 ]; then passed=$$((passed + 1)); echo "ci: ci-function passed"; \
	else failed=$$((failed + 1)); echo "ci: ci-function FAILED"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
