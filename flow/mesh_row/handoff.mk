# Mesh row: hand-off views for chip integration, from the final routed row

HANDOFF_DIR ?= build/handoff
HANDOFF_STAGE = $(HANDOFF_DIR).new
HANDOFF_LOGS ?= $(HANDOFF_DIR)_logs
HANDOFF_DESIGN ?= mesh_row
HANDOFF_STOP_DESIGN = mesh_stop
HANDOFF_INSTANCES = stop0 stop1 stop2 stop3 stop4 stop5 stop6 stop7
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS ?= 4

HANDOFF_ROW ?= $(MESH_ROW_ECO_RESULTS)
HANDOFF_STOP ?= $(MESH_ROW_STOP_FINAL)
HANDOFF_STOP_VIEWS ?= $(MESH_ROW_VIEWS_DIR)
HANDOFF_IR ?= build/ir_instances
HANDOFF_SUPPLY_LAYER ?= M9
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The kit has one set of extraction rules, with one model, for every corner.
# Each corner's SPEF is still its own extraction, so that rules for a corner
# can be given here alone.
HANDOFF_RULES_ss ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RULES_tt ?= $(HANDOFF_RULES_ss)
HANDOFF_RULES_ff ?= $(HANDOFF_RULES_ss)

# The kit's Liberty at one corner (SS, TT or FF), as the stop's views read it
handoff_kit_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(MESH_ROW_KIT_LIBS)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))

# Shell: the kit's Liberty, the stop's view and the rules for $corner
handoff_corner = case $$corner in \
  ss) kit="$(call handoff_kit_libs,SS)"; view=slow; rules=$(HANDOFF_RULES_ss) ;; \
  tt) kit="$(call handoff_kit_libs,TT)"; view=typical; rules=$(HANDOFF_RULES_tt) ;; \
  ff) kit="$(call handoff_kit_libs,FF)"; view=fast; rules=$(HANDOFF_RULES_ff) ;; esac

HANDOFF_VIEW_NAMES = slow typical fast
HANDOFF_SCRIPTS = $(addprefix flow/mesh_row/,handoff.tcl handoff_extract.tcl handoff_read.tcl) \
  scripts/ir_instances.sh scripts/ir_instances.tcl scripts/ir_instances.py
HANDOFF_INPUTS = $(addprefix $(HANDOFF_ROW)/6_final.,gds odb v) $(addprefix $(HANDOFF_STOP)/6_final.,odb v) \
  $(foreach view,$(HANDOFF_VIEW_NAMES),$(HANDOFF_STOP_VIEWS)/mesh_stop_$(view).lib \
    $(HANDOFF_STOP_VIEWS)/abstract_$(view).log) \
  constraints/mesh_row/func.sdc constraints/mesh_row/shift.sdc $(HANDOFF_SCRIPTS) $(HANDOFF_TECH_LEF) \
  $(sort $(HANDOFF_RULES_ss) $(HANDOFF_RULES_tt) $(HANDOFF_RULES_ff)) \
  $(call handoff_kit_libs,SS) $(call handoff_kit_libs,TT) $(call handoff_kit_libs,FF)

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
	@for tool in openroad sta python3; do \
	  command -v $$tool >/dev/null || { echo "HANDOFF FAIL: $$tool not found"; exit 1; }; \
	done
	@$(PYTHON_EXE) -c "import klayout.db" 2>/dev/null || \
	  { echo "HANDOFF FAIL: no klayout module in PYTHON_EXE ($(PYTHON_EXE))"; exit 1; }
	@echo "Row $(HANDOFF_ROW), stop $(HANDOFF_STOP)"

# The stop's views must come from its final database
	@for view in $(HANDOFF_VIEW_NAMES); do \
	  grep -qx "mesh_stop $$view view from 6_final.odb, stage 6" $(HANDOFF_STOP_VIEWS)/abstract_$$view.log && \
	  [ $(HANDOFF_STOP_VIEWS)/mesh_stop_$$view.lib -nt $(HANDOFF_STOP)/6_final.odb ] || \
	  { echo "HANDOFF FAIL: $(HANDOFF_STOP_VIEWS)/mesh_stop_$$view.lib is not from $(HANDOFF_STOP)/6_final.odb"; exit 1; }; \
	done

# Every view goes into a staging folder, which replaces the hand-off folder
# only once all of them are written and read back
	rm -rf $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_STAGE)/ir $(HANDOFF_LOGS)

# Parasitics, one extraction a level and corner
	@for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_corner); \
	  for design in $(HANDOFF_DESIGN) $(HANDOFF_STOP_DESIGN); do \
	    case $$design in $(HANDOFF_DESIGN)) odb=$(HANDOFF_ROW)/6_final.odb ;; *) odb=$(HANDOFF_STOP)/6_final.odb ;; esac; \
	    log=$(HANDOFF_LOGS)/extract_$${design}_$$corner.log; \
	    HANDOFF_DESIGN=$$design HANDOFF_CORNER=$$corner HANDOFF_ODB=$$odb HANDOFF_RULES=$$rules \
	    HANDOFF_SPEF=$(HANDOFF_STAGE)/$${design}_$$corner.spef \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/mesh_row/handoff_extract.tcl > $$log 2>&1 || \
	      { grep -v RCX-0442 $$log | tail -n 20; \
	        echo "HANDOFF FAIL: parasitics of $$design at $$corner, see $$log"; exit 1; }; \
	    grep "^Parasitics" $$log; \
	  done; \
	done; \
	echo "Parasitics: $$SECONDS s"

# Timing models, one session a corner, and the abstract from the slow one
	@for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_corner); \
	  log=$(HANDOFF_LOGS)/model_$$corner.log; \
	  HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_STAGE) \
	  HANDOFF_LIBS="$$kit $(HANDOFF_STOP_VIEWS)/mesh_stop_$$view.lib" \
	  HANDOFF_ODB=$(HANDOFF_ROW)/6_final.odb HANDOFF_SPEF=$(HANDOFF_STAGE)/$(HANDOFF_DESIGN)_$$corner.spef \
	  HANDOFF_SDC=constraints/mesh_row/func.sdc HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) \
	  HANDOFF_LEF=$$([ $$corner = ss ] && echo $(HANDOFF_STAGE)/$(HANDOFF_DESIGN).lef) \
	  openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/mesh_row/handoff.tcl > $$log 2>&1 || \
	    { grep -v STA-1212 $$log | tail -n 20; \
	      echo "HANDOFF FAIL: $(HANDOFF_DESIGN) at $$corner, see $$log"; exit 1; }; \
	  grep -E "^(Constraints|Parasitics|Model|Abstract)" $$log; \
	done; \
	echo "Timing models and abstract: $$SECONDS s"

# Layout
	cp $(HANDOFF_ROW)/6_final.gds $(HANDOFF_STAGE)/$(HANDOFF_DESIGN).gds
	@$(PYTHON_EXE) -c "$$HANDOFF_GDS_CHECK" $(HANDOFF_STAGE)/$(HANDOFF_DESIGN).gds $(HANDOFF_DESIGN) \
	  $(HANDOFF_STOP_DESIGN) $(words $(HANDOFF_INSTANCES))

# Netlists, the stop's beside the row's, with no module defined in both
	cp $(HANDOFF_ROW)/6_final.v $(HANDOFF_STAGE)/$(HANDOFF_DESIGN).v
	cp $(HANDOFF_STOP)/6_final.v $(HANDOFF_STAGE)/$(HANDOFF_STOP_DESIGN).v
	@row=$(HANDOFF_STAGE)/$(HANDOFF_DESIGN).v; stop=$(HANDOFF_STAGE)/$(HANDOFF_STOP_DESIGN).v; \
	modules() { grep -oP '^\s*module\s+\K\S+?(?=\s*[(;#]|\s*$$)' $$1 | sort; }; \
	twice=$$(cat <(modules $$row) <(modules $$stop) | uniq -d); \
	[ -z "$$twice" ] || { echo "HANDOFF FAIL: $$twice defined in both netlists"; exit 1; }; \
	modules $$row | grep -qx $(HANDOFF_DESIGN) || { echo "HANDOFF FAIL: $$row has no module $(HANDOFF_DESIGN)"; exit 1; }; \
	modules $$stop | grep -qx $(HANDOFF_STOP_DESIGN) || \
	  { echo "HANDOFF FAIL: $$stop has no module $(HANDOFF_STOP_DESIGN)"; exit 1; }; \
	placed=$$(grep -cE '^\s*$(HANDOFF_STOP_DESIGN)\s' $$row); \
	[ $$placed -eq $(words $(HANDOFF_INSTANCES)) ] || \
	  { echo "HANDOFF FAIL: $$row places $$placed $(HANDOFF_STOP_DESIGN), not $(words $(HANDOFF_INSTANCES))"; exit 1; }; \
	echo "Netlist $(HANDOFF_DESIGN).v: modules" $$(modules $$row)", $$placed $(HANDOFF_STOP_DESIGN) instances"; \
	echo "Netlist $(HANDOFF_STOP_DESIGN).v: modules" $$(modules $$stop)

# Constraints by mode
	cp constraints/mesh_row/func.sdc $(HANDOFF_STAGE)/$(HANDOFF_DESIGN)_func.sdc
	cp constraints/mesh_row/shift.sdc $(HANDOFF_STAGE)/$(HANDOFF_DESIGN)_shift.sdc

# Read back: the abstract and models in openroad, then the netlists, both
# levels' parasitics and a mode's constraints in sta, a session a corner.
# Func is read at SS and TT and shift at FF, so each mode is read once at least.
	@log=$(HANDOFF_LOGS)/read_views.log; \
	HANDOFF_READ=views HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_VIEWS=$(HANDOFF_STAGE) \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/mesh_row/handoff_read.tcl > $$log 2>&1 || \
	  { grep -v STA-1212 $$log | tail -n 20; echo "HANDOFF FAIL: abstract or timing models, see $$log"; exit 1; }; \
	grep "^Read" $$log
	@for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_corner); \
	  case $$corner in ff) mode=shift ;; *) mode=func ;; esac; \
	  log=$(HANDOFF_LOGS)/read_$$corner.log; \
	  HANDOFF_READ=timing HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_VIEWS=$(HANDOFF_STAGE) HANDOFF_CORNER=$$corner \
	  HANDOFF_STOP_MODULE=$(HANDOFF_STOP_DESIGN) HANDOFF_INSTANCES="$(HANDOFF_INSTANCES)" HANDOFF_LIBS="$$kit" \
	  HANDOFF_SDC=$(HANDOFF_STAGE)/$(HANDOFF_DESIGN)_$$mode.sdc \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/mesh_row/handoff_read.tcl > $$log 2>&1 || \
	    { grep -v "Warning 1212" $$log | tail -n 20; \
	      echo "HANDOFF FAIL: netlists, parasitics or constraints at $$corner, see $$log"; exit 1; }; \
	  grep -E "^Read" $$log; \
	  grep -q "^Read $(HANDOFF_DESIGN)_$$mode.sdc" $$log || \
	    { echo "HANDOFF FAIL: $(HANDOFF_DESIGN)_$$mode.sdc not read at $$corner, see $$log"; exit 1; }; \
	done; \
	echo "Read back: $$SECONDS s"

# IR maps of every stop instance and the row's own cells, with the worst
# point of each. They are written over the limit too, and the table says so.
	@log=$(HANDOFF_LOGS)/ir_instances.log; \
	IR_OUT=$(HANDOFF_IR) IR_HANDOFF=$(HANDOFF_STAGE)/ir IR_THREADS=$(HANDOFF_THREADS) \
	IR_STOP_ODB=$(HANDOFF_STOP)/6_final.odb IR_ROW_ODB=$(HANDOFF_ROW)/6_final.odb \
	IR_STOP_SPEF=$(HANDOFF_STAGE)/$(HANDOFF_STOP_DESIGN)_tt.spef IR_ROW_SPEF=$(HANDOFF_STAGE)/$(HANDOFF_DESIGN)_tt.spef \
	IR_STOP_LIB=$(HANDOFF_STOP_VIEWS)/mesh_stop_typical.lib scripts/ir_instances.sh > $$log 2>&1; \
	[ -s $(HANDOFF_STAGE)/ir/worst.csv ] || \
	  { tail -n 20 $$log; echo "HANDOFF FAIL: no IR maps from scripts/ir_instances.sh, see $$log"; exit 1; }; \
	for name in $(HANDOFF_INSTANCES) row; do \
	  [ $$(wc -l < $(HANDOFF_STAGE)/ir/$$name.csv) -gt 1000 ] || \
	    { echo "HANDOFF FAIL: the IR map $$name.csv has too few points"; exit 1; }; \
	  for rail in VDD VSS; do \
	    [ -s $(HANDOFF_STAGE)/ir/$${name}_$$rail.png ] || { echo "HANDOFF FAIL: no IR picture $${name}_$$rail.png"; exit 1; }; \
	  done; \
	done; \
	[ $$(grep -cE '^(stop[0-9]|row cells),' $(HANDOFF_STAGE)/ir/worst.csv) -eq $$(($(words $(HANDOFF_INSTANCES)) + 1)) ] || \
	  { echo "HANDOFF FAIL: ir/worst.csv lacks an instance"; exit 1; }; \
	cat $(HANDOFF_STAGE)/ir/worst.txt; \
	tail -n 1 $(HANDOFF_STAGE)/ir/report.txt; \
	echo "IR maps: $$SECONDS s"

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
