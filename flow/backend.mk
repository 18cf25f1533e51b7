# ----------------------------------------------------------------------------
# backend.mk  Clock tree, routing, ECO, final database and views
# ----------------------------------------------------------------------------

# Included by the root Makefile, whose stage macro runs one OpenROAD session
# a stage and whose variables (B, OPENROAD, FLOW_TCL, SDC) it shares.

.PHONY: cts route eco final views backend-checks check-clocks check-cells check-sims \
        power-sources layout-picture

# ============================================================================
# Stages
# ============================================================================

$(eval $(call stage,cts,cts.odb,$(B)/placed.odb,flow/clock_schedule.tcl $(SDC)))
$(eval $(call stage,scan_restitch,scan_restitch.odb,$(B)/cts.odb,$(SDC)))
$(eval $(call stage,post_cts,post_cts.odb,$(B)/scan_restitch.odb,$(SDC)))
$(eval $(call stage,shift_hold,shift_hold.odb,$(B)/post_cts.odb,flow/shift_enable.tcl $(SDC)))
$(eval $(call stage,global_route,global_route.odb,$(B)/shift_hold.odb,$(SDC)))
$(eval $(call stage,detail_route,routed.odb,$(B)/global_route.odb))
$(eval $(call stage,eco,eco.odb,$(B)/routed.odb,flow/shift_enable.tcl $(SDC)))
$(eval $(call stage,eco_shift,eco_shift.odb,$(B)/eco.odb,flow/eco.tcl flow/shift_enable.tcl $(SDC)))
# Parasitics of the last route, read by the swap stages below
$(B)/eco_vt.spef: $(B)/eco_shift.odb flow/extract.tcl $(FLOW_TCL)
	@mkdir -p $(B)/logs
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/logs/extract.log | { grep -E '^(==|\[(WARNING|ERROR)|Error)' || true; }
	test -s $@

$(eval $(call stage,eco_clock,eco_clock.odb,$(B)/eco_vt.spef,$(B)/eco_shift.odb flow/clock_schedule.tcl $(SDC)))
$(eval $(call stage,eco_vt,eco_vt.odb,$(B)/eco_clock.odb,flow/shift_enable.tcl $(SDC)))
$(eval $(call stage,eco_vt_shift,eco_vt_shift.odb,$(B)/eco_vt.odb,flow/eco_vt.tcl flow/shift_enable.tcl $(SDC)))
$(eval $(call stage,finish,final/ohp_slice.odb,$(B)/eco_vt_shift.odb))

cts: $(B)/post_cts.odb
route: $(B)/routed.odb
eco: $(B)/eco_vt_shift.odb
final: $(B)/final/ohp_slice.odb

# Routed layout picture, wires on M2 to M7
layout-picture: $(B)/final/ohp_slice.odb
	$(PYTHON) flow/layout_picture.py $(B)/final/ohp_slice.gds $(B)/final/ohp_slice.png

# ============================================================================
# Views
# ============================================================================

# One session a corner, so that each Liberty model holds its own corner only
VIEW_CORNERS := SS TT FF
view_role_SS := slow
view_role_TT := typical
view_role_FF := fast

$(B)/views/ohp_slice_%.lib: $(B)/final/ohp_slice.odb flow/views.tcl $(FLOW_TCL) $(SDC)
	@mkdir -p $(B)/views $(B)/logs
	VIEW_CORNER=$(view_role_$*) $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/views_$*.log | \
	  { grep -E '^(==|\[(WARNING|ERROR)|Error|worst|views)' || true; }

$(B)/views/ohp_slice_shift.sdc: $(B)/final/ohp_slice.odb flow/views.tcl $(FLOW_TCL) $(SDC)
	@mkdir -p $(B)/views $(B)/logs
	VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/views_shift.log | \
	  { grep -E '^(==|\[(WARNING|ERROR)|Error|wrote)' || true; }

views: $(foreach corner,$(VIEW_CORNERS),$(B)/views/ohp_slice_$(corner).lib) $(B)/views/ohp_slice_shift.sdc

# ============================================================================
# Checks
# ============================================================================

# Clock latency against the schedule, one corner a session, and the cell
# checks, on the final database (the ECO stage routes the clock nets again)
CLOCK_DB ?= $(B)/final/ohp_slice.odb
check-clocks: $(CLOCK_DB)
	CHECK_DB=$(CLOCK_DB) CHECK_CORNER=slow $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(B)/logs/check_clocks_SS.log | grep -v '^\[INFO'
	CHECK_DB=$(CLOCK_DB) CHECK_CORNER=fast $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(B)/logs/check_clocks_FF.log | grep -v '^\[INFO'

check-cells: $(CLOCK_DB)
	CHECK_DB=$(CLOCK_DB) $(OPENROAD) scripts/check_hold_buffers.tcl 2>&1 | grep -v '^\[INFO'
	CHECK_DB=$(CLOCK_DB) $(OPENROAD) scripts/check_vt_mix.tcl 2>&1 | grep -v '^\[INFO'

check-sims: $(B)/final/ohp_slice.odb $(B)/synth/ohp_slice.v
	scripts/scan_shift_sim $(B)/final/ohp_slice.v
	scripts/xprop_sim $(B)/synth/ohp_slice.v

backend-checks: check-clocks check-cells check-sims

# Feed points of the M7 straps for sign-off's IR drop, written to the
# committed fragment that the sign-off configuration includes
power-sources: $(B)/final/ohp_slice.odb
	CHECK_DB=$(B)/final/ohp_slice.odb POWER_SOURCES=signoff/power_sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl 2>&1 | grep -v '^\[INFO'
