# PFL partition build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk

PYTHON ?= python3
PYTEST ?= /usr/bin/python3 -m pytest
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
THREADS ?= 8
NUM_TRACKS ?= 14
export THREADS NUM_TRACKS

# RTL files that a design's JSON names, in order
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; names = [match for pattern in json.load(open(sys.argv[1]))["files"] for match in sorted(glob.glob(pattern)) or [pattern]]; print(" ".join(dict.fromkeys(names)))' $(1))

TILE_RTL := $(call design_files,designs/pfl_tile.json)
TOP_RTL := $(call design_files,designs/pfl_top.json)

# Hardened tile views, once the flow has written them
TILE_LIB ?= $(wildcard build/pfl_tile/views/pfl_tile_SS.lib)
TILE_SLOW_VIEW := build/pfl_tile/views/pfl_tile_SS.lib

# Placed layouts
TILE_PLACED ?= build/pfl_tile/3_place.def
TOP_PLACED ?= build/pfl_top/3_place.def

include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include eco/snapshot.mk

.PHONY: help synth-tile synth-top vectors vectors-check bench bench-sizes early-tile early-top early-synth \
        check-floorplan bumps test ci ci-sources ci-flow ci-signoff ci-layout ci-equivalence signoff

help:
	@echo "synthesis:   make synth-tile synth-top"
	@echo "layout:      make place-tile place-top check-floorplan"
	@echo "vectors:     make vectors vectors-check"
	@echo "benches:     make bench bench-sizes"
	@echo "sign-off:    make early-tile early-top signoff"
	@echo "all checks:  make ci"

# Synthesis
synth-tile: build/pfl_tile/synth/1_synth.v
synth-top: build/pfl_top/synth/1_synth.v

build/pfl_tile/synth/1_synth.v: designs/pfl_tile.json constraints/pfl_tile.sdc tools/synth.tcl tools/tools.mk $(TILE_RTL)
	$(call synth_level,pfl_tile,$(TILE_RTL))

# The top reads the tile's slow view, so the tile is laid out first
build/pfl_top/synth/1_synth.v: designs/pfl_top.json constraints/pfl_top.sdc tools/synth.tcl tools/tools.mk $(TOP_RTL) \
    $(TILE_SLOW_VIEW)
	$(call synth_level,pfl_top,$(TOP_RTL),$(TILE_SLOW_VIEW))

# Test vectors
vectors:
	$(PYTHON) model/gen_tile_vectors.py
	$(PYTHON) model/gen_top_vectors.py

# Regenerate the vectors in a scratch copy and compare them with the committed ones
vectors-check:
	rm -rf build/vectors
	mkdir -p build/vectors/tests/cases
	cp -r model build/vectors/model
	$(PYTHON) build/vectors/model/gen_tile_vectors.py
	$(PYTHON) build/vectors/model/gen_top_vectors.py
	diff -r build/vectors/tests/cases/tile tests/cases/tile
	diff -r build/vectors/tests/cases/top tests/cases/top
	@echo "vectors-check: committed vectors match their generators"

# Benches of the tile, the release 1.2 top and the tops with the counter saturation ECO (release 1.3) and
# the snapshot hold ECO (release 1.4)
BENCH_CHECKS ?= design,bench
TILE_BENCH_CHECKS ?= $(BENCH_CHECKS)
TOP_BENCH_CHECKS ?= $(BENCH_CHECKS)
ECO_BENCH_CHECKS ?= $(BENCH_CHECKS)
ECO2_BENCH_CHECKS ?= $(BENCH_CHECKS)

bench: $(MACRO_VIEWS)/fakeregfile_128x64.lib eco-sources eco2-sources
	$(SIGNOFF) run signoff/pfl_tile.toml -j $(SIGNOFF_CORES) --only $(TILE_BENCH_CHECKS) --out build/signoff/pfl_tile.bench
	$(SIGNOFF) run signoff/pfl_top.toml -j $(SIGNOFF_CORES) --only $(TOP_BENCH_CHECKS) --out build/signoff/pfl_top.bench
	$(SIGNOFF) run signoff/pfl_top_eco.toml -j $(SIGNOFF_CORES) --only $(ECO_BENCH_CHECKS) \
	  --out build/signoff/pfl_top_eco.bench
	$(SIGNOFF) run signoff/pfl_top_eco2.toml -j $(SIGNOFF_CORES) --only $(ECO2_BENCH_CHECKS) \
	  --out build/signoff/pfl_top_eco2.bench

bench-sizes:
	bash tb/run_sizes.sh

# Constraints on placed layouts
early-tile: $(TILE_PLACED)
	$(SIGNOFF) run signoff/pfl_tile.toml -j $(SIGNOFF_CORES) --early $(TILE_PLACED)

early-top: $(TOP_PLACED) $(MACRO_VIEWS)/fakeregfile_128x64.lib
	$(SIGNOFF) run signoff/pfl_top.toml -j $(SIGNOFF_CORES) --early $(TOP_PLACED)

# Constraints on the synthesized netlists, where no layout is run
early-synth: build/pfl_tile/synth/1_synth.v build/pfl_top/synth/1_synth.v
	$(SIGNOFF) run signoff/pfl_tile.toml -j $(SIGNOFF_CORES) --early build/pfl_tile/synth/1_synth.v
	$(SIGNOFF) run signoff/pfl_top.toml -j $(SIGNOFF_CORES) --early build/pfl_top/synth/1_synth.v

check-floorplan: $(TILE_PLACED) $(TOP_PLACED)
	$(PYTHON) scripts/check_floorplan.py pfl_tile
	$(PYTHON) scripts/check_floorplan.py pfl_top

# Bump feed points of the top for the sign-off's drop analysis
bumps: build/pfl_top/2_pdn.odb
	cp build/pfl_top/bumps.toml signoff/pfl_top.bumps.toml

# Unit tests
test:
	$(PYTEST) -q tests

# Everything that CI runs
# The layout and the checks of the sources run side by side, each step even after another fails,
# so that a CI log shows all that is broken. Each line carries the name of its side.
CI_LAYOUT ?= 1
CI_SIGNOFF_CORES ?= 6

define run_steps
failed=""; \
for step in $(1); do \
  echo "ci: $$step"; \
  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
done; \
if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi
endef

ci:
	@sources=0; layout=0; \
	( $(MAKE) --no-print-directory ci-sources 2>&1 | sed -u 's/^/[sources] /' ) & sources_pid=$$!; \
	( $(MAKE) --no-print-directory ci-flow 2>&1 | sed -u 's/^/[layout] /' ) || layout=1; \
	wait $$sources_pid || sources=1; \
	if [ $$sources -ne 0 ] || [ $$layout -ne 0 ]; then echo "ci: failed (sources $$sources, layout $$layout)"; exit 1; fi; \
	echo "ci: all checks passed"

ci-sources:
	@$(call run_steps,ci-signoff prove-counters prove-counters-selftest bench-sizes vectors-check test)

ci-flow:
	@$(call run_steps,ci-layout ci-equivalence)

# The release 1.2 and 1.3 tops' RTL and benches are frozen, and the release run holds their mutants and
# coverage. Those of the top run on release 1.4's patched RTL and bench.
ci-signoff:
	$(MAKE) --no-print-directory bench TILE_BENCH_CHECKS=lock,design,bench,mutants,coverage \
	  TOP_BENCH_CHECKS=lock,design,bench ECO_BENCH_CHECKS=lock,design,bench \
	  ECO2_BENCH_CHECKS=lock,design,bench,mutants,coverage SIGNOFF_CORES=$(CI_SIGNOFF_CORES)

# Placement of both levels, then their constraints, routing and the equivalence of the routed netlists,
# or the constraints on the netlists alone
ifeq ($(CI_LAYOUT),1)
ci-layout:
	$(MAKE) --no-print-directory place-tile
	$(MAKE) --no-print-directory early-tile
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory place-top
	$(MAKE) --no-print-directory early-top
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory route-tile
	$(MAKE) --no-print-directory route-top
	$(MAKE) --no-print-directory check-route
	$(MAKE) --no-print-directory eco-counters
	$(MAKE) --no-print-directory check-route-eco
	$(MAKE) --no-print-directory eco-snapshot
	$(MAKE) --no-print-directory check-route-eco2

ci-equivalence:
	$(MAKE) --no-print-directory equivalence equivalence-selftest equivalence-eco equivalence-eco-selftest \
	  equivalence-eco2 equivalence-eco2-selftest equivalence-eco2-unpatched
else
ci-layout: early-synth

ci-equivalence:
	@echo "ci: equivalence needs the routed netlists, and CI_LAYOUT is 0"; exit 1
endif

# Full sign-off, one level at a time with its record, then the project's own checks and reports
# Every part runs even after another fails. The top runs on fewer cores, since each of its jobs
# holds the whole level in memory.
SIGNOFF_TOP_CORES ?= 4

# The own checks take release 1.4's top, with the snapshot hold ECO on the counter saturation ECO, in place of
# release 1.2's. The four-state simulation runs the RTL with the patched units, and its own patched bench.
ECO2_RTL := build/pfl_top_eco2/src/rtl
ECO_CHECK_SETTINGS := SCAN_SHIFT_ARGS="--top build/pfl_top_eco2/6_final.v --top-design eco/pfl_top_eco2.json" \
  XCHECK_REPLACE="$(addprefix $(ECO2_RTL)/,pfl_core_counters.sv pfl_core_config.sv pfl_apb.sv pfl_top.sv)" \
  XCHECK_BENCH=build/pfl_top_eco2/src/tb/xcheck/pfl_xcheck_tb.sv \
  FLAT_TIMING_ARGS="--top-netlist build/pfl_top_eco2/6_final.v --top-spef build/pfl_top_eco2/6_final.spef" \
  CHECK_TARGETS_ARGS="--top-netlist build/pfl_top_eco2/6_final.v \
    --top-congestion build/pfl_top_eco2/reports/7_2_eco_grt.congestion.rpt --top-routed build/pfl_top_eco2/7_2_eco_grt.odb" \
  CLASS_TOP=pfl_top_eco2

# The sign-off of the current release, 1.4: the tile and the top with both ECOs, each whole with its record, then
# the own checks and reports. Every part runs even after another fails.
signoff: views $(MACRO_VIEWS)/fakeregfile_128x64.lib eco-snapshot synth-eco2
	@status=0; \
	$(SIGNOFF) run signoff/pfl_tile.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(SIGNOFF) run signoff/pfl_top_eco2.toml -j $(SIGNOFF_TOP_CORES) --record || status=1; \
	for check in equivalence equivalence-eco equivalence-eco-selftest equivalence-eco-unpatched equivalence-eco2 \
	    equivalence-eco2-selftest equivalence-eco2-unpatched scan-shift xcheck flat-timing check-targets loops-tile cell-classes cell-power \
	    congestion-images; do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS) || status=1; \
	done; \
	exit $$status

# The whole sign-off of the earlier releases' tops, release 1.2's and release 1.3's, each with its record
.PHONY: signoff-earlier

signoff-earlier: $(MACRO_VIEWS)/fakeregfile_128x64.lib eco-counters gds-top
	@status=0; \
	$(SIGNOFF) run signoff/pfl_top.toml -j $(SIGNOFF_TOP_CORES) --record || status=1; \
	$(SIGNOFF) run signoff/pfl_top_eco.toml -j $(SIGNOFF_TOP_CORES) --record || status=1; \
	exit $$status
