# Layout stages of Kutchel-TC

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/kutchel_tc.v
FLOW_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

export FLOW_BUILD FLOW_NETLIST FLOW_SDC

FLOW_RUN = $(PNR) -exit -no_splash
FLOW_COMMON = flow/settings.tcl flow/common.tcl

.PHONY: flow flow-floorplan flow-scan flow-place flow-report flow-image flow-check flow-clean

flow: flow-place flow-report flow-check

flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-scan: $(FLOW_BUILD)/2_scan.odb
flow-place: $(FLOW_BUILD)/3_place.odb
flow-report: $(FLOW_BUILD)/logs/3_report.log $(FLOW_BUILD)/logs/3_ir.log
flow-image: doc/layout.png

# outline, SRAMs, keep-outs and pins
$(FLOW_BUILD)/1_floorplan.odb: flow/1_floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST)
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/1_floorplan.log flow/1_floorplan.tcl

# scan flops, then the power grid
$(FLOW_BUILD)/2_scan.odb: flow/2_scan.tcl flow/scan_swap.tcl flow/grid.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/2_scan.log flow/2_scan.tcl

# global placement, scan chains, repair and detailed placement
$(FLOW_BUILD)/3_place.odb: flow/3_place.tcl flow/guides.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SDC) \
                           $(FLOW_BUILD)/2_scan.odb
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/3_place.log flow/3_place.tcl

# density, trial route, slack and supply drop of the placement
$(FLOW_BUILD)/logs/3_report.log: flow/report.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/3_place.odb
	$(FLOW_RUN) -log $@ flow/report.tcl

$(FLOW_BUILD)/logs/3_ir.log: flow/ir.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/3_place.odb
	$(FLOW_RUN) -log $@ flow/ir.tcl

# The place-and-route tool draws no picture, so the open tools draw it from the DEF and scale it down.
doc/layout.png: flow/picture.tcl flow/shrink_image.py flow/settings.tcl $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/reports
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(FLOW_BUILD)/reports/3_place.png $(OPENROAD) -no_init -no_splash -exit \
	  flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -b -r flow/shrink_image.py -rd source=$(FLOW_BUILD)/reports/3_place.png \
	  -rd target=$@ -rd width=$$(sed -n 's/^set image_width //p' flow/settings.tcl)

flow-check: $(FLOW_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_BUILD)/1_floorplan.def --placed $(FLOW_BUILD)/3_place.def

flow-clean:
	rm -f $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def
	rm -rf $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
