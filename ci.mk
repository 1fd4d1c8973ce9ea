# continuous integration: function checks, the flow through placement and the
# early constraint check, side by side where they are independent
SIGNOFF = signoff run signoff/kpsd.toml

.PHONY: ci ci-function ci-function-eco ci-flow

ci: ci-function ci-function-eco ci-flow

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/function

# the 8-connectivity revision's bench, coverage and mutants on its patched copy
ci-function-eco: eco-sources
	$(SIGNOFF) -D variant=eco --only design,bench,coverage,mutants --out build/ci/function_eco

ci-flow: place check-floorplan
	$(SIGNOFF) --early $(BUILD_DIR)/4_place.odb --out build/ci/early
