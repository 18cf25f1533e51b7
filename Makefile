# ----------------------------------------------------------------------------
# Makefile  ohp_slice implementation flow
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

DESIGN_JSON  ?= design.json
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 6
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export DESIGN_JSON FLOW_BUILD FLOW_THREADS
export TMPDIR := /tmp

B            := $(FLOW_BUILD)
YOSYS        := yosys
OPENROAD     := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
PYTHON       ?= $(or $(PYTHON_EXE),python3)
SIGNOFF      := signoff run signoff/ohp_slice.toml

FLOW_TCL     := flow/platform.tcl flow/open.tcl
SDC          := $(wildcard constraints/*.sdc)

.PHONY: all ci ci-flow synth floorplan place picture check-floorplan early timing \
        libs bench bench-384 signoff release clean-flow

all: place picture

# ============================================================================
# Libraries
# ============================================================================

# Run-time copies of the kit's Liberty, unpacked for Yosys and ABC
CORNERS      := SS TT FF
VTS          := LVT SLVT RVT
LIB_NAMES    := $(foreach c,$(CORNERS),$(foreach v,$(VTS), \
                  asap7sc7p5t_AO_$(v)_$(c)_nldm_211120 asap7sc7p5t_INVBUF_$(v)_$(c)_nldm_220122 \
                  asap7sc7p5t_OA_$(v)_$(c)_nldm_211120 asap7sc7p5t_SIMPLE_$(v)_$(c)_nldm_211120 \
                  asap7sc7p5t_SEQ_$(v)_$(c)_nldm_220123)) fakeregfile_128x64 fakeram_256x128
LIBS         := $(addprefix $(B)/lib/,$(addsuffix .lib,$(LIB_NAMES)))

$(B)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	  gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz >$@; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; fi

libs: $(LIBS)

# ============================================================================
# Synthesis
# ============================================================================

RTL_FILES    = $(shell jq -r '.files[]' $(DESIGN_JSON))

$(B)/synth/ohp_slice.v: $(LIBS) $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/platform.tcl \
                        flow/clock_gate.v flow/abc.script
	@mkdir -p $(B)/synth $(B)/logs
	@start=$$(date +%s); \
	$(YOSYS) -q -l $(B)/logs/synth.log -c flow/synth.tcl; \
	printf '%-14s %8d\n' synth $$(( $$(date +%s) - start )) >>$(B)/stage_times.txt
	@grep -E 'cells$$|Chip area' $(B)/reports/synth_stat.rpt | tail -n 3

synth: $(B)/synth/ohp_slice.v

# ============================================================================
# Floorplan and placement
# ============================================================================

# One OpenROAD session a stage, each reading the previous stage's database
define stage
$(B)/$(2): $(3) flow/$(1).tcl $(FLOW_TCL) $(4)
	@mkdir -p $(B)/logs
	@rm -f $$@
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(B)/logs/$(1).log | \
	  { grep -E '^(==|\[(WARNING|ERROR)|Error|[a-z][a-z -]+ +[0-9-])' || true; }
endef

$(eval $(call stage,floorplan,macros.odb,$(B)/synth/ohp_slice.v))
$(eval $(call stage,grid,grid.odb,$(B)/macros.odb))
$(eval $(call stage,pins,floorplan.odb,$(B)/grid.odb))
$(eval $(call stage,global_place,global_place.odb,$(B)/floorplan.odb,$(SDC)))
$(eval $(call stage,scan_stitch,scan_stitch.odb,$(B)/global_place.odb,$(SDC)))
$(eval $(call stage,repair,repaired.odb,$(B)/scan_stitch.odb,$(SDC)))
$(eval $(call stage,detail_place,placed.odb,$(B)/repaired.odb,$(SDC)))

floorplan: $(B)/floorplan.odb
place: $(B)/placed.odb

# Clock tree, routing, ECO and hand-off views
include flow/backend.mk

# Placement picture
picture:
	@test -f $(B)/placed.def || { echo "no $(B)/placed.def: run make place" >&2; exit 1; }
	$(PYTHON) flow/picture.py $(B)/placed.def $(B)/placed.png $$($(OPENROAD) flow/lef_list.tcl | tail -n 1) \
	  2> >(grep -v 'No mapping for layer' >&2)

# ============================================================================
# Checks
# ============================================================================

# The checks and reports judge the databases as they stand and build
# nothing, so a change elsewhere in the tree does not start a new run.

# Floorplan and scan targets on a placed database
CHECK_DB     ?= $(B)/placed.odb
check-floorplan:
	@test -f $(CHECK_DB) || { echo "no $(CHECK_DB): run make place" >&2; exit 1; }
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log | \
	  { grep -v '^\[INFO' || true; }

# Constraints and taps of a placed database in every mode and corner
early:
	@test -f $(CHECK_DB) || { echo "no $(CHECK_DB): run make place" >&2; exit 1; }
	$(SIGNOFF) --early $(CHECK_DB)

# Placed timing at the slow corner
timing:
	@test -f $(B)/placed.odb || { echo "no $(B)/placed.odb: run make place" >&2; exit 1; }
	$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(B)/logs/report_timing.log | \
	  { grep -v '^\[INFO' || true; }

# The flow as CI runs it, through placement. The stages stop on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an open supply, and the floorplan check and sign-off's early checks then
# judge the placed database. Global placement alone leaves cells in the
# keep-out until legalization, so the checks read the legal placement.
ci-flow: $(B)/placed.odb
	$(MAKE) check-floorplan
	$(MAKE) early

# CI: sign-off's function checks on the RTL (coverage from RTL freeze on),
# then the flow through placement
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(FLOW_THREADS)
	$(MAKE) ci-flow

# ============================================================================
# Benches and sign-off
# ============================================================================

# The testbench on the RTL at 512 contexts, and at 384 (the bench reads the
# count from the ID register)
bench:
	scripts/bench.sh 512

bench-384:
	scripts/bench.sh 384

# Every level from a clean checkout to GDS, then sign-off and the own checks
signoff: final views
	status=0; \
	$(SIGNOFF) -j $(FLOW_THREADS) --record || status=1; \
	$(MAKE) -k backend-checks || status=1; \
	$(MAKE) bench-384 || status=1; \
	exit $$status

# Sign-off with the release bars on the database that make signoff built: no
# item may be open, and the figures are held to those recorded in
# runs/signoff.csv
release: final views
	$(SIGNOFF) --release -j $(FLOW_THREADS) --out build/signoff/release

clean-flow:
	rm -rf $(B)/synth $(B)/*.odb $(B)/*.def $(B)/*.png $(B)/logs $(B)/reports $(B)/stage_times.txt
