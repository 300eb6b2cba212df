NUM_CORES ?= 8
BUILD ?= build/jacksnipe
RTL_DIR ?= $(CURDIR)/rtl
TRACKERS ?= 2
SIGNOFF_CONFIG ?= signoff/jacksnipe.toml

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/ihp-sg13g2/jacksnipe/base
REPORTS := $(WORK)/reports/ihp-sg13g2/jacksnipe/base
FLOW_SDC := $(WORK)/flow.sdc
PLACED := $(RESULTS)/3_3_place_gp.odb
VIEWS := $(WORK)/views
SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(VIEWS)/$(SRAM)_$(corner).lib)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) SDC_FILE=$(FLOW_SDC) RTL_DIR=$(RTL_DIR) TRACKERS=$(TRACKERS) \
	SRAM_LIB_DIR=$(VIEWS)

.DELETE_ON_ERROR:

.PHONY: ci synth floorplan place place-timing place-report place-picture early check-floorplan check-chains chains scan-shift clean \
	final final-report eco-stage eco-round2 signoff own-checks reset-four-state check-layout bist-power views \
	layout-picture bist-fault view-set

ci:
	python3 -m unittest discover -s model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-chains

# The flow times the functional clocks and the ports, and leaves the scan controls free, so that
# shift paths get hold repair too. The test modes hold them by case analysis at sign-off.
$(FLOW_SDC): constraints/clocks.sdc constraints/interface.sdc constraints/flow.sdc
	mkdir -p $(WORK)
	cat $^ > $@

# The SRAM views give A_DOUT a maximum capacitance of 6.4e-14 pF, which stops repair_design
# (RSZ-0169). The flow reads copies with 0.064 pF, the end of their own load tables.
$(VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(VIEWS)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

synth: $(FLOW_SDC) $(SRAM_LIBS)
	$(ORFS) synth
	@grep -B1 -A1 "Chip area" $(REPORTS)/synth_stat.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) $(PLACED)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/constraints.tcl RUN_LOG_NAME_STEM=3_constraints
	$(MAKE) --no-print-directory early

# Timing repair after detailed placement runs outside CI. The clock tree stage reads 3_place.odb,
# so the repaired database takes its place.
DETAILED := $(RESULTS)/3_5_place_dp.odb
REPAIRED := $(RESULTS)/3_6_place_repair.odb

place-timing: place
	$(ORFS) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	$(MAKE) --no-print-directory $(REPAIRED)
	$(MAKE) --no-print-directory -j 4 place-report
	$(MAKE) --no-print-directory place-picture

$(REPAIRED): $(DETAILED) flow/repair.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $@ $(RESULTS)/3_place.odb

# placed timing by mode, at the slow corner, one session each
MODES := func shift capture mbist
func_SDC := constraints/clocks.sdc constraints/func.sdc constraints/interface.sdc
shift_SDC := constraints/test_clocks.sdc constraints/shift.sdc constraints/interface.sdc
capture_SDC := constraints/test_clocks.sdc constraints/capture.sdc constraints/interface.sdc
mbist_SDC := constraints/clocks.sdc constraints/mbist.sdc constraints/interface.sdc

place-report: $(foreach mode,$(MODES),$(REPORTS)/3_timing_$(mode).txt)
	@grep -H "worst slack max\|tns max" $^

$(REPORTS)/3_timing_%.txt: $(RESULTS)/3_place.odb $(SRAM_LIBS)
	DATABASE=$< VIEWS=$(VIEWS) MODE=$* MODE_SDC="$($*_SDC)" \
	  openroad -no_splash -exit -threads 2 scripts/placed_timing.tcl > $@.partial
	mv $@.partial $@

# placement picture: cell density in grey, SRAMs in green
place-picture: $(RESULTS)/3_place.odb
	DATABASE=$< BOXES=$(WORK)/place_boxes.txt openroad -no_splash -exit scripts/placement_dump.tcl
	python3 scripts/placement_picture.py $(WORK)/place_boxes.txt $(WORK)/place.png 1200

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

check-floorplan:
	DATABASE=$(PLACED) FLOW_CONFIG=flow/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(WORK)

# scan chains on the placed database, or on the final one with SCAN_DATABASE=$(FINAL)
SCAN_DATABASE ?= $(PLACED)
CHAINS := $(WORK)/jacksnipe_chains.tsv

check-chains:
	DATABASE=$(SCAN_DATABASE) openroad -no_splash -exit scripts/check_chains.tcl

chains:
	DATABASE=$(SCAN_DATABASE) CHAINS=$(CHAINS) openroad -no_splash -exit scripts/chain_definition.tcl

scan-shift: chains
	scripts/scan_shift.sh $(SCAN_DATABASE) $(CHAINS) $(CHECKS)/scan_shift

# clock tree, routing and finishing, then post-route repair on extracted parasitics
# (flow/eco.tcl) in three rounds: round 1 as the flow variant "eco" on the routed base layout, which
# routes every net again, round 2 as the variant "eco2" on round 1's layout and round 3, the area
# recovery, as "eco3" on round 2's, which route only the nets that they touch. The stock final
# report and GDS steps run on round 3's 6_1_fill.odb, and its 6_final.odb and 6_final.gds are the
# signed-off layout. Each round is redone when its source layout or the repair scripts are newer
# than its result; eco-stage restarts the repair from the routed base layout, eco-round2 from round
# 1's. flow/eco_check.tcl reads each round's figures and parasitics in a session of its own, and
# each later round works on the parasitics of the one before.
ROUND1_RESULTS := $(WORK)/results/ihp-sg13g2/jacksnipe/eco
ROUND2_RESULTS := $(WORK)/results/ihp-sg13g2/jacksnipe/eco2
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/jacksnipe/eco3
ECO_REPORTS := $(WORK)/reports/ihp-sg13g2/jacksnipe/eco3
ROUND1 := $(ROUND1_RESULTS)/6_1_fill.odb
ROUND2 := $(ROUND2_RESULTS)/6_1_fill.odb
ROUND3 := $(ECO_RESULTS)/6_1_fill.odb
FINAL := $(ECO_RESULTS)/6_final.odb
ECO_SCRIPTS := flow/eco.tcl flow/eco_parasitics.tcl flow/eco_check.tcl flow/macro_ties.tcl

final: place-timing
	$(ORFS) finish
	$(MAKE) --no-print-directory final-report

$(RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory place-timing
	$(ORFS) finish

$(ROUND1): $(RESULTS)/6_final.odb $(ECO_SCRIPTS)
	mkdir -p $(ROUND1_RESULTS)
	rm -f $@
	cp $(RESULTS)/6_final.odb $(ROUND1_RESULTS)/5_eco_source.odb
	cp $(RESULTS)/6_final.sdc $(ROUND1_RESULTS)/5_eco_source.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@
	cp $(ROUND1_RESULTS)/5_eco_source.sdc $(ROUND1_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_0_eco_check

# round N + 1 on round N's layout
ECO_ROUND = mkdir -p $(3) && \
	rm -f $(3)/6_1_fill.odb && \
	cp $(2)/6_1_fill.odb $(3)/5_eco_source.odb && \
	cp $(2)/6_1_fill.sdc $(3)/5_eco_source.sdc && \
	$(ORFS) FLOW_VARIANT=$(notdir $(3)) ECO_ROUND=$(1) ECO_PARASITICS=$(2)/6_check run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	test -f $(3)/6_1_fill.odb && \
	cp $(3)/5_eco_source.sdc $(3)/6_1_fill.sdc && \
	$(ORFS) FLOW_VARIANT=$(notdir $(3)) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_0_eco_check

$(ROUND2): $(ROUND1)
	$(call ECO_ROUND,2,$(ROUND1_RESULTS),$(ROUND2_RESULTS))

$(ROUND3): $(ROUND2)
	$(call ECO_ROUND,3,$(ROUND2_RESULTS),$(ECO_RESULTS))

$(FINAL): $(ROUND3)
	$(ORFS) FLOW_VARIANT=eco3 do-6_report do-gds

eco-stage:
	rm -f $(ROUND1)
	$(MAKE) --no-print-directory final-report

eco-round2:
	rm -f $(ROUND2)
	$(MAKE) --no-print-directory final-report

# clock lead, skew, clock-pin slew and hold cells of the final layout, one corner a session
final-report: $(foreach corner,slow fast typ,$(ECO_REPORTS)/6_clock_$(corner).txt)

$(ECO_REPORTS)/6_clock_%.txt: $(FINAL)
	DATABASE=$< CORNER=$* VIEWS=$(VIEWS) openroad -no_splash -exit scripts/clock_report.tcl > $@.partial
	mv $@.partial $@

# routed layout picture: cells, SRAMs and the top supply straps
PYTHON_EXE ?= python3

layout-picture: $(FINAL)
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_RESULTS)/6_final.gds $(WORK)/layout.png 1600

# sign-off: the command and the project's own checks on the final layout and netlist
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

CHECKS ?= $(WORK)
TB_DIR ?= $(CURDIR)/tb

own-checks: check-layout reset-four-state bist-power bist-fault
	$(MAKE) --no-print-directory check-floorplan PLACED=$(FINAL)
	$(MAKE) --no-print-directory check-chains scan-shift SCAN_DATABASE=$(FINAL)

# the supply taps stand in the shared sign-off settings
check-layout:
	DATABASE=$(FINAL) SIGNOFF_CONFIG=signoff/jacksnipe.common.toml openroad -no_splash -exit scripts/check_layout.tcl

reset-four-state:
	scripts/reset_four_state.sh $(CHECKS)/reset_four_state $(FINAL)

bist-power:
	TB_DIR=$(TB_DIR) scripts/bist_power.sh $(FINAL) $(CHECKS)/bist_power

# memory BIST through the TAP on the final netlist, with the faulty SRAM model
bist-fault:
	SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) scripts/bist_fault_netlist.sh $(FINAL) $(CHECKS)/bist_fault

# hand-off views: GDS, abstract LEF, a timing model and SPEF for each corner (one session each),
# netlist, the constraints of each mode, the pin order and the scan chain definition, each view then
# read back by the tool that consumes it
HANDOFF := $(WORK)/handoff
VIEW_LOGS := $(WORK)/handoff_logs

views: $(FINAL) $(SRAM_LIBS)
	$(MAKE) --no-print-directory view-set

view-set:
	mkdir -p $(HANDOFF) $(VIEW_LOGS)
	for corner in fast typ slow; do \
	  DATABASE=$(FINAL) CORNER=$$corner VIEWS=$(VIEWS) OUTPUT=$(HANDOFF) ABSTRACT=$$([ $$corner = typ ] && echo 1 || echo 0) \
	    openroad -no_splash -exit -threads 4 scripts/timing_model.tcl > $(VIEW_LOGS)/timing_model_$$corner.log || exit 1; \
	done
	cp $(FINAL:.odb=.gds) $(HANDOFF)/jacksnipe.gds
	for mode in $(MODES); do \
	  DATABASE=$(FINAL) VIEWS=$(VIEWS) MODE=$$mode OUTPUT=$(HANDOFF)/jacksnipe_$$mode.sdc \
	    MODE_SDC="$$(case $$mode in func) echo $(func_SDC);; shift) echo $(shift_SDC);; \
	      capture) echo $(capture_SDC);; mbist) echo $(mbist_SDC);; esac)" \
	    openroad -no_splash -exit scripts/write_mode_sdc.tcl > $(VIEW_LOGS)/sdc_$$mode.log || exit 1; \
	done
	$(MAKE) --no-print-directory chains SCAN_DATABASE=$(FINAL) CHAINS=$(HANDOFF)/jacksnipe_chains.tsv
	DATABASE=$(FINAL) OUTPUT=$(HANDOFF)/jacksnipe_pins.tsv openroad -no_splash -exit scripts/pin_order.tcl
	HANDOFF=$(HANDOFF) openroad -no_splash -exit scripts/read_views.tcl > $(VIEW_LOGS)/read_views.log; \
	  status=$$?; grep -v "^\[INFO" $(VIEW_LOGS)/read_views.log; exit $$status
	HANDOFF=$(HANDOFF) VIEWS=$(VIEWS) sta -no_splash -exit scripts/read_netlist.tcl > $(VIEW_LOGS)/read_netlist.log; \
	  status=$$?; cat $(VIEW_LOGS)/read_netlist.log; exit $$status
	@! grep -m 5 "^Warning" $(VIEW_LOGS)/read_netlist.log
