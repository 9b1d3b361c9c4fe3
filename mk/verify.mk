.PHONY: fourstate fourstate-selftest cases verify-bench verify-coverage verify-mutants

VERIFY := build/verify
VERIFY_JOBS ?= 3

# four-state reset check of the cluster RTL in Icarus
fourstate:
	scripts/fourstate $(VERIFY)/fourstate

fourstate-selftest:
	scripts/fourstate --selftest $(VERIFY)/fourstate_selftest

# testbench vectors from the reference model
cases:
	python3 model/gen_cases.py --jobs $(VERIFY_JOBS)

# sign-off function checks, one output folder each
verify-bench:
	signoff run signoff/vortex_atb.toml --only design,bench -j $(VERIFY_JOBS) --out $(VERIFY)/bench

verify-coverage:
	signoff run signoff/vortex_atb.toml --only coverage -j $(VERIFY_JOBS) --out $(VERIFY)/cov
	signoff run signoff/atb_part.toml --only coverage -j $(VERIFY_JOBS) --out $(VERIFY)/cov_part

verify-mutants:
	signoff run signoff/vortex_atb.toml --only mutants -j $(VERIFY_JOBS) --out $(VERIFY)/mut_top
	signoff run signoff/atb_part.toml --only mutants -j $(VERIFY_JOBS) --out $(VERIFY)/mut_part
