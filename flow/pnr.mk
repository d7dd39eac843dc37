# ----------------------------------------------------------------------------
# pnr.mk   Floorplan, power grid and placement stages
# ----------------------------------------------------------------------------

PNR_NETLIST ?= $(BUILD)/synth/$(BLOCK).v
PNR_SETUP   := flow/$(BLOCK)/setup.tcl flow/lib/start.tcl
PNR_SDC     := constraints/func.sdc constraints/mission.tcl
PNR_RUN      = BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) NETLIST=$(PNR_NETLIST) \
               openroad -exit -no_init -no_splash
PNR_PICTURE := runs/$(BLOCK)_placed.png

# A stage keeps its log, and a failed stage shows its end.
define pnr_stage
	mkdir -p $(BUILD)
	$(3) $(PNR_RUN) $(1) > $(BUILD)/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(2).log; exit 1; }
	grep -h '^stage ' $(BUILD)/$(2).log
endef

.PHONY: floorplan place-gpl place-dft place sta-place picture

floorplan: $(BUILD)/floorplan.odb
place-gpl: $(BUILD)/gpl.odb
place-dft: $(BUILD)/dft.odb
place: $(BUILD)/place.odb sta-place

$(BUILD)/floorplan.odb: $(PNR_NETLIST) $(PNR_SETUP) flow/$(BLOCK)/floorplan.tcl \
		flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/supplies.tcl \
		flow/lib/pads.tcl flow/lib/grid.tcl
	$(call pnr_stage,flow/lib/floorplan.tcl,floorplan)

$(BUILD)/gpl.odb: $(BUILD)/floorplan.odb $(PNR_SETUP) $(PNR_SDC) flow/lib/place_global.tcl
	$(call pnr_stage,flow/lib/place_global.tcl,gpl,INPUT_DB=$<)

# Scan chains are stitched by location once the flops are placed.
$(BUILD)/dft.odb: $(BUILD)/gpl.odb $(PNR_SETUP) constraints/shift.sdc flow/lib/scan_stitch.tcl
	$(call pnr_stage,flow/lib/scan_stitch.tcl,dft,INPUT_DB=$<)

$(BUILD)/place.odb: $(BUILD)/dft.odb $(PNR_SETUP) $(PNR_SDC) flow/lib/place_detail.tcl \
		flow/lib/diodes.tcl
	$(call pnr_stage,flow/lib/place_detail.tcl,place,INPUT_DB=$<)

# Slow corner timing of the placed design in every mode
sta-place: $(BUILD)/place.odb
	for mode in func bist shift; do \
	    STA_DESIGN=$< STA_MODE=$$mode STA_CORNER=slow \
	        openroad -exit -no_splash -threads 8 flow/sta_report.tcl \
	        > $(BUILD)/sta_place_$$mode.txt 2>&1 || exit 1; \
	    head -n 7 $(BUILD)/sta_place_$$mode.txt; \
	done

picture: $(PNR_PICTURE)

# The density map is reduced to 64 colours to keep the file small.
$(PNR_PICTURE): $(BUILD)/place.odb flow/lib/picture.tcl
	PICTURE=$(BUILD)/placed.png INPUT_DB=$< QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/lib/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/picture.log; exit 1; }
	convert $(BUILD)/placed.png -colors 64 $@
	ls -l $@
