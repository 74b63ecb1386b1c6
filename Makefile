DESIGN_JSON ?= design.json
FLOW_DIR    := flow
BUILD       := build/santolina_corr

include $(FLOW_DIR)/Makefile.inc

TOP     := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := TMPDIR=/tmp yosys -q

export TOP SOURCES FLOW_DIR PLATFORM_DIR TECH_LEF STDCELL_LEF IO_LEF BONDPAD_LEF SRAM SRAM_LEF
export LIB_SLOW LIB_FAST LIB_TYP IO_LIB_SLOW IO_LIB_FAST IO_LIB_TYP SRAM_LIB_SLOW SRAM_LIB_FAST SRAM_LIB_TYP
export DONT_USE CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION CORE_TO_DIE_UM MACRO_HALO_UM SEAM_GAP_UM KEEPOUT_UM SCAN_CHAINS PLACE_DENSITY THREADS
export CLONE_SINKS CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM CTS_BUF_DISTANCE_UM CTS_REPAIR_TNS HOLD_MARGIN_NS
export GRT_ADJUSTMENTS PAD_RING_OFFSET_UM GRT_REPAIR_SETUP GRT_REPAIR_TNS ECO_SETUP_MARGIN_NS ECO_EASE_MARGIN_NS ECO_EASE_HOLD_NS DIODE_CELL ANTENNA_MARGIN_PCT FILL_CELLS DRT_END_ITERATION
export OUT_DIR = $(BUILD)

COMMON  := $(FLOW_DIR)/Makefile.inc $(FLOW_DIR)/scripts/common.tcl $(FLOW_DIR)/scripts/rc.tcl
SDC     := $(wildcard $(FLOW_DIR)/sdc/*.sdc)

.PHONY: all flow synth floorplan scan pdn place report image check-floorplan early clean cts diodes grt route eco gds views routed-image signoff
.DELETE_ON_ERROR:

all: flow gds views
flow: place report check-floorplan

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/placed.odb

$(BUILD):
	mkdir -p $@

# The kit's SRAM views give A_DOUT a max capacitance of 6.4e-14 pF, a unit slip for
# 0.064 pF that stops repair_design (RSZ-0169); the flow reads a corrected copy.
$(BUILD)/sram_slow.lib: $(SRAM_LIB_SLOW) | $(BUILD)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
$(BUILD)/sram_fast.lib: $(SRAM_LIB_FAST) | $(BUILD)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@

$(BUILD)/synth.v: $(SOURCES) $(DESIGN_JSON) $(FLOW_DIR)/Makefile.inc $(FLOW_DIR)/scripts/synth.tcl \
		$(FLOW_DIR)/scripts/abc_delay.script | $(BUILD)
	$(YOSYS) -l $(BUILD)/synth.log -c $(FLOW_DIR)/scripts/synth.tcl
	tclsh $(FLOW_DIR)/scripts/synth_count.tcl $(BUILD)/synth_stat.txt | tee $(BUILD)/synth_count.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(BUILD)/sram_slow.lib $(COMMON) $(FLOW_DIR)/scripts/floorplan.tcl
	$(OPENROAD) -log $(BUILD)/floorplan.log $(FLOW_DIR)/scripts/floorplan.tcl

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(COMMON) $(FLOW_DIR)/scripts/scan.tcl
	$(OPENROAD) -log $(BUILD)/scan.log $(FLOW_DIR)/scripts/scan.tcl

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(COMMON) $(FLOW_DIR)/scripts/pdn.tcl
	$(OPENROAD) -log $(BUILD)/pdn.log $(FLOW_DIR)/scripts/pdn.tcl

$(BUILD)/placed.odb: $(BUILD)/4_pdn.odb $(COMMON) $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/stitch.tcl $(FLOW_DIR)/scripts/walls.tcl $(SDC)
	$(OPENROAD) -threads $(THREADS) -log $(BUILD)/place.log $(FLOW_DIR)/scripts/place.tcl

MODES := func bist shift
REPORTS := $(foreach mode,$(MODES),$(BUILD)/reports/place_$(mode).rpt)
report: $(REPORTS)

$(BUILD)/reports/place_%.rpt: $(BUILD)/placed.odb $(FLOW_DIR)/scripts/report.tcl $(SDC)
	MODE=$* $(OPENROAD) -threads $(THREADS) -log $(BUILD)/report_$*.log $(FLOW_DIR)/scripts/report.tcl

# placement density over the floorplan, without the grid; Qt draws offscreen, so no display is needed
image: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb $(FLOW_DIR)/scripts/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/scripts/image.tcl
	convert $(BUILD)/placed_full.png -colors 64 -strip PNG8:$@

check-floorplan: $(BUILD)/placed.odb
	CHECK_DB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

cts: $(BUILD)/cts.odb
$(BUILD)/cts_func.odb: $(BUILD)/placed.odb $(BUILD)/sram_fast.lib $(COMMON) $(FLOW_DIR)/scripts/cts.tcl $(SDC)
	$(OPENROAD) -threads $(THREADS) -log $(BUILD)/cts.log $(FLOW_DIR)/scripts/cts.tcl

$(BUILD)/cts.odb: $(BUILD)/cts_func.odb $(COMMON) $(FLOW_DIR)/scripts/cts_shift.tcl $(SDC)
	$(OPENROAD) -threads $(THREADS) -log $(BUILD)/cts_shift.log $(FLOW_DIR)/scripts/cts_shift.tcl

# antenna diodes at the SRAMs' and the pad cells' pins (diodes.tcl)
diodes: $(BUILD)/diodes.odb
$(BUILD)/diodes.odb: $(BUILD)/cts.odb $(COMMON) $(FLOW_DIR)/scripts/diodes.tcl $(SDC)
	$(OPENROAD) -threads $(THREADS) -log $(BUILD)/diodes.log $(FLOW_DIR)/scripts/diodes.tcl

grt: $(BUILD)/grt.odb
$(BUILD)/grt.odb: $(BUILD)/diodes.odb $(COMMON) $(FLOW_DIR)/scripts/grt.tcl $(SDC)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -log $(BUILD)/grt.log $(FLOW_DIR)/scripts/grt.tcl

route: $(BUILD)/routed.odb
$(BUILD)/routed.odb: $(BUILD)/grt.odb $(COMMON) $(FLOW_DIR)/scripts/route.tcl
	$(OPENROAD) -threads $(THREADS) -log $(BUILD)/route.log $(FLOW_DIR)/scripts/route.tcl

# The timing ECO is the last stage, in three rounds: the third round's database is the final
# one. On route 7 one round ended at +0.020 ns (ECO 7e) and -0.016 ns (ECO 7g) after its
# reroute, and a second round on ECO 7e's database passed sign-off (ECO 7e2, runs/eco7e.rst);
# on route 8 the second round ended at -0.001 ns (runs/route8.rst), hence a third round with
# a wider margin.
$(BUILD)/final.odb: $(BUILD)/eco3.odb
	cp $(BUILD)/eco3.odb $@
	cp $(BUILD)/eco3.def $(BUILD)/final.def

# timing repair on the routed database; each round routes the nets that it changed and
# keeps every other net's wires (ECO_REROUTE = changed), or routes every net again (all).
# A trial of these rounds on route 8's routed database ended its three rounds at -0.012,
# -0.033 and -0.002 ns on the FIFO count's path, which the sizing had judged above its margin
# on placement estimates (runs/eco8.rst); the timing repairs now judge the nets that they
# change on their global routes (eco.tcl, runs/eco9.rst).
ECO_REROUTE ?= changed
export ECO_REROUTE
ECO_SCRIPTS := $(COMMON) $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/extract.tcl \
	$(FLOW_DIR)/scripts/write_data.tcl $(FLOW_DIR)/scripts/hold_delays.tcl $(FLOW_DIR)/scripts/extract_db.tcl $(SDC)
eco: $(BUILD)/eco3.odb
$(BUILD)/eco.odb: $(BUILD)/routed.odb $(ECO_SCRIPTS)
	ECO_INPUT=routed ECO_NAME=eco $(OPENROAD) -threads $(THREADS) -log $(BUILD)/eco_extract.log $(FLOW_DIR)/scripts/extract_db.tcl
	ECO_INPUT=routed ECO_NAME=eco $(OPENROAD) -threads $(THREADS) -log $(BUILD)/eco.log $(FLOW_DIR)/scripts/eco.tcl

# a second round on the first one's output and its own extraction
$(BUILD)/eco2.odb: $(BUILD)/eco.odb $(ECO_SCRIPTS)
	ECO_INPUT=eco ECO_NAME=eco2 $(OPENROAD) -threads $(THREADS) -log $(BUILD)/eco2_extract.log $(FLOW_DIR)/scripts/extract_db.tcl
	ECO_INPUT=eco ECO_NAME=eco2 $(OPENROAD) -threads $(THREADS) -log $(BUILD)/eco2.log $(FLOW_DIR)/scripts/eco.tcl

# The last round repairs setup to a wider margin, since no round follows its reroute: each
# round's reroute of every net took up to about 0.1 ns from the worst endpoints that it had
# left at the margin (route 8: +0.095 ns at the margin of 0.1 ns before the second round's
# reroute, -0.001 ns after it; route 7: ECO 7c's +0.158 ns path ended at -0.008 ns).
ECO_LAST_SETUP_MARGIN_NS := 0.2
$(BUILD)/eco3.odb: $(BUILD)/eco2.odb $(ECO_SCRIPTS)
	ECO_INPUT=eco2 ECO_NAME=eco3 $(OPENROAD) -threads $(THREADS) -log $(BUILD)/eco3_extract.log $(FLOW_DIR)/scripts/extract_db.tcl
	ECO_INPUT=eco2 ECO_NAME=eco3 ECO_SETUP_MARGIN_NS=$(ECO_LAST_SETUP_MARGIN_NS) $(OPENROAD) -threads $(THREADS) -log $(BUILD)/eco3.log $(FLOW_DIR)/scripts/eco.tcl

# GDS: the routed DEF with the cells' layouts, then the seal ring, the front-end fill,
# the project's Metal1 to Metal5 fill and the kit's top-metal fill, all in the top cell
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds $(PLATFORM_DIR)/gds/$(SRAM).gds
SEAL_MARGIN_UM := 45

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb $(FLOW_DIR)/scripts/stream.py $(FLOW_DIR)/scripts/fill.py $(FLOW_DIR)/scripts/metal_fill.py
	mkdir -p $(BUILD)/gds
	klayout -zz -r $(FLOW_DIR)/scripts/stream.py -rd def_file=$(BUILD)/final.def \
		-rd gds_file=$(BUILD)/gds/streamed.gds -rd gds_files="$(CELL_GDS)" > $(BUILD)/gds/stream.log 2>&1
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(DIE_UM) -rd height=$(DIE_UM) \
		-rd input=$(BUILD)/gds/streamed.gds -rd output=$(BUILD)/gds/sealed.gds > $(BUILD)/gds/sealring.log 2>&1
	klayout -zz -r $(FLOW_DIR)/scripts/fill.py -rd input_file=$(BUILD)/gds/sealed.gds \
		-rd output_file=$(BUILD)/gds/front_end_fill.gds -rd seal_margin=$(SEAL_MARGIN_UM) \
		-rd keepout_file=$(BUILD)/keepout.txt | tee $(BUILD)/gds/fill.log
	klayout -zz -r $(FLOW_DIR)/scripts/metal_fill.py -rd input_file=$(BUILD)/gds/front_end_fill.gds \
		-rd output_file=$(BUILD)/gds/metal_fill.gds -rd seal_margin=$(SEAL_MARGIN_UM) \
		-rd keepout_file=$(BUILD)/keepout.txt -rd threads=$(THREADS) | tee $(BUILD)/gds/metal_fill.log
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(abspath $@) -rd no_activ -rd no_metal \
		$(BUILD)/gds/metal_fill.gds > $(BUILD)/gds/top_metal_fill.log 2>&1

# routed layout without the grid and the fill cells
routed-image: $(BUILD)/routed.png
$(BUILD)/routed.png: $(BUILD)/final.odb $(FLOW_DIR)/scripts/route_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/scripts/route_image.tcl
	convert $(BUILD)/routed_full.png -resize 600x600 -colors 64 -strip PNG8:$@

DIE_UM = $(shell awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(BUILD)/final.def)

VIEWS := $(BUILD)/views
views: $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/pinout.csv $(foreach corner,slow typical fast,$(VIEWS)/$(TOP)_$(corner).lib) \
		$(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc) $(BUILD)/final.gds
$(VIEWS)/$(TOP)_slow.spef $(VIEWS)/pinout.csv &: $(BUILD)/final.odb $(COMMON) $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/scripts/extract.tcl
	PINOUT=doc/pinout.csv $(OPENROAD) -log $(BUILD)/views.log $(FLOW_DIR)/scripts/views.tcl
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_slow.spef $(BUILD)/sram_fast.lib $(COMMON) $(FLOW_DIR)/scripts/timing_model.tcl $(SDC)
	CORNER=$* $(OPENROAD) -log $(BUILD)/views_$*.log $(FLOW_DIR)/scripts/timing_model.tcl
$(VIEWS)/$(TOP)_%.sdc: $(BUILD)/final.odb $(COMMON) $(FLOW_DIR)/scripts/mode_sdc.tcl $(SDC)
	mkdir -p $(VIEWS)
	MODE=$* $(OPENROAD) -log $(BUILD)/views_sdc_$*.log $(FLOW_DIR)/scripts/mode_sdc.tcl

# the release: every result from committed files, the sign-off and the project's own checks
# The own checks run whatever the verdict, and the target fails if either failed.
signoff: $(BUILD)/final.gds views
	signoff run signoff/santolina_corr.toml -j $(THREADS) --record; echo $$? > $(BUILD)/signoff.rc
	$(MAKE) -k own-checks; echo $$? > $(BUILD)/own_checks.rc
	test "$$(cat $(BUILD)/signoff.rc) $$(cat $(BUILD)/own_checks.rc)" = "0 0"

early: $(BUILD)/placed.odb
	signoff run signoff/santolina_corr.toml --early $(BUILD)/placed.odb --out build/flow-early

clean:
	rm -rf $(BUILD)

include scripts/ci.mk
include scripts/own_checks.mk
