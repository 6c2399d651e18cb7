# stages after placement, for either level; the main Makefile includes this file
ORFS_UTIL := $(KIT)/../../util
KIT_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_MACRO_LEF := $(KIT)/lef/fakeram7_256x256.lef $(KIT)/lef/fakeram_256x128.lef $(PORT)/letaba_port.lef
# the kit ships the SRAMs without a layout, so their cells stay empty in the GDS
TOP_MACRO_GDS := $(PORT)/final.gds

.PHONY: cts-port hold-port grt-port route-port final-port cts-top hold-top grt-top route-top final-top

# $(1) level, $(2) build folder, $(3) level's own clock scripts, $(4) macro LEFs, $(5) macro GDS,
# $(6) the stage that global routing with repair starts from, $(7) the last stage before the final one
define after_place
$(2)/cts.sha: $(2)/place.odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl $(call stage_script,$(1),cts) flow/divided_clock.tcl $(3) flow/$(1)/setup.tcl constraints/$(1).sdc $(TIMING_VIEWS_$(1)) $$<)
$(2)/hold.sha: $(2)/cts.odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl $(call stage_script,$(1),hold) flow/$(1)/setup.tcl constraints/$(1).sdc $(TIMING_VIEWS_$(1)) $$<)
$(2)/grt.sha: $(2)/$(6).odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl $(call stage_script,$(1),grt) flow/$(1)/setup.tcl constraints/$(1).sdc $(TIMING_VIEWS_$(1)) $$<)
$(2)/grt_hold.sha: $(2)/grt.odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl flow/grt_hold.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(TIMING_VIEWS_$(1)) $$<)
$(2)/grt_shift.sha: $(2)/grt_hold.odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl flow/grt_shift.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(TIMING_VIEWS_$(1)) $$<)
$(2)/route.sha: $(2)/grt_shift.odb FORCE
	$$(call content,$$(COMMON) flow/route.tcl flow/$(1)/setup.tcl $$<,$$(ROUTE_ITERATIONS_$(1)))
$(2)/eco_setup.sha: $(2)/route.odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl flow/eco_setup.tcl flow/parasitics.tcl flow/extract.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(TIMING_VIEWS_$(1)) $$<)
$(2)/eco.sha: $(2)/eco_setup.odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl $(call stage_script,$(1),eco) $(if $(filter letaba_decap,$(1)),flow/eco_fix_lib.tcl) flow/parasitics.tcl flow/extract.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(TIMING_VIEWS_$(1)) $$<)
$(2)/eco_hold.sha: $(2)/eco.odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl flow/eco_hold.tcl flow/hold_swaps.tcl flow/parasitics.tcl flow/extract.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(TIMING_VIEWS_$(1)) $$<)
$(2)/eco_slew.sha: $(2)/eco_hold.odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl flow/eco_slew.tcl flow/hold_swaps.tcl flow/parasitics.tcl flow/extract.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(TIMING_VIEWS_$(1)) $$<)
$(2)/final.sha: $(2)/$(7).odb FORCE
	$$(call content,$$(COMMON) flow/corners.tcl flow/final.tcl flow/$(1)/setup.tcl $$<)

# The KLayout technology names its LEFs relative to the DEF's folder; streamed with other paths,
# the GDS silently loses its vias.
$(2)/final.gds: $(2)/final.odb $(5)
	@echo "$(1): stream"
	@python3 $$(ORFS_UTIL)/generate_klayout_tech.py --template $$(KIT)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $$(KIT_LEF) $(4) --reference-dir $(2)
	@GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def -rd in_files="$$(KIT_GDS) $(5)" \
	  -rd seal_file="" -rd out_file=$(2)/final.tmp.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $$(ORFS_UTIL)/def2stream.py > $(2)/stream.log 2>&1 || { tail -20 $(2)/stream.log; rm -f $(2)/final.tmp.gds; exit 1; }
	@grep -h "ERROR\|orphan\|All LEF" $(2)/stream.log || true
	@mv $(2)/final.tmp.gds $$@

# one corner a session, since two corners together mix a divided clock's latency
$(2)/final.stamp: $(2)/final.odb flow/report.tcl flow/corners.tcl flow/parasitics.tcl flow/extract.tcl
	@echo "$(1): final timing"
	@for corner in slow fast; do \
	  LEVEL=$(1) BUILD_DIR=$(2) REPORT_CORNER=$$$$corner $$(OPENROAD) flow/report.tcl > $(2)/report_$$$$corner.log 2>&1 || \
	    { tail -20 $(2)/report_$$$$corner.log; exit 1; }; \
	  grep -h "^final" $(2)/report_$$$$corner.log; \
	done
	@touch $$@
endef

$(eval $(call after_place,letaba_port,$(PORT),flow/letaba_port/clock.tcl,,,hold,$(FINAL_FROM_letaba_port)))
$(eval $(call after_place,letaba_decap,$(TOP),flow/letaba_decap/pre_tree.tcl flow/letaba_decap/clock.tcl,$(TOP_MACRO_LEF),$(TOP_MACRO_GDS),grt_signal,$(FINAL_FROM_letaba_decap)))

# The top's last ECO stages, on the layout that the threshold-voltage swaps left: clock leaves and
# the route stage's markers, setup and hold at SS, hold in func and in shift at FF, each routing
# the nets it freed (flow/eco_fix_lib.tcl). r46 took the top's hold to a pass at
# every corner with them.
ECO_FIX_INPUTS := $(COMMON) flow/corners.tcl flow/parasitics.tcl flow/extract.tcl flow/eco_fix_lib.tcl \
  flow/letaba_decap/setup.tcl constraints/letaba_decap.sdc $(TIMING_VIEWS_letaba_decap)
$(TOP)/eco_fix_slew.sha: $(TOP)/eco_slew.odb $(TOP)/route.odb FORCE
	$(call content,$(ECO_FIX_INPUTS) flow/letaba_decap/eco_fix_slew.tcl $< $(TOP)/reports/route_drc.rpt)
$(TOP)/eco_fix_setup.sha: $(TOP)/eco_fix_slew.odb FORCE
	$(call content,$(ECO_FIX_INPUTS) flow/letaba_decap/eco_fix_setup.tcl $<)
$(TOP)/eco_fix.sha: $(TOP)/eco_fix_setup.odb FORCE
	$(call content,$(ECO_FIX_INPUTS) flow/letaba_decap/eco_fix.tcl $<)
$(TOP)/eco_fix_shift.sha: $(TOP)/eco_fix.odb $(PORT)/views.stamp FORCE
	$(call content,$(ECO_FIX_INPUTS) flow/letaba_decap/eco_fix_shift.tcl $< $(PORT)/letaba_port_scan_clk_fast.txt)

# The partition's last ECO stages split the nets whose slew the swaps left near the limit and route
# what changed (flow/letaba_port/eco_split.tcl), route again in a new session
# (flow/letaba_port/eco_split_route.tcl tells why), and mend hold at FF by swaps.
$(PORT)/eco_split.sha: $(PORT)/eco_slew.odb FORCE
	$(call content,$(COMMON) flow/corners.tcl flow/parasitics.tcl flow/extract.tcl flow/eco_fix_lib.tcl flow/letaba_port/eco_split.tcl \
	  flow/letaba_port/setup.tcl constraints/letaba_port.sdc $<)
$(PORT)/eco_split_route.sha: $(PORT)/eco_split.odb FORCE
	$(call content,$(COMMON) flow/letaba_port/eco_split_route.tcl flow/letaba_port/setup.tcl $<)
$(PORT)/eco_split_hold.sha: $(PORT)/eco_split_route.odb FORCE
	$(call content,$(COMMON) flow/corners.tcl flow/hold_swaps.tcl flow/parasitics.tcl flow/extract.tcl flow/letaba_port/eco_split_hold.tcl \
	  flow/letaba_port/setup.tcl constraints/letaba_port.sdc $<)

# The top routes its clock nets globally first, then its signal nets around them, and then
# repairs on that route (flow/letaba_decap/grt_clock.tcl tells why).
$(TOP)/grt_clock.sha: $(TOP)/hold.odb FORCE
	$(call content,$(COMMON) flow/corners.tcl flow/checks.tcl flow/letaba_decap/grt_clock.tcl flow/letaba_decap/setup.tcl constraints/letaba_decap.sdc $(TIMING_VIEWS_letaba_decap) $<)
$(TOP)/grt_signal.sha: $(TOP)/grt_clock.odb FORCE
	$(call content,$(COMMON) flow/corners.tcl flow/checks.tcl flow/letaba_decap/grt_signal.tcl flow/letaba_decap/setup.tcl constraints/letaba_decap.sdc $(TIMING_VIEWS_letaba_decap) $<)

cts-port: $(PORT)/cts.odb
hold-port: $(PORT)/hold.odb
grt-port: $(PORT)/grt.odb
route-port: $(PORT)/route.odb
final-port: $(PORT)/final.gds $(PORT)/final.stamp
cts-top: $(TOP)/cts.odb
hold-top: $(TOP)/hold.odb
grt-top: $(TOP)/grt.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.gds $(TOP)/final.stamp
