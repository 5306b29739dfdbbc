project_dir := $(abspath $(CURDIR)/..)

WORK_HOME ?= $(project_dir)/build/flow
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
results = $(WORK_HOME)/results/ihp-sg13g2/crocus_dre/base

# ORFS runs from the project's root, so that the constraints can source their
# shared file by its project path.
orfs = $(MAKE) --no-print-directory -C $(project_dir) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(project_dir)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: global_place place check clean

global_place:
	$(orfs) $(results)/3_3_place_gp.odb

place:
	$(orfs) place

check: place
	cd $(project_dir) && RESULTS_DIR=$(results) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

# any other ORFS target, for instance cts or route
%:
	$(orfs) $@
