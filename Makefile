# Falun-MXU: RTL, models, bench, flow and sign-off of falun_mxu and mxu_tile

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

include $(wildcard mk/*.mk)

SIGNOFF_CORES ?= 8
TILE_GP_ODB := $(TILE_RESULTS)/3_3_place_gp.odb
TOP_SYNTH_V := build/flow/falun_mxu/results/asap7/falun_mxu/base/1_2_yosys.v

help:
	@echo "ci          the checks that CI runs"
	@echo "sim         the bench in Verilator;  model  the Murphi models (outside CI)"
	@echo "tile-place  tile flow through global placement;  tile-dplace tile-cts tile-grt tile-route tile-final  later stages"
	@echo "tile-views  the tile's abstract and timing views (TILE_VIEW_ODB=... for a routed tile)"
	@echo "top-place top-cts top-route top-final  the top's flow"
	@echo "checks      the project's own checks on the final databases;  check-selftest  each check on a bad input"
	@echo "coverage    line and branch coverage of the bench at both levels"
	@echo "signoff     both levels from a clean flow to GDS, sign-off of both, and the own checks (hours)"
	@echo "handoff     both levels' GDS, LEF, Liberty, netlists, SPEF, SDC and reports for chip integration;  handoff-selftest  it on bad inputs"
	@echo "pin-map     the cluster's outline, tile placement and pins by bus as doc/pin_map.rst, from the top's database"
	@echo "vt-count floorplan-check model-test pictures"

# CI
# Function checks of both levels, the model's own tests, the tile's flow
# through global placement with its Vt and floorplan checks, and the early
# sign-off of each level on what CI placed or synthesised.
# The sign-off runs and the flow share the machine as two streams, which
# keeps CI near its 20 minutes.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-function ci-build
	@echo "ci: all steps passed"

# Serial inside: with -j2 the tile's stages would start before synthesis.
ci-build:
	$(MAKE) --no-print-directory -j1 model-test ci-early

# Coverage and mutants joined at the RTL freeze (commit 98cde06).
# They run on the cores that the tile's flow leaves free.
CI_FUNCTION_CPUS ?= 8-14
ci-function:
	taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/mxu_tile.toml --only lock,design,bench,coverage,mutants -j 7 \
	  --out build/ci/mxu_tile.function
	taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/falun_mxu.toml --only lock,design,bench,coverage,mutants -j 7 \
	  --out build/ci/falun_mxu.function

ci-flow: tile-place vt-count floorplan-check

ci-early: ci-flow
	$(MAKE) tile-views TILE_VIEW_ODB=$(TILE_GP_ODB)
	$(MAKE) top-synth
	signoff run signoff/mxu_tile.toml --early $(TILE_GP_ODB) -j $(SIGNOFF_CORES) --out build/ci/mxu_tile.early
	signoff run signoff/falun_mxu.toml --early $(TOP_SYNTH_V) -j $(SIGNOFF_CORES) --out build/ci/falun_mxu.early

.PHONY: help ci ci-function ci-build ci-flow ci-early

# LAYOUT PICTURES
# runs/*.png are drawn from the databases by flow/picture/dump.tcl and draw.py.
TILE_PICTURE_ODB ?= $(TILE_RESULTS)/3_place.odb
TOP_PICTURE_ODB ?= build/flow/falun_mxu/results/asap7/falun_mxu/base/3_place.odb

pictures:
	mkdir -p build/picture
	PICTURE_ODB=$(TILE_PICTURE_ODB) PICTURE_RECTS=build/picture/mxu_tile.rects \
	  openroad -exit -no_init -no_splash flow/picture/dump.tcl
	python3 flow/picture/draw.py build/picture/mxu_tile.rects runs/mxu_tile_place.png 900
	PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_RECTS=build/picture/falun_mxu.rects \
	  openroad -exit -no_init -no_splash flow/picture/dump.tcl
	python3 flow/picture/draw.py build/picture/falun_mxu.rects runs/falun_mxu_place.png 1200

TOP_ROUTE_PICTURE_ODB ?= build/flow/falun_mxu/results/asap7/falun_mxu/base/6_final.odb

top-picture-route:
	mkdir -p build/picture
	PICTURE_ODB=$(TOP_ROUTE_PICTURE_ODB) PICTURE_RECTS=build/picture/falun_mxu_route.rects \
	  openroad -exit -no_init -no_splash flow/picture/dump.tcl
	python3 flow/picture/draw.py build/picture/falun_mxu_route.rects runs/falun_mxu_route.png 1200

.PHONY: pictures top-picture-route
