# ----------------------------------------------------------------------------
# signoff.mk   Sign-off run and the project's own checks
# ----------------------------------------------------------------------------

CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 4
CHECK_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECK_TCL      = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

# Macro that reads a stuck bit in the BIST fault run (its fail bit is 40)
BIST_STUCK    ?= g_lane[2].u_bank.u_sram_q

# Checks of make signoff, in their order after the command's run
SIGNOFF_STEPS := signoff-run ir-map ir-report bist-sim xcheck clock-check clock-wire-check bist-enable-check diode-check antenna-strict tm2-check top-layer-check size-check scan-sim
SIGNOFF_DRY   := $(findstring n,$(firstword -$(MAKEFLAGS)))

export CHECKS_DIR

.PHONY: signoff signoff-run bist-sim bist-sim-fault xcheck xcheck-drop \
        clock-check clock-check-slew bist-enable-check bist-enable-check-bad \
        diode-check diode-check-drop antenna-strict antenna-strict-bad \
        tm2-check tm2-check-drawn top-layer-check \
        top-layer-check-bad size-check size-check-bad overflow-check overflow-check-bad

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Every step runs even when an earlier one fails, so that one run lists all
# of the next work. The GDS is built first. The hand-off views are written
# after the run by make handoff, which checks its SPEFs against the run's.
signoff: gds
	@mkdir -p $(CHECKS_DIR); \
	failed=""; \
	rm -f $(CHECKS_DIR)/summary.txt; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; failed="$$failed $$step"; fi; \
	    printf '%-14s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS_DIR)/summary.txt; \
	done; \
	$(if $(SIGNOFF_DRY),echo "make signoff: dry run only"; exit 0;) \
	echo "=== summary"; \
	cat $(CHECKS_DIR)/summary.txt; \
	tail -n 1 $(CHECKS_DIR)/signoff_run.log 2>/dev/null || true; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# SIGNOFF OPEN also exits 0, with every miss on the pending list. A run
# that should renew runs/signoff.csv takes SIGNOFF_ARGS=--record.
signoff-run:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) 2>&1 | tee $(CHECKS_DIR)/signoff_run.log

# ----------------------------------------------------------------------------
# DRC with the kit's extra rules
# ----------------------------------------------------------------------------

EXTRA_CONFIG ?= signoff/$(BLOCK)_extra.toml
EXTRA_OUT    ?= build/signoff/drc_extra
EXTRA_BUILD  ?= $(BUILD)

.PHONY: drc-extra
drc-extra:
	@mkdir -p $(CHECKS_DIR)
	signoff validate $(EXTRA_CONFIG)
	set -o pipefail; signoff run $(EXTRA_CONFIG) --only drc --out $(EXTRA_OUT) -j 3 \
	    -D build=$(EXTRA_BUILD) 2>&1 | tee $(CHECKS_DIR)/drc_extra.log

# ----------------------------------------------------------------------------
# Memory BIST on the final netlist
# ----------------------------------------------------------------------------

bist-sim:
	bash scripts/bist_netlist.sh $(BIST_DESIGN)

bist-sim-fault:
	bash scripts/bist_netlist.sh --stuck '$(BIST_STUCK)' $(BIST_DESIGN); test $$? -eq 1

# ----------------------------------------------------------------------------
# Control outputs after reset, four-state
# ----------------------------------------------------------------------------

xcheck:
	bash scripts/reset_xcheck.sh
	bash scripts/reset_xcheck.sh --netlist $(XCHECK_DESIGN)

xcheck-drop:
	bash scripts/reset_xcheck.sh --drop-reset; test $$? -eq 1
	bash scripts/reset_xcheck.sh --drop-reset --netlist $(XCHECK_DESIGN); test $$? -eq 1

# ----------------------------------------------------------------------------
# clk tree insertion, skew and slew
# ----------------------------------------------------------------------------

clock-check:
	$(if $(CLOCK_DB),CLOCK_DB=$(CLOCK_DB)) CLOCK_THREADS=$(CHECK_THREADS) \
	    $(CHECK_TCL) scripts/clock_report.tcl

clock-check-slew:
	$(if $(CLOCK_DB),CLOCK_DB=$(CLOCK_DB)) CLOCK_THREADS=$(CHECK_THREADS) \
	    CLOCK_EXTRA_SDC=tests/clock/tight_clock_slew.sdc \
	    $(CHECK_TCL) scripts/clock_report.tcl; test $$? -eq 1

# ----------------------------------------------------------------------------
# BIST enable at the macros
# ----------------------------------------------------------------------------

bist-enable-check:
	$(if $(BIST_DB),BIST_DB=$(BIST_DB)) $(CHECK_TCL) scripts/bist_enable_check.tcl

bist-enable-check-bad:
	$(if $(BIST_DB),BIST_DB=$(BIST_DB)) BIST_FAULT=late $(CHECK_TCL) scripts/bist_enable_check.tcl; test $$? -eq 1

# ----------------------------------------------------------------------------
# Antenna diodes at the SRAMs
# ----------------------------------------------------------------------------

diode-check:
	$(if $(DIODE_DB),DIODE_DB=$(DIODE_DB)) $(CHECK_TCL) scripts/diode_check.tcl

diode-check-drop:
	$(if $(DIODE_DB),DIODE_DB=$(DIODE_DB)) DIODE_FAULT=drop $(CHECK_TCL) scripts/diode_check.tcl; test $$? -eq 1

# ----------------------------------------------------------------------------
# Antenna ratios with the SRAMs' own wires and gates
# ----------------------------------------------------------------------------

# The kit's deck with each diode or driver counted from the layer that joins
# it to the gate. check_antennas cannot see the gates and wires inside the
# SRAMs, and the kit's deck takes a driver joined only on a higher metal as
# protection on the lower ones. The deck runs for over half an hour on the
# chip. In this copy a ratio up to 220 may stand against the rule's 200
# (sign-off tool's notes on closing, ihp-sg13g2), so those are listed and
# only higher ones fail.
ANTENNA_OUT     ?= $(CHECKS_DIR)/antenna
ANTENNA_THREADS ?= 8
ANTENNA_ACCEPT  ?= 220
ANTENNA_CASES    = $(ANTENNA_OUT)/cases
ANTENNA_RUN      = THREADS=$(ANTENNA_THREADS) ANTENNA_ACCEPT=$(ANTENNA_ACCEPT) bash scripts/antenna_strict.sh

antenna-strict:
	$(ANTENNA_RUN) $(BUILD)/final.gds $(BLOCK) $(ANTENNA_OUT) $(BUILD)/final.odb

# A gate with a long Metal2 wire must fail bare and with its diode joined
# on Metal3 only, and pass with the diode joined on Metal2.
antenna-strict-bad:
	$(CHECK_PYTHON) tests/cases/antenna_layout.py $(ANTENNA_CASES)
	$(ANTENNA_RUN) $(ANTENNA_CASES)/antenna_bare.gds antenna_bare $(ANTENNA_CASES)/bare; test $$? -eq 1
	$(ANTENNA_RUN) $(ANTENNA_CASES)/antenna_high.gds antenna_high $(ANTENNA_CASES)/high; test $$? -eq 1
	$(ANTENNA_RUN) $(ANTENNA_CASES)/antenna_low.gds antenna_low $(ANTENNA_CASES)/low

# ----------------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------------

tm2-check:
	$(CHECK_PYTHON) scripts/tm2_spacing.py $(BUILD)/final.gds --def $(BUILD)/final.def

tm2-check-drawn:
	$(CHECK_PYTHON) scripts/tm2_spacing.py --draw-bad-pair; test $$? -eq 1

# ----------------------------------------------------------------------------
# Signal wiring up to Metal5
# ----------------------------------------------------------------------------

# Sign-off's top_layer item counts the bond pads, which are on TopMetal2,
# so this check reads the signal nets' wires and vias in the DEF instead.
TOP_LAYER_DEF ?= $(BUILD)/final.def
TOP_LAYER_LEF  = $(firstword $(GDS_LEFS))

top-layer-check:
	$(CHECK_PYTHON) scripts/top_layer.py $(TOP_LAYER_DEF) --lef $(TOP_LAYER_LEF) --top Metal5

top-layer-check-bad:
	$(CHECK_PYTHON) scripts/top_layer.py tests/cases/top_layer_bad.def \
	    --lef $(TOP_LAYER_LEF) --top Metal5; test $$? -eq 1

# ----------------------------------------------------------------------------
# Utilization and cell count
# ----------------------------------------------------------------------------

size-check:
	$(if $(SIZE_DB),SIZE_DB=$(SIZE_DB)) $(CHECK_TCL) scripts/size_report.tcl

size-check-bad:
	$(if $(SIZE_DB),SIZE_DB=$(SIZE_DB)) SIZE_FAULT=drop_macros \
	    $(CHECK_TCL) scripts/size_report.tcl; test $$? -eq 1

# ----------------------------------------------------------------------------
# Global-route overflow of a stage log
# ----------------------------------------------------------------------------

OVERFLOW_LOG    ?= $(BUILD)/grt.log
OVERFLOW_REPORT ?=

overflow-check:
	tclsh scripts/overflow_check.tcl $(OVERFLOW_LOG) $(OVERFLOW_REPORT)

overflow-check-bad:
	tclsh scripts/overflow_check.tcl tests/cases/grt_no_total.txt; test $$? -eq 1
	tclsh scripts/overflow_check.tcl tests/cases/grt_congested.txt; test $$? -eq 1

# ----------------------------------------------------------------------------
# Static drop maps of the last sign-off run
# ----------------------------------------------------------------------------

SIGNOFF_DIR ?= build/signoff/$(BLOCK)
IR_DIR      ?= $(SIGNOFF_DIR)/ir

.PHONY: ir-map
ir-map:
	$(CHECK_PYTHON) scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv --supply 1.2 \
	    --die $(DIE_UM) --png $(BUILD)/ir_VDD.png | tee $(CHECKS_DIR)/ir_map.txt
	$(CHECK_PYTHON) scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv --supply 1.2 --ground \
	    --die $(DIE_UM) --png $(BUILD)/ir_VSS.png | tee -a $(CHECKS_DIR)/ir_map.txt
	convert $(BUILD)/ir_VDD.png -colors 64 runs/$(BLOCK)_ir_VDD.png
	convert $(BUILD)/ir_VSS.png -colors 64 runs/$(BLOCK)_ir_VSS.png

# ----------------------------------------------------------------------------
# Clock nets as routed
# ----------------------------------------------------------------------------

CLOCK_ROUTE_DB ?= $(BUILD)/route.odb
CLOCK_FINAL_DB ?= $(BUILD)/final.odb

.PHONY: clock-wire-check clock-wire-check-bad

clock-wire-check:
	CLOCK_ROUTE_DB=$(CLOCK_ROUTE_DB) CLOCK_FINAL_DB=$(CLOCK_FINAL_DB) \
	    openroad -python -exit -no_splash scripts/clock_wires.py

clock-wire-check-bad:
	CLOCK_ROUTE_DB=$(CLOCK_ROUTE_DB) CLOCK_FINAL_DB=$(CLOCK_FINAL_DB) CLOCK_WIRES_FAULT=drop_wire \
	    openroad -python -exit -no_splash scripts/clock_wires.py; test $$? -eq 1

# ----------------------------------------------------------------------------
# Static drop report at the virus power and 1.25 times it
# ----------------------------------------------------------------------------

# The report reads the sign-off run's IR and power results, so it runs after
# signoff-run. IR_DB is the database that the run analysed.
IR_DB      ?= $(BUILD)/final.odb
IR_SCALE   := 1.25
IR_OWN      = $(CHECKS_DIR)/ir
IR_THREADS ?= 3
IR_TCL      = IR_DB=$(IR_DB) IR_OUT=$(IR_OWN) openroad -exit -no_init -no_splash -threads $(IR_THREADS)
IR_REPORT   = $(CHECK_PYTHON) scripts/ir_report.py --own $(IR_OWN) \
              --signoff-report $(SIGNOFF_DIR)/report.json --limits signoff/$(BLOCK).limits.toml \
              --maps runs/$(BLOCK)_ir_VDD.png runs/$(BLOCK)_ir_VSS.png \
              --database $(IR_DB) --supply 1.2 --scale $(IR_SCALE)

.PHONY: ir-report ir-report-bad
ir-report:
	@mkdir -p $(IR_OWN)
	IR_POWER=$(SIGNOFF_DIR)/power/instances.tsv IR_SCALES="1.0 $(IR_SCALE)" \
	    $(IR_TCL) scripts/ir_analysis.tcl > $(IR_OWN)/analysis.log 2>&1 \
	    || { tail -n 20 $(IR_OWN)/analysis.log; exit 1; }
	$(IR_TCL) scripts/ir_regions.tcl > $(IR_OWN)/regions.log 2>&1 \
	    || { tail -n 20 $(IR_OWN)/regions.log; exit 1; }
	$(IR_REPORT) --vdd $(IR_DIR)/VDD.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv \
	    --out $(CHECKS_DIR)/ir_report.txt

# A voltage file cut in its last line and one without its Voltage column
# must each stop the report, and the message must name the file.
ir-report-bad:
	@mkdir -p $(CHECKS_DIR)
	for bad in ir_truncated ir_no_voltage; do \
	    $(IR_REPORT) --vdd tests/cases/$$bad.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv \
	        --out $(CHECKS_DIR)/ir_report_bad.txt 2> $(CHECKS_DIR)/ir_report_bad.log; \
	    status=$$?; cat $(CHECKS_DIR)/ir_report_bad.log; \
	    test $$status -eq 1 && grep -q "$$bad.voltage.csv" $(CHECKS_DIR)/ir_report_bad.log || exit 1; \
	done
