# Layout stages of Kutchel-TC

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/kutchel_tc.v
FLOW_SDC ?= constraints/func.sdc
FLOW_ROUTED ?= 5_eco
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_ROUTED FLOW_REPAIR_SETTINGS

FLOW_RUN = $(PNR) -exit -no_splash
FLOW_COMMON = flow/settings.tcl flow/common.tcl flow/scale_spef.py $(FLOW_REPAIR_SETTINGS)
FLOW_STAMPS = $(FLOW_BUILD)/stamps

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
flow-views: $(FLOW_BUILD)/views/kutchel_tc.lef $(foreach corner,slow typ fast,$(FLOW_BUILD)/views/kutchel_tc_$(corner).lib)
flow-image: doc/layout.png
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
$(FLOW_BUILD)/3_place.odb: $(call stamp,flow/3_place.tcl flow/guides.tcl flow/scan_stitch.tcl $(FLOW_COMMON) \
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
$(FLOW_BUILD)/5_eco.odb: $(call stamp,flow/5_eco.tcl $(FLOW_BUILD)/5_route.spef flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_SDC) \
                         $(FLOW_BUILD)/5_route.odb)
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/5_eco.log flow/5_eco.tcl

# final database, DEF and netlist, then timing on extracted wires
$(FLOW_BUILD)/6_final.odb: $(call stamp,flow/6_final.tcl flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_SDC) \
                           $(FLOW_BUILD)/$(FLOW_ROUTED).odb)
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/6_final.log flow/6_final.tcl

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb

# GDS: the kit's cell and SRAM layouts merged into the routed DEF
$(FLOW_BUILD)/6_final.gds: $(call stamp,flow/merge_gds.py $(FLOW_BUILD)/6_final.def)
	$(KLAYOUT) -b -r flow/merge_gds.py -rd source=$(FLOW_BUILD)/6_final.def -rd target=$@ \
	  > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	tail -2 $(FLOW_BUILD)/logs/6_gds.log
	@echo "$$(date '+%Y-%m-%d %H:%M:%S')  gds          written $@" >> $(FLOW_BUILD)/progress.txt

# hand-off views: abstract LEF, and one Liberty model for each corner, each in a session of its own
$(FLOW_BUILD)/views/kutchel_tc.lef: $(call stamp,flow/views.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/6_final.odb)
	mkdir -p $(FLOW_BUILD)/views
	FLOW_CORNER=lef $(FLOW_RUN) -log $(FLOW_BUILD)/logs/6_views_lef.log flow/views.tcl

$(FLOW_BUILD)/views/kutchel_tc_%.lib: $(call stamp,flow/views.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/6_final.odb)
	mkdir -p $(FLOW_BUILD)/views
	FLOW_CORNER=$* $(FLOW_RUN) -log $(FLOW_BUILD)/logs/6_views_$*.log flow/views.tcl

# views for the switch top: GDS, abstract, timing models, netlist, parasitics and the constraints of each mode
HANDOFF_FILES = $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/views/kutchel_tc.lef \
                $(foreach corner,slow typ fast,$(FLOW_BUILD)/views/kutchel_tc_$(corner).lib) \
                $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef constraints/func.sdc constraints/shift.sdc

$(FLOW_BUILD)/handoff/manifest.txt: $(HANDOFF_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $^ $(@D)/
	cd $(@D) && sha256sum $(notdir $^) > manifest.txt
	cat $@

# The place-and-route tool draws no picture, so the open tools draw it from the DEF and scale it down.
doc/layout.png: $(call stamp,flow/picture.tcl flow/shrink_image.py flow/settings.tcl $(FLOW_BUILD)/6_final.def)
	mkdir -p $(FLOW_BUILD)/reports
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(FLOW_BUILD)/reports/6_final.png FLOW_IMAGE_DEF=$(FLOW_BUILD)/6_final.def \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -b -r flow/shrink_image.py -rd source=$(FLOW_BUILD)/reports/6_final.png \
	  -rd target=$@ -rd width=$$(sed -n 's/^set image_width //p' flow/settings.tcl)

flow-check: $(FLOW_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_BUILD)/1_floorplan.def --placed $(FLOW_BUILD)/3_place.def

flow-clean:
	rm -f $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.gds $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.spef
	rm -rf $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/stamps $(FLOW_BUILD)/views
