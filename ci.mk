CI_OUT := $(FLOW_BUILD)/ci
CI_STEPS := model cases function flow equiv
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-cases ci-function ci-equiv

ci:
	@mkdir -p $(CI_OUT); pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; pass=$$((pass + 1)); \
	  else \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -40 $(CI_OUT)/$$step.log; fail=$$((fail + 1)); \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-model:
	python3 -m unittest discover -s model -v

# committed cases must equal what the generator writes now
ci-cases:
	rm -rf $(CI_OUT)/cases
	python3 model/gen_cases.py --out $(CI_OUT)/cases
	diff -r -q tests/cases $(CI_OUT)/cases

ci-function:
	signoff run signoff/l2dl.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/signoff-function

ci-equiv: equiv
