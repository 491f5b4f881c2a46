# command lines of synthesis (gatesyn), layout (laypnr), equivalence (eqcheck) and pictures (openroad)

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
EQUIV_TOOL   := eqcheck
PICTURE_TOOL := openroad

# synthesis of one level: $(1) output folder; settings come from exported variables
synthesize = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# equivalence reference of the RTL: $(1) top, $(2) output file, $(3) sources, $(4) ports to remove, $(5) macro libraries
reference = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(5),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) --findings $(2).findings -o $(2) \
	-y $(RTL_DIR) $(3) > $(2).log 2>&1

# one layout stage: $(1) script, $(2) log
layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1

# a level's DEF merged with the layouts of its cells and blocks (KLayout): $(1) DEF, $(2) GDS, $(3) top cell,
# $(4) technology file, $(5) LEF files, $(6) cell layouts, $(7) block layouts, $(8) log
STREAM_TOOL := klayout
stream = $(STREAM_TOOL) -zz -r flow/stream.py -rd design=$(1) -rd out=$(2) -rd top=$(3) -rd tech=$(4) \
	-rd lefs="$(5)" -rd cells="$(6)" -rd blocks="$(7)" > $(8) 2>&1

# a picture of a placed DEF: $(1) script, $(2) log
picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1

# messages in a layout log that fail the stage: an SDC name that matches nothing, an exception that covers nothing, errors
layout_log_faults = grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[ERROR |^Error' $(1)

# Equivalence of a stitched netlist with the RTL, scan_en held at 0 and scan_out taken off both: $(1) level,
# $(2) database, $(3) sources, $(4) macro libraries, $(5) the real folder of the check. eqcheck refuses links
# and inputs in its working folder, so it runs in that folder with its inputs one folder below.
define equivalence_rule
equivalence: $(2) flow/equivalence_netlist.tcl
	rm -rf $(5) && mkdir -p $(5)/inputs $(BUILD)/$(1)/logs
	export LEVEL=$(1) EQUIVALENCE_NETLIST=$(5)/inputs/netlist.v && \
	  $$(call layout,flow/equivalence_netlist.tcl,$(BUILD)/$(1)/logs/equivalence_netlist.log)
	$$(call reference,$(1),$(5)/inputs/reference.v,$(3),scan_out,$(4))
	cp -r $(BUILD)/$(1)/synth/stages $(5)/inputs/stages
	for lib in $$(SLOW_LIBS) $(4); do \
	  name=$$$$(basename $$$$lib .gz); \
	  if [[ $$$$lib == *.gz ]]; then zcat $$$$lib > $(5)/inputs/$$$$name; else cp $$$$lib $(5)/inputs/$$$$name; fi; \
	done
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$$$(cd $(5) && ls inputs/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: 1500"; \
	  echo "threads: $$(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(5)/job.yaml
	cd $(5) && $$(EQUIV_TOOL) --config job.yaml > run.log 2>&1 && echo "$(1): equivalent" || \
	  { echo "$(1): not proved equivalent, see $(5)/run.log"; exit 1; }

.PHONY: eqcheck
eqcheck: equivalence
endef

# simulation (poppy) of the scan shift and reset checks: four states, compiled and run in one call

SIM_TOOL    := poppy
SIM_THREADS ?= 4

# one simulation: $(1) top, $(2) file list, $(3) plusargs, $(4) log
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) -f $(2) $(3) > $(4) 2>&1

# timing checks of the routed levels (laypnr): flat timing reads each partition copy's parasitics with
# read_spef -path, which needs link_design -hier, and the final databases are in laypnr's own format
CHECK_TOOL    := $(LAYOUT_TOOL)
CHECK_THREADS ?= 2
check_run     := $(CHECK_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit
