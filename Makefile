# Quabbin-MS mesh row: build, check and sign-off targets
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: help ci model xcheck bench mutants signoff

help:
	@echo "make ci            landing checks (what CI runs)"
	@echo "make model         protocol models in Murphi (outside CI)"
	@echo "make bench         testbench runs on both configurations"
	@echo "make xcheck        four-state reset check in Icarus"
	@echo "make mesh_stop-place, mesh_row-place, ...   flow stages per level"
	@echo "make signoff       every level from a clean checkout to GDS and sign-off"
	@echo "make handoff       hand-off views of the routed row into build/handoff"
	@echo "make cell-classes  routed cells of both levels by class, and what takes the hold buffers"

include flow/mesh_stop/rules.mk
include flow/mesh_row/rules.mk
include flow/mesh_row/handoff.mk
include flow/cell_classes.mk

ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

xcheck:
	scripts/xcheck.sh

bench:
	signoff run signoff/mesh_row.toml --only design,bench --out build/signoff_bench/mesh_row

mutants:
	signoff run signoff/mesh_row.toml --only mutants --out build/signoff_mutants/mesh_row

# Every level from its sources to GDS, sign-off and our own checks, outside CI
signoff:
	scripts/signoff.sh
