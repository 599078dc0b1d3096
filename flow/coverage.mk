# COVERAGE
# The report is read as well as the exit status, so a coverage check that did not run is never
# taken for a pass.
COVERAGE_CONFIG ?= signoff/deq_top.toml
COVERAGE_OUT ?= build/signoff_cov

.PHONY: coverage

coverage:
	signoff run $(COVERAGE_CONFIG) -j $(THREADS) --only design,coverage --out $(COVERAGE_OUT)
	$(PYTHON) -c "import json, sys; report = json.load(open('$(COVERAGE_OUT)/report.json')); \
	  sys.exit(report['checks'].get('coverage', {}).get('status') != 'pass')"
	cat $(COVERAGE_OUT)/coverage/uncovered.txt
