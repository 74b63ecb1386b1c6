# continuous integration: model tests, the test of the ECO's SPEF filter, the bench under
# sign-off, the flow through placement, the early sign-off on the placed database and the
# floorplan check

CI_OUT := build/ci

.PHONY: ci test-model function-check early-check

ci: test-model function-check flow early-check

test-model:
	python3 tests/model/test_correlator_model.py
	tclsh tests/flow/test_filter_spef.tcl

function-check:
	signoff run signoff/santolina_corr.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

early-check: $(BUILD)/placed.odb
	signoff run signoff/santolina_corr.toml --early $(BUILD)/placed.odb --out $(CI_OUT)/early
