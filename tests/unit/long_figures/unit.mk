# Figure check of the full-length runs: the good logs pass and every bad one fails, each read as the kind of
# run that its name gives

.PHONY: unit-long_figures long-figures-cases

unit-long_figures:
	@ls tests/cases/long_figures_good_*.log tests/cases/long_figures_bad_*.log > /dev/null
	@mkdir -p build
	@status=0; \
	for log in tests/cases/long_figures_good_*.log; do \
	  case $$log in *_lane4_readout*) kind=lane4-readout ;; *_lane4_wrap*) kind=lane4-wrap ;; \
	    *_lane4*) kind=lane4 ;; *) kind=lane ;; esac; \
	  if python3 tests/long/long_figures.py $$kind $$log > build/long_figures.log 2>&1; then echo "passed $$log"; \
	  else echo "FAILED $$log"; cat build/long_figures.log; status=1; fi; \
	done; \
	for log in tests/cases/long_figures_bad_*.log; do \
	  case $$log in *_lane4_readout*) kind=lane4-readout ;; *_lane4_wrap*) kind=lane4-wrap ;; \
	    *_lane4*) kind=lane4 ;; *) kind=lane ;; esac; \
	  python3 tests/long/long_figures.py $$kind $$log > build/long_figures.log 2>&1; result=$$?; \
	  if [ $$result = 1 ] && grep -q "^FIGURES FAILED" build/long_figures.log; then \
	    echo "rejected $$log: $$(grep -m1 "^FIGURES FAILED" build/long_figures.log)"; \
	  else echo "NOT REJECTED $$log (exit $$result)"; status=1; fi; \
	done; exit $$status

# Rewrites the committed cases
long-figures-cases:
	python3 tests/unit/long_figures/make_cases.py
