# Cell classes and routed pictures of both levels, from their final databases
#
# These targets only read the databases. They have no flow stage as a
# prerequisite, so that none of them ever starts a level's flow.

CELL_CLASSES_DIR := build/cell_classes
CELL_CLASSES_ODB_mesh_stop ?= build/mesh_stop/results/asap7/mesh_stop/eco/6_final.odb
CELL_CLASSES_ODB_mesh_row ?= build/mesh_row/results/asap7/mesh_row/eco/6_final.odb

.PHONY: cell-classes cell_classes_force routed-pictures mesh_row-routed-picture mesh_stop-routed-picture

# Cells by class, and the path classes that take the hold buffers
cell-classes: $(CELL_CLASSES_DIR)/mesh_stop.txt $(CELL_CLASSES_DIR)/mesh_row.txt

$(CELL_CLASSES_DIR)/%.txt: cell_classes_force
	@mkdir -p $(@D)
	ODB=$(CELL_CLASSES_ODB_$*) LEVEL=$* openroad -no_splash -threads 2 -exit scripts/cell_classes.tcl > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Pictures for the README: the whole row over a close view of stop 3 and its
# channels, and the routed stop
ROUTED_PICTURE_DIR := build/routed_pictures
ROUTED_PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ROUTED_PICTURE_LEFS = $(ROUTED_PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ROUTED_PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ROUTED_PICTURE_STOP_LEF ?= build/mesh_stop_views/mesh_stop.lef
MESH_ROW_ROUTED_PICTURE ?= runs/mesh_row.png
MESH_STOP_ROUTED_PICTURE ?= runs/mesh_stop.png

routed-pictures: mesh_row-routed-picture mesh_stop-routed-picture

# KLayout reads a relative LEF path from the DEF's folder, so the stop's
# abstract is given with its full path
mesh_row-routed-picture:
	@mkdir -p $(ROUTED_PICTURE_DIR)
	ODB_FILE=$(CELL_CLASSES_ODB_mesh_row) DEF_FILE=$(ROUTED_PICTURE_DIR)/mesh_row.def \
	  openroad -no_splash -threads 2 -exit $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -rd def_file=$(ROUTED_PICTURE_DIR)/mesh_row.def \
	  -rd lefs="$(ROUTED_PICTURE_LEFS) $(abspath $(ROUTED_PICTURE_STOP_LEF))" \
	  -rd windows="row die 1200 $(ROUTED_PICTURE_DIR)/row.png; close stop3 1200 $(ROUTED_PICTURE_DIR)/stop3.png" \
	  -r flow/mesh_row/routed_picture.py
	convert $(ROUTED_PICTURE_DIR)/row.png -background white -gravity south -splice 0x8 \
	  $(ROUTED_PICTURE_DIR)/stop3.png -append -colors 64 $(MESH_ROW_ROUTED_PICTURE)

mesh_stop-routed-picture:
	@mkdir -p $(ROUTED_PICTURE_DIR)
	ODB_FILE=$(CELL_CLASSES_ODB_mesh_stop) DEF_FILE=$(ROUTED_PICTURE_DIR)/mesh_stop.def \
	  openroad -no_splash -threads 2 -exit $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -rd def_file=$(ROUTED_PICTURE_DIR)/mesh_stop.def -rd lefs="$(ROUTED_PICTURE_LEFS)" \
	  -rd windows="stop die 1200 $(ROUTED_PICTURE_DIR)/stop.png" \
	  -r flow/mesh_row/routed_picture.py
	convert $(ROUTED_PICTURE_DIR)/stop.png -colors 64 $(MESH_STOP_ROUTED_PICTURE)
