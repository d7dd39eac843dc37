# ----------------------------------------------------------------------------
# route.mk   Clock tree, routing, finishing and hand-off views
# ----------------------------------------------------------------------------

ROUTE_SETUP := $(PNR_SETUP) flow/lib/scenes.tcl constraints/func.sdc \
               constraints/bist.sdc constraints/shift.sdc constraints/mission.tcl \
               flow/lib/diodes.tcl
VIEWS       := $(BUILD)/views
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# The ECO stages repair setup at the slow corner, hold at the fast one and
# at the slow one (shift-mode port paths, whose clock arrives late at
# slow), setup at the slow corner twice more, and hold at the fast corner
# last, each in a session of its own. Every round moves routes beside the
# nets that it changes. An unguarded fast hold round once cost 0.32 ns of
# slow setup; the fast rounds now hold the nets under the setup guard and
# put delay cells only in front of endpoint pins with 1.5 ns of slow setup
# slack, so the last round leaves setup as the round before left it.
FINAL_INPUT ?= $(BUILD)/eco_drivers.odb

.PHONY: cts grt grt-setup grt-hold route eco-setup eco-hold eco-hold-slow eco-setup2 eco-setup3 eco-hold2 eco-ties eco-drivers final gds views clock-report

cts:   $(BUILD)/cts.odb
grt:   $(BUILD)/grt.odb
grt-setup: $(BUILD)/grt_setup.odb
grt-hold:  $(BUILD)/grt_hold.odb
route: $(BUILD)/route.odb
eco-setup: $(BUILD)/eco_setup.odb
eco-hold:  $(BUILD)/eco_hold.odb
eco-hold-slow: $(BUILD)/eco_hold_slow.odb
eco-setup2: $(BUILD)/eco_setup2.odb
eco-setup3: $(BUILD)/eco_setup3.odb
eco-hold2: $(BUILD)/eco_hold2.odb
eco-ties:  $(BUILD)/eco_ties.odb
eco-drivers: $(BUILD)/eco_drivers.odb
final: $(BUILD)/final.odb
gds:   $(BUILD)/final.gds

$(BUILD)/cts.odb: $(BUILD)/place.odb $(ROUTE_SETUP) flow/$(BLOCK)/clock.tcl flow/lib/cts.tcl
	$(call pnr_stage,flow/lib/cts.tcl,cts,INPUT_DB=$<)

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(ROUTE_SETUP) flow/lib/route_global.tcl
	$(call pnr_stage,flow/lib/route_global.tcl,grt,INPUT_DB=$<)

# Setup is repaired again with the slow corner alone and hold with the fast
# corner alone, since with both loaded the res_clk domain's hold reads
# false misses of up to 3.5 ns and hold repair stops on them.
$(BUILD)/grt_setup.odb: $(BUILD)/grt.odb $(ROUTE_SETUP) flow/lib/route_repair.tcl
	$(call pnr_stage,flow/lib/route_repair.tcl,grt_setup,INPUT_DB=$< CORNERS=slow REPAIR=setup STAGE=grt_setup)

$(BUILD)/grt_hold.odb: $(BUILD)/grt_setup.odb $(ROUTE_SETUP) flow/lib/route_repair.tcl
	$(call pnr_stage,flow/lib/route_repair.tcl,grt_hold,INPUT_DB=$< CORNERS=fast REPAIR=hold STAGE=grt_hold SETUP_NETS=$(BUILD)/grt_setup.setup_nets)

$(BUILD)/route.odb: $(BUILD)/grt_hold.odb $(ROUTE_SETUP) flow/lib/route_detail.tcl
	$(call pnr_stage,flow/lib/route_detail.tcl,route,INPUT_DB=$<)

$(BUILD)/eco_setup.odb: $(BUILD)/route.odb $(ROUTE_SETUP) flow/lib/eco.tcl
	$(call pnr_stage,flow/lib/eco.tcl,eco_setup,INPUT_DB=$< SPEF=$(BUILD)/route.spef CORNERS=slow REPAIR=setup STAGE=eco_setup)

$(BUILD)/eco_hold.odb: $(BUILD)/eco_setup.odb $(ROUTE_SETUP) flow/lib/eco.tcl
	$(call pnr_stage,flow/lib/eco.tcl,eco_hold,INPUT_DB=$< SPEF=$(BUILD)/eco_setup.spef CORNERS=fast REPAIR=hold STAGE=eco_hold SETUP_NETS=$(BUILD)/eco_setup.setup_nets)

$(BUILD)/eco_hold_slow.odb: $(BUILD)/eco_hold.odb $(ROUTE_SETUP) flow/lib/eco.tcl
	$(call pnr_stage,flow/lib/eco.tcl,eco_hold_slow,INPUT_DB=$< SPEF=$(BUILD)/eco_hold.spef CORNERS=slow REPAIR=hold STAGE=eco_hold_slow)

$(BUILD)/eco_setup2.odb: $(BUILD)/eco_hold_slow.odb $(ROUTE_SETUP) flow/lib/eco.tcl
	$(call pnr_stage,flow/lib/eco.tcl,eco_setup2,INPUT_DB=$< SPEF=$(BUILD)/eco_hold_slow.spef CORNERS=slow REPAIR=setup STAGE=eco_setup2)

# Each setup round's estimates beat its routed result, so a third round
# takes what the second left. The last fast hold round mends at their
# endpoint pins the misses that its net guard leaves.
$(BUILD)/eco_setup3.odb: $(BUILD)/eco_setup2.odb $(ROUTE_SETUP) flow/lib/eco.tcl
	$(call pnr_stage,flow/lib/eco.tcl,eco_setup3,INPUT_DB=$< SPEF=$(BUILD)/eco_setup2.spef CORNERS=slow REPAIR=setup STAGE=eco_setup3)

$(BUILD)/eco_hold2.odb: $(BUILD)/eco_setup3.odb $(ROUTE_SETUP) flow/lib/eco.tcl
	$(call pnr_stage,flow/lib/eco.tcl,eco_hold2,INPUT_DB=$< SPEF=$(BUILD)/eco_setup3.spef CORNERS=fast REPAIR=hold STAGE=eco_hold2 \
	    SETUP_NETS=$(BUILD)/eco_setup3.setup_nets PIN_SLACKS=$(BUILD)/eco_setup3.pin_slacks)

# Tie cells far from their loads move beside them, macro pins and gates
# whose diode the repairs moved out of reach get one on a free site within
# reach, and only their nets are routed again.
$(BUILD)/eco_ties.odb: $(BUILD)/eco_hold2.odb $(ROUTE_SETUP) flow/lib/eco.tcl flow/lib/diode_eco.tcl
	$(call pnr_stage,flow/lib/eco.tcl,eco_ties,INPUT_DB=$< SPEF=$(BUILD)/eco_hold2.spef CORNERS=slow REPAIR=ties STAGE=eco_ties)

# Drivers that the extracted slow-corner parasitics put over a slew or
# capacitance limit take the next drive strength; with none the database
# is kept as it is.
$(BUILD)/eco_drivers.odb: $(BUILD)/eco_ties.odb $(ROUTE_SETUP) flow/lib/eco.tcl flow/lib/diode_eco.tcl
	$(call pnr_stage,flow/lib/eco.tcl,eco_drivers,INPUT_DB=$< SPEF=$(BUILD)/eco_ties.spef CORNERS=slow REPAIR=drivers STAGE=eco_drivers)

$(BUILD)/final.odb: $(FINAL_INPUT) $(ROUTE_SETUP) flow/lib/finish.tcl
	$(call pnr_stage,flow/lib/finish.tcl,final,INPUT_DB=$<)

# clk insertion delay and skew from the pad, one corner a session
clock-report: $(BUILD)/final.odb
	for corner in slow typ fast; do \
	    BLOCK=$(BLOCK) CORNER=$$corner INPUT_DB=$< SPEF=$(BUILD)/final.spef \
	        openroad -exit -no_init -no_splash flow/lib/clock_report.tcl \
	        > $(BUILD)/clock_$$corner.txt 2>&1 || exit 1; \
	    grep -A8 'rise -> rise' $(BUILD)/clock_$$corner.txt | head -n 9; \
	done

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The DEF is streamed with the cells' layouts, then the kit's scripts add the
# seal ring and the metal fill in the top cell. The kit's Activ and GatPoly
# fill does not end in reasonable time on this die, so it is left out and
# fill.py adds those two layers after the kit's fill. It also tops up Metal1,
# and Metal2 to Metal5 where routing leaves the kit's squares no room.
GDS_LEFS  = $(shell BLOCK=$(BLOCK) tclsh flow/lib/gds_files.tcl lef)
GDS_CELLS = $(shell BLOCK=$(BLOCK) tclsh flow/lib/gds_files.tcl gds)
GDS_EMPTY = $(shell BLOCK=$(BLOCK) tclsh flow/lib/gds_files.tcl empty)
DIE_UM    = $(shell BLOCK=$(BLOCK) tclsh flow/lib/gds_files.tcl die $(BUILD)/final.def)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/lib/gds.py flow/lib/gds_files.tcl flow/lib/fill.py
	klayout -zz -r flow/lib/gds.py \
	    -rd def_file=$(BUILD)/final.def -rd top=$(BLOCK) \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	    -rd allow_empty='$(GDS_EMPTY)' \
	    -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd output=$(BUILD)/final_cells.gds > $(BUILD)/gds.log 2>&1 \
	    || { tail -n 20 $(BUILD)/gds.log; exit 1; }
	$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	    -rd width=$(DIE_UM) -rd height=$(DIE_UM) \
	    -rd input=$(BUILD)/final_cells.gds -rd output=$(BUILD)/final_seal.gds \
	    >> $(BUILD)/gds.log 2>&1 || { tail -n 20 $(BUILD)/gds.log; exit 1; }
	$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py \
	    -rd output_file=$(BUILD)/final_metal.gds -rd no_activ $(BUILD)/final_seal.gds \
	    >> $(BUILD)/gds.log 2>&1 || { tail -n 20 $(BUILD)/gds.log; exit 1; }
	$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/lib/fill.py \
	    -rd input=$(BUILD)/final_metal.gds -rd output=$@ \
	    >> $(BUILD)/gds.log 2>&1 || { tail -n 20 $(BUILD)/gds.log; exit 1; }
	ls -l $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
views: $(BUILD)/final.gds $(BUILD)/final.odb flow/lib/views.tcl
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds  $(VIEWS)/$(BLOCK).gds
	cp $(BUILD)/final.v    $(VIEWS)/$(BLOCK).v
	cp $(BUILD)/final.spef $(VIEWS)/$(BLOCK).spef
	for corner in slow typ fast; do \
	    BLOCK=$(BLOCK) CORNER=$$corner INPUT_DB=$(BUILD)/final.odb \
	        SPEF=$(BUILD)/final.spef VIEWS=$(VIEWS) \
	        openroad -exit -no_init -no_splash flow/lib/views.tcl \
	        > $(BUILD)/views_$$corner.log 2>&1 \
	        || { tail -n 20 $(BUILD)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(VIEWS)

# ----------------------------------------------------------------------------
# Picture of the routed chip
# ----------------------------------------------------------------------------

ROUTED_PICTURE := runs/$(BLOCK)_routed.png

.PHONY: picture-routed
picture-routed: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(BUILD)/final.odb flow/lib/picture_routed.tcl
	PICTURE=$(BUILD)/routed.png INPUT_DB=$< QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/lib/picture_routed.tcl > $(BUILD)/picture_routed.log 2>&1 \
	    || { tail -n 20 $(BUILD)/picture_routed.log; exit 1; }
	convert $(BUILD)/routed.png -colors 64 $@
	ls -l $@
