# Tool commands of the flow, included by the Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
LEC ?= eqcheck
OPENROAD ?= openroad
STA ?= sta
CONVERT ?= convert
KLAYOUT ?= klayout

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SIGNOFF_SDC_DIR ?= /opt/signoff
export FLOW_HOME PDK_ROOT
export TMPDIR = /tmp

# Synthesis
# RTL_LIST, SYNTH_DIR, TOP, WINDOWS (empty where the top sets it), ENGINE_PREFIX and SDC come
# from the Makefile.
SYNTH_SCRIPT = tools/synth.tcl

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	RTL_LIST=$(RTL_LIST) SYNTH_DIR=$(SYNTH_DIR) TOP=$(TOP) WINDOWS=$(WINDOWS) NUM=$(NUM) SDC=$(SDC) \
	  ENGINE_PREFIX=$(ENGINE_PREFIX) CLOCK_GATING=$(CLOCK_GATING) CLOCK_GATING_MIN_BITS='$(CLOCK_GATING_MIN_BITS)' \
	  CLOCK_GATING_EXCEPT='$(CLOCK_GATING_EXCEPT)' \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/$(TOP).units.rpt

# The router's log lines of antenna repair, for the long-wire pin-reach check
ROUTER_ANTENNA_LINES = tools/router_antenna.txt

# The timer's warnings on a constraint that matches nothing, for the constraint check
SDC_UNMATCHED_LINES = tools/sdc_unmatched.txt

# Settings of the place-and-route tool's own, for the stages from the clock tree on
LAYOUT_SETTINGS = tools/layout_settings.tcl

# A layout stage: $(call run_layout,SCRIPT,OUTPUT_DIR,INPUT_DB[,ENVIRONMENT])
define run_layout
	@mkdir -p $(2)
	$(4) NUM=$(NUM) SDC_FILE=$(SDC) DESIGN_NETLIST=$(SYNTH_NETLIST) DESIGN_TOP=$(TOP) OUTPUT_DIR=$(2) INPUT_DB=$(3) \
	  FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) SHIFT_SDC=$(SHIFT_SDC) TOOL_SETTINGS=$(LAYOUT_SETTINGS) \
	  /usr/bin/time -f "stage time %e s, peak %M kB" -o $(2)/time.txt \
	  $(PNR) -exit $(1) > $(2)/$(TOP).log 2>&1 \
	  || { tail -30 $(2)/$(TOP).log; exit 1; }
	@cat $(2)/time.txt
endef

# A layout script on a bad input, which must fail and print the message given:
# $(call run_layout_fails,SCRIPT,OUTPUT_DIR,INPUT_DB,MESSAGE,ENVIRONMENT)
define run_layout_fails
	@mkdir -p $(2)
	@if NUM=$(NUM) DESIGN_TOP=$(TOP) OUTPUT_DIR=$(2) INPUT_DB=$(3) SHIFT_SDC=$(SHIFT_SDC) $(5) \
	  $(PNR) -exit $(1) > $(2)/$(TOP).log 2>&1; then \
	  echo "$(2): passed on a bad input"; exit 1; fi; \
	grep -F -e '$(4)' $(2)/$(TOP).log || { echo "$(2): failed without '$(4)'"; tail -10 $(2)/$(TOP).log; exit 1; }; \
	echo "$(2): failed as it must"
endef

# Extraction of the hand-off views: $(call run_extract,SCRIPT,OUTPUT_DIR)
# OpenROAD extracts from the final DEF, as the sign-off command does. The router's own
# extraction gave 3.6% more wire capacitance than the sign-off's on the same layout.
define run_extract
	@mkdir -p $(2)
	NUM=$(NUM) DESIGN_TOP=$(TOP) OUTPUT_DIR=$(2) /usr/bin/time -f "stage time %e s, peak %M kB" -o $(2)/extract_time.txt \
	  $(OPENROAD) -no_splash -threads $(NUM) -exit $(1) > $(2)/extract.log 2>&1 \
	  || { tail -30 $(2)/extract.log; exit 1; }
	@cat $(2)/extract_time.txt
endef

# Picture of a stage's DEF: $(call run_picture,SCRIPT,DEF,PNG)
# Eight colours keep the file small enough to commit.
define run_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(2)) PICTURE_PNG=$(abspath $(3)) \
	  $(OPENROAD) -no_splash -exit $(1) > $(dir $(3))picture.log 2>&1 \
	  || { tail -20 $(dir $(3))picture.log; exit 1; }
	$(CONVERT) $(3) -colors 8 -strip $(3)
endef

# GDS of a DEF merged with the kit's layouts: $(call run_gds,SCRIPT,DEF,GDS)
define run_gds
	$(KLAYOUT) -zz -r $(1) -rd def_file=$(abspath $(2)) -rd gds_file=$(abspath $(3)) \
	  > $(dir $(3))gds.log 2>&1 || { tail -20 $(dir $(3))gds.log; exit 1; }
	@tail -3 $(dir $(3))gds.log
endef

# Simulation of the own checks
# The checks fill in {files}, {top}, {seed} and {plusargs}. A netlist runs on the kit's cell
# models without their timing, from X, and the SRAM models need FUNCTIONAL.
SIM_RTL = $(SIM) sim --threads 4 -DFUNCTIONAL -f {files} --top {top} --seed {seed} {plusargs}
SIM_NETLIST = $(SIM) sim --threads 4 -nospecify -DFUNCTIONAL -f {files} --top {top} --seed {seed} {plusargs}

# Workload of the register activity, on the RTL with the bench defines. The plusarg puts unpacked
# arrays into the value dump, which leaves them out by default.
SIM_ACTIVITY = $(SIM) sim --threads 4 -DFUNCTIONAL $(BENCH_DEFINES) -f {files} --top {top} --seed {seed} \
  +vcd_arrays {plusargs}

# Testbench in the simulator
# The bench runs in four states. For random_start the engine alone runs in two states, its flops and
# SRAM words drawn from each seed (--two-state=random:SEED on every instance of dre), and the
# simulator compares the results with a four-state run.
SIM_BENCH_DIR = $(BUILD)/bench_sim
SIM_BENCH_LIST = $(SIM_BENCH_DIR)/files.f
SIM_BENCH = $(SIM) sim --threads 4 -DFUNCTIONAL $(BENCH_DEFINES) -f $(SIM_BENCH_LIST) --seed 1
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

$(SIM_BENCH_LIST): FORCE
	@mkdir -p $(SIM_BENCH_DIR)
	@printf '%s\n' $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every run of design.json, and random_start from an unknown start
bench-sim: $(SIM_BENCH_LIST)
	@test -n "$(BENCH_RUNS)" || { echo "no bench runs in design.json"; exit 1; }
	@failed=""; \
	for run in $(BENCH_RUNS) random_start; do \
	  log=$(SIM_BENCH_DIR)/$$run.log; \
	  status=0; \
	  /usr/bin/time -f "%e s" -o $$log.time $(SIM_BENCH) --top dre_tb +test=$$run \
	    +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  if [ $$status = 0 ] && test "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" \
	    && ! grep -q 'BENCH FAIL' $$log; then echo "$$run: BENCH PASS ($$(cat $$log.time))"; \
	  else echo "$$run: failed, exit $$status, see $$log"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed" || { echo "bench runs failed:$$failed"; exit 1; }

bench-random-sim: $(SIM_BENCH_LIST)
	$(check_seeds)
	@failed=""; \
	for seed in $(SEEDS); do \
	  log=$(SIM_BENCH_DIR)/random_start.$$seed.log; \
	  status=0; \
	  $(SIM_BENCH) --top dre_tb --two-state=random:$$seed --two-state-module dre \
	    +start_seed=$$seed +test=random_start +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  if [ $$status = 0 ] && $(call bench_verdict,$$log,$$seed); then echo "seed $$seed: BENCH PASS"; \
	  else echo "seed $$seed: failed, exit $$status, see $$log"; failed="$$failed $$seed"; fi; \
	done; \
	test -z "$$failed" || { echo "random_start failed for seeds$$failed"; exit 1; }

bench-random-probe-sim: $(SIM_BENCH_LIST)
	$(check_seeds)
	@for seed in $(SEEDS); do \
	  echo "seed $$seed"; \
	  $(SIM_BENCH) tb/dre_random_probe.sv --top dre_random_probe --two-state=random:$$seed \
	    --two-state-module dre +test=random_start > $(SIM_BENCH_DIR)/probe.$$seed.log 2>&1; \
	  grep PROBE $(SIM_BENCH_DIR)/probe.$$seed.log || { echo "no probe lines for seed $$seed"; exit 1; }; \
	done

.PHONY: bench-sim bench-random-sim bench-random-probe-sim

# Timer of the own checks, running a Tcl file
STA_RUN = $(STA) -no_splash -threads 4 -exit

tool-versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(LEC) --version
	@$(OPENROAD) -version
	@$(STA) -version
	@$(KLAYOUT) -v

.PHONY: tool-versions

# Equivalence of the placed (equiv) or synthesized (equiv-synth) netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its working folder, so it runs
# in the real build folder with its inputs one folder below. The scan outputs leave both sides,
# and scan_en is held at 0 in the job file. Where synthesis inferred clock gates, the job takes
# a library gate for the enable it stands for (clock_gates: as_enables) and reads synthesis's
# hints. Only exit 0 passes.
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call run_equiv,FOLDER,NETLIST,WHAT)
define run_equiv
	@mkdir -p $(1)
	@set -e; dir=$$(realpath $(1)); test -n "$$dir"; \
	rm -rf "$$dir/in" "$$dir/out"; mkdir -p "$$dir/in" "$$dir/out"; \
	cp $(EQUIV_LIBS) "$$dir/in/"; \
	echo "reference of the RTL"; \
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(WINDOWS),-G WINDOWS=$(WINDOWS)) --remove-port scan_out \
	  --findings "$$dir/in/findings.txt" -o "$$dir/in/ref.v" $(RTL_FILES) \
	  > "$$dir/out/ref.log" 2>&1 || { tail -20 "$$dir/out/ref.log"; exit 1; }; \
	python3 scripts/drop_port.py scan_out < $(2) > "$$dir/in/place.v"; \
	sed 's/@TOP@/$(TOP)/' tools/equiv_place.yaml > "$$dir/job.yaml"; \
	if [ "$(CLOCK_GATING)" = 1 ]; then \
	  test -f $(SYNTH_DIR)/hints/hints.lec || { echo "no clock gating hints in $(SYNTH_DIR)/hints"; exit 1; }; \
	  cp -r $(SYNTH_DIR)/hints "$$dir/in/hints"; \
	  printf '%s\n' 'clock_gates: as_enables' "hints: ['in/hints']" >> "$$dir/job.yaml"; \
	fi; \
	echo "equivalence of the $(3) netlist in $$dir"; \
	status=0; (cd "$$dir" && $(LEC) --config job.yaml > out/run.log 2>&1) || status=$$?; \
	tail -5 "$$dir/out/run.log"; echo "equivalence exit $$status"; test $$status = 0
endef

equiv: $(BUILD)/place/$(TOP).odb tools/equiv_place.yaml scripts/drop_port.py
	$(call run_equiv,$(BUILD)/equiv,$(BUILD)/place/$(TOP).v,placed)

equiv-synth: $(SYNTH_NETLIST) tools/equiv_place.yaml scripts/drop_port.py
	$(call run_equiv,$(BUILD)/equiv_synth,$(SYNTH_NETLIST),synthesized)

.PHONY: equiv equiv-synth
