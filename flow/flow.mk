# Layout stages of Kutchel-TC

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/kutchel_tc.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_ROUTED ?= 5_eco
# router reports of the routes behind the final database, each of which must exist
FLOW_DRC_REPORTS ?= 5_route_drc.rpt $(if $(filter 5_eco,$(FLOW_ROUTED)),5_eco_drc.rpt)
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_ROUTED FLOW_DRC_REPORTS FLOW_REPAIR_SETTINGS

FLOW_RUN = $(PNR) -exit -no_splash
FLOW_COMMON = flow/settings.tcl flow/common.tcl flow/scale_spef.py $(FLOW_REPAIR_SETTINGS)
FLOW_STAMPS = $(FLOW_BUILD)/stamps

# Corners of the hand-off views. Shift mode is timed at the two that bound it, slow for setup and fast for hold.
VIEW_CORNERS = slow typ fast
SHIFT_CORNERS = slow fast
FUNC_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/views/kutchel_tc_$(corner).lib)
SHIFT_VIEWS = $(foreach corner,$(SHIFT_CORNERS),$(FLOW_BUILD)/views/kutchel_tc_shift_$(corner).lib)

# A stage depends on the content of its inputs: each input has a stamp that holds its SHA-256 and is
# rewritten only when that changes, so a file saved again unchanged starts nothing.
stamp = $(addprefix $(FLOW_STAMPS)/,$(addsuffix .sha256,$(1)))

$(FLOW_STAMPS)/%.sha256: % flow-always
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $< | cut -d ' ' -f 1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; echo "flow: $< changed"; fi

flow-always:

.PHONY: flow flow-floorplan flow-scan flow-place flow-report flow-cts flow-grt flow-route flow-eco flow-final \
        flow-gds flow-views flow-image flow-handoff flow-check flow-clean flow-always
.SECONDARY:

flow: flow-gds flow-views flow-report flow-check

flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-scan: $(FLOW_BUILD)/2_scan.odb
flow-place: $(FLOW_BUILD)/3_place.odb
flow-report: $(FLOW_BUILD)/logs/3_report.log $(FLOW_BUILD)/logs/3_ir.log
flow-cts: $(FLOW_BUILD)/4_cts.odb
flow-grt: $(FLOW_BUILD)/5_grt.odb
flow-route: $(FLOW_BUILD)/5_route.odb
flow-eco: $(FLOW_BUILD)/5_eco.odb
flow-final: $(FLOW_BUILD)/6_final.odb
flow-gds: $(FLOW_BUILD)/6_final.gds
flow-views: $(FLOW_BUILD)/views/kutchel_tc.lef $(FUNC_VIEWS) $(SHIFT_VIEWS)
flow-image: doc/layout.png doc/spares.png
flow-handoff: $(FLOW_BUILD)/handoff/manifest.txt

# outline, SRAMs, keep-outs and pins
$(FLOW_BUILD)/1_floorplan.odb: $(call stamp,flow/1_floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST))
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/1_floorplan.log flow/1_floorplan.tcl

# scan flops, then the power grid
$(FLOW_BUILD)/2_scan.odb: $(call stamp,flow/2_scan.tcl flow/scan_swap.tcl flow/grid.tcl $(FLOW_COMMON) \
                          $(FLOW_BUILD)/1_floorplan.odb)
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/2_scan.log flow/2_scan.tcl

# global placement, scan chains, repair and detailed placement
$(FLOW_BUILD)/3_place.odb: $(call stamp,flow/3_place.tcl flow/guides.tcl flow/spares.tcl flow/scan_stitch.tcl $(FLOW_COMMON) \
                           $(FLOW_SDC) $(FLOW_BUILD)/2_scan.odb)
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/3_place.log flow/3_place.tcl

# density, trial route, slack and supply drop of the placement
$(FLOW_BUILD)/logs/3_report.log: $(call stamp,flow/report.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/3_place.odb)
	$(FLOW_RUN) -log $@ flow/report.tcl

$(FLOW_BUILD)/logs/3_ir.log: $(call stamp,flow/ir.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/3_place.odb)
	$(FLOW_RUN) -log $@ flow/ir.tcl

# trunk, clock tree, SRAM clocks, setup and hold repair at both corners
$(FLOW_BUILD)/4_cts.odb: $(call stamp,flow/4_cts.tcl flow/trunk.tcl flow/balance.tcl flow/sram_clock.tcl \
                         flow/sram_lead.tcl flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/3_place.odb)
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/4_cts.log flow/4_cts.tcl

# global route, repair on the routes, antennas and fill
$(FLOW_BUILD)/5_grt.odb: $(call stamp,flow/5_grt.tcl flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_SDC) \
                         $(FLOW_BUILD)/4_cts.odb)
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/5_grt.log flow/5_grt.tcl

# detailed route on eight threads
$(FLOW_BUILD)/5_route.odb: $(call stamp,flow/5_route.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/5_grt.odb)
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/5_route.log flow/5_route.tcl

$(FLOW_BUILD)/5_route.spef: $(FLOW_BUILD)/5_route.odb

# scripted repair of the routed design; the final stage reads it when FLOW_ROUTED is 5_eco
$(FLOW_BUILD)/5_eco.odb: $(call stamp,flow/5_eco.tcl flow/eco_room.tcl $(FLOW_BUILD)/5_route.spef flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_SDC) \
                         $(FLOW_BUILD)/5_route.odb)
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/5_eco.log flow/5_eco.tcl

# final database, DEF and netlist, then timing on extracted wires
$(FLOW_BUILD)/6_final.odb: $(call stamp,flow/6_final.tcl flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_SDC) \
                           $(FLOW_BUILD)/$(FLOW_ROUTED).odb)
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/6_final.log flow/6_final.tcl

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final_slow.spef \
    $(FLOW_BUILD)/6_final_fast.spef: $(FLOW_BUILD)/6_final.odb

# GDS: the kit's cell and SRAM layouts merged into the routed DEF
$(FLOW_BUILD)/6_final.gds: $(call stamp,flow/merge_gds.py $(FLOW_BUILD)/6_final.def)
	$(KLAYOUT) -b -r flow/merge_gds.py -rd source=$(FLOW_BUILD)/6_final.def -rd target=$@ \
	  > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	tail -2 $(FLOW_BUILD)/logs/6_gds.log
	@echo "$$(date '+%Y-%m-%d %H:%M:%S')  gds          written $@" >> $(FLOW_BUILD)/progress.txt

# Hand-off views: the abstract, and for each mode and corner a timing model, the block's own timing at a few
# ports and the constraints with plain numbers, each corner in a session of its own.
VIEW_INPUTS = flow/views.tcl flow/port_timing.tcl flow/resolve_sdc.py $(FLOW_COMMON) $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/views/kutchel_tc.lef: $(call stamp,flow/views.tcl flow/abstract_lef.py $(FLOW_COMMON) $(FLOW_BUILD)/6_final.odb)
	mkdir -p $(FLOW_BUILD)/views
	FLOW_CORNER=lef $(FLOW_RUN) -log $(FLOW_BUILD)/logs/6_views_lef.log flow/views.tcl

$(FUNC_VIEWS): $(FLOW_BUILD)/views/kutchel_tc_%.lib: $(call stamp,$(VIEW_INPUTS) $(FLOW_SDC))
	mkdir -p $(FLOW_BUILD)/views
	FLOW_CORNER=$* FLOW_VIEW_MODE=func FLOW_VIEW_SDC=$(FLOW_SDC) \
	  $(FLOW_RUN) -log $(FLOW_BUILD)/logs/6_views_$*.log flow/views.tcl

$(SHIFT_VIEWS): $(FLOW_BUILD)/views/kutchel_tc_shift_%.lib: $(call stamp,$(VIEW_INPUTS) $(FLOW_SHIFT_SDC))
	mkdir -p $(FLOW_BUILD)/views
	FLOW_CORNER=$* FLOW_VIEW_MODE=shift FLOW_VIEW_SDC=$(FLOW_SHIFT_SDC) \
	  $(FLOW_RUN) -log $(FLOW_BUILD)/logs/6_views_shift_$*.log flow/views.tcl

# each model's session writes the resolved constraints beside it
$(FLOW_BUILD)/views/kutchel_tc_func_%.sdc: $(FLOW_BUILD)/views/kutchel_tc_%.lib ;
$(FLOW_BUILD)/views/kutchel_tc_shift_%.sdc: $(FLOW_BUILD)/views/kutchel_tc_shift_%.lib ;

# The set for the switch top, under the block's name: GDS, netlist with scan, abstract, timing models, SPEF
# and constraints at each corner. The manifest names the revision and the commit checked out.
HANDOFF_REVISION ?= base
HANDOFF_PAIRS = 6_final.gds:kutchel_tc.gds 6_final.v:kutchel_tc.v views/kutchel_tc.lef:kutchel_tc.lef \
                6_final_slow.spef:kutchel_tc_slow.spef 6_final.spef:kutchel_tc_typ.spef \
                6_final_fast.spef:kutchel_tc_fast.spef \
                $(foreach corner,$(VIEW_CORNERS),views/kutchel_tc_$(corner).lib:kutchel_tc_$(corner).lib \
                  views/kutchel_tc_func_$(corner).sdc:kutchel_tc_func_$(corner).sdc) \
                $(foreach corner,$(SHIFT_CORNERS),views/kutchel_tc_shift_$(corner).lib:kutchel_tc_shift_$(corner).lib \
                  views/kutchel_tc_shift_$(corner).sdc:kutchel_tc_shift_$(corner).sdc)

$(FLOW_BUILD)/handoff/manifest.txt: $(addprefix $(FLOW_BUILD)/,$(foreach pair,$(HANDOFF_PAIRS),$(word 1,$(subst :, ,$(pair)))))
	rm -rf $(@D)
	mkdir -p $(@D)
	for pair in $(HANDOFF_PAIRS); do cp $(FLOW_BUILD)/$${pair%%:*} $(@D)/$${pair##*:} || exit 1; done
	changes=$$(git status --porcelain); \
	{ echo "# Kutchel-TC hand-off set, $(HANDOFF_REVISION) revision"; \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  if [ -z "$$changes" ]; then echo "# checkout clean"; \
	  else echo "# checkout with local changes:"; echo "$$changes" | sed 's/^/#   /'; fi; \
	  cd $(@D) && sha256sum $(foreach pair,$(HANDOFF_PAIRS),$(word 2,$(subst :, ,$(pair)))); } > $@.new
	mv $@.new $@
	cat $@

# The place-and-route tool draws no picture, so the open tools draw it from the DEF and scale it down.
doc/layout.png: $(call stamp,flow/picture.tcl flow/shrink_image.py flow/settings.tcl $(FLOW_BUILD)/6_final.def)
	mkdir -p $(FLOW_BUILD)/reports
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(FLOW_BUILD)/reports/6_final.png FLOW_IMAGE_DEF=$(FLOW_BUILD)/6_final.def \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -b -r flow/shrink_image.py -rd source=$(FLOW_BUILD)/reports/6_final.png \
	  -rd target=$@ -rd width=$$(sed -n 's/^set image_width //p' flow/settings.tcl)

# map of the spare groups, coloured by the grid or unit that placed them
SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
$(FLOW_BUILD)/reports/3_spares.rpt: $(FLOW_BUILD)/3_place.odb
doc/spares.png: $(call stamp,flow/spare_map.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/reports/3_spares.rpt)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -b -r flow/spare_map.py -rd definition=$(FLOW_BUILD)/6_final.def \
	  -rd report=$(FLOW_BUILD)/reports/3_spares.rpt -rd target=$@ \
	  -rd sram_lef=$(SRAM_LEF) \
	  -rd width=$$(sed -n 's/^set image_width //p' flow/settings.tcl)

flow-check: $(FLOW_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_BUILD)/1_floorplan.def --placed $(FLOW_BUILD)/3_place.def

flow-clean:
	rm -f $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.gds $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.spef
	rm -rf $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/stamps $(FLOW_BUILD)/views
