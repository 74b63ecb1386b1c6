# continuous integration: model tests, the test of the ECO's SPEF filter, the bench under
# sign-off, the MBIST status crossing, the strict antenna check's probe, the flow through
# placement, the early sign-off on the placed database and the floorplan check

CI_OUT := build/ci

.PHONY: ci test-model function-check status-crossing early-check

ci: test-model function-check status-crossing antenna-probe flow early-check

test-model:
	python3 tests/model/test_correlator_model.py
	tclsh tests/flow/test_filter_spef.tcl

function-check:
	signoff run signoff/santolina_corr.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# the RTL with a synchronizer model that takes each changing bit old or new, under JTAG polls
status-crossing:
	STATUS_OUT=$(CI_OUT)/status_crossing scripts/status_crossing/run.sh

early-check: $(BUILD)/placed.odb
	signoff run signoff/santolina_corr.toml --early $(BUILD)/placed.odb --out $(CI_OUT)/early
