PYTEST := /usr/bin/python3 -m pytest

.PHONY: ci test-model test-units bench-tile bench-top early-tile early-top

# CONTINUOUS INTEGRATION
# The model tests, bench, coverage and mutants of both levels, the tile
# through placement with its floorplan and scan check, and the early
# constraint check of both levels.
ci: test-model bench-tile bench-top tile-check early-tile early-top

test-model:
	$(PYTEST) -q tests/model

test-units:
	$(MAKE) -C tests/tile test
	$(MAKE) -C tests/cfg test

bench-tile:
	signoff run signoff/moment_tile.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_moment_tile

bench-top:
	signoff run signoff/grain_analyzer.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_grain_analyzer

early-tile: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/moment_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/early_moment_tile

# CI synthesizes the top on the placed tile's abstract, so that it need not
# route the tile first.
early-top:
	$(MAKE) $(TOP_RESULTS)/1_synth.odb TILE_ABSTRACT_SOURCE=3_place
	signoff run signoff/grain_analyzer.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_grain_analyzer
