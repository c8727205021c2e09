# Trace checker: good captures pass and every bad one is reported for its reason

.PHONY: unit-trace_check trace-check-cases

unit-trace_check:
	python3 tests/unit/trace_check/run_cases.py

# Rewrites the committed cases
trace-check-cases:
	python3 tests/unit/trace_check/make_cases.py
