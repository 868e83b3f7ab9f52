# Disk registration engine, levels dre, dre32 and dre32_150

NUM ?= 8

# Layout of the hand-off views and own checks: dre is release 1.0 as built by the stages below,
# dre_eco1 is ECO 1 on its final database, and dre32 is the derivative at 32 windows, built by
# the same stages with LEVEL=dre32, as is its speed grade dre32_150 with clk_core at 150 MHz
OWN_LAYOUT_LEVELS = dre32 dre32_150
ifeq ($(origin LEVEL),undefined)
LEVEL := $(or $(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT)),dre)
endif
LAYOUT ?= $(or $(filter $(OWN_LAYOUT_LEVELS),$(LEVEL)),dre_eco1)
ifneq ($(filter $(OWN_LAYOUT_LEVELS),$(LEVEL) $(LAYOUT)),)
ifneq ($(LEVEL),$(LAYOUT))
$(error LEVEL=$(LEVEL) and LAYOUT=$(LAYOUT) do not go together: $(filter $(OWN_LAYOUT_LEVELS),$(LEVEL) $(LAYOUT)) is its own level and layout)
endif
endif

# Top module of the level and of the layout, which names every file of their stages
TOP = $(LEVEL)
LAYOUT_TOP = $(or $(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT)),dre)

# dre32 sets the window count in its own top
WINDOWS_dre = 17
WINDOWS ?= $(WINDOWS_$(LEVEL))
FUNCTIONAL_SDC = constraints/$(LEVEL)_func.sdc
SHIFT_SDC = constraints/$(LEVEL)_shift.sdc
SDC ?= $(FUNCTIONAL_SDC)

BUILD = build/$(LEVEL)

LAYOUT_BUILD = build/$(LAYOUT)
FINAL_DIR = $(LAYOUT_BUILD)/final
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256
RTL_LIST = $(SYNTH_DIR)/rtl.f

# Packages first, then the rest in name order, then the level's own top
RTL_FILES = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(LEVEL_RTL_$(LEVEL))
LEVEL_RTL_dre32 = dre32/dre32.sv
LEVEL_RTL_dre32_150 = dre32_150/dre32_150.sv

# Instance path of the engine in the level's top
ENGINE_PREFIX_dre32 = u_dre.
ENGINE_PREFIX_dre32_150 = u_dre.
ENGINE_PREFIX = $(ENGINE_PREFIX_$(LEVEL))

# Clock gating inferred by synthesis, dre32 alone from release 1.3 (specification, Power recovery
# of dre32). Left out: the Sobel unit and the correlator, the pixel FIFO (both sides), the reset
# synchronizers, the register bridge (its flops are crossing flops or synchronizer stages) and the
# register file's read data that crosses to clk_cfg.
CLOCK_GATING_dre32 = 1
CLOCK_GATING = $(CLOCK_GATING_$(LEVEL))
CLOCK_GATING_MIN_BITS = 4
CLOCK_GATING_EXCEPT_dre32 = u_dre.u_sobel.* u_dre.u_ring.* u_dre.u_fifo.* u_dre.u_rst_core.* u_dre.u_rst_pix.* \
  u_dre.u_rst_cfg.* u_dre.u_bridge.* u_dre.u_regs.access_read_data*
CLOCK_GATING_dre32_150 = 1
CLOCK_GATING_EXCEPT_dre32_150 = $(CLOCK_GATING_EXCEPT_dre32)
CLOCK_GATING_EXCEPT = $(CLOCK_GATING_EXCEPT_$(LEVEL))

# Synthesis effort, the tool's default but at dre32_150, whose core clock asks for the more
# thorough search
SYNTH_EFFORT_dre32_150 = high
SYNTH_EFFORT = $(SYNTH_EFFORT_$(LEVEL))

FLOORPLAN_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl
PLACE_GLOBAL_SCRIPTS = flow/setup.tcl flow/place_global.tcl flow/scan_stitch.tcl
PLACE_SCRIPTS = flow/setup.tcl flow/place.tcl
SPARES_SCRIPTS = flow/setup.tcl flow/spares.tcl
CTS_SCRIPTS = flow/setup.tcl flow/reports.tcl flow/cts.tcl
CTS_INPUT_dre = $(BUILD)/place/$(TOP).odb
CTS_INPUT_dre32 = $(BUILD)/spares/$(TOP).odb
CTS_INPUT_dre32_150 = $(BUILD)/spares/$(TOP).odb
CTS_INPUT = $(CTS_INPUT_$(LEVEL))
CTS_SPLIT_LEAVES_dre32 = 1
CTS_SPLIT_LEAVES_dre32_150 = 1
CTS_SETTINGS = CTS_SPLIT_LEAVES=$(CTS_SPLIT_LEAVES_$(LEVEL))
ROUTE_SCRIPTS = flow/setup.tcl flow/route.tcl flow/fill.tcl
ECO_SCRIPTS = flow/setup.tcl flow/reports.tcl flow/eco_procs.tcl flow/eco.tcl flow/fill.tcl
# ECO_HOLD_MISSED_ONLY_<level> = 1 gives hold cells only to ends under the ECO stage's margin
# dre32_150 takes it: at 1.3 the padding put 1,668 hold cells on ends that met the margin, and at
# 150 MHz each cell on a path near its setup limit costs setup (runs/dre32_hold_buffers.rst).
ECO_HOLD_MISSED_ONLY_dre32_150 = 1
ECO_HOLD_MISSED_ONLY ?= $(ECO_HOLD_MISSED_ONLY_$(LEVEL))
ECO_SETTINGS = $(if $(ECO_HOLD_MISSED_ONLY),ECO_HOLD_MISSED_ONLY=$(ECO_HOLD_MISSED_ONLY))
ECO_REPORT_SCRIPTS = flow/setup.tcl flow/reports.tcl flow/eco_procs.tcl flow/eco_report.tcl
FINAL_SCRIPTS = flow/setup.tcl flow/reports.tcl flow/final.tcl

all: place

include tools/tools.mk

# Content stamps
# A stage depends on a file of its inputs' checksums, which is rewritten only when a
# checksum or a setting changes, so that new dates alone redo nothing.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "settings: $(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(SYNTH_STAMP): FORCE
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(RTL_LIST).new
	@if cmp -s $(RTL_LIST).new $(RTL_LIST); then rm $(RTL_LIST).new; else mv $(RTL_LIST).new $(RTL_LIST); fi
	$(call content_stamp,$@,$(RTL_FILES) $(RTL_LIST) $(SYNTH_SCRIPT) $(SDC),TOP=$(TOP) WINDOWS=$(WINDOWS)$(if $(CLOCK_GATING), CLOCK_GATING=$(CLOCK_GATING) MIN_BITS=$(CLOCK_GATING_MIN_BITS) EXCEPT=$(CLOCK_GATING_EXCEPT))$(if $(SYNTH_EFFORT), EFFORT=$(SYNTH_EFFORT)))

$(BUILD)/floorplan/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(SDC),)

$(BUILD)/place_global/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BUILD)/floorplan/$(TOP).odb $(PLACE_GLOBAL_SCRIPTS) $(SDC),)

$(BUILD)/place/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BUILD)/place_global/$(TOP).odb $(PLACE_SCRIPTS) $(SDC),)

$(BUILD)/spares/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BUILD)/place/$(TOP).odb $(SPARES_SCRIPTS),)

$(BUILD)/cts/inputs.sha256: FORCE
	$(call content_stamp,$@,$(CTS_INPUT) $(CTS_SCRIPTS) $(sort $(SDC) $(FUNCTIONAL_SDC) $(SHIFT_SDC)) $(LAYOUT_SETTINGS),$(CTS_SETTINGS))

$(BUILD)/route/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BUILD)/cts/$(TOP).odb $(ROUTE_SCRIPTS) $(sort $(SDC) $(FUNCTIONAL_SDC)) $(LAYOUT_SETTINGS),)

$(BUILD)/eco/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BUILD)/route/$(TOP).odb $(ECO_SCRIPTS) $(sort $(SDC) $(FUNCTIONAL_SDC) $(SHIFT_SDC)) $(LAYOUT_SETTINGS),$(ECO_SETTINGS))

$(BUILD)/eco/before/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BUILD)/route/$(TOP).odb $(ECO_REPORT_SCRIPTS) $(sort $(SDC) $(FUNCTIONAL_SDC) $(SHIFT_SDC)) $(LAYOUT_SETTINGS),)

$(BUILD)/eco/after/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BUILD)/eco/$(TOP).odb $(ECO_REPORT_SCRIPTS) $(sort $(SDC) $(FUNCTIONAL_SDC) $(SHIFT_SDC)) $(LAYOUT_SETTINGS),)

$(BUILD)/final/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BUILD)/eco/$(TOP).odb $(FINAL_SCRIPTS) $(sort $(SDC) $(FUNCTIONAL_SDC) $(SHIFT_SDC)) $(LAYOUT_SETTINGS),)

# Stages
synth: $(SYNTH_NETLIST)

# Clock gates of the synthesized netlist: inferred and unit gates, widths and gated flops by unit
gating-report: $(SYNTH_NETLIST) scripts/gating_report.py
	python3 scripts/gating_report.py $(SYNTH_NETLIST) $(if $(ENGINE_PREFIX),--prefix $(ENGINE_PREFIX)) | tee $(SYNTH_DIR)/gating.rpt

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST)
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan,)

$(BUILD)/place_global/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/place_global/$(TOP).odb: $(BUILD)/place_global/inputs.sha256
	$(call run_layout,flow/place_global.tcl,$(BUILD)/place_global,$(BUILD)/floorplan/$(TOP).odb)

$(BUILD)/place/inputs.sha256: $(BUILD)/place_global/$(TOP).odb
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	$(call run_layout,flow/place.tcl,$(BUILD)/place,$(BUILD)/place_global/$(TOP).odb)

# Pin diodes and spares, designed into dre32 from its first layout; dre's tree starts from its
# placement as released
$(BUILD)/spares/inputs.sha256: $(BUILD)/place/$(TOP).odb
$(BUILD)/spares/$(TOP).odb: $(BUILD)/spares/inputs.sha256
	$(call run_layout,flow/spares.tcl,$(BUILD)/spares,$(BUILD)/place/$(TOP).odb)
	@tail -2 $(BUILD)/spares/$(TOP).log

$(BUILD)/cts/inputs.sha256: $(CTS_INPUT)
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256
	$(call run_layout,flow/cts.tcl,$(BUILD)/cts,$(CTS_INPUT),$(CTS_SETTINGS))

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(TOP).odb
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha256
	$(call run_layout,flow/route.tcl,$(BUILD)/route,$(BUILD)/cts/$(TOP).odb)

# ECO on the routed database, with slack of both modes at the sign-off corners before and after
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(TOP).odb
$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha256
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco,$(BUILD)/route/$(TOP).odb,$(ECO_SETTINGS))

$(BUILD)/eco/before/slack_before.rpt: export ECO_STAGE = before
$(BUILD)/eco/before/inputs.sha256: $(BUILD)/route/$(TOP).odb
$(BUILD)/eco/before/slack_before.rpt: $(BUILD)/eco/before/inputs.sha256
	$(call run_layout,flow/eco_report.tcl,$(BUILD)/eco/before,$(BUILD)/route/$(TOP).odb)

$(BUILD)/eco/after/slack_after.rpt: export ECO_STAGE = after
$(BUILD)/eco/after/inputs.sha256: $(BUILD)/eco/$(TOP).odb
$(BUILD)/eco/after/slack_after.rpt: $(BUILD)/eco/after/inputs.sha256
	$(call run_layout,flow/eco_report.tcl,$(BUILD)/eco/after,$(BUILD)/eco/$(TOP).odb)

$(BUILD)/eco/eco.rpt: $(BUILD)/eco/before/slack_before.rpt $(BUILD)/eco/after/slack_after.rpt
	{ printf '%-6s %-5s %-6s %9s %9s %8s %9s %9s %8s\n' stage mode corner "setup WNS" "setup TNS" \
	    failing "hold WNS" "hold TNS" failing; \
	  cat $^; grep -v '^added\|^resized' $(BUILD)/eco/changes.rpt; } > $@
	@cat $@

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(TOP).odb
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha256 $(BUILD)/eco/eco.rpt
	$(call run_layout,flow/final.tcl,$(BUILD)/final,$(BUILD)/eco/$(TOP).odb)

# GDS of the final DEF with the kit's cell and SRAM layouts
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	$(call run_gds,flow/gds.py,$(BUILD)/final/$(TOP).def,$@)

# ECO 1 on the final database of release 1.0
# Antenna diodes at the input pins and spare cells go into free sites of the released layout.
# Each diode takes a via or a short stack drawn onto its input's own wire, and only the new tie
# nets are routed, round every net of 1.0 held fixed. The final stage then writes its views and
# timing as it does for release 1.0.
ECO1_BUILD = build/dre_eco1
ECO1_SCRIPTS = flow/setup.tcl flow/reports.tcl flow/fill.tcl flow/eco1.tcl

$(ECO1_BUILD)/eco1/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BUILD)/final/$(TOP).odb $(ECO1_KEEPOUT) $(ECO1_DIODE_PLACES) $(ECO1_SCRIPTS) $(sort $(SDC) $(FUNCTIONAL_SDC) $(SHIFT_SDC)) $(LAYOUT_SETTINGS),)

$(ECO1_BUILD)/final/inputs.sha256: FORCE
	$(call content_stamp,$@,$(ECO1_BUILD)/eco1/dre.odb $(FINAL_SCRIPTS) $(sort $(SDC) $(FUNCTIONAL_SDC) $(SHIFT_SDC)) $(LAYOUT_SETTINGS),)

# Row stretches under signal metal on Metal1 and Metal2, where no spare cell goes, and the places
# under each input's own wire where its diode takes a via
ECO1_KEEPOUT = $(ECO1_BUILD)/keepout/keepout.txt
ECO1_PIN_KEEPOUT = $(ECO1_BUILD)/keepout/pins.txt
ECO1_DIODE_PLACES = $(ECO1_BUILD)/keepout/diodes.txt

$(ECO1_KEEPOUT): $(BUILD)/final/$(TOP).odb scripts/eco1_keepout.py scripts/def_wires.py
	@mkdir -p $(dir $@)
	python3 scripts/eco1_keepout.py --def $(BUILD)/final/$(TOP).def --tech-lef $(TECH_LEF) --row-height 3780 \
	  --layers Metal1,Metal2 --out $@ --pins-out $(ECO1_PIN_KEEPOUT) --diodes-out $(ECO1_DIODE_PLACES)

$(ECO1_BUILD)/eco1/inputs.sha256: $(BUILD)/final/$(TOP).odb $(ECO1_KEEPOUT)
$(ECO1_BUILD)/eco1/dre.odb: $(ECO1_BUILD)/eco1/inputs.sha256
	$(call run_layout,flow/eco1.tcl,$(ECO1_BUILD)/eco1,$(BUILD)/final/$(TOP).odb,ECO1_KEEPOUT=$(ECO1_KEEPOUT) ECO1_DIODE_PLACES=$(ECO1_DIODE_PLACES))

$(ECO1_BUILD)/final/inputs.sha256: $(ECO1_BUILD)/eco1/dre.odb
$(ECO1_BUILD)/final/dre.odb: $(ECO1_BUILD)/final/inputs.sha256
	$(call run_layout,flow/final.tcl,$(ECO1_BUILD)/final,$(ECO1_BUILD)/eco1/dre.odb)

$(ECO1_BUILD)/final/dre.gds: $(ECO1_BUILD)/final/dre.odb flow/gds.py
	$(call run_gds,flow/gds.py,$(ECO1_BUILD)/final/dre.def,$@)

$(ECO1_BUILD)/final/dre.png: $(ECO1_BUILD)/final/dre.odb flow/picture_routed.tcl
	$(call run_picture,flow/picture_routed.tcl,$(ECO1_BUILD)/final/dre.def,$@)

# The ECO layout with its spare clusters (red rings, sized by cell count) and pin diodes (blue)
$(ECO1_BUILD)/final/dre_spares.png: $(ECO1_BUILD)/final/dre.odb flow/picture_spares.tcl scripts/mark_spares.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ECO1_BUILD)/final/dre.def) PICTURE_PNG=$(abspath $(ECO1_BUILD)/final/cells.png) \
	  $(OPENROAD) -no_splash -exit flow/picture_spares.tcl > $(ECO1_BUILD)/final/picture_spares.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/final/picture_spares.log; exit 1; }
	python3 scripts/mark_spares.py --def $(ECO1_BUILD)/final/dre.def --picture $(ECO1_BUILD)/final/cells.png \
	  --convert $(CONVERT) --out $@

eco1: $(ECO1_BUILD)/final/dre.odb $(ECO1_BUILD)/final/dre.gds $(ECO1_BUILD)/final/dre.png $(ECO1_BUILD)/final/dre_spares.png

# Hand-off views
# Each corner gets its own extraction, scaled as the sign-off extraction scales it, and its
# timing models of both modes are written from that corner's wires, each in a session of its own. The stand-alone SDC
# of each mode is written by the timer with both corners loaded. The abstract covers the bounding
# box, so its obstructions are cut to the L and the outline goes on the OVERLAP layer.
VIEWS_DIR = $(LAYOUT_BUILD)/views
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
VIEW_SDC_FILE = $(VIEWS_DIR)/model/$(LAYOUT_TOP)_func_view.sdc

# Wire capacitance of each corner against the nominal rules
VIEW_CAP_SCALE_slow = 1.12
VIEW_CAP_SCALE_fast = 0.88

$(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef: export VIEW_CORNER = slow
$(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef: export VIEW_CAP_SCALE = $(VIEW_CAP_SCALE_slow)
$(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef: export VIEW_CORNER = fast
$(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef: export VIEW_CAP_SCALE = $(VIEW_CAP_SCALE_fast)
$(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef: export VIEW_DEF = $(FINAL_DIR)/$(LAYOUT_TOP).def

$(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef: $(FINAL_DIR)/$(LAYOUT_TOP).odb flow/views_extract.tcl
	$(call run_extract,flow/views_extract.tcl,$(VIEWS_DIR)/slow)

$(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef: $(FINAL_DIR)/$(LAYOUT_TOP).odb flow/views_extract.tcl
	$(call run_extract,flow/views_extract.tcl,$(VIEWS_DIR)/fast)

# Timing models
VIEW_SHIFT_SDC_FILE = $(VIEWS_DIR)/model/$(LAYOUT_TOP)_shift_view.sdc

$(VIEW_SDC_FILE): $(FUNCTIONAL_SDC)
	@mkdir -p $(dir $@)
	{ echo "# Generated by the Makefile from $(FUNCTIONAL_SDC) without set_driving_cell"; \
	  grep -v '^set_driving_cell' $(FUNCTIONAL_SDC); } > $@

$(VIEW_SHIFT_SDC_FILE): $(SHIFT_SDC)
	@mkdir -p $(dir $@)
	{ echo "# Generated by the Makefile from $(SHIFT_SDC) without set_driving_cell"; \
	  grep -v '^set_driving_cell' $(SHIFT_SDC); } > $@

$(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.lib $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.lib: export VIEW_SDC = $(VIEW_SDC_FILE)
$(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.lib $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.lib: export VIEW_MODE = func

$(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.lib: export VIEW_CORNER = slow
$(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.lib: export VIEW_SPEF = $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef
$(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.lib: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef $(VIEW_SDC_FILE) flow/views.tcl
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/slow,$(FINAL_DIR)/$(LAYOUT_TOP).odb)

$(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.lib: export VIEW_CORNER = fast
$(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.lib: export VIEW_SPEF = $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef
$(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.lib: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef $(VIEW_SDC_FILE) flow/views.tcl
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/fast,$(FINAL_DIR)/$(LAYOUT_TOP).odb)

$(VIEWS_DIR)/shift_slow/$(LAYOUT_TOP)_shift_slow.lib $(VIEWS_DIR)/shift_fast/$(LAYOUT_TOP)_shift_fast.lib: export VIEW_SDC = $(VIEW_SHIFT_SDC_FILE)
$(VIEWS_DIR)/shift_slow/$(LAYOUT_TOP)_shift_slow.lib $(VIEWS_DIR)/shift_fast/$(LAYOUT_TOP)_shift_fast.lib: export VIEW_MODE = shift

$(VIEWS_DIR)/shift_slow/$(LAYOUT_TOP)_shift_slow.lib: export VIEW_CORNER = slow
$(VIEWS_DIR)/shift_slow/$(LAYOUT_TOP)_shift_slow.lib: export VIEW_SPEF = $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef
$(VIEWS_DIR)/shift_slow/$(LAYOUT_TOP)_shift_slow.lib: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef $(VIEW_SHIFT_SDC_FILE) \
  flow/views.tcl
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/shift_slow,$(FINAL_DIR)/$(LAYOUT_TOP).odb)

$(VIEWS_DIR)/shift_fast/$(LAYOUT_TOP)_shift_fast.lib: export VIEW_CORNER = fast
$(VIEWS_DIR)/shift_fast/$(LAYOUT_TOP)_shift_fast.lib: export VIEW_SPEF = $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef
$(VIEWS_DIR)/shift_fast/$(LAYOUT_TOP)_shift_fast.lib: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef $(VIEW_SHIFT_SDC_FILE) \
  flow/views.tcl
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/shift_fast,$(FINAL_DIR)/$(LAYOUT_TOP).odb)

# Scan chain list, traced through the final database and held to the stitch report
SCAN_LIST = $(VIEWS_DIR)/$(LAYOUT_TOP)_scan_chains.txt
STITCH_REPORT = $(BUILD)/place_global/scan_chains.rpt

$(STITCH_REPORT): $(BUILD)/place_global/$(TOP).odb ;

$(SCAN_LIST): export SCAN_LIST_FILE = $(SCAN_LIST)
$(SCAN_LIST): export STITCH_REPORT := $(STITCH_REPORT)
$(SCAN_LIST): $(FINAL_DIR)/$(LAYOUT_TOP).odb $(STITCH_REPORT) $(SHIFT_SDC) flow/scan_list.tcl
	$(call run_layout,flow/scan_list.tcl,$(VIEWS_DIR)/scan_list,$(FINAL_DIR)/$(LAYOUT_TOP).odb)
	@tail -13 $(VIEWS_DIR)/scan_list/$(LAYOUT_TOP).log

scan-list: $(SCAN_LIST)

# The list on bad copies of the database and the stitch report, each of which must fail (a clock
# gate's test enable on a tie cell among them, and a gate of chain 2 moved to clk_pix), and on a
# good copy with a lockup latch, which it must list at position 101 of chain 8 with the chain's
# flop count unchanged
SCAN_LIST_SELFTEST = $(OWN_DIR)/scan_list_selftest

scan-list-selftest: export SCAN_LIST_FILE = $(SCAN_LIST)
scan-list-selftest: export STITCH_REPORT := $(STITCH_REPORT)
scan-list-selftest: $(SCAN_LIST) flow/scan_defects.tcl
	$(call run_layout,flow/scan_defects.tcl,$(SCAN_LIST_SELFTEST),$(FINAL_DIR)/$(LAYOUT_TOP).odb)
	$(call run_layout_fails,flow/scan_list.tcl,$(SCAN_LIST_SELFTEST)/cut,$(SCAN_LIST_SELFTEST)/bad_cut.odb,breaks after,SCAN_LIST_FILE=$(SCAN_LIST_SELFTEST)/cut/list.txt)
	$(call run_layout_fails,flow/scan_list.tcl,$(SCAN_LIST_SELFTEST)/loop,$(SCAN_LIST_SELFTEST)/bad_loop.odb,form a loop,SCAN_LIST_FILE=$(SCAN_LIST_SELFTEST)/loop/list.txt)
	$(call run_layout_fails,flow/scan_list.tcl,$(SCAN_LIST_SELFTEST)/fork,$(SCAN_LIST_SELFTEST)/bad_fork.odb,forks after,SCAN_LIST_FILE=$(SCAN_LIST_SELFTEST)/fork/list.txt)
	$(call run_layout_fails,flow/scan_list.tcl,$(SCAN_LIST_SELFTEST)/gate,$(SCAN_LIST_SELFTEST)/bad_gate_enable.odb,takes SCE from,SCAN_LIST_FILE=$(SCAN_LIST_SELFTEST)/gate/list.txt)
	@gate=$$(cat $(SCAN_LIST_SELFTEST)/bad_gate_enable.txt); \
	grep -qF "clock gate $$gate takes SCE from" $(SCAN_LIST_SELFTEST)/gate/$(TOP).log \
	  || { echo "gate case: no problem names the gate $$gate"; exit 1; }
	$(call run_layout_fails,flow/scan_list.tcl,$(SCAN_LIST_SELFTEST)/domain,$(SCAN_LIST_SELFTEST)/bad_domain.odb,chain 2 has clocks,SCAN_LIST_FILE=$(SCAN_LIST_SELFTEST)/domain/list.txt)
	$(call run_layout_fails,flow/scan_list.tcl,$(SCAN_LIST_SELFTEST)/length,$(FINAL_DIR)/$(LAYOUT_TOP).odb,stitched with,SCAN_LIST_FILE=$(SCAN_LIST_SELFTEST)/length/list.txt STITCH_REPORT=$(SCAN_LIST_SELFTEST)/bad_length.rpt)
	$(call run_layout,flow/scan_list.tcl,$(SCAN_LIST_SELFTEST)/lockup,$(SCAN_LIST_SELFTEST)/lockup.odb,SCAN_LIST_FILE=$(SCAN_LIST_SELFTEST)/lockup/list.txt)
	@flops=$$(awk '$$1 == "chain" && $$2 == 8 { print $$7 }' $(SCAN_LIST)); \
	awk -v flops="$$flops" '$$1 == "chain" && $$2 == 8 && $$7 == flops && $$8 == 1 { chain = 1 } \
	  $$1 == "cell" && $$2 == 8 && $$3 == 101 && $$4 == "lockup" { cell = 1 } \
	  END { exit !(flops != "" && chain && cell) }' $(SCAN_LIST_SELFTEST)/lockup/list.txt \
	  || { echo "lockup case: no latch listed at position 101 of chain 8"; exit 1; }
	@grep -E '^chain +8 |^cell +8 +10[012] ' $(SCAN_LIST_SELFTEST)/lockup/list.txt
	@echo "SCAN LIST SELF-TEST PASS: the cut, loop, fork, gate enable, gate domain and length cases failed, and the lockup case is listed"

# Stand-alone constraints, one file a mode
$(VIEWS_DIR)/func/written.sdc $(VIEWS_DIR)/shift/written.sdc: export VIEW_SLOW_SPEF = $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef
$(VIEWS_DIR)/func/written.sdc $(VIEWS_DIR)/shift/written.sdc: export VIEW_FAST_SPEF = $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef
$(VIEWS_DIR)/func/written.sdc: export VIEW_MODE_SDC = $(FUNCTIONAL_SDC)
$(VIEWS_DIR)/shift/written.sdc: export VIEW_MODE_SDC = $(SHIFT_SDC)

$(VIEWS_DIR)/func/written.sdc: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef \
  $(FUNCTIONAL_SDC) flow/views_sdc.tcl
	$(call run_layout,flow/views_sdc.tcl,$(VIEWS_DIR)/func,$(FINAL_DIR)/$(LAYOUT_TOP).odb)

$(VIEWS_DIR)/shift/written.sdc: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef \
  $(SHIFT_SDC) flow/views_sdc.tcl
	$(call run_layout,flow/views_sdc.tcl,$(VIEWS_DIR)/shift,$(FINAL_DIR)/$(LAYOUT_TOP).odb)

$(VIEWS_DIR)/$(LAYOUT_TOP)_func.sdc: $(VIEWS_DIR)/func/written.sdc scripts/sdc_handoff.py
	python3 scripts/sdc_handoff.py --source $(FUNCTIONAL_SDC) --written $< --mode func --out $@

$(VIEWS_DIR)/$(LAYOUT_TOP)_shift.sdc: $(VIEWS_DIR)/shift/written.sdc scripts/sdc_handoff.py
	python3 scripts/sdc_handoff.py --source $(SHIFT_SDC) --written $< --mode shift --out $@

VIEW_FILES = $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.lib $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.lib \
  $(VIEWS_DIR)/shift_slow/$(LAYOUT_TOP)_shift_slow.lib $(VIEWS_DIR)/shift_fast/$(LAYOUT_TOP)_shift_fast.lib \
  $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef \
  $(VIEWS_DIR)/$(LAYOUT_TOP)_func.sdc $(VIEWS_DIR)/$(LAYOUT_TOP)_shift.sdc $(FINAL_DIR)/$(LAYOUT_TOP).gds

# Spare and pin diode lists of the stage that placed them
SPARE_LISTS_dre_eco1 = $(ECO1_BUILD)/eco1
SPARE_LISTS_dre32 = $(BUILD)/spares
SPARE_LISTS_dre32_150 = $(BUILD)/spares
SPARE_LISTS = $(SPARE_LISTS_$(LAYOUT))

# Views of earlier builds held one nominal SPEF and the models' SDC, which sources files of this
# machine. Neither is handed off.
views: $(VIEW_FILES) $(SCAN_LIST)
	rm -f $(VIEWS_DIR)/$(LAYOUT_TOP).spef $(VIEWS_DIR)/$(LAYOUT_TOP)_func_view.sdc
	cp $(FINAL_DIR)/$(LAYOUT_TOP).gds $(FINAL_DIR)/$(LAYOUT_TOP).v $(FINAL_DIR)/$(LAYOUT_TOP).def \
	  $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.lib $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.lib \
	  $(VIEWS_DIR)/shift_slow/$(LAYOUT_TOP)_shift_slow.lib $(VIEWS_DIR)/shift_fast/$(LAYOUT_TOP)_shift_fast.lib \
	  $(VIEWS_DIR)/slow/$(LAYOUT_TOP)_slow.spef $(VIEWS_DIR)/fast/$(LAYOUT_TOP)_fast.spef $(VIEWS_DIR)/
	$(if $(SPARE_LISTS),cp $(SPARE_LISTS)/spares.txt $(VIEWS_DIR)/$(LAYOUT_TOP)_spares.txt)
	$(if $(SPARE_LISTS),cp $(SPARE_LISTS)/diodes.txt $(VIEWS_DIR)/$(LAYOUT_TOP)_pin_diodes.txt)
	python3 scripts/lef_outline.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def --lef $(VIEWS_DIR)/slow/$(LAYOUT_TOP).lef \
	  --tech-lef $(TECH_LEF) --out $(VIEWS_DIR)/$(LAYOUT_TOP).lef
	@ls -l $(VIEWS_DIR)

# Pin reach of the abstract
# The abstract is placed in a small top with one port per signal pin outside the L, and the
# router joins each port to its pin. Only a clean route with every pin joined passes.
PIN_REACH_LEF ?= $(VIEWS_DIR)/$(LAYOUT_TOP).lef
PIN_REACH_DIR ?= $(BUILD)/pin_reach
PIN_REACH_CHECK = python3 scripts/pin_reach_check.py

pin-reach: export PIN_REACH_LEF := $(PIN_REACH_LEF)
pin-reach: $(if $(filter $(VIEWS_DIR)/$(LAYOUT_TOP).lef,$(PIN_REACH_LEF)),views) flow/pin_reach.tcl scripts/pin_reach_check.py
	@rm -rf $(PIN_REACH_DIR)
	$(call run_layout,flow/pin_reach.tcl,$(PIN_REACH_DIR),)
	$(PIN_REACH_CHECK) check --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --lef $(PIN_REACH_LEF) \
	  --def $(PIN_REACH_DIR)/$(TOP)_pin_reach.def --drc $(PIN_REACH_DIR)/drc.rpt --report $(PIN_REACH_DIR)/check.rpt

# Long-wire pin reach
# The same top with every port at least 1,000 um of wire from its pin on the pin's own layer: the
# block sits 1,001.28 um (298 common pitches of Metal2 and Metal3) from the south and west die
# edges, and notch ports stand 1,000 um east of the notch edge, inside the notch of either
# outline (1,660 um wide at dre and 1,525 um at dre32). It passes only when the router needs no
# diode and no jumper for antennas, and the antenna check of the routed top is clean.
PIN_LONG_DIR ?= $(LAYOUT_BUILD)/pin_reach_long
PIN_LONG_SETTINGS = PIN_REACH_OFFSET=1001.28 PIN_REACH_NOTCH=1000

pin-reach-long: export PIN_REACH_LEF := $(PIN_REACH_LEF)
pin-reach-long: $(if $(filter $(VIEWS_DIR)/$(LAYOUT_TOP).lef,$(PIN_REACH_LEF)),views) flow/pin_reach.tcl scripts/pin_reach_check.py \
  $(ROUTER_ANTENNA_LINES)
	@rm -rf $(PIN_LONG_DIR)
	$(call run_layout,flow/pin_reach.tcl,$(PIN_LONG_DIR),,$(PIN_LONG_SETTINGS))
	$(PIN_REACH_CHECK) check --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --lef $(PIN_REACH_LEF) \
	  --def $(PIN_LONG_DIR)/$(TOP)_pin_reach.def --drc $(PIN_LONG_DIR)/drc.rpt --report $(PIN_LONG_DIR)/check.rpt \
	  --no-antenna-repair --log $(PIN_LONG_DIR)/$(TOP).log --log-lines $(ROUTER_ANTENNA_LINES) \
	  --antenna-count $(PIN_LONG_DIR)/antenna_count.rpt --antenna-report $(PIN_LONG_DIR)/antenna.rpt

# The pin-reach check on bad inputs: an abstract with one pin under an obstruction, the good
# route with one net's wires taken off or with its top port moved off the wire, the lane cut
# of the abstract with a foreign wire, and the abstract with one input pin's diode area taken
# off or halved. Each must fail on the named pin. The long-wire route must fail on release 1.0's
# abstract, whose inputs have no diode. dre32 has no release without diodes, so there it must fail
# on its own abstract with the diode area taken off every input pin.
PIN_SELFTEST_DIR = $(BUILD)/pin_reach_selftest
PIN_SELFTEST_PIN = res_data[5]

ifneq ($(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT)),)
define pin_long_without_diodes
	$(PIN_REACH_CHECK) bare --lef $(VIEWS_DIR)/$(LAYOUT_TOP).lef --out $(PIN_SELFTEST_DIR)/bare.lef
	@if $(MAKE) --no-print-directory pin-reach-long PIN_REACH_LEF=$(PIN_SELFTEST_DIR)/bare.lef \
	  PIN_LONG_DIR=$(PIN_SELFTEST_DIR)/long_bare > $(PIN_SELFTEST_DIR)/long_bare.log 2>&1; then \
	  echo "FAIL selftest long wires without diode areas: the route passed"; exit 1; fi; \
	grep -E '^router: found [1-9][0-9]* antenna violations' $(PIN_SELFTEST_DIR)/long_bare/check.rpt \
	  || { echo "FAIL selftest long wires without diode areas: no antenna fault"; exit 1; }
endef
else
define pin_long_without_diodes
	@if $(MAKE) --no-print-directory pin-reach-long LAYOUT=dre PIN_LONG_DIR=$(PIN_SELFTEST_DIR)/long_release \
	  > $(PIN_SELFTEST_DIR)/long_release.log 2>&1; then \
	  echo "FAIL selftest long wires on release 1.0: the route passed"; exit 1; fi; \
	grep -E '^router: found [1-9][0-9]* antenna violations' $(PIN_SELFTEST_DIR)/long_release/check.rpt \
	  || { echo "FAIL selftest long wires on release 1.0: no antenna fault"; exit 1; }
endef
endif

pin-reach-selftest: pin-reach
	@mkdir -p $(PIN_SELFTEST_DIR)
	$(PIN_REACH_CHECK) cover --lef $(VIEWS_DIR)/$(LAYOUT_TOP).lef --pin '$(PIN_SELFTEST_PIN)' --out $(PIN_SELFTEST_DIR)/covered.lef
	@if $(MAKE) --no-print-directory pin-reach PIN_REACH_LEF=$(PIN_SELFTEST_DIR)/covered.lef \
	  PIN_REACH_DIR=$(PIN_SELFTEST_DIR)/covered > $(PIN_SELFTEST_DIR)/covered.log 2>&1; then \
	  echo "FAIL selftest covered pin: the route passed"; exit 1; fi; \
	grep -qF '$(PIN_SELFTEST_PIN)' $(PIN_SELFTEST_DIR)/covered/check.rpt \
	  || { echo "FAIL selftest covered pin: no fault names $(PIN_SELFTEST_PIN)"; exit 1; }; \
	echo "PASS selftest covered pin: $$(tail -1 $(PIN_SELFTEST_DIR)/covered/check.rpt)"
	$(PIN_REACH_CHECK) strip --def $(PIN_REACH_DIR)/$(TOP)_pin_reach.def --net '$(PIN_SELFTEST_PIN)' \
	  --out $(PIN_SELFTEST_DIR)/stripped.def
	@if $(PIN_REACH_CHECK) check --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --lef $(VIEWS_DIR)/$(LAYOUT_TOP).lef \
	  --def $(PIN_SELFTEST_DIR)/stripped.def --drc $(PIN_REACH_DIR)/drc.rpt \
	  --report $(PIN_SELFTEST_DIR)/stripped.rpt > /dev/null; then \
	  echo "FAIL selftest stripped net: the check passed"; exit 1; fi; \
	grep -F '$(PIN_SELFTEST_PIN): not routed' $(PIN_SELFTEST_DIR)/stripped.rpt \
	  || { echo "FAIL selftest stripped net: no fault names $(PIN_SELFTEST_PIN)"; exit 1; }
	$(PIN_REACH_CHECK) detach --def $(PIN_REACH_DIR)/$(TOP)_pin_reach.def --net '$(PIN_SELFTEST_PIN)' \
	  --out $(PIN_SELFTEST_DIR)/detached.def
	@if $(PIN_REACH_CHECK) check --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --lef $(VIEWS_DIR)/$(LAYOUT_TOP).lef \
	  --def $(PIN_SELFTEST_DIR)/detached.def --drc $(PIN_REACH_DIR)/drc.rpt \
	  --report $(PIN_SELFTEST_DIR)/detached.rpt > /dev/null; then \
	  echo "FAIL selftest detached port: the check passed"; exit 1; fi; \
	grep -F '$(PIN_SELFTEST_PIN): open' $(PIN_SELFTEST_DIR)/detached.rpt \
	  || { echo "FAIL selftest detached port: no fault names $(PIN_SELFTEST_PIN)"; exit 1; }
	$(pin_long_without_diodes)
	python3 scripts/lef_outline.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def --lef $(VIEWS_DIR)/slow/$(LAYOUT_TOP).lef \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --selftest

# Pin table of the integration notes, from the routed DEF
# dre32_150 has dre32's pins, so its check holds it to dre32's table.
PIN_TABLE = $(if $(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT)),doc/pins_dre32.rst,doc/pins.rst)
PIN_TABLE_COMMAND = make pin-table$(if $(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT)), LEVEL=dre32)

pin-table: $(FINAL_DIR)/$(LAYOUT_TOP).odb
	python3 scripts/pin_table.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def --out $(PIN_TABLE) --command '$(PIN_TABLE_COMMAND)'

pin-table-check: $(FINAL_DIR)/$(LAYOUT_TOP).odb
	python3 scripts/pin_table.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def --check $(PIN_TABLE) --command '$(PIN_TABLE_COMMAND)'

# Worst paths of a sign-off run, one timer session a corner and mode
# Setup is read at slow in functional mode, hold at fast in both modes.
WORST_PATHS_RUN ?= build/signoff/$(LAYOUT)
WORST_PATHS_DIR = $(BUILD)/worst_paths
worst_paths = SIGNOFF_RUN=$(WORST_PATHS_RUN) PATH_CORNER=$(1) PATH_MODE=$(2) PATH_SDC=$(3) PATH_LIBS="$(4)" \
  PATH_REPORTS=$(WORST_PATHS_DIR) SIGNOFF_CORNER=$(1) SIGNOFF_MODE=$(2) \
  $(OPENROAD) -no_splash -no_init -threads 4 -exit flow/worst_paths.tcl

worst-paths:
	@test -f $(WORST_PATHS_RUN)/layout/final.odb || { echo "no sign-off layout in $(WORST_PATHS_RUN)"; exit 1; }
	$(call worst_paths,slow_1p08V_125C,func,$(FUNCTIONAL_SDC),$(SLOW_LIBS))
	$(call worst_paths,fast_1p32V_m40C,func,$(FUNCTIONAL_SDC),$(FAST_LIBS))
	$(call worst_paths,fast_1p32V_m40C,shift,$(SHIFT_SDC),$(FAST_LIBS))

# Setup endpoints of clk_core by unit and register below the given slacks, at slow in func mode, on the
# sign-off run's own layout and extraction
SLACK_CLASS_LIMITS ?= 1.969 2.2 2.5
slack-classes:
	@test -f $(WORST_PATHS_RUN)/layout/final.odb || { echo "no sign-off layout in $(WORST_PATHS_RUN)"; exit 1; }
	SIGNOFF_RUN=$(WORST_PATHS_RUN) PATH_CORNER=slow_1p08V_125C PATH_MODE=func PATH_SDC=$(FUNCTIONAL_SDC) \
	  PATH_LIBS="$(SLOW_LIBS)" CLASS_REPORTS=$(WORST_PATHS_DIR) CLASS_LIMITS="$(SLACK_CLASS_LIMITS)" CLASS_CLOCK=clk_core \
	  SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_MODE=func \
	  $(OPENROAD) -no_splash -no_init -threads 4 -exit flow/slack_classes.tcl

# Checks of the hand-off views
# The record is the sign-off run of this layout: build/signoff/dre after make signoff, or the
# folder given to the sign-off command's --out.
VIEWS_RECORD ?= build/signoff/$(LAYOUT)
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(addprefix $(KIT_SRAM_LIB)/,RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)
FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(addprefix $(KIT_SRAM_LIB)/,RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib)
KIT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

views-check-sdc: views
	python3 scripts/check_views_sdc.py --views $(VIEWS_DIR) --design $(LAYOUT_TOP) --record $(VIEWS_RECORD) \
	  --func-source $(FUNCTIONAL_SDC) --shift-source $(SHIFT_SDC) \
	  --slow-libs $(SLOW_LIBS) --fast-libs $(FAST_LIBS) --sta '$(STA_RUN)' --work $(VIEWS_DIR)/check_sdc \
	  $(CHECK_OPTIONS)

LAYOUT_LIMITS = signoff/$(LAYOUT_TOP).limits.toml

views-check-lib: views
	python3 scripts/compare_views_lib.py --views $(VIEWS_DIR) --design $(LAYOUT_TOP) --limits $(LAYOUT_LIMITS) \
	  --slow-libs $(SLOW_LIBS) --fast-libs $(FAST_LIBS) --sta '$(STA_RUN)' --work $(VIEWS_DIR)/check_lib \
	  $(CHECK_OPTIONS)

# Compares with the views of release 1.0, built with LAYOUT=dre
# They refuse the reference's own views, before building any view, because a compare of release
# 1.0 with itself cannot fail.
REFERENCE_VIEWS ?= build/dre/views
COMPARES_REFERENCE = $(filter $(abspath $(REFERENCE_VIEWS)),$(abspath $(VIEWS_DIR)))

define reference_refusal
	@if [ -n "$(COMPARES_REFERENCE)" ]; then \
	  echo "$@: release 1.0 is the reference ($(REFERENCE_VIEWS)), so the compare does not apply to LAYOUT=$(LAYOUT)"; \
	  exit 1; fi
endef

views-compare-pins: $(if $(COMPARES_REFERENCE),,views)
	$(reference_refusal)
	python3 scripts/compare_lef_pins.py --lef $(VIEWS_DIR)/$(LAYOUT_TOP).lef --reference $(REFERENCE_VIEWS)/dre.lef \
	  --work $(VIEWS_DIR)/compare_pins $(CHECK_OPTIONS)

views-compare-models: $(if $(COMPARES_REFERENCE),,views)
	$(reference_refusal)
	python3 scripts/compare_lib_models.py --models $(VIEWS_DIR) --reference $(REFERENCE_VIEWS) \
	  --work $(VIEWS_DIR)/compare_models $(CHECK_OPTIONS)

# Cause of each model arc that the layout moves more than ARC_CAUSES_PS against release 1.0: the
# stages of its path whose delay moved, their nets' extracted load, the neighbours behind it and
# where they run. The compare's verdict is views-compare-models' to give; here it only writes the
# table of every arc, which the tracing must find fresh.
ARC_CAUSES_PS ?= 10
ARC_CAUSES_DIR = $(VIEWS_DIR)/arc_causes

eco1-arc-causes: views $(BUILD)/final/$(TOP).odb
	rm -f $(VIEWS_DIR)/compare_models/arcs.tsv
	-python3 scripts/compare_lib_models.py --models $(VIEWS_DIR) --reference $(REFERENCE_VIEWS) \
	  --work $(VIEWS_DIR)/compare_models > $(VIEWS_DIR)/compare_models.log
	python3 scripts/eco1_arc_causes.py --pnr '$(PNR)' --layout $(FINAL_DIR)/$(LAYOUT_TOP).odb --views $(VIEWS_DIR) \
	  --reference-layout $(BUILD)/final/$(TOP).odb --reference-views $(REFERENCE_VIEWS) \
	  --def $(FINAL_DIR)/$(LAYOUT_TOP).def --start-def $(BUILD)/final/$(TOP).def --tech-lef $(TECH_LEF) \
	  --threshold $(ARC_CAUSES_PS) --work $(ARC_CAUSES_DIR)

# A speed grade keeps the pins of the level it grades: its abstract's pins are held to that
# level's abstract, built first where it is missing.
GRADE_REFERENCE_dre32_150 = dre32
GRADE_REFERENCE = $(GRADE_REFERENCE_$(LAYOUT))

views-compare-grade: views
	@test -n "$(GRADE_REFERENCE)" || { echo "$(LAYOUT) is no speed grade of another level"; exit 1; }
	$(MAKE) --no-print-directory LEVEL=$(GRADE_REFERENCE) views
	python3 scripts/compare_lef_pins.py --lef $(VIEWS_DIR)/$(LAYOUT_TOP).lef \
	  --reference build/$(GRADE_REFERENCE)/views/$(GRADE_REFERENCE).lef --macro $(LAYOUT_TOP) \
	  --reference-macro $(GRADE_REFERENCE) --work $(VIEWS_DIR)/compare_grade $(CHECK_OPTIONS)

# The layout's compares with the views of another release, none at dre and dre32
VIEW_CHECKS = views-check-sdc views-check-lib $(filter $(VIEW_COMPARES),$(OWN_CHECKS))

views-check:
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed: $(VIEW_CHECKS)"

# Constraints of both modes on the stitched database of global placement
# The timer warns where a name matches nothing and where an exception is left with an empty list,
# and any such line fails the check. The self-test reads the other level's constraints, whose
# cell names lack or carry the instance prefix, and must fail.
SDC_MATCH_DIR = $(BUILD)/sdc_match
OTHER_LEVEL = $(if $(filter dre,$(LEVEL)),dre32,dre)

define sdc_match
	$(call run_layout,flow/sdc_match.tcl,$(1),$(BUILD)/place_global/$(TOP).odb,MATCH_FUNCTIONAL_SDC=$(2) MATCH_SHIFT_SDC=$(3))
	@if grep -F -f $(SDC_UNMATCHED_LINES) $(1)/$(TOP).log; then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
	@grep -c '^constraints read' $(1)/$(TOP).log | grep -qx 2 || { echo "$(1): constraints not read"; exit 1; }
	@echo "$(1): every name of $(2) and $(3) matches"
endef

sdc-match: $(BUILD)/place_global/$(TOP).odb flow/sdc_match.tcl $(FUNCTIONAL_SDC) $(SHIFT_SDC)
	$(call sdc_match,$(SDC_MATCH_DIR),$(FUNCTIONAL_SDC),$(SHIFT_SDC))

sdc-match-selftest: $(BUILD)/place_global/$(TOP).odb flow/sdc_match.tcl
	@if $(MAKE) --no-print-directory sdc-match-other > $(SDC_MATCH_DIR)_selftest.log 2>&1; then \
	  echo "FAIL selftest: $(OTHER_LEVEL)'s constraints match every name of $(LEVEL)"; exit 1; fi; \
	grep -q "matches nothing" $(SDC_MATCH_DIR)_selftest.log || { echo "FAIL selftest: no unmatched name reported"; exit 1; }; \
	echo "PASS selftest: $(OTHER_LEVEL)'s constraints on $(LEVEL) fail, $$(grep -c 'STA-0349' $(SDC_MATCH_DIR)_other/$(TOP).log) names unmatched"

sdc-match-other:
	$(call sdc_match,$(SDC_MATCH_DIR)_other,constraints/$(OTHER_LEVEL)_func.sdc,constraints/$(OTHER_LEVEL)_shift.sdc)

# Derived constraints of dre32 and dre32_150 against dre's
# dre32_150's functional clk_core runs at 150 MHz with 3% of setup uncertainty (specification,
# Speed grade dre32_150); its shift mode is dre32's.
LEVEL_SDC_OPTIONS_dre32_150_func = --core-period 6.666 --core-setup-uncertainty 0.20

level-sdc:
	for level in $(OWN_LAYOUT_LEVELS); do for mode in func shift; do \
	  options=""; [ $$level-$$mode = dre32_150-func ] && options="$(LEVEL_SDC_OPTIONS_dre32_150_func)"; \
	  python3 scripts/level_sdc.py --source constraints/dre_$$mode.sdc --prefix $(ENGINE_PREFIX_dre32) \
	    --out constraints/$${level}_$$mode.sdc $$options || exit 1; done; done

level-sdc-check:
	@for level in $(OWN_LAYOUT_LEVELS); do for mode in func shift; do \
	  options=""; [ $$level-$$mode = dre32_150-func ] && options="$(LEVEL_SDC_OPTIONS_dre32_150_func)"; \
	  python3 scripts/level_sdc.py --source constraints/dre_$$mode.sdc --prefix $(ENGINE_PREFIX_dre32) \
	    --out constraints/$${level}_$$mode.sdc --check $$options || exit 1; done; done

floorplan: $(BUILD)/floorplan/$(TOP).odb
place_global: $(BUILD)/place_global/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
spares: $(BUILD)/spares/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/eco.rpt
final: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png
gds: $(BUILD)/final/$(TOP).gds

# Layout picture of the placed design
$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).odb flow/picture.tcl
	$(call run_picture,flow/picture.tcl,$(BUILD)/place/$(TOP).def,$@)

# Picture of the routed layout
$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).odb flow/picture_routed.tcl
	$(call run_picture,flow/picture_routed.tcl,$(BUILD)/final/$(TOP).def,$@)

picture: $(BUILD)/place/$(TOP).png

# Map of the congested cells that global routing reports, over the outline and macros
$(BUILD)/route/congestion.png: $(BUILD)/route/$(TOP).odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(BUILD)/place/$(TOP).def --lef $(MACRO_LEFS) \
	  --congestion $(BUILD)/route/congestion.rpt --out $@

congestion-map: $(BUILD)/route/congestion.png

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def \
	  --flow-dir flow --report $(BUILD)/place/check_floorplan.rpt

# The same check on bad copies of the placed DEF, each of which must fail
check-floorplan-selftest: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --flow-dir flow --selftest

# Own checks beside the sign-off command, on the routed design
# The sign-off run's own extraction is used where it is of this build.
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
OWN_DIR = $(LAYOUT_BUILD)/own
SIGNOFF_PARASITICS = build/signoff/$(LAYOUT)/parasitics
SEED ?= 1
CHECK_OPTIONS ?=

scan-shift: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(SCAN_LIST)
	python3 scripts/scan_shift.py --netlist $(FINAL_DIR)/$(LAYOUT_TOP).v --design $(LAYOUT_TOP) --chains $(SCAN_LIST) \
	  --models $(KIT_MODELS) --simulator '$(SIM_NETLIST)' --seed $(SEED) --work $(OWN_DIR)/scan_shift \
	  $(CHECK_OPTIONS)

reset-xcheck: $(FINAL_DIR)/$(LAYOUT_TOP).odb
	python3 scripts/reset_xcheck.py --rtl $(RTL_FILES) --models $(KIT_MODELS) --netlist $(FINAL_DIR)/$(LAYOUT_TOP).v \
	  --design $(LAYOUT_TOP) \
	  --simulator '$(SIM_RTL)' --netlist-simulator '$(SIM_NETLIST)' --seed $(SEED) --core-period $(CORE_PERIOD_NS) \
	  --work $(OWN_DIR)/reset_xcheck $(CHECK_OPTIONS)

# Release 1.0 and ECO 1 take the schedule's first table of offsets, and dre32 the table in its own
# section of the schedule
SKEW_SCHEDULE = doc/skew_schedule.rst
SKEW_SECTION_dre32 = Level dre32
SKEW_SECTION_dre32_150 = Level dre32_150
SKEW_SECTION = $(SKEW_SECTION_$(LAYOUT))

clock-report: $(FINAL_DIR)/$(LAYOUT_TOP).odb
	python3 scripts/clock_report.py --netlist $(FINAL_DIR)/$(LAYOUT_TOP).v --design $(LAYOUT_TOP) \
	  --spef $(FINAL_DIR)/$(LAYOUT_TOP).spef --parasitics $(SIGNOFF_PARASITICS) --sdc $(FUNCTIONAL_SDC) \
	  --schedule $(SKEW_SCHEDULE) $(if $(SKEW_SECTION),--section '$(SKEW_SECTION)') \
	  --sta '$(STA_RUN)' --work $(OWN_DIR)/clock_report $(CHECK_OPTIONS)

check-floorplan-final: $(FINAL_DIR)/$(LAYOUT_TOP).odb
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def \
	  --flow-dir flow --report $(FINAL_DIR)/check_floorplan.rpt

# Register activity on the power workload, from a value dump of the RTL, by unit and variable.
# Only dre32 has a register record, which its synthesis writes with the inferred clock gates.
ACTIVITY_DESIGN = $(if $(filter $(OWN_LAYOUT_LEVELS),$(LEVEL)),$(LEVEL)/design.json,design.json)
ACTIVITY_POWER_CONFIG = $(if $(filter $(OWN_LAYOUT_LEVELS),$(LEVEL)),signoff/dre32_power.toml,signoff/dre_shared.toml)
ACTIVITY_TABLE = runs/$(LEVEL)_activity.rst

enable-activity: $(SYNTH_NETLIST) scripts/register_activity.py
	@test -f $(SYNTH_DIR)/$(TOP).registers.tsv || { echo "$(LEVEL): synthesis wrote no register record"; exit 1; }
	python3 scripts/register_activity.py --record $(SYNTH_DIR)/$(TOP).registers.tsv --prefix '$(ENGINE_PREFIX)' \
	  --files $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) --design $(ACTIVITY_DESIGN) \
	  --power-config $(ACTIVITY_POWER_CONFIG) --simulator '$(SIM_ACTIVITY)' --level $(LEVEL) \
	  --work $(BUILD)/activity --out $(ACTIVITY_TABLE)

.PHONY: enable-activity

# Parser of the power split on a small design of its own, and bad copies of its inputs that must fail
power-breakdown-selftest:
	python3 scripts/power_breakdown.py --selftest build/power_breakdown_selftest

.PHONY: power-breakdown-selftest

# IR feed points of the sign-off configuration against the layout's TopMetal1 straps
power-sources: $(FINAL_DIR)/$(LAYOUT_TOP).odb
	python3 scripts/power_sources.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def

POWER_CONFIG = $(if $(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT)),signoff/dre32_power.toml,signoff/dre_shared.toml)

power-sources-check: $(FINAL_DIR)/$(LAYOUT_TOP).odb
	python3 scripts/power_sources.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def --check $(POWER_CONFIG)

# Antenna diodes and spare cells of ECO 1 and of dre32
# On release 1.0, which has neither, both checks fail, so at ECO 1 pin-diodes-selftest runs the
# first there. At dre32 it takes the diode off one protected input of a copy of the layout. ECO 1's
# spares count against the cells of release 1.0, and dre32's, designed in before the clock tree,
# against the layout's own other cells.
SPARES_REFERENCE = $(if $(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT)),,$(BUILD)/final/$(TOP).def)

MACRO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# ECO 1 keeps every wire and via of release 1.0, and only the input nets gain metal, each its
# diode's branch. The self-test's bad copies lose an input's wire, give another net a wire, and
# give no input a branch.
eco1-wires: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(BUILD)/final/$(TOP).odb
	python3 scripts/check_eco_wires.py --start $(BUILD)/final/$(TOP).def --def $(FINAL_DIR)/$(LAYOUT_TOP).def \
	  --tech-lef $(TECH_LEF) --report $(FINAL_DIR)/eco1_wires.rpt

eco1-wires-selftest: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(BUILD)/final/$(TOP).odb
	python3 scripts/check_eco_wires.py --start $(BUILD)/final/$(TOP).def --def $(FINAL_DIR)/$(LAYOUT_TOP).def \
	  --tech-lef $(TECH_LEF) --report $(OWN_DIR)/eco1_wires_selftest.rpt --selftest $(OWN_DIR)/eco1_wires_selftest

pin-diodes: $(FINAL_DIR)/$(LAYOUT_TOP).odb
	python3 scripts/check_pin_diodes.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
	  --report $(FINAL_DIR)/pin_diodes.rpt

ifneq ($(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT)),)
pin-diodes-selftest: $(FINAL_DIR)/$(LAYOUT_TOP).odb
	python3 scripts/check_pin_diodes.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
	  --selftest $(OWN_DIR)/pin_diodes_selftest
else
pin-diodes-selftest: $(BUILD)/final/$(TOP).odb
	@mkdir -p $(OWN_DIR)
	@if python3 scripts/check_pin_diodes.py --def $(BUILD)/final/$(TOP).def --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
	  --report $(OWN_DIR)/pin_diodes_release.rpt > $(OWN_DIR)/pin_diodes_release.log; then \
	  echo "FAIL selftest pin diodes: release 1.0 passes"; exit 1; fi; \
	grep -q 'no diode on the net' $(OWN_DIR)/pin_diodes_release.log \
	  || { echo "FAIL selftest pin diodes: no missing diode named"; exit 1; }; \
	echo "PASS selftest pin diodes: release 1.0 fails, $$(tail -1 $(OWN_DIR)/pin_diodes_release.log)"
endif

# The hand-off lists must give every spare and pin diode where the final layout has it.
SPARES_OPTIONS = $(if $(SPARES_REFERENCE),--reference-def $(SPARES_REFERENCE)) \
  $(if $(SPARE_LISTS),--lists $(SPARE_LISTS)/spares.txt $(SPARE_LISTS)/diodes.txt)

spares-check: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(if $(SPARES_REFERENCE),$(BUILD)/final/$(TOP).odb)
	python3 scripts/check_spares.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def $(SPARES_OPTIONS) \
	  --cell-lef $(CELL_LEF) $(MACRO_LEFS) --report $(FINAL_DIR)/spares.rpt

spares-check-selftest: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(if $(SPARES_REFERENCE),$(BUILD)/final/$(TOP).odb)
	python3 scripts/check_spares.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def $(SPARES_OPTIONS) \
	  --cell-lef $(CELL_LEF) $(MACRO_LEFS) --selftest $(OWN_DIR)/spares_selftest

# Every own check runs, and any failure fails the target
# The compares with release 1.0 run at dre_eco1 alone: dre is the reference, and dre32's outline
# and pins are its own.
OWN_CHECKS = scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check pin-reach \
  pin-table-check views-check-sdc views-check-lib $(OWN_CHECKS_$(LAYOUT))
RELEASE_COMPARES = views-compare-pins views-compare-models
VIEW_COMPARES = $(RELEASE_COMPARES) views-compare-grade
OWN_CHECKS_dre_eco1 = $(RELEASE_COMPARES) eco1-wires pin-diodes spares-check pin-reach-long
OWN_CHECKS_dre32 = check-floorplan pin-diodes spares-check pin-reach-long gating-checks
OWN_CHECKS_dre32_150 = $(OWN_CHECKS_dre32) views-compare-grade

own-checks: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(FINAL_DIR)/$(LAYOUT_TOP).gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# Each own check on its bad inputs
own-checks-selftest: $(FINAL_DIR)/$(LAYOUT_TOP).odb $(FINAL_DIR)/$(LAYOUT_TOP).gds
	@failed=""; \
	for check in scan-shift reset-xcheck clock-report views-check-sdc views-check-lib \
	  $(filter $(VIEW_COMPARES),$(OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check CHECK_OPTIONS=--selftest || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory scan-list-selftest || failed="$$failed scan-list"; \
	if [ "$(LAYOUT)" = dre_eco1 ]; then \
	  $(MAKE) --no-print-directory eco1-wires-selftest || failed="$$failed eco1-wires"; \
	fi; \
	if [ "$(LAYOUT)" = dre_eco1 ] || [ -n "$(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT))" ]; then \
	  $(MAKE) --no-print-directory pin-diodes-selftest || failed="$$failed pin-diodes"; \
	  $(MAKE) --no-print-directory spares-check-selftest || failed="$$failed spares-check"; \
	fi; \
	if [ -n "$(filter $(OWN_LAYOUT_LEVELS),$(LAYOUT))" ]; then \
	  $(MAKE) --no-print-directory check-floorplan-selftest || failed="$$failed check-floorplan"; \
	  $(MAKE) --no-print-directory gating-checks-selftest STAGE=cts || failed="$$failed gating-checks"; \
	fi; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi

# Testbench runs beside the sign-off command's
# random_start needs a start state drawn at random, which the sign-off command's bench does not
# give, so it runs here once a seed. Verilator builds the bench with the sign-off command's flags,
# and +verilator+rand+reset+2 then draws every variable without an initial value, the engine's
# flops and SRAM words among them, from the run's seed.
BENCH_FILES = tb/dre_tb.sv tb/dre_reg_monitor.sv tb/dre_result_monitor.sv
BENCH_BUILD = $(BUILD)/bench
VERILATOR ?= verilator
VERILATOR_BENCH = $(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --build -j 4 -O1 \
  --x-initial unique --x-assign unique
SEEDS ?= 1 2 10 11 12 13 16

# The bench's module under test, the window count that it expects and the engine's path inside it
BENCH_DEFINES_dre32 = -DBENCH_DUT=dre32 -DBENCH_WINDOWS=32 -DBENCH_ENGINE=dut.u_dre
BENCH_DEFINES_dre32_150 = -DBENCH_DUT=dre32_150 -DBENCH_WINDOWS=32 -DBENCH_ENGINE=dut.u_dre
BENCH_DEFINES = $(BENCH_DEFINES_$(LEVEL))
CORE_PERIOD_NS_dre32_150 = 6.666
CORE_PERIOD_NS = $(or $(CORE_PERIOD_NS_$(LEVEL)),8.695)

# A run passes when it exits 0, printed its seed, and its last BENCH line is BENCH PASS:
# $(call bench_verdict,LOG,SEED)
define bench_verdict
grep -q "random start seed $(2)$$" $(1) && test "$$(grep '^BENCH' $(1) | tail -1)" = "BENCH PASS" \
  && ! grep -q 'BENCH FAIL\|%Error' $(1)
endef

# Every seed must be a whole number, and at least one must be given
define check_seeds
@test -n "$(strip $(SEEDS))" || { echo "SEEDS is empty"; exit 1; }
@for seed in $(SEEDS); do case $$seed in ''|*[!0-9]*) echo "seed '$$seed' is not a whole number"; exit 1;; esac; done
endef

$(BENCH_BUILD)/bench: $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) Makefile
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR_BENCH) $(BENCH_DEFINES) --Mdir $(BENCH_BUILD)/obj --top-module dre_tb -o ../bench \
	  $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

bench-random: $(BENCH_BUILD)/bench
	$(check_seeds)
	@failed=""; \
	for seed in $(SEEDS); do \
	  log=$(BENCH_BUILD)/random_start.$$seed.log; \
	  status=0; \
	  $(BENCH_BUILD)/bench +verilator+rand+reset+2 +verilator+seed+$$seed +start_seed=$$seed \
	    +test=random_start +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  if [ $$status = 0 ] && $(call bench_verdict,$$log,$$seed); then echo "seed $$seed: BENCH PASS"; \
	  else echo "seed $$seed: failed, exit $$status, see $$log"; failed="$$failed $$seed"; fi; \
	done; \
	test -z "$$failed" || { echo "random_start failed for seeds$$failed"; exit 1; }

# reset_min at both levels and at three probe periods on dre32_150's bench, once a seed, with a
# table of the FIFO sweep's trials per core cycle
SWEEP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
SWEEP_JOBS ?= 8
SWEEP_DIR = build/sweep_table
SWEEP_TABLE ?= $(SWEEP_DIR)/table.rst
SWEEP_RUNS = --run dre32:build/dre32/bench/bench:8.695 --run dre32_150:build/dre32_150/bench/bench:6.666 \
  --run dre32_150:build/dre32_150/bench/bench:6.0 --run dre32_150:build/dre32_150/bench/bench:7.5 \
  --run dre32_150:build/dre32_150/bench/bench:10.0

sweep-table: scripts/sweep_table.py
	$(MAKE) --no-print-directory LEVEL=dre32 build/dre32/bench/bench
	$(MAKE) --no-print-directory LEVEL=dre32_150 build/dre32_150/bench/bench
	python3 scripts/sweep_table.py $(SWEEP_RUNS) --seeds $(SWEEP_SEEDS) --work $(SWEEP_DIR) \
	  --table $(SWEEP_TABLE) --jobs $(SWEEP_JOBS)

# Bad copies of the first log that sweep-table left, each of which must fail for its own reason
sweep-table-selftest: scripts/sweep_table.py
	python3 scripts/sweep_table.py $(SWEEP_RUNS) --seeds $(SWEEP_SEEDS) --work $(SWEEP_DIR) --selftest

# Engine state at the start of random_start for each seed, read inside the engine by a wrapper
# of the bench, to show that the random draw reaches its flops and SRAM words
$(BENCH_BUILD)/probe: $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/dre_random_probe.sv
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR_BENCH) $(BENCH_DEFINES) --Mdir $(BENCH_BUILD)/probe_obj --top-module dre_random_probe -o ../probe \
	  $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/dre_random_probe.sv > $(BENCH_BUILD)/probe_build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/probe_build.log; exit 1; }

bench-random-probe: $(BENCH_BUILD)/probe
	$(check_seeds)
	@for seed in $(SEEDS); do \
	  echo "seed $$seed"; \
	  $(BENCH_BUILD)/probe +verilator+rand+reset+2 +verilator+seed+$$seed +test=random_start \
	    > $(BENCH_BUILD)/probe.$$seed.log 2>&1; \
	  grep PROBE $(BENCH_BUILD)/probe.$$seed.log || { echo "no probe lines for seed $$seed"; exit 1; }; \
	done

# Bench of the lane's divider alone, against vectors that the reference model computes at run
# time. The self-test puts each mutation of tb/div_mutate.py into a copy of the divider and must
# see the bench fail on every one.
DIV_BUILD = build/div
DIV_BENCH = tb/dre_lane_div_tb.sv
DIV_VECTORS = $(DIV_BUILD)/vectors.txt
DIV_SEED ?= 1

# A divider bench run passes when it exits 0, prints its pass line and no error: $(call div_verdict,LOG)
define div_verdict
grep -q '^DIV BENCH PASS' $(1) && ! grep -q 'DIV BENCH FAIL\|DIV BENCH ERROR\|%Error\|%Fatal' $(1)
endef

$(DIV_BUILD)/bench: rtl/dre_lane_div.sv $(DIV_BENCH) Makefile
	@mkdir -p $(DIV_BUILD)
	$(VERILATOR_BENCH) --Mdir $(DIV_BUILD)/obj --top-module dre_lane_div_tb -o ../bench \
	  rtl/dre_lane_div.sv $(DIV_BENCH) > $(DIV_BUILD)/build.log 2>&1 \
	  || { tail -20 $(DIV_BUILD)/build.log; exit 1; }

div-vectors:
	@mkdir -p $(DIV_BUILD)
	python3 tb/div_vectors.py --seed $(DIV_SEED) --out $(DIV_VECTORS)

div-bench: $(DIV_BUILD)/bench div-vectors
	@status=0; $(DIV_BUILD)/bench +vectors=$(DIV_VECTORS) > $(DIV_BUILD)/run.log 2>&1 || status=$$?; \
	grep '^DIV BENCH' $(DIV_BUILD)/run.log | tail -12; \
	if [ $$status = 0 ] && $(call div_verdict,$(DIV_BUILD)/run.log); then echo "div-bench passed"; \
	else echo "div-bench failed, exit $$status, see $(DIV_BUILD)/run.log"; exit 1; fi

div-bench-selftest: div-bench
	@failed=""; \
	for mutation in $$(python3 tb/div_mutate.py --list); do \
	  dir=$(DIV_BUILD)/selftest/$$mutation; rm -rf $$dir; mkdir -p $$dir; \
	  python3 tb/div_mutate.py $$mutation rtl/dre_lane_div.sv $$dir/dre_lane_div.sv \
	    || { failed="$$failed $$mutation"; continue; }; \
	  $(VERILATOR_BENCH) --Mdir $$dir/obj --top-module dre_lane_div_tb -o ../bench \
	    $$dir/dre_lane_div.sv $(DIV_BENCH) > $$dir/build.log 2>&1 \
	    || { echo "$$mutation: build failed, see $$dir/build.log"; failed="$$failed $$mutation"; continue; }; \
	  status=0; $$dir/bench +vectors=$(DIV_VECTORS) > $$dir/run.log 2>&1 || status=$$?; \
	  if $(call div_verdict,$$dir/run.log); then echo "$$mutation: the bench passed"; failed="$$failed $$mutation"; \
	  elif grep -q '^DIV BENCH FAIL' $$dir/run.log; then \
	    echo "$$mutation: caught, exit $$status"; grep -m 1 '^DIV BENCH ERROR' $$dir/run.log; grep '^DIV BENCH FAIL' $$dir/run.log; \
	  else echo "$$mutation: the bench stopped without a verdict, see $$dir/run.log"; failed="$$failed $$mutation"; fi; \
	done; \
	test -z "$$failed" || { echo "div-bench-selftest failed for$$failed"; exit 1; }; \
	echo "div-bench-selftest passed: every mutation caught"

.PHONY: div-vectors div-bench div-bench-selftest

# Clock gating setup and hold checks of a stage's database (cts, route or final), in both modes at
# slow and fast
STAGE ?= final
GATING_DIR = $(LAYOUT_BUILD)/gating_checks/$(STAGE)

gating-checks: $(LAYOUT_BUILD)/$(STAGE)/$(LAYOUT_TOP).odb flow/gating_checks.tcl flow/reports.tcl flow/eco_procs.tcl
	$(call run_layout,flow/gating_checks.tcl,$(GATING_DIR),$(LAYOUT_BUILD)/$(STAGE)/$(LAYOUT_TOP).odb,GATING_STAGE=$(STAGE) GATING_CORNERS='slow fast')
	@tail -1 $(GATING_DIR)/$(TOP).log

# The checks on a copy whose gates all have their enables on a tie cell, which must fail. The
# own self-tests run it on the clock tree stage's database: on a routed one the rejoined pins
# leave wires that extraction refuses (RCX-0577), so the check would fail for that instead.
GATING_SELFTEST_DIR = $(LAYOUT_BUILD)/gating_checks/selftest

gating-checks-selftest: $(LAYOUT_BUILD)/$(STAGE)/$(LAYOUT_TOP).odb flow/gating_checks.tcl flow/gating_defects.tcl
	$(call run_layout,flow/gating_defects.tcl,$(GATING_SELFTEST_DIR),$(LAYOUT_BUILD)/$(STAGE)/$(LAYOUT_TOP).odb)
	@tail -1 $(GATING_SELFTEST_DIR)/$(TOP).log
	$(call run_layout_fails,flow/gating_checks.tcl,$(GATING_SELFTEST_DIR)/tied,$(GATING_SELFTEST_DIR)/tied_enables.odb,no gating check found,\
	  GATING_STAGE=$(STAGE) GATING_CORNERS='slow fast' SDC_FILE=$(SDC) FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) TOOL_SETTINGS=$(LAYOUT_SETTINGS))

.PHONY: gating-checks gating-checks-selftest

# Equivalence proofs of the surviving mutants, and their bad mutations, each of which must fail
mutant-proofs:
	python3 tests/proofs/prove.py --out build/proofs

mutant-proofs-selftest:
	python3 tests/proofs/prove.py --bad --out build/proofs_selftest

# The proofs and their self-test for make signoff, the second run even when the first fails
signoff-proofs:
	@$(MAKE) --no-print-directory mutant-proofs; proofs=$$?; \
	$(MAKE) --no-print-directory mutant-proofs-selftest; selftest=$$?; \
	echo "mutant proofs exit $$proofs, their self-test exit $$selftest"; \
	test "$$proofs" = 0 && test "$$selftest" = 0

.PHONY: mutant-proofs mutant-proofs-selftest signoff-proofs

# Sign-off: release 1.0, then ECO 1 on it, then dre32 and dre32_150, each as the command and then the own checks,
# and the mutant proofs last, all run whatever fails
# Each command's exit status waits in a file, so that its line holds no recursive make and a dry
# run never starts it.
SIGNOFF ?= signoff
SIGNOFF_OPTIONS ?=
SIGNOFF_ECO1_OPTIONS ?= --release

signoff-dre: final
	@test "$(BUILD)" = build/dre || { echo "signoff/dre.toml reads build/dre, not $(BUILD)"; exit 1; }
	@mkdir -p build/dre/own; rm -f build/dre/own/signoff.status
	$(SIGNOFF) run signoff/dre.toml $(SIGNOFF_OPTIONS); echo $$? > build/dre/own/signoff.status
	@$(MAKE) --no-print-directory own-checks LAYOUT=dre; checks=$$?; \
	command=$$(cat build/dre/own/signoff.status 2>/dev/null || echo missing); \
	echo "dre: sign-off command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

signoff-eco1: eco1
	@mkdir -p $(ECO1_BUILD)/own; rm -f $(ECO1_BUILD)/own/signoff.status
	$(SIGNOFF) run signoff/dre_eco1.toml $(SIGNOFF_ECO1_OPTIONS); echo $$? > $(ECO1_BUILD)/own/signoff.status
	@$(MAKE) --no-print-directory own-checks LAYOUT=dre_eco1; checks=$$?; \
	command=$$(cat $(ECO1_BUILD)/own/signoff.status 2>/dev/null || echo missing); \
	echo "dre_eco1: sign-off command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

# dre32, its own level, from synthesis on
SIGNOFF_DRE32_OPTIONS ?=

signoff-dre32:
	@$(MAKE) --no-print-directory LEVEL=dre32 final
	@mkdir -p build/dre32/own; rm -f build/dre32/own/signoff.status
	$(SIGNOFF) run signoff/dre32.toml $(SIGNOFF_DRE32_OPTIONS); echo $$? > build/dre32/own/signoff.status
	@$(MAKE) --no-print-directory own-checks LEVEL=dre32; checks=$$?; \
	command=$$(cat build/dre32/own/signoff.status 2>/dev/null || echo missing); \
	echo "dre32: sign-off command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

# dre32_150, the speed grade of dre32 with clk_core at 150 MHz, from synthesis on
SIGNOFF_DRE32_150_OPTIONS ?=

signoff-dre32_150:
	@$(MAKE) --no-print-directory LEVEL=dre32_150 final
	@mkdir -p build/dre32_150/own; rm -f build/dre32_150/own/signoff.status
	$(SIGNOFF) run signoff/dre32_150.toml $(SIGNOFF_DRE32_150_OPTIONS); echo $$? > build/dre32_150/own/signoff.status
	@$(MAKE) --no-print-directory own-checks LEVEL=dre32_150; checks=$$?; \
	command=$$(cat build/dre32_150/own/signoff.status 2>/dev/null || echo missing); \
	echo "dre32_150: sign-off command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

signoff:
	@$(MAKE) --no-print-directory signoff-dre; first=$$?; \
	$(MAKE) --no-print-directory signoff-eco1; second=$$?; \
	$(MAKE) --no-print-directory signoff-dre32; third=$$?; \
	$(MAKE) --no-print-directory signoff-dre32_150; fourth=$$?; \
	$(MAKE) --no-print-directory signoff-proofs; proofs=$$?; \
	echo "sign-off of dre exit $$first, of dre_eco1 exit $$second, of dre32 exit $$third, of dre32_150 exit $$fourth, mutant proofs exit $$proofs"; \
	test "$$first" = 0 && test "$$second" = 0 && test "$$third" = 0 && test "$$fourth" = 0 && test "$$proofs" = 0

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: eco1-wires eco1-wires-selftest eco1-arc-causes
.PHONY: gating-report worst-paths slack-classes congestion-map spares sdc-match sdc-match-selftest sdc-match-other level-sdc level-sdc-check eco1 views views-check views-check-sdc views-check-lib views-compare-pins views-compare-models views-compare-grade scan-list scan-list-selftest all synth floorplan place_global place cts route eco final gds picture check-floorplan clean FORCE \
  scan-shift reset-xcheck clock-report check-floorplan-final own-checks own-checks-selftest signoff signoff-dre signoff-eco1 signoff-dre32 signoff-dre32_150 \
  check-floorplan-selftest power-sources power-sources-check pin-reach pin-reach-long pin-reach-selftest pin-table pin-table-check \
  bench-random bench-random-probe sweep-table sweep-table-selftest pin-diodes pin-diodes-selftest spares-check spares-check-selftest
