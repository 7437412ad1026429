# Test command: model, unit benches, the top bench, and the sign-off checks
# that need only the sources

.PHONY: test test-model test-units test-bench test-signoff

test: test-model test-units test-bench test-signoff

test-model:
	python3 -m unittest model/test_model.py
	python3 model/gen_cases.py --check

test-units:
	tests/lanes/run.sh
	tests/solver/run.sh
	tests/detector/run.sh
	tests/datapath/run.sh
	LANE_CYCLES=9 tests/datapath/run.sh 6
	tests/datapath/run.sh 18
	tests/readside/run.sh
	tests/gates/run.sh
	tests/footprint/run.sh

test-bench:
	tests/bench/run.sh

test-signoff:
	signoff run signoff/dunkeld_im.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_function
