CI_OUT := $(FLOW_BUILD)/ci
CI_STEPS := model cases function function-dual flow synth-dual equiv equiv-dual
# Mutants and coverage run at l2dl alone: both levels build from the same RTL
# files, and make signoff runs them at both.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_DUAL_CHECKS := lock,design,bench
DUAL_BUILD := build/l2dl_dual

.PHONY: ci ci-model ci-cases ci-function ci-function-dual ci-synth-dual ci-equiv ci-equiv-dual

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

ci-function-dual:
	signoff run signoff/l2dl_dual.toml --only $(CI_DUAL_CHECKS) --out $(CI_OUT)/signoff-function-dual

# each level's engine count, and the derivative's constraints on its synthesized netlist
ci-synth-dual:
	python3 checks/aes_engines.py --netlist build/synth/l2dl.v --design design.json
	$(MAKE) --no-print-directory LEVEL=l2dl_dual FLOW_BUILD=$(DUAL_BUILD) synth
	python3 checks/aes_engines.py --netlist $(DUAL_BUILD)/synth/l2dl.v --design designs/l2dl_dual.json
	signoff run signoff/l2dl_dual.toml --early $(DUAL_BUILD)/synth/l2dl.v

ci-equiv-dual:
	$(MAKE) --no-print-directory LEVEL=l2dl_dual FLOW_BUILD=$(DUAL_BUILD) EQUIV_SOURCE=$(DUAL_BUILD)/synth/l2dl.v equiv
