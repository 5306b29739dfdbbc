# crocus_dre: bench, models, flow and sign-off, run from the project's root

JOBS ?= 8
config := signoff/crocus_dre.toml
results := build/flow/results/ihp-sg13g2/crocus_dre/base

.PHONY: ci function place early floorplan model flow views sources signoff clean

# continuous integration
ci: function early floorplan

function:
	signoff run $(config) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

place:
	$(MAKE) -C flow global_place NUM_CORES=$(JOBS)

early: place
	signoff run $(config) --early $(results)/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

floorplan: place
	PLACED_ODB=$(results)/3_3_place_gp.odb openroad -exit -no_splash -threads $(JOBS) scripts/check_floorplan.tcl

# protocol and pipeline models, outside CI
model:
	sh models/run.sh

clean:
	rm -rf build/flow build/signoff build/model

# the whole flow to GDS, each stage redone when its inputs' content changes
# Finished stages are stamped even when a later stage fails, so that the next
# run starts from the stage that failed.
flow:
	sh scripts/freshness.sh prepare
	status=0; $(MAKE) -C flow finish NUM_CORES=$(JOBS) || status=$$?; \
	sh scripts/freshness.sh record; exit $$status

# feed points of the chip's straps, from the floorplan's grid
sources:
	FLOORPLAN_ODB=$(results)/2_floorplan.odb openroad -exit -no_splash scripts/power_sources.tcl

# hand-off views: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by
# mode and corner, pin order; then each view read back as chip integration
# reads it
views: flow
	sh scripts/write_views.sh
	sh scripts/check_views.sh build/views

# every check of signoff and the project's own checks; SIGNOFF_ARGS=--record
# also writes runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: flow views
	status=0; \
	signoff run $(config) --out build/signoff/crocus_dre -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	sh scripts/own_checks.sh || status=1; \
	exit $$status
