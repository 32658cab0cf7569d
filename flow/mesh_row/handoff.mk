# Mesh row: hand-off views for chip integration, from the final routed row

HANDOFF_DIR ?= build/handoff
HANDOFF_STAGE = $(HANDOFF_DIR).new
HANDOFF_LOGS ?= $(HANDOFF_DIR)_logs
HANDOFF_DESIGN ?= mesh_row
HANDOFF_ROW ?= $(MESH_ROW_ECO_RESULTS)
HANDOFF_STOP ?= $(MESH_ROW_STOP_FINAL)
HANDOFF_STOP_VIEWS ?= $(MESH_ROW_VIEWS_DIR)
HANDOFF_IR ?= build/ir_instances
HANDOFF_SUPPLY_LAYER ?= M9
HANDOFF_INSTANCES = stop0 stop1 stop2 stop3 stop4 stop5 stop6 stop7

# The kit's Liberty at one corner (SS or FF), as the stop's views read it
handoff_kit_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(MESH_ROW_KIT_LIBS)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))

HANDOFF_INPUTS = $(addprefix $(HANDOFF_ROW)/6_final.,gds odb spef v) $(addprefix $(HANDOFF_STOP)/6_final.,odb spef v) \
  $(foreach corner,slow fast,$(HANDOFF_STOP_VIEWS)/mesh_stop_$(corner).lib $(HANDOFF_STOP_VIEWS)/abstract_$(corner).log) \
  constraints/mesh_row/func.sdc constraints/mesh_row/shift.sdc flow/mesh_row/handoff.tcl \
  $(HANDOFF_IR)/summary.csv $(HANDOFF_IR)/report.txt $(HANDOFF_INSTANCES:%=$(HANDOFF_IR)/maps/%.csv) \
  $(call handoff_kit_libs,SS) $(call handoff_kit_libs,FF)

# GDS: one top cell, with every stop instance and the stop's own layout merged
define HANDOFF_GDS_CHECK
import sys
import klayout.db as db

path, design, block, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit("HANDOFF FAIL: %s has top cells %s, not %s alone" % (path, tops, design))
top = layout.cell(design)
stop = layout.cell(block)
if stop is None:
    sys.exit("HANDOFF FAIL: %s has no cell %s" % (path, block))
placed = sum(1 for instance in top.each_inst() if instance.cell_index == stop.cell_index())
shapes = sum(stop.shapes(layer).size() for layer in layout.layer_indexes())
if placed != count or stop.bbox().empty() or shapes + stop.child_instances() == 0:
    sys.exit("HANDOFF FAIL: %s places %d of %d %s, whose cell has %d shapes" % (path, placed, count, block, shapes))
box = top.dbbox()
print("GDS %s: %s, %.3f by %.3f um, %d %s instances" % (path.split("/")[-1], design, box.width(), box.height(),
                                                      placed, block))
endef
export HANDOFF_GDS_CHECK

.PHONY: handoff
handoff:
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do [ -s "$$file" ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  printf 'HANDOFF FAIL: missing or empty input %s\n' $$missing; exit 1; \
	fi
	@command -v openroad >/dev/null || { echo "HANDOFF FAIL: openroad not found"; exit 1; }
	@$(PYTHON_EXE) -c "import klayout.db" 2>/dev/null || \
	  { echo "HANDOFF FAIL: no klayout module in PYTHON_EXE ($(PYTHON_EXE))"; exit 1; }

# The stop's views and the IR maps must come from the final databases
	@for corner in slow fast; do \
	  grep -qx "mesh_stop $$corner view from 6_final.odb, stage 6" $(HANDOFF_STOP_VIEWS)/abstract_$$corner.log && \
	  [ $(HANDOFF_STOP_VIEWS)/mesh_stop_$$corner.lib -nt $(HANDOFF_STOP)/6_final.odb ] || \
	  { echo "HANDOFF FAIL: $(HANDOFF_STOP_VIEWS)/mesh_stop_$$corner.lib is not from $(HANDOFF_STOP)/6_final.odb"; exit 1; }; \
	done
	@for database in $(HANDOFF_ROW)/6_final.odb $(HANDOFF_STOP)/6_final.odb; do \
	  [ $(HANDOFF_IR)/summary.csv -nt $$database ] || \
	  { echo "HANDOFF FAIL: the IR maps in $(HANDOFF_IR) are older than $$database (scripts/ir_instances.sh)"; exit 1; }; \
	done

# Every view goes into a staging folder, which replaces the hand-off folder
# only once all of them are written and checked
	rm -rf $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_STAGE)/ir $(HANDOFF_LOGS)

# Timing models, one session a corner, and the abstract from the slow one
	@for corner in ss ff; do \
	  case $$corner in ss) kit="$(call handoff_kit_libs,SS)"; stop=slow ;; \
	    ff) kit="$(call handoff_kit_libs,FF)"; stop=fast ;; esac; \
	  echo "openroad flow/mesh_row/handoff.tcl: $(HANDOFF_DESIGN) at $$corner"; \
	  HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_STAGE) \
	  HANDOFF_LIBS="$$kit $(HANDOFF_STOP_VIEWS)/mesh_stop_$$stop.lib" \
	  HANDOFF_ODB=$(HANDOFF_ROW)/6_final.odb HANDOFF_SPEF=$(HANDOFF_ROW)/6_final.spef \
	  HANDOFF_SDC=constraints/mesh_row/func.sdc HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) \
	  HANDOFF_LEF=$$([ $$corner = ss ] && echo $(HANDOFF_STAGE)/$(HANDOFF_DESIGN).lef) \
	  openroad -no_splash -threads 4 -exit flow/mesh_row/handoff.tcl > $(HANDOFF_LOGS)/$$corner.log 2>&1 || \
	    { grep -v STA-1212 $(HANDOFF_LOGS)/$$corner.log | tail -n 20; \
	      echo "HANDOFF FAIL: $(HANDOFF_DESIGN) at $$corner, see $(HANDOFF_LOGS)/$$corner.log"; exit 1; }; \
	  grep -E "^(Constraints|Parasitics|Model|Abstract)" $(HANDOFF_LOGS)/$$corner.log; \
	done

# Layout
	cp $(HANDOFF_ROW)/6_final.gds $(HANDOFF_STAGE)/$(HANDOFF_DESIGN).gds
	@$(PYTHON_EXE) -c "$$HANDOFF_GDS_CHECK" $(HANDOFF_STAGE)/$(HANDOFF_DESIGN).gds $(HANDOFF_DESIGN) mesh_stop \
	  $(words $(HANDOFF_INSTANCES))

# Netlist, the stop's module after the row's
	cat $(HANDOFF_ROW)/6_final.v $(HANDOFF_STOP)/6_final.v > $(HANDOFF_STAGE)/$(HANDOFF_DESIGN).v
	@netlist=$(HANDOFF_STAGE)/$(HANDOFF_DESIGN).v; \
	modules=$$(grep -oP '^\s*module\s+\K\S+?(?=\s*[(;#]|\s*$$)' $$netlist | sort); \
	twice=$$(echo "$$modules" | uniq -d); \
	[ -z "$$twice" ] || { echo "HANDOFF FAIL: $$netlist defines $$twice more than once"; exit 1; }; \
	for module in $(HANDOFF_DESIGN) mesh_stop; do \
	  echo "$$modules" | grep -qx $$module || { echo "HANDOFF FAIL: $$netlist has no module $$module"; exit 1; }; \
	done; \
	placed=$$(grep -cE '^\s*mesh_stop\s' $(HANDOFF_ROW)/6_final.v); \
	[ $$placed -eq $(words $(HANDOFF_INSTANCES)) ] || \
	  { echo "HANDOFF FAIL: the row's netlist places $$placed mesh_stop, not $(words $(HANDOFF_INSTANCES))"; exit 1; }; \
	echo "Netlist $(HANDOFF_DESIGN).v: modules" $$modules", $$placed mesh_stop instances"

# Parasitics
	cp $(HANDOFF_ROW)/6_final.spef $(HANDOFF_STAGE)/$(HANDOFF_DESIGN).spef
	cp $(HANDOFF_STOP)/6_final.spef $(HANDOFF_STAGE)/mesh_stop.spef
	@for design in $(HANDOFF_DESIGN) mesh_stop; do \
	  head -n 20 $(HANDOFF_STAGE)/$$design.spef | grep -qx "\*DESIGN \"$$design\"" || \
	    { echo "HANDOFF FAIL: $$design.spef holds no parasitics of $$design"; exit 1; }; \
	done

# Constraints by mode
	cp constraints/mesh_row/func.sdc $(HANDOFF_STAGE)/$(HANDOFF_DESIGN)_func.sdc
	cp constraints/mesh_row/shift.sdc $(HANDOFF_STAGE)/$(HANDOFF_DESIGN)_shift.sdc

# IR maps of every stop instance and the worst figures
	cp $(HANDOFF_INSTANCES:%=$(HANDOFF_IR)/maps/%.csv) $(HANDOFF_IR)/summary.csv $(HANDOFF_IR)/report.txt \
	  $(HANDOFF_STAGE)/ir/
	@for instance in $(HANDOFF_INSTANCES); do \
	  for rail in VDD VSS; do \
	    grep -q "^$$instance,$$rail," $(HANDOFF_STAGE)/ir/summary.csv || \
	      { echo "HANDOFF FAIL: no $$rail figure for $$instance in $(HANDOFF_IR)/summary.csv"; exit 1; }; \
	  done; \
	  [ $$(wc -l < $(HANDOFF_STAGE)/ir/$$instance.csv) -gt 1000 ] || \
	    { echo "HANDOFF FAIL: $(HANDOFF_IR)/maps/$$instance.csv has too few points"; exit 1; }; \
	done
	@tail -n 1 $(HANDOFF_STAGE)/ir/report.txt

# Manifest
	@commit=$$(git rev-parse HEAD) || { echo "HANDOFF FAIL: no git commit for the manifest"; exit 1; }; \
	git --no-optional-locks status --porcelain --untracked-files=no | grep -q . && commit="$$commit, with local changes"; \
	cd $(HANDOFF_STAGE) && { \
	  echo "Hand-off views of $(HANDOFF_DESIGN)"; \
	  echo "commit $$commit"; \
	  echo; \
	  printf '%-24s %12s  %s\n' file bytes sha256; \
	  find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	    printf '%-24s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; \
	} > MANIFEST.txt
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGE) $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/MANIFEST.txt
	@echo "HANDOFF PASS: $(HANDOFF_DIR)"
