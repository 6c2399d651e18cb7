THREADS := 8
# The detailed router runs on its own with more threads; pinned, so that a rerun repeats.
ROUTE_THREADS := 12
# Detailed router iterations, a bound a level: the partition reached zero in 6 on the RTL before its
# repairs, and still had 897 after 12 on the repaired RTL (r50). With the merger's
# fence taking its cones, the top's route had 358 violations after iteration 8 (r30) and none
# after iteration 22 (r31), its iterations after the fifth taking 2 to 3 min each. Once an
# iteration ends under about 100 violations, the router works on guide tiles, one thread at a
# time: r53's top made no progress in iteration 13 for over 30 min, while r55's took iterations 10
# to 12 from 76 to 36, 36 and 7 violations. The top stops after iteration 12, and its eco_fix_slew
# stage takes up the markers left.
ROUTE_ITERATIONS_letaba_port := 20
ROUTE_ITERATIONS_letaba_decap := 13
# the top's final layout takes the eco_fix stages (flow/route.mk); ECO_FIX=0 leaves them out
ECO_FIX ?= 1
FINAL_FROM_letaba_port := eco_split_hold
FINAL_FROM_letaba_decap := $(if $(filter 1,$(ECO_FIX)),eco_fix_shift,eco_slew)
KIT := /opt/orfs/flow/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
PORT := build/letaba_port
TOP := build/letaba_decap
KIT_LIB := build/flow/lib

export KIT_LIB_DIR := $(KIT_LIB)
export RTL_FILES

OPENROAD_BIN := openroad -no_init -no_splash -exit
OPENROAD := $(OPENROAD_BIN) -threads $(THREADS)
COMMON := flow/lib.tcl

.PHONY: all synth-port place-port views-port synth-top place-top ci-place check-floorplan outline power-sources images model unit early handoff signoff checks scan-shift final-images FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: handoff

# A stage reruns when the content of its inputs changes: its .sha file is rewritten only then.
define content
@mkdir -p $(@D)
@{ for file in $(1); do sha256sum $$file; done; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
@echo "$(1): $(2)"
@LEVEL=$(1) BUILD_DIR=build/$(1) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS_$(1)) FINAL_FROM=$(FINAL_FROM_$(1)) $(OPENROAD_BIN) -threads $(if $(filter route,$(3)),$(ROUTE_THREADS),$(THREADS)) $(2) > build/$(1)/$(3).log 2>&1 || \
  { tail -30 build/$(1)/$(3).log; rm -f build/$(1)/$(3).odb; exit 1; }
@grep -h "^FLOW-\|^scan: chain\|^scan: [0-9]" build/$(1)/$(3).log || true
endef

$(KIT_LIB)/.done:
	@mkdir -p $(KIT_LIB)
	@for file in $(KIT)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(KIT_LIB)/$$name ;; *) cp $$file $(KIT_LIB)/$$name ;; esac; \
	done
	@touch $@

# synthesis of either level
%/synth.sha: FORCE
	$(call content,flow/synth.tcl flow/$(notdir $*)/setup.tcl $(shell cat $*/synth.files 2>/dev/null),$(RTL_FILES) $(THREADS))

%/synth.v: %/synth.sha $(KIT_LIB)/.done
	@echo "$(notdir $*): synthesis"
	@LEVEL=$(notdir $*) BUILD_DIR=$* yosys -q -l $*/synth.log -c flow/synth.tcl > /dev/null || \
	  { tail -20 $*/synth.log; exit 1; }
	@# the stamp again, now over the RTL files that synthesis found it reads, so the next run keeps it
	@{ for file in flow/synth.tcl flow/$(notdir $*)/setup.tcl $$(cat $*/synth.files); do sha256sum $$file; done; \
	  echo '$(RTL_FILES) $(THREADS)'; } | sha256sum > $*/synth.sha
	@touch $@
	@grep -A12 "design hierarchy" $*/synth_stat.txt | tail -n +2

# physical stages, shared scripts first, then the level's own
stage_script = $(if $(wildcard flow/$(1)/$(2).tcl),flow/$(1)/$(2).tcl,flow/$(2).tcl)

$(PORT)/scan.sha: $(PORT)/synth.v FORCE
	$(call content,$(COMMON) flow/scan.tcl flow/letaba_port/setup.tcl $<)
$(PORT)/floorplan.sha: $(PORT)/scan.odb FORCE
	$(call content,$(COMMON) flow/letaba_port/floorplan.tcl flow/letaba_port/setup.tcl flow/outline.tcl $<,$(PORT_DIE_SIZE))
$(PORT)/tap.sha: $(PORT)/floorplan.odb FORCE
	$(call content,$(COMMON) flow/tap.tcl flow/letaba_port/setup.tcl $<)
$(PORT)/pdn.sha: $(PORT)/tap.odb FORCE
	$(call content,$(COMMON) flow/letaba_port/pdn.tcl flow/letaba_port/setup.tcl $<)
$(PORT)/place.sha: $(PORT)/pdn.odb FORCE
	$(call content,$(COMMON) flow/place.tcl flow/stitch.tcl flow/checks.tcl flow/letaba_port/setup.tcl constraints/letaba_port.sdc $<)
# Views come from the routed partition. CI places the top on views from the placed partition
# (VIEW_STAGE=place), with ideal clocks and estimated wires.
VIEW_STAGE ?= final
$(PORT)/views.sha: $(PORT)/$(VIEW_STAGE).odb FORCE
	$(call content,$(COMMON) flow/views.tcl flow/scan_clk_insertion.tcl flow/parasitics.tcl flow/extract.tcl flow/letaba_port/setup.tcl constraints/letaba_port.sdc $<,$(VIEW_STAGE))

PORT_VIEWS := $(PORT)/letaba_port.lef $(PORT)/letaba_port_slow.lib $(PORT)/letaba_port_typical.lib $(PORT)/letaba_port_fast.lib
# The top's timed stages read the partition's Liberty views, so those views are among their inputs;
# the partition's stages read none.
TIMING_VIEWS_letaba_port :=
TIMING_VIEWS_letaba_decap := $(filter %.lib,$(PORT_VIEWS))

$(TOP)/scan.sha: $(TOP)/synth.v $(PORT_VIEWS) FORCE
	$(call content,$(COMMON) flow/scan.tcl flow/letaba_decap/setup.tcl $< $(PORT_VIEWS))
$(TOP)/floorplan.sha: $(TOP)/scan.odb FORCE
	$(call content,$(COMMON) flow/letaba_decap/floorplan.tcl flow/letaba_decap/setup.tcl flow/outline.tcl $<,$(TOP_DIE_SIZE))
$(TOP)/tap.sha: $(TOP)/floorplan.odb FORCE
	$(call content,$(COMMON) flow/tap.tcl flow/letaba_decap/setup.tcl $<)
$(TOP)/pdn.sha: $(TOP)/tap.odb FORCE
	$(call content,$(COMMON) flow/letaba_decap/pdn.tcl flow/letaba_decap/setup.tcl $<)
$(TOP)/place.sha: $(TOP)/pdn.odb FORCE
	$(call content,$(COMMON) flow/place.tcl flow/stitch.tcl flow/checks.tcl flow/letaba_decap/setup.tcl constraints/letaba_decap.sdc $(TIMING_VIEWS_letaba_decap) $<)

build/%.odb: build/%.sha
	$(call run_openroad,$(patsubst %/,%,$(dir $*)),$(call stage_script,$(patsubst %/,%,$(dir $*)),$(notdir $*)),$(notdir $*))

# the partition as a macro of the top, one corner a session
$(PORT)/views.stamp: $(PORT)/views.sha
	@echo "letaba_port: views"
	@for corner in slow typical fast; do \
	  LEVEL=letaba_port BUILD_DIR=$(PORT) VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/views.tcl > $(PORT)/views_$$corner.log 2>&1 || \
	    { tail -20 $(PORT)/views_$$corner.log; exit 1; }; \
	done
	@if [ "$(VIEW_STAGE)" = final ]; then for corner in slow fast; do \
	  LEVEL=letaba_port BUILD_DIR=$(PORT) VIEW_CORNER=$$corner $(OPENROAD) flow/scan_clk_insertion.tcl > $(PORT)/scan_clk_$$corner.log 2>&1 || \
	    { tail -20 $(PORT)/scan_clk_$$corner.log; exit 1; }; \
	done; fi
	@touch $@
$(PORT_VIEWS): $(PORT)/views.stamp ;

synth-port: $(PORT)/synth.v
place-port: $(PORT)/place.odb
views-port: $(PORT)/views.stamp
synth-top: $(TOP)/synth.v
place-top: $(TOP)/place.odb

ci-place: place-port place-top

check-floorplan: place-port place-top
	LEVEL=letaba_port $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=letaba_decap $(OPENROAD) scripts/check_floorplan.tcl

# Both outlines follow from the placed partition at 58% utilization. Run once the partition's
# RTL is frozen, and commit flow/outline.tcl with the printed derivation. OUTLINE_CELLS=7013.8
# gives the cell area of the RTL freeze's derivation again.
outline: $(PORT)/place.odb
	@OUTLINE_FILE=flow/outline.tcl $(OPENROAD) scripts/outline.tcl | grep "^outline:"

# the top's bump feed points for [power] in signoff/letaba_decap.impl.toml
power-sources: $(TOP)/pdn.odb
	@SOURCES_DB=$< $(OPENROAD) scripts/power_sources.tcl | sed -n '/^sources\./,/^\]/p'

# placed layouts without the supply grid
images: runs/letaba_port_place.png runs/letaba_decap_place.png

# routed layouts with their signal wires
final-images: runs/letaba_port_final.png runs/letaba_decap_final.png

runs/%_final.png: build/%/final.odb scripts/layout_lef.tcl scripts/layout_image.py
	@mkdir -p runs
	@LAYOUT_ROUTED=1 $${PYTHON_EXE:-python3} scripts/layout_image.py build/$*/final.def $@ \
	  $$(LEVEL=$* BUILD_DIR=build/$* $(OPENROAD) scripts/layout_lef.tcl | sed -n 's/^lef: //p') \
	  > build/$*/final_image.log 2>&1 || { tail -5 build/$*/final_image.log; exit 1; }
	@echo "$@: $$(du -k $@ | cut -f1) kB"

# the global router's overflowing gcells over the layout after hold repair
runs/%_congestion.png: build/%/reports/congestion.rpt build/%/hold.odb scripts/congestion_image.py scripts/layout_lef.tcl
	@mkdir -p runs
	@echo 'read_db build/$*/hold.odb; write_def build/$*/hold.def' | $(OPENROAD) > build/$*/congestion_image.log 2>&1
	@$${PYTHON_EXE:-python3} scripts/congestion_image.py build/$*/hold.def $< $@ \
	  $$(LEVEL=$* BUILD_DIR=build/$* $(OPENROAD) scripts/layout_lef.tcl | sed -n 's/^lef: //p') \
	  >> build/$*/congestion_image.log 2>&1 || { tail -5 build/$*/congestion_image.log; exit 1; }
	@tail -1 build/$*/congestion_image.log

# the detailed router's violation markers over the routed layout's cells
runs/%_route_drc.png: build/%/reports/route_drc.rpt build/%/route.odb scripts/congestion_image.py scripts/layout_lef.tcl
	@mkdir -p runs
	@echo 'read_db build/$*/route.odb; write_def build/$*/route_cells.def' | $(OPENROAD) > build/$*/route_drc_image.log 2>&1
	@$${PYTHON_EXE:-python3} scripts/congestion_image.py build/$*/route_cells.def $< $@ \
	  $$(LEVEL=$* BUILD_DIR=build/$* $(OPENROAD) scripts/layout_lef.tcl | sed -n 's/^lef: //p') \
	  >> build/$*/route_drc_image.log 2>&1 || { tail -5 build/$*/route_drc_image.log; exit 1; }
	@tail -1 build/$*/route_drc_image.log

runs/%_place.png: build/%/place.odb scripts/layout_def.tcl scripts/layout_image.py
	@mkdir -p runs
	@LEVEL=$* BUILD_DIR=build/$* $(OPENROAD) scripts/layout_def.tcl > build/$*/image.log 2>&1 || { tail -5 build/$*/image.log; exit 1; }
	@$${PYTHON_EXE:-python3} scripts/layout_image.py build/$*/place.def $@ $$(sed -n 's/^lef: //p' build/$*/image.log) \
	  >> build/$*/image.log 2>&1 || { tail -5 build/$*/image.log; exit 1; }
	@echo "$@: $$(du -k $@ | cut -f1) kB"

model:
	$(MAKE) -C model/murphi

unit:
	tests/unit/run.sh

early: $(PORT)/place.odb $(TOP)/place.odb
	signoff run signoff/letaba_port.toml --early $(PORT)/place.odb
	signoff run signoff/letaba_decap.toml --early $(TOP)/place.odb

# hand-off views of each level: database (ODB and DEF), GDS, netlist, SPEF for each corner, SDC and pin order, and the
# partition's LEF and Liberty
HANDOFF := build/handoff

# one corner and mode a session; the partition's timing models are its views from flow/views.tcl
$(HANDOFF)/%/handoff.stamp: build/%/final.gds flow/handoff.tcl flow/parasitics.tcl flow/extract.tcl scripts/pin_order.tcl
	@echo "$*: hand-off views"
	@for corner in slow typical fast; do for mode in func shift; do \
	  LEVEL=$* BUILD_DIR=build/$* HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_DIR=$(@D) \
	    HANDOFF_MODELS=$(if $(filter letaba_port,$*),0,1) $(OPENROAD) flow/handoff.tcl > build/$*/handoff_$${corner}_$$mode.log 2>&1 || \
	    { tail -20 build/$*/handoff_$${corner}_$$mode.log; exit 1; }; \
	done; done
	@LEVEL=$* BUILD_DIR=build/$* PIN_ORDER_FILE=$(@D)/$*_pins.csv $(if $(filter letaba_decap,$*),PIN_ORDER_PARTITION=$(HANDOFF)/letaba_port/letaba_port_pins.csv) \
	  $(OPENROAD) scripts/pin_order.tcl > build/$*/handoff_pins.log 2>&1 || \
	  { tail -20 build/$*/handoff_pins.log; exit 1; }
	@cp build/$*/final.gds $(@D)/$*.gds
	@touch $@

# the top's pin order takes the shift clocks of the partition's chains from the partition's table
$(HANDOFF)/letaba_decap/handoff.stamp: $(HANDOFF)/letaba_port/handoff.stamp

$(HANDOFF)/letaba_port/views.stamp: $(PORT)/views.stamp
	@mkdir -p $(@D)
	@cp $(PORT_VIEWS) $(@D)/
	@touch $@

handoff: $(HANDOFF)/letaba_port/handoff.stamp $(HANDOFF)/letaba_port/views.stamp $(HANDOFF)/letaba_decap/handoff.stamp

# Both levels to GDS, the hand-off views, the sign-off runs and the project's own checks. Every
# step runs, and the target fails if any of them did.
signoff: handoff
	@status=0; \
	for level in letaba_port letaba_decap; do signoff run signoff/$$level.toml || status=1; done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

scan-shift: $(PORT)/final.v $(TOP)/final.v
	tests/scan_shift/run.sh

# pin order of each routed level against its committed table
.PHONY: pin-order
pin-order:
	@mkdir -p build/pin_order
	@status=0; for level in letaba_port letaba_decap; do \
	  rm -f build/pin_order/pins_$$level.csv; \
	  LEVEL=$$level BUILD_DIR=build/$$level PIN_ORDER_FILE=build/pin_order/pins_$$level.csv \
	    PIN_ORDER_PARTITION=build/pin_order/pins_letaba_port.csv $(OPENROAD_BIN) -threads 1 \
	    scripts/pin_order.tcl > build/pin_order/$$level.log 2>&1 || { tail -5 build/pin_order/$$level.log; status=1; continue; }; \
	  if diff doc/pins_$$level.csv build/pin_order/pins_$$level.csv > build/pin_order/$$level.diff; then echo "pin order: $$level as in doc/pins_$$level.csv"; \
	  else head -20 build/pin_order/$$level.diff; echo "pin order: FAIL $$level differs from doc/pins_$$level.csv"; status=1; fi; \
	done; exit $$status

# The floorplan check reads the placed database, whose rows hold logic alone; filled, the final
# one reads 99% of them used.
checks:
	@status=0; \
	scripts/own_checks.sh build/signoff/letaba_port build/signoff/letaba_decap || status=1; \
	tests/scan_shift/run.sh || status=1; \
	tests/xcheck/run.sh || status=1; \
	tests/divider_phase/run.sh rtl port top || status=1; \
	$(MAKE) --no-print-directory pin-order || status=1; \
	for level in letaba_port letaba_decap; do \
	  CHECK_DB=build/$$level/place.odb LEVEL=$$level $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	  CHECK_DB=build/$$level/final.odb $(OPENROAD) scripts/check_legal.tcl || status=1; \
	done; \
	exit $$status
include flow/route.mk
