CI_OUT := $(FLOW_BUILD)/ci
CI_STEPS := model cases function function-dual function-fast flow synth-dual synth-fast equiv equiv-dual equiv-fast
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_LEVEL_CHECKS := lock,design,bench
DUAL_BUILD := build/l2dl_dual
FAST_BUILD := build/l2dl_fast

.PHONY: ci ci-model ci-cases ci-function ci-function-dual ci-function-fast ci-synth-dual ci-synth-fast \
  ci-equiv ci-equiv-dual ci-equiv-fast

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

# The bench runs at every level, since neither other level can share l2dl's
# simulation. l2dl_dual's configuration package sets two engines, and
# l2dl_fast has a package of its own and runs the bench with a 1.0 ns core
# clock. Coverage and mutants repeat l2dl's simulation alone, because the
# levels share every RTL file but the package, and make signoff runs them at
# every level.
ci-function:
	signoff run signoff/l2dl.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/signoff-function

ci-function-dual ci-function-fast: ci-function-%:
	signoff run signoff/l2dl_$*.toml --only $(CI_LEVEL_CHECKS) --out $(CI_OUT)/signoff-function-$*

# engine counts, and the constraints of l2dl_dual and l2dl_fast on their
# synthesized netlists
ci-synth-dual:
	python3 checks/aes_engines.py --netlist build/synth/l2dl.v --design design.json
	$(MAKE) --no-print-directory LEVEL=l2dl_dual FLOW_BUILD=$(DUAL_BUILD) synth
	python3 checks/aes_engines.py --netlist $(DUAL_BUILD)/synth/l2dl.v --design designs/l2dl_dual.json
	signoff run signoff/l2dl_dual.toml --early $(DUAL_BUILD)/synth/l2dl.v

ci-synth-fast:
	$(MAKE) --no-print-directory LEVEL=l2dl_fast FLOW_BUILD=$(FAST_BUILD) synth
	python3 checks/aes_engines.py --netlist $(FAST_BUILD)/synth/l2dl.v --design designs/l2dl_fast.json
	signoff run signoff/l2dl_fast.toml --early $(FAST_BUILD)/synth/l2dl.v

# l2dl's placed netlist, the synthesized ones of l2dl_dual and l2dl_fast
ci-equiv: equiv

ci-equiv-dual:
	$(MAKE) --no-print-directory LEVEL=l2dl_dual FLOW_BUILD=$(DUAL_BUILD) EQUIV_SOURCE=$(DUAL_BUILD)/synth/l2dl.v equiv

ci-equiv-fast:
	$(MAKE) --no-print-directory LEVEL=l2dl_fast FLOW_BUILD=$(FAST_BUILD) EQUIV_SOURCE=$(FAST_BUILD)/synth/l2dl.v equiv
