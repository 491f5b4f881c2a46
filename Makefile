SHELL := /bin/bash
.DEFAULT_GOAL := bank-place

THREADS      ?= 8
BUILD        := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR      := rtl
SDC_HELPER_DIR := /opt/signoff

include tools/tools.mk

# kit: three threshold flavours at each corner, macros' views last
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR   := $(PLATFORM_DIR)/lef
FLAVOURS  := RVT LVT SLVT
cell_libs  = $(foreach vt,$(FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_LIBS    := $(call cell_libs,SS)
FAST_LIBS    := $(call cell_libs,FF)
TYPICAL_LIBS := $(call cell_libs,TT)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(addprefix $(LEF_DIR)/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
export PLATFORM_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS TECH_LEF CELL_LEFS THREADS RTL_DIR SDC_HELPER_DIR

# synthesis: flops only as DFFHQN, which have scan twins; no scan flop or clock gate but the instantiated ICGx1
SYNTH_PERIOD ?= 833.3
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
	ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
RTL_SOURCES  := $(wildcard $(RTL_DIR)/*.sv)

# layout: the same cells, but the scan flops may be sized
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) SDFL*
export LAYOUT_DONT_USE

# content stamps: a step runs when the sum over its inputs and settings differs from the one stored beside its output
# $(1) output, $(2) input files, $(3) settings, $(4) command
define when_changed
	@mkdir -p $(dir $(1))
	@sum=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -s $(1) ] && [ "$$(cat $(1).sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): building"; rm -f $(1).sum; \
	  if $(4); then echo $$sum > $(1).sum; else rm -f $(1); echo "$(1): failed"; exit 1; fi; \
	fi
endef

.PHONY: FORCE
FORCE:

# synthesis of one level: $(1) level, $(2) top files, $(3) settings as VAR=value words, $(4) extra inputs
define synthesis_rule
$(BUILD)/$(1)/synth/$(1).v: $(RTL_SOURCES) constraints/$(1).sdc tools/synth.tcl tools/tools.mk $(4) FORCE
	$$(call when_changed,$$@,$(RTL_SOURCES) constraints/$(1).sdc tools/synth.tcl tools/tools.mk $(4),$(2) $(3) $(DONT_USE) $(SYNTH_PERIOD),\
	  ( rm -rf $(BUILD)/$(1)/synth/stages && export SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_FILES="$(2)" \
	    SYNTH_SDC=constraints/$(1).sdc SYNTH_PERIOD=$(SYNTH_PERIOD) SYNTH_DONT_USE="$(DONT_USE)" $(3) && \
	    $(call synthesize,$(BUILD)/$(1)/synth) ))
endef

# layout stages in order; each reads the database of the one before
STAGES := floorplan macros pins taps grid scan_swap global_place scan_stitch repair detail_place \
	clock_tree clock_repair global_route detail_route route_repair fill final
stage_index  = $(strip $(foreach i,$(shell seq $(words $(STAGES))),$(if $(filter $(1),$(word $(i),$(STAGES))),$(i))))
stage_odb    = $(BUILD)/$(1)/pnr/$(call stage_index,$(2))_$(2).odb
previous_odb = $(if $(filter 1,$(call stage_index,$(2))),,$(BUILD)/$(1)/pnr/$(shell expr $(call stage_index,$(2)) - 1)_$(word $(shell expr $(call stage_index,$(2)) - 1),$(STAGES)).odb)

# $(1) level, $(2) stage, $(3) level inputs (netlist, views)
define stage_rule
$(call stage_odb,$(1),$(2)): $(call previous_odb,$(1),$(2)) flow/$(2).tcl flow/common.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(3) FORCE
	$$(call when_changed,$$@,$(call previous_odb,$(1),$(2)) flow/$(2).tcl flow/common.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(3),$(LAYOUT_DONT_USE),\
	  ( mkdir -p $(BUILD)/$(1)/logs && export LEVEL=$(1) PREVIOUS_ODB=$(call previous_odb,$(1),$(2)) OUTPUT_ODB=$$@ && \
	    $(call layout,flow/$(2).tcl,$(BUILD)/$(1)/logs/$(call stage_index,$(2))_$(2).log) && \
	    ! $(call layout_log_faults,$(BUILD)/$(1)/logs/$(call stage_index,$(2))_$(2).log) ))
endef

# reports of the placed level at the frozen period and at the 1.2 GHz period: $(1) level
define report_rule
$(BUILD)/$(1)/reports/timing_869.6.rpt $(BUILD)/$(1)/reports/timing_833.3.rpt: $(BUILD)/$(1)/reports/%.rpt: \
		$(call stage_odb,$(1),detail_place) flow/report.tcl flow/common.tcl flow/$(1).cfg.tcl constraints/$(1).sdc FORCE
	$$(call when_changed,$$@,$(call stage_odb,$(1),detail_place) flow/report.tcl flow/common.tcl flow/$(1).cfg.tcl constraints/$(1).sdc,,\
	  ( export LEVEL=$(1) CLK_PERIOD=$$(subst timing_,,$$*) && \
	    $(call layout,flow/report.tcl,$(BUILD)/$(1)/logs/report_$$(subst timing_,,$$*).log) ))

$(BUILD)/$(1)/reports/$(1)_placed.png: $(BUILD)/$(1)/pnr/$(1)_placed.def flow/picture.tcl FORCE
	$$(call when_changed,$$@,$(BUILD)/$(1)/pnr/$(1)_placed.def flow/picture.tcl,,\
	  ( export LEVEL=$(1) && $(call picture,flow/picture.tcl,$(BUILD)/$(1)/logs/picture.log) ))

$(BUILD)/$(1)/pnr/$(1)_placed.def: $(call stage_odb,$(1),detail_place)
	@test -s $$@
endef

# final files of a routed level, written by the last stage, and its layout merged with the cells' and blocks':
# $(1) level, $(2) layouts of hardened blocks
FINAL_FILES = $(addprefix $(BUILD)/$(1)/final/$(1),.odb .def .v .sdc .spef)
define final_rule
$(call FINAL_FILES,$(1)): $(call stage_odb,$(1),final)
	@test -s $$@

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def flow/stream.py $(2) FORCE
	$$(call when_changed,$$@,$(BUILD)/$(1)/final/$(1).def flow/stream.py $(2),$(GDS_FILES),\
	  ( cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/$(1)/final/asap7.lyt && \
	    $(call stream,$(BUILD)/$(1)/final/$(1).def,$$@,$(1),$(BUILD)/$(1)/final/asap7.lyt,$(TECH_LEF) $(CELL_LEFS) $(3),$(GDS_FILES),$(2),$(BUILD)/$(1)/logs/stream.log) ))
endef
GDS_FILES := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)

# tag_bank: the hardened partition
BANK_NETLIST := $(BUILD)/tag_bank/synth/tag_bank.v
BANK_SETTINGS := SYNTH_RESETS=rst_n SYNTH_BLACKBOXES= SYNTH_PARAMETERS="$(BANK_PARAMETERS)" \
	SYNTH_MACRO_LIBS="$(LIB_DIR)/fakeram_256x128.lib" SYNTH_MACRO_LEFS="$(LEF_DIR)/fakeram_256x128.lef"
$(eval $(call synthesis_rule,tag_bank,$(RTL_DIR)/juliaca_pkg.sv $(RTL_DIR)/tag_bank.sv,$(BANK_SETTINGS)))
$(foreach stage,$(STAGES),$(eval $(call stage_rule,tag_bank,$(stage),$(BANK_NETLIST))))
$(eval $(call report_rule,tag_bank))
$(eval $(call final_rule,tag_bank,,$(LEF_DIR)/fakeram_256x128.lef))

# views of the routed partition for the top: the abstract, and one session for each corner's timing
BANK_VIEWS := $(addprefix $(BUILD)/tag_bank/views/,tag_bank.lef tag_bank_ss.lib tag_bank_ff.lib tag_bank_tt.lib)
TOP_VIEWS := $(addprefix $(BUILD)/juliaca/views/,juliaca.lef juliaca_ss.lib juliaca_ff.lib juliaca_tt.lib)
define view_rule
$(1): $(BUILD)/tag_bank/final/tag_bank.odb $(BUILD)/tag_bank/final/tag_bank.spef flow/views.tcl flow/common.tcl \
		flow/tag_bank.cfg.tcl constraints/tag_bank.sdc constraints/tag_bank_views.sdc FORCE
	$$(call when_changed,$$@,$(BUILD)/tag_bank/final/tag_bank.odb $(BUILD)/tag_bank/final/tag_bank.spef flow/views.tcl flow/common.tcl flow/tag_bank.cfg.tcl \
	  constraints/tag_bank.sdc constraints/tag_bank_views.sdc,$(notdir $(1)),\
	  ( export LEVEL=tag_bank VIEW=$(notdir $(1)) && $(call layout,flow/views.tcl,$(BUILD)/tag_bank/logs/view_$(notdir $(1)).log) ))
endef
$(foreach view,$(BANK_VIEWS),$(eval $(call view_rule,$(view))))

# juliaca: the top, with four copies of the partition's abstract
TOP_NETLIST := $(BUILD)/juliaca/synth/juliaca.v
TOP_SETTINGS := SYNTH_RESETS="rst_n ring_rst_n" SYNTH_BLACKBOXES=tag_bank SYNTH_PARAMETERS= \
	SYNTH_MACRO_LIBS="$(LIB_DIR)/fakeram7_64x256.lib $(BUILD)/tag_bank/views/tag_bank_ss.lib" \
	SYNTH_MACRO_LEFS="$(LEF_DIR)/fakeram7_64x256.lef $(BUILD)/tag_bank/views/tag_bank.lef"
$(eval $(call synthesis_rule,juliaca,$(RTL_DIR)/juliaca_pkg.sv $(RTL_DIR)/juliaca.sv,$(TOP_SETTINGS),$(BANK_VIEWS)))
$(foreach stage,$(STAGES),$(eval $(call stage_rule,juliaca,$(stage),$(TOP_NETLIST) $(BANK_VIEWS))))
$(eval $(call report_rule,juliaca))
$(eval $(call final_rule,juliaca,$(BUILD)/tag_bank/final/tag_bank.gds,$(LEF_DIR)/fakeram7_64x256.lef $(BUILD)/tag_bank/views/tag_bank.lef))

# the placed levels
.PHONY: bank-synth bank-place bank-views top-synth top-place
bank-synth: $(BANK_NETLIST)
bank-place: $(call stage_odb,tag_bank,detail_place) $(BUILD)/tag_bank/reports/timing_869.6.rpt \
	$(BUILD)/tag_bank/reports/timing_833.3.rpt $(BUILD)/tag_bank/reports/tag_bank_placed.png
bank-views: $(BANK_VIEWS)
top-synth: $(TOP_NETLIST)
top-place: $(call stage_odb,juliaca,detail_place) $(BUILD)/juliaca/reports/timing_869.6.rpt \
	$(BUILD)/juliaca/reports/timing_833.3.rpt $(BUILD)/juliaca/reports/juliaca_placed.png

# the routed levels and their hand-off views: the base alone, or both revisions
.PHONY: bank-route bank-final top-route top-final handoff-base handoff
bank-route: $(call stage_odb,tag_bank,route_repair)
bank-final: $(call FINAL_FILES,tag_bank) $(BUILD)/tag_bank/final/tag_bank.gds
top-route: $(call stage_odb,juliaca,route_repair)
top-final: $(call FINAL_FILES,juliaca) $(BUILD)/juliaca/final/juliaca.gds
handoff-base: bank-final bank-views top-final $(TOP_VIEWS)
handoff: handoff-base eco

# pictures of the routed levels from their DEFs, with cell and macro outlines but no wires, and each hardened block
# drawn from its own DEF: $(1) level, $(2) width in pixels, $(3) macro LEFs, $(4) DEFs of hardened blocks
define final_picture_rule
$(BUILD)/$(1)/reports/$(1)_final.png: $(BUILD)/$(1)/final/$(1).def $(3) $(4) flow/layout_picture.py FORCE
	$$(call when_changed,$$@,$(BUILD)/$(1)/final/$(1).def $(3) $(4) flow/layout_picture.py,$(2),\
	  $(PYTHON_EXE) flow/layout_picture.py $(BUILD)/$(1)/final/$(1).def $$@ --width $(2) --lefs $(TECH_LEF) $(CELL_LEFS) $(3) \
	    $(if $(4),--blocks $(4)) > $(BUILD)/$(1)/logs/final_picture.log 2>&1)
endef
$(eval $(call final_picture_rule,tag_bank,500,$(LEF_DIR)/fakeram_256x128.lef))
$(eval $(call final_picture_rule,juliaca,900,$(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_64x256.lef \
	$(BUILD)/tag_bank/views/tag_bank.lef,$(BUILD)/tag_bank/final/tag_bank.def))

.PHONY: pictures
pictures: $(BUILD)/tag_bank/reports/tag_bank_final.png $(BUILD)/juliaca/reports/juliaca_final.png

# the top's abstract and timing views, for the chip, one session for each corner
define top_view_rule
$(1): $(BUILD)/juliaca/final/juliaca.odb $(BUILD)/juliaca/final/juliaca.spef $(BANK_VIEWS) flow/views.tcl flow/common.tcl \
		flow/juliaca.cfg.tcl constraints/juliaca.sdc constraints/juliaca_views.sdc FORCE
	$$(call when_changed,$$@,$(BUILD)/juliaca/final/juliaca.odb $(BUILD)/juliaca/final/juliaca.spef $(BANK_VIEWS) flow/views.tcl flow/common.tcl \
	  flow/juliaca.cfg.tcl constraints/juliaca.sdc constraints/juliaca_views.sdc,$(notdir $(1)),\
	  ( export LEVEL=juliaca VIEW=$(notdir $(1)) && $(call layout,flow/views.tcl,$(BUILD)/juliaca/logs/view_$(notdir $(1)).log) ))
endef
$(foreach view,$(TOP_VIEWS),$(eval $(call top_view_rule,$(view))))

# CI: the partition through global placement and scan stitching; each stage stops on its own checks
.PHONY: ci-flow
ci-flow: $(call stage_odb,tag_bank,scan_stitch)

# CI: the partition's detailed placement for the floorplan check, without the reports and picture of bank-place
.PHONY: ci-place
ci-place: $(BUILD)/tag_bank/pnr/tag_bank_placed.def

# equivalence of the stitched netlist of the CI flow with the RTL, the rule in tools.mk; the check runs in a
# folder reached without links
.PHONY: equivalence
EQUIVALENCE_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/tag_bank/equivalence
$(eval $(call equivalence_rule,tag_bank,$(call stage_odb,tag_bank,scan_stitch),$(RTL_DIR)/juliaca_pkg.sv $(RTL_DIR)/tag_bank.sv,\
	$(LIB_DIR)/fakeram_256x128.lib,$(EQUIVALENCE_DIR)))

# the placed partition as a DEF, for the sign-off command's early run and the floorplan check
$(BUILD)/tag_bank/pnr/tag_bank_stitched.def: $(call stage_odb,tag_bank,scan_stitch) flow/write_def.tcl FORCE
	$(call when_changed,$@,$(call stage_odb,tag_bank,scan_stitch) flow/write_def.tcl,,\
	  ( export LEVEL=tag_bank INPUT_ODB=$< OUTPUT_DEF=$@ && $(call layout,flow/write_def.tcl,$(BUILD)/tag_bank/logs/write_def_stitched.log) ))

# the sign-off command's early run of each level: constraints and taps before routing
.PHONY: ci-early-bank ci-early-top
ci-early-bank: $(BUILD)/tag_bank/pnr/tag_bank_stitched.def
	signoff run signoff/tag_bank.toml --early $< --out $(BUILD)/signoff/tag_bank.early
ci-early-top: $(TOP_NETLIST)
	signoff run signoff/juliaca.toml --early $< --out $(BUILD)/signoff/juliaca.early

# floorplan and scan targets of the placed levels, and the same check on planted faults
FLOORPLAN_LEVELS ?= tag_bank juliaca
.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	@status=0; for level in $(or $(LEVEL),$(FLOORPLAN_LEVELS)); do \
	  LEVEL=$$level openroad -no_init -exit scripts/check_floorplan.tcl || status=1; done; exit $$status
check-floorplan-bad:
	scripts/check_floorplan_cases.sh

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model model

# every CI step with its tally
.PHONY: ci
ci:
	scripts/ci.sh

# scan shift through all 24 chains of the placed levels, flat, on cell models read from the typical Liberty. It
# takes the netlists and stitch reports that bank-place and top-place leave, and rebuilds neither.
SCAN_SIM     := $(BUILD)/scan_sim
SCAN_NETLISTS := $(BUILD)/tag_bank/pnr/tag_bank_placed.v $(BUILD)/juliaca/pnr/juliaca_placed.v
SCAN_INPUTS  := $(SCAN_NETLISTS) $(BUILD)/tag_bank/reports/scan_chains.rpt $(BUILD)/juliaca/reports/scan_chains.rpt
SCAN_CASES   := $(wildcard tests/cases/scan_*.expected)
scan_run = tests/scan/prepare.sh $(SCAN_SIM)/$(1) $(if $(3),$(3),$(SCAN_INPUTS)) $(SCAN_SIM)/cells.v $(2) && \
	{ $(call simulate,scan_tb,$(SCAN_SIM)/$(1)/files.f,+lengths=$(SCAN_SIM)/$(1)/lengths.txt,$(SCAN_SIM)/$(1)/run.log); \
	  echo $$? > $(SCAN_SIM)/$(1)/status; } && tests/verdict.sh "scan shift" $(SCAN_SIM)/$(1)/run.log $(SCAN_SIM)/$(1)/status $(2)

# The Liberty gives no function for the tap cell and the clock gate, so neither is modelled here. The tap cells
# are dropped from the netlist copies, and the clock gate's model is in models/.
$(SCAN_SIM)/cells.v: $(TYPICAL_LIBS)
	@mkdir -p $(SCAN_SIM)
	yosys -q -l $(SCAN_SIM)/cells.log -p "$(foreach lib,$(TYPICAL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

.PHONY: scan-sim scan-sim-bad scan-sim-eco
scan-sim: $(SCAN_INPUTS) $(SCAN_SIM)/cells.v
	@$(call scan_run,placed,)

# the same on the routed netlists of the 1.2 GHz revision, whose chains are the base's; it rebuilds no layout
SCAN_ECO_INPUTS := $(BUILD)/eco/tag_bank/final/tag_bank.v $(BUILD)/eco/juliaca/final/juliaca.v \
	$(BUILD)/tag_bank/reports/scan_chains.rpt $(BUILD)/juliaca/reports/scan_chains.rpt
scan-sim-eco: $(SCAN_SIM)/cells.v
	@for file in $(SCAN_ECO_INPUTS); do test -s $$file || { echo "scan-sim-eco: $$file is missing"; exit 1; }; done
	@$(call scan_run,eco,,$(SCAN_ECO_INPUTS))

scan-sim-bad: $(SCAN_INPUTS) $(SCAN_SIM)/cells.v
	@test -n "$(SCAN_CASES)" || { echo "scan-sim-bad: no cases in tests/cases"; exit 1; }
	@status=0; for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .expected); $(call scan_run,$$name,$$case) || status=1; done; exit $$status

# four-state reset from unknown, of the RTL and of the placed netlists, and the same on copies with a reset removed
RESET_SIM    := $(BUILD)/reset_sim
RESET_CASES  := $(wildcard tests/cases/reset_*.expected)
reset_run = tests/reset/prepare.sh $(RESET_SIM)/$(1) $(2) $(SCAN_NETLISTS) $(SCAN_SIM)/cells.v $(3) && \
	{ $(call simulate,reset_tb,$(RESET_SIM)/$(1)/files.f,,$(RESET_SIM)/$(1)/run.log); \
	  echo $$? > $(RESET_SIM)/$(1)/status; } && tests/verdict.sh reset $(RESET_SIM)/$(1)/run.log $(RESET_SIM)/$(1)/status $(3)

.PHONY: reset-sim reset-sim-netlist reset-sim-bad
reset-sim: $(RTL_SOURCES)
	@$(call reset_run,rtl,rtl,)

reset-sim-netlist: $(SCAN_NETLISTS) $(SCAN_SIM)/cells.v
	@$(call reset_run,netlist,netlist,)

reset-sim-bad: $(RTL_SOURCES) $(SCAN_NETLISTS) $(SCAN_SIM)/cells.v
	@test -n "$(RESET_CASES)" || { echo "reset-sim-bad: no cases in tests/cases"; exit 1; }
	@status=0; for case in $(RESET_CASES); do \
	  name=$$(basename $$case .expected); $(call reset_run,$$name,case,$$case) || status=1; done; exit $$status

# flat timing of the routed top with the partition's netlist and parasitics in each of its four copies, one session
# a corner, and the same check on a case that must fail; both read the final files that exist and rebuild nothing
.PHONY: flat-timing flat-timing-bad flat-timing-eco
flat-timing:
	@mkdir -p $(BUILD)/flat_timing
	@status=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner $(check_run) scripts/flat_timing.tcl > $(BUILD)/flat_timing/$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |^    |^flat timing' $(BUILD)/flat_timing/$$corner.log; \
	done; exit $$status

flat-timing-bad:
	@CHECK_RUN="$(check_run)" scripts/check_cases.sh flat_timing

# the same on the 1.2 GHz revision: the ECO top with the ECO partition in its four copies, at 833.3 ps
flat-timing-eco:
	@mkdir -p $(BUILD)/flat_timing_eco
	@status=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_REPORTS=$(BUILD)/flat_timing_eco/$$corner CLK_PERIOD=833.3 \
	  FLAT_TOP_NETLIST=$(BUILD)/eco/juliaca/final/juliaca.v FLAT_TOP_SPEF=$(BUILD)/eco/juliaca/final/juliaca.spef \
	  FLAT_BANK_NETLIST=$(BUILD)/eco/tag_bank/final/tag_bank.v FLAT_BANK_SPEF=$(BUILD)/eco/tag_bank/final/tag_bank.spef \
	  $(check_run) scripts/flat_timing.tcl > $(BUILD)/flat_timing_eco/$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |^    |^flat timing' $(BUILD)/flat_timing_eco/$$corner.log; \
	done; exit $$status

# clock tree budgets of the plan on each level's final database at the slow corner; the top takes the partition's
# insertion delay from the partition's run just before
.PHONY: check-clocks check-clocks-bad
check-clocks:
	@mkdir -p $(BUILD)/check_clocks
	@rm -f $(BUILD)/check_clocks/tag_bank/figures.txt
	@status=0; for level in tag_bank juliaca; do \
	  LEVEL=$$level $(check_run) scripts/check_clocks.tcl > $(BUILD)/check_clocks/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |registers of clk|^clock budgets' $(BUILD)/check_clocks/$$level.log; \
	done; exit $$status

check-clocks-bad:
	@CHECK_RUN="$(check_run)" scripts/check_cases.sh check_clocks

# reset entry and tree timing of each level in the functional mode at the slow corner, on the final database and
# its extraction, or on the placed database with placement estimates where that is newer; and the same check on
# planted cases
.PHONY: check-resets check-resets-bad
check-resets:
	@mkdir -p $(BUILD)/check_resets
	@status=0; for level in tag_bank juliaca; do \
	  LEVEL=$$level $(check_run) scripts/check_resets.tcl > $(BUILD)/check_resets/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |^reset timing' $(BUILD)/check_resets/$$level.log; \
	done; exit $$status

check-resets-bad:
	@CHECK_RUN="$(check_run)" scripts/check_cases.sh check_resets

# every level rebuilt to GDS, the sign-off command on each level and the project's own checks; outside CI
.PHONY: signoff
signoff:
	scripts/signoff.sh

# unit testbenches of the partition, the east units and the top
.PHONY: unit
unit:
	tests/bank/run.sh
	tests/east/run.sh
	tests/top/run.sh

# the SNOOPS_DONE order and the merge's bounds of release 1.1 on its patched RTL, and on 1.0's RTL, where the
# testbench must fail
.PHONY: unit-fix unit-fix-bad
unit-fix: fix-src
	tests/fix/run.sh $(FIX_SRC)/rtl $(BUILD)/tests/fix
unit-fix-bad:
	@mkdir -p $(BUILD)/tests
	@tests/fix/run.sh $(RTL_DIR) $(BUILD)/tests/fix_bad > $(BUILD)/tests/fix_bad.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) tb_fix' $(BUILD)/tests/fix_bad.log; \
	  if [ $$status -ne 0 ] && grep -qE '^FAIL tb_fix [a-z_]+ ' $(BUILD)/tests/fix_bad.log; then \
	    echo "unit-fix-bad: fails on 1.0's RTL, as it must"; \
	  else echo "unit-fix-bad: did not fail on 1.0's RTL"; exit 1; fi

# Equivalence proofs of the mutants that every bench run survives, at the ports of their cut, and the same flow
# on planted cases that must come out different. Each proof runs on one core.
.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	tests/mutants/prove.py --out $(BUILD)/mutant_proofs
mutant-proofs-bad:
	tests/mutants/prove.py --bad --out $(BUILD)/mutant_proofs_bad

# The bench's run of retried requests and their credits alone, also one of the sign-off bench's runs. It passes
# only on BENCH PASS with no BENCH FAIL.
.PHONY: retry-credit
retry-credit:
	@mkdir -p $(BUILD)/retry_credit
	verilator --binary --timing -j 4 -f tb/files.f --top-module juliaca_tb -Mdir $(BUILD)/retry_credit/obj \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -Wno-fatal -Wno-lint -Wno-style > $(BUILD)/retry_credit/build.log 2>&1
	@$(BUILD)/retry_credit/obj/Vjuliaca_tb +test=retry_credit +period_ns=0.8696 > $(BUILD)/retry_credit/run.log 2>&1; \
	  grep -E 'BENCH (PASS|FAIL|ERROR)' $(BUILD)/retry_credit/run.log | tail -n 5; \
	  grep -q '^BENCH PASS' $(BUILD)/retry_credit/run.log && ! grep -q 'BENCH FAIL' $(BUILD)/retry_credit/run.log

# The STATUS counter bench alone, which the sign-off's coverage and mutants checks run as an extra bench. It passes
# only on BENCH PASS with no BENCH FAIL. STATUS_RTL names another copy of the RTL, such as release 1.1's.
STATUS_RTL   ?= $(RTL_DIR)
STATUS_OUT   := $(BUILD)/status_bench/$(subst /,_,$(STATUS_RTL))
STATUS_FILES  = $(patsubst rtl/%,$(STATUS_RTL)/%,$(filter rtl/% models/%,$(shell cat tb/files.f)))
.PHONY: status-bench
status-bench:
	@mkdir -p $(STATUS_OUT)
	verilator --binary --timing -j 4 -I$(STATUS_RTL) --top-module juliaca_status_tb -Mdir $(STATUS_OUT)/obj \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
	  $(STATUS_FILES) tests/status/juliaca_status_tb.sv > $(STATUS_OUT)/build.log 2>&1
	@$(STATUS_OUT)/obj/Vjuliaca_status_tb +period_ns=0.8696 > $(STATUS_OUT)/run.log 2>&1; \
	  grep -E 'BENCH (PASS|FAIL)' $(STATUS_OUT)/run.log | tail -n 20; \
	  grep -q '^BENCH PASS' $(STATUS_OUT)/run.log && ! grep -q 'BENCH FAIL' $(STATUS_OUT)/run.log

# the top's IR-drop feed points, from its M9 strap settings; the result is committed
signoff/juliaca.bumps.toml: flow/juliaca.cfg.tcl scripts/bump_sources.py
	python3 scripts/bump_sources.py flow/juliaca.cfg.tcl $@

# Timing ECO of the 1.2 GHz revision on each level's routed base, everything under build/eco: the base timed at the
# ECO period on the sign-off command's parasitics, up to four rounds each timed on its own extraction, then the
# best round's final files, GDS and views. The base's database, constraints and scripts are inputs and stay as they are.
ECO         := $(BUILD)/eco
ECO_PERIOD  := 833.3
ECO_ROUNDS  := 1 2 3 4
ECO_SCRIPTS := eco/session.tcl eco/classes.tcl flow/common.tcl
ECO_VIEWS   := $(addprefix $(ECO)/tag_bank/views/,tag_bank.lef tag_bank_ss.lib tag_bank_ff.lib tag_bank_tt.lib)
ECO_TOP_VIEWS := $(addprefix $(ECO)/juliaca/views/,juliaca.lef juliaca_ss.lib juliaca_ff.lib juliaca_tt.lib)
eco_round_odb = $(if $(filter 0,$(2)),$(BUILD)/$(1)/final/$(1).odb,$(ECO)/$(1)/round$(2).odb)
eco_round_spefs = $(if $(filter 0,$(2)),slow $(BUILD)/signoff/$(1).base_slack/parasitics/SS.spef \
	fast $(BUILD)/signoff/$(1).base_slack/parasitics/FF.spef,slow $(ECO)/$(1)/round$(2).spef fast $(ECO)/$(1)/round$(2).spef)
eco_step = $(if $(filter 0,$(1)),base,round$(1))
eco_history = $(foreach k,0 $(filter-out $(1),$(wordlist 1,$(1),$(ECO_ROUNDS))),$(ECO)/$(2)/figures_$(call eco_step,$(k)).tsv)
eco_env = LEVEL=$(1) ECO_DIR=$(ECO)/$(1) CLK_PERIOD=$(ECO_PERIOD) ECO_VIEWS=$(ECO)/tag_bank/views

# $(1) level, $(2) inputs of the level's timing (the ECO partition's views at the top)
define eco_rule
$(BUILD)/signoff/$(1).base_slack/parasitics/SS.spef: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds signoff/$(1).toml FORCE
	$$(call when_changed,$$@,$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds signoff/$(1).toml,,\
	  ( rm -rf $(BUILD)/signoff/$(1).base_slack && signoff run signoff/$(1).toml --only slack -j 4 --out $(BUILD)/signoff/$(1).base_slack \
	      > $(BUILD)/signoff/$(1).base_slack.log 2>&1; test -s $$@ && test -s $(BUILD)/signoff/$(1).base_slack/parasitics/FF.spef ))

$(BUILD)/signoff/$(1).base_slack/parasitics/FF.spef: $(BUILD)/signoff/$(1).base_slack/parasitics/SS.spef
	@test -s $$@

$(ECO)/$(1)/figures_base.tsv: $(BUILD)/$(1)/final/$(1).odb $(BUILD)/signoff/$(1).base_slack/parasitics/FF.spef \
		eco/measure.tcl $(ECO_SCRIPTS) flow/$(1).cfg.tcl constraints/$(1).sdc $(2) FORCE
	$$(call when_changed,$$@,$(BUILD)/$(1)/final/$(1).odb $(BUILD)/signoff/$(1).base_slack/parasitics/SS.spef \
	  $(BUILD)/signoff/$(1).base_slack/parasitics/FF.spef eco/measure.tcl $(ECO_SCRIPTS) flow/$(1).cfg.tcl constraints/$(1).sdc $(2),$(ECO_PERIOD),\
	  ( mkdir -p $(ECO)/$(1)/logs && rm -f $(ECO)/$(1)/base_cells.tsv && \
	    export $(call eco_env,$(1)) ECO_STEP=base ECO_ODB=$(BUILD)/$(1)/final/$(1).odb \
	      ECO_SPEFS="$(call eco_round_spefs,$(1),0)" ECO_CELLS=$(ECO)/$(1)/base_cells.tsv && \
	    $(call layout,eco/measure.tcl,$(ECO)/$(1)/logs/measure_base.log) ))

$(ECO)/$(1)/base_cells.tsv: $(ECO)/$(1)/figures_base.tsv
	@test -s $$@
endef

# round $(2) of level $(1), and its measure on its own extraction; $(3) inputs of the level's timing
define eco_round_rule
$(ECO)/$(1)/round$(2).odb: $(call eco_round_odb,$(1),$(shell expr $(2) - 1)) $(call eco_history,$(2),$(1)) \
		$(ECO)/$(1)/base_cells.tsv eco/round.tcl $(ECO_SCRIPTS) flow/$(1).cfg.tcl constraints/$(1).sdc $(3) FORCE
	$$(call when_changed,$$@,$(call eco_round_odb,$(1),$(shell expr $(2) - 1)) $(call eco_history,$(2),$(1)) \
	  $(filter %.spef,$(call eco_round_spefs,$(1),$(shell expr $(2) - 1))) $(ECO)/$(1)/base_cells.tsv eco/round.tcl \
	  $(ECO_SCRIPTS) flow/$(1).cfg.tcl constraints/$(1).sdc $(3),$(ECO_PERIOD),\
	  ( export $(call eco_env,$(1)) ECO_STEP=round$(2) ECO_ODB=$(call eco_round_odb,$(1),$(shell expr $(2) - 1)) \
	      ECO_SPEFS="$(call eco_round_spefs,$(1),$(shell expr $(2) - 1))" ECO_CELLS=$(ECO)/$(1)/base_cells.tsv \
	      ECO_OUT=$(ECO)/$(1)/round$(2) ECO_HISTORY="$(call eco_history,$(2),$(1))" && \
	    $(call layout,eco/round.tcl,$(ECO)/$(1)/logs/round$(2).log) && \
	    ! $(call layout_log_faults,$(ECO)/$(1)/logs/round$(2).log) ))

$(ECO)/$(1)/round$(2).spef: $(ECO)/$(1)/round$(2).odb
	@test -s $$@

$(ECO)/$(1)/figures_round$(2).tsv: $(ECO)/$(1)/round$(2).odb $(ECO)/$(1)/round$(2).spef eco/measure.tcl $(ECO_SCRIPTS) \
		flow/$(1).cfg.tcl constraints/$(1).sdc $(3) FORCE
	$$(call when_changed,$$@,$(ECO)/$(1)/round$(2).odb $(ECO)/$(1)/round$(2).spef eco/measure.tcl $(ECO_SCRIPTS) \
	  flow/$(1).cfg.tcl constraints/$(1).sdc $(3),$(ECO_PERIOD),\
	  ( export $(call eco_env,$(1)) ECO_STEP=round$(2) ECO_ODB=$(ECO)/$(1)/round$(2).odb \
	      ECO_SPEFS="$(call eco_round_spefs,$(1),$(2))" && \
	    $(call layout,eco/measure.tcl,$(ECO)/$(1)/logs/measure_round$(2).log) ))
endef

# the best round as the level's final files and GDS: $(1) level, $(2) layouts of hardened blocks, $(3) their LEFs
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_FINAL = $(addprefix $(ECO)/$(1)/final/$(1),.odb .def .v .sdc .spef)
define eco_final_rule
$(ECO)/$(1)/final/$(1).odb: $(foreach k,$(ECO_ROUNDS),$(ECO)/$(1)/round$(k).odb $(ECO)/$(1)/figures_round$(k).tsv) eco/final.tcl \
		$(ECO_SCRIPTS) flow/$(1).cfg.tcl constraints/$(1).sdc FORCE
	$$(call when_changed,$$@,$(foreach k,$(ECO_ROUNDS),$(ECO)/$(1)/round$(k).odb $(ECO)/$(1)/figures_round$(k).tsv) eco/final.tcl \
	  $(ECO_SCRIPTS) flow/$(1).cfg.tcl constraints/$(1).sdc,$(ECO_PERIOD),\
	  ( export $(call eco_env,$(1)) ECO_ROUNDS="$(ECO_ROUNDS)" && \
	    $(call layout,eco/final.tcl,$(ECO)/$(1)/logs/final.log) ))

$(filter-out %.odb,$(call ECO_FINAL,$(1))): $(ECO)/$(1)/final/$(1).odb
	@test -s $$@

$(ECO)/$(1)/final/$(1).gds: $(ECO)/$(1)/final/$(1).def flow/stream.py $(2) FORCE
	$$(call when_changed,$$@,$(ECO)/$(1)/final/$(1).def flow/stream.py $(2),$(GDS_FILES),\
	  ( cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO)/$(1)/final/asap7.lyt && \
	    $(call stream,$(ECO)/$(1)/final/$(1).def,$$@,$(1),$(ECO)/$(1)/final/asap7.lyt,$(TECH_LEF) $(CELL_LEFS) $(3),$(GDS_FILES),$(2),$(ECO)/$(1)/logs/stream.log) ))
endef

# the ECO levels' views, each corner in a session of its own; each abstract must equal the base's. $(1) view,
# $(2) level, $(3) inputs of the level's timing (the ECO partition's views at the top)
define eco_view_rule
$(1): $(ECO)/$(2)/final/$(2).odb $(ECO)/$(2)/final/$(2).spef eco/views.tcl $(ECO_SCRIPTS) \
		flow/$(2).cfg.tcl constraints/$(2).sdc constraints/$(2)_views.sdc $(3) FORCE
	$$(call when_changed,$$@,$(ECO)/$(2)/final/$(2).odb $(ECO)/$(2)/final/$(2).spef eco/views.tcl $(ECO_SCRIPTS) \
	  flow/$(2).cfg.tcl constraints/$(2).sdc constraints/$(2)_views.sdc $(3),$(notdir $(1)) $(ECO_PERIOD),\
	  ( export $(call eco_env,$(2)) VIEW=$(notdir $(1)) && \
	    $(call layout,eco/views.tcl,$(ECO)/$(2)/logs/view_$(notdir $(1)).log) ))
endef

$(eval $(call eco_rule,tag_bank,))
$(foreach k,$(ECO_ROUNDS),$(eval $(call eco_round_rule,tag_bank,$(k),)))
$(eval $(call eco_final_rule,tag_bank,,$(LEF_DIR)/fakeram_256x128.lef))
$(foreach view,$(ECO_VIEWS),$(eval $(call eco_view_rule,$(view),tag_bank,)))
$(eval $(call eco_rule,juliaca,$(ECO_VIEWS)))
$(foreach k,$(ECO_ROUNDS),$(eval $(call eco_round_rule,juliaca,$(k),$(ECO_VIEWS))))
$(eval $(call eco_final_rule,juliaca,$(ECO)/tag_bank/final/tag_bank.gds,$(LEF_DIR)/fakeram7_64x256.lef $(ECO)/tag_bank/views/tag_bank.lef))
$(foreach view,$(ECO_TOP_VIEWS),$(eval $(call eco_view_rule,$(view),juliaca,$(ECO_VIEWS))))

# the ECO record of each level, generated into eco/ and committed
define eco_record_rule
eco/$(1)_touched.txt eco/$(1)_record.txt &: $(BUILD)/$(1)/final/$(1).def $(ECO)/$(1)/final/$(1).def \
		$(ECO)/$(1)/figures_round$(ECO_LAST).tsv eco/record.py
	python3 eco/record.py $(1) $(BUILD)/$(1)/final/$(1).def $(ECO)/$(1)/final/$(1).def $(ECO)/$(1)
endef
$(foreach level,tag_bank juliaca,$(eval $(call eco_record_rule,$(level))))

.PHONY: eco eco-bank eco-top check-eco-grid check-eco-grid-bad
eco-bank: $(call ECO_FINAL,tag_bank) $(ECO)/tag_bank/final/tag_bank.gds $(ECO_VIEWS) eco/tag_bank_touched.txt
	cmp $(BUILD)/tag_bank/views/tag_bank.lef $(ECO)/tag_bank/views/tag_bank.lef
	@LEVEL=tag_bank tclsh scripts/check_eco_grid.tcl
eco-top: eco-bank $(call ECO_FINAL,juliaca) $(ECO)/juliaca/final/juliaca.gds $(ECO_TOP_VIEWS) $(TOP_VIEWS) eco/juliaca_touched.txt
	cmp $(BUILD)/juliaca/views/juliaca.lef $(ECO)/juliaca/views/juliaca.lef
	@LEVEL=juliaca tclsh scripts/check_eco_grid.tcl
eco: eco-bank eco-top

# power grid of each ECO level against its base, and the same check on a planted case
check-eco-grid:
	@status=0; for level in tag_bank juliaca; do LEVEL=$$level tclsh scripts/check_eco_grid.tcl || status=1; done; exit $$status
check-eco-grid-bad:
	@CHECK_RUN=tclsh scripts/check_cases.sh check_eco_grid

# Release 1.1: a functional ECO of the result merge on both routed revisions of 1.0, everything under build/fix.
# The RTL change and the design file's two added bench runs are eco/fix.patch, applied to a copy (the bench in tb/
# serves both releases); the netlist change is eco/fix.tcl on each revision's final database, at the nets that
# eco/fix_cut.py finds in its netlist. 1.0's RTL and design file stay as they are.
FIX        := $(BUILD)/fix
FIX_SRC    := $(FIX)/src
FIX_PATCH  := eco/fix.patch
FIX_INPUTS := $(RTL_SOURCES) tb/juliaca_tb.sv tb/juliaca_ref.sv tb/files.f design.json $(FIX_PATCH) eco/fix_design.py
FIX_LIBS   := $(TYPICAL_LIBS)
FIX_CONE_REGISTERS := u_line_tracker.done_entry u_line_tracker.held_entry

$(FIX)/design.json: $(FIX_INPUTS) FORCE
	$(call when_changed,$@,$(FIX_INPUTS),,\
	  ( rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC) && cp -r rtl tb design.json $(FIX_SRC)/ && \
	    patch -p1 --no-backup-if-mismatch -d $(FIX_SRC) < $(FIX_PATCH) > $(FIX)/patch.log && \
	    python3 eco/fix_design.py $(FIX_SRC) $(FIX_SRC)/design.json $@ ))

# the patched RTL synthesized, as the sign-off command's reference for equivalence
FIX_NETLIST := $(FIX)/synth/juliaca.v
$(FIX_NETLIST): $(FIX)/design.json constraints/juliaca.sdc tools/synth.tcl tools/tools.mk $(BANK_VIEWS) FORCE
	$(call when_changed,$@,$(FIX_INPUTS) constraints/juliaca.sdc tools/synth.tcl tools/tools.mk $(BANK_VIEWS),juliaca $(TOP_SETTINGS) $(DONT_USE) $(SYNTH_PERIOD),\
	  ( rm -rf $(FIX)/synth/stages && export SYNTH_TOP=juliaca SYNTH_OUT=$(FIX)/synth RTL_DIR=$(FIX_SRC)/rtl \
	      SYNTH_FILES="$(FIX_SRC)/rtl/juliaca_pkg.sv $(FIX_SRC)/rtl/juliaca.sv" SYNTH_SDC=constraints/juliaca.sdc \
	      SYNTH_PERIOD=$(SYNTH_PERIOD) SYNTH_DONT_USE="$(DONT_USE)" $(TOP_SETTINGS) && \
	    $(call synthesize,$(FIX)/synth) ))

# $(1) revision (base or eco), $(2) its 1.0 final folder, $(3) its partition views, $(4) its period, $(5) its
# partition's GDS. The fix is step 0; the timing rounds of eco/round.tcl follow it, each timed on its own extraction,
# and the best round gives the final files, counted against the 1.15 GHz base's cells.
fix_env = LEVEL=juliaca ECO_DIR=$(FIX)/$(1) ECO_VIEWS=$(2) CLK_PERIOD=$(3)
fix_odb = $(if $(filter 0,$(2)),$(FIX)/$(1)/fixed.odb,$(FIX)/$(1)/round$(2).odb)
fix_spefs = $(if $(filter 0,$(2)),slow $(FIX)/$(1)/fixed.spef fast $(FIX)/$(1)/fixed.spef,slow $(FIX)/$(1)/round$(2).spef fast $(FIX)/$(1)/round$(2).spef)
fix_step = $(if $(filter 0,$(1)),fixed,round$(1))
fix_history = $(foreach k,0 $(filter-out $(1),$(wordlist 1,$(1),$(ECO_ROUNDS))),$(FIX)/$(2)/figures_$(call fix_step,$(k)).tsv)
FIX_SCRIPTS := eco/round.tcl eco/measure.tcl eco/final.tcl $(ECO_SCRIPTS) flow/juliaca.cfg.tcl constraints/juliaca.sdc

# the 1.15 GHz base's placed cells, against which both revisions' rounds count
$(FIX)/base_cells.tsv: $(BUILD)/juliaca/final/juliaca.odb eco/cells.tcl eco/session.tcl FORCE
	$(call when_changed,$@,$(BUILD)/juliaca/final/juliaca.odb eco/cells.tcl eco/session.tcl,,\
	  ( mkdir -p $(FIX)/logs && export LEVEL=juliaca ECO_DIR=$(FIX) ECO_VIEWS=$(BUILD)/tag_bank/views \
	      ECO_ODB=$(BUILD)/juliaca/final/juliaca.odb ECO_CELLS=$@ && \
	    $(call layout,eco/cells.tcl,$(FIX)/logs/cells.log) ))

define fix_rule
$(FIX)/$(1)/edits.tsv: $(2)/juliaca.v eco/fix_cut.py FORCE
	$$(call when_changed,$$@,$(2)/juliaca.v eco/fix_cut.py,,\
	  ( mkdir -p $(FIX)/$(1) && python3 eco/fix_cut.py find $(2)/juliaca.v $(FIX_LIBS) --out $$@ > $(FIX)/$(1)/cut.log 2>&1 ))

# the tracker's changed registers, whose D cones are copied from the patched RTL's netlist
$(FIX)/$(1)/cone.tsv: $(2)/juliaca.v $(FIX_NETLIST) eco/fix_cut.py FORCE
	$$(call when_changed,$$@,$(2)/juliaca.v $(FIX_NETLIST) eco/fix_cut.py,$(FIX_CONE_REGISTERS),\
	  ( mkdir -p $(FIX)/$(1) && python3 eco/fix_cut.py cone $(2)/juliaca.v $(FIX_LIBS) --synth $(FIX_NETLIST) \
	      --registers $(FIX_CONE_REGISTERS) --out $$@ > $(FIX)/$(1)/cone.log 2>&1 ))

$(FIX)/$(1)/fixed.odb: $(2)/juliaca.odb $(FIX)/$(1)/edits.tsv $(FIX)/$(1)/cone.tsv eco/fix.tcl eco/session.tcl \
		flow/common.tcl flow/juliaca.cfg.tcl constraints/juliaca.sdc $(3)/tag_bank.lef FORCE
	$$(call when_changed,$$@,$(2)/juliaca.odb $(FIX)/$(1)/edits.tsv $(FIX)/$(1)/cone.tsv eco/fix.tcl eco/session.tcl \
	  flow/common.tcl flow/juliaca.cfg.tcl constraints/juliaca.sdc $(3)/tag_bank.lef,$(4),\
	  ( mkdir -p $(FIX)/$(1)/logs $(FIX)/$(1)/reports && \
	    export $(call fix_env,$(1),$(3),$(4)) ECO_ODB=$(2)/juliaca.odb \
	      FIX_EDITS=$(FIX)/$(1)/edits.tsv FIX_CONE=$(FIX)/$(1)/cone.tsv && \
	    $(call layout,eco/fix.tcl,$(FIX)/$(1)/logs/fix.log) && ! $(call layout_log_faults,$(FIX)/$(1)/logs/fix.log) ))

$(FIX)/$(1)/fixed.spef: $(FIX)/$(1)/fixed.odb
	@test -s $$@

$(FIX)/$(1)/figures_fixed.tsv: $(FIX)/$(1)/fixed.odb $(FIX)/$(1)/fixed.spef $(FIX_SCRIPTS) $(3)/tag_bank_ss.lib FORCE
	$$(call when_changed,$$@,$(FIX)/$(1)/fixed.odb $(FIX)/$(1)/fixed.spef $(FIX_SCRIPTS) $(3)/tag_bank_ss.lib,$(4),\
	  ( export $(call fix_env,$(1),$(3),$(4)) ECO_STEP=fixed ECO_ODB=$(FIX)/$(1)/fixed.odb \
	      ECO_SPEFS="$(call fix_spefs,$(1),0)" && \
	    $(call layout,eco/measure.tcl,$(FIX)/$(1)/logs/measure_fixed.log) ))

$(FIX)/$(1)/final/juliaca.odb: $(foreach k,$(ECO_ROUNDS),$(FIX)/$(1)/round$(k).odb $(FIX)/$(1)/figures_round$(k).tsv) $(FIX_SCRIPTS) FORCE
	$$(call when_changed,$$@,$(foreach k,$(ECO_ROUNDS),$(FIX)/$(1)/round$(k).odb $(FIX)/$(1)/figures_round$(k).tsv) $(FIX_SCRIPTS),$(4),\
	  ( export $(call fix_env,$(1),$(3),$(4)) ECO_ROUNDS="$(ECO_ROUNDS)" && \
	    $(call layout,eco/final.tcl,$(FIX)/$(1)/logs/final.log) ))

$(addprefix $(FIX)/$(1)/final/juliaca,.def .v .sdc .spef): $(FIX)/$(1)/final/juliaca.odb
	@test -s $$@

$(FIX)/$(1)/check.txt: $(FIX)/$(1)/final/juliaca.v eco/fix_cut.py FORCE
	$$(call when_changed,$$@,$(FIX)/$(1)/final/juliaca.v eco/fix_cut.py,,\
	  ( python3 eco/fix_cut.py check $(FIX)/$(1)/final/juliaca.v $(FIX_LIBS) > $$@.log 2>&1 && mv $$@.log $$@ ))

$(FIX)/$(1)/final/juliaca.gds: $(FIX)/$(1)/final/juliaca.def flow/stream.py $(5) FORCE
	$$(call when_changed,$$@,$(FIX)/$(1)/final/juliaca.def flow/stream.py $(5),$(GDS_FILES),\
	  ( cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(FIX)/$(1)/final/asap7.lyt && \
	    $(call stream,$(FIX)/$(1)/final/juliaca.def,$$@,juliaca,$(FIX)/$(1)/final/asap7.lyt,$(TECH_LEF) $(CELL_LEFS) \
	      $(LEF_DIR)/fakeram7_64x256.lef $(3)/tag_bank.lef,$(GDS_FILES),$(5),$(FIX)/$(1)/logs/stream.log) ))

$(FIX)/$(1)/views/juliaca.lef $(FIX)/$(1)/views/juliaca_ss.lib $(FIX)/$(1)/views/juliaca_ff.lib $(FIX)/$(1)/views/juliaca_tt.lib: \
		$(FIX)/$(1)/views/%: $(FIX)/$(1)/final/juliaca.odb $(FIX)/$(1)/final/juliaca.spef eco/views.tcl $(ECO_SCRIPTS) \
		flow/juliaca.cfg.tcl constraints/juliaca.sdc constraints/juliaca_views.sdc FORCE
	$$(call when_changed,$$@,$(FIX)/$(1)/final/juliaca.odb $(FIX)/$(1)/final/juliaca.spef eco/views.tcl $(ECO_SCRIPTS) \
	  flow/juliaca.cfg.tcl constraints/juliaca.sdc constraints/juliaca_views.sdc,$$* $(4),\
	  ( export $(call fix_env,$(1),$(3),$(4)) VIEW=$$* && \
	    $(call layout,eco/views.tcl,$(FIX)/$(1)/logs/view_$$*.log) ))

.PHONY: fix-$(1)
fix-$(1): $(FIX)/$(1)/final/juliaca.gds $(FIX)/$(1)/check.txt eco/juliaca_fix_$(1).txt \
		$(addprefix $(FIX)/$(1)/views/,juliaca.lef juliaca_ss.lib juliaca_ff.lib juliaca_tt.lib)
	cmp $(BUILD)/juliaca/views/juliaca.lef $(FIX)/$(1)/views/juliaca.lef
endef

# timing round $(4) of revision $(1) and its measure on its own extraction: $(2) partition views, $(3) period
define fix_round_rule
$(FIX)/$(1)/round$(4).odb: $(call fix_odb,$(1),$(shell expr $(4) - 1)) $(call fix_history,$(4),$(1)) $(FIX)/base_cells.tsv \
		$(FIX_SCRIPTS) $(2)/tag_bank_ss.lib FORCE
	$$(call when_changed,$$@,$(call fix_odb,$(1),$(shell expr $(4) - 1)) $(call fix_history,$(4),$(1)) \
	  $(filter %.spef,$(call fix_spefs,$(1),$(shell expr $(4) - 1))) $(FIX)/base_cells.tsv $(FIX_SCRIPTS) $(2)/tag_bank_ss.lib,$(3),\
	  ( export $(call fix_env,$(1),$(2),$(3)) ECO_STEP=round$(4) ECO_ODB=$(call fix_odb,$(1),$(shell expr $(4) - 1)) \
	      ECO_SPEFS="$(call fix_spefs,$(1),$(shell expr $(4) - 1))" ECO_CELLS=$(FIX)/base_cells.tsv \
	      ECO_OUT=$(FIX)/$(1)/round$(4) ECO_HISTORY="$(call fix_history,$(4),$(1))" && \
	    $(call layout,eco/round.tcl,$(FIX)/$(1)/logs/round$(4).log) && \
	    ! $(call layout_log_faults,$(FIX)/$(1)/logs/round$(4).log) ))

$(FIX)/$(1)/round$(4).spef: $(FIX)/$(1)/round$(4).odb
	@test -s $$@

$(FIX)/$(1)/figures_round$(4).tsv: $(FIX)/$(1)/round$(4).odb $(FIX)/$(1)/round$(4).spef $(FIX_SCRIPTS) $(2)/tag_bank_ss.lib FORCE
	$$(call when_changed,$$@,$(FIX)/$(1)/round$(4).odb $(FIX)/$(1)/round$(4).spef $(FIX_SCRIPTS) $(2)/tag_bank_ss.lib,$(3),\
	  ( export $(call fix_env,$(1),$(2),$(3)) ECO_STEP=round$(4) ECO_ODB=$(FIX)/$(1)/round$(4).odb \
	      ECO_SPEFS="$(call fix_spefs,$(1),$(4))" && \
	    $(call layout,eco/measure.tcl,$(FIX)/$(1)/logs/measure_round$(4).log) ))
endef

$(eval $(call fix_rule,base,$(BUILD)/juliaca/final,$(BUILD)/tag_bank/views,869.6,$(BUILD)/tag_bank/final/tag_bank.gds))
$(eval $(call fix_rule,eco,$(ECO)/juliaca/final,$(ECO)/tag_bank/views,833.3,$(ECO)/tag_bank/final/tag_bank.gds))
$(foreach k,$(ECO_ROUNDS),$(eval $(call fix_round_rule,base,$(BUILD)/tag_bank/views,869.6,$(k))))
$(foreach k,$(ECO_ROUNDS),$(eval $(call fix_round_rule,eco,$(ECO)/tag_bank/views,833.3,$(k))))

.PHONY: fix fix-src
fix-src: $(FIX)/design.json
fix: fix-src $(FIX_NETLIST) fix-base fix-eco

# the ECO record of each revision, generated into eco/ and committed
eco/juliaca_fix_base.txt: $(BUILD)/juliaca/final/juliaca.def $(FIX)/base/final/juliaca.def $(FIX)/base/figures_round$(ECO_LAST).tsv \
		eco/fix_record.py eco/record.py
	PYTHONPATH=eco python3 eco/fix_record.py base $(BUILD)/juliaca/final/juliaca.def $(FIX)/base/final/juliaca.def \
	  $(BUILD)/juliaca/final/juliaca.def $(FIX)/base
eco/juliaca_fix_eco.txt: $(ECO)/juliaca/final/juliaca.def $(FIX)/eco/final/juliaca.def $(FIX)/eco/figures_round$(ECO_LAST).tsv \
		$(BUILD)/juliaca/final/juliaca.def eco/fix_record.py eco/record.py
	PYTHONPATH=eco python3 eco/fix_record.py eco $(ECO)/juliaca/final/juliaca.def $(FIX)/eco/final/juliaca.def \
	  $(BUILD)/juliaca/final/juliaca.def $(FIX)/eco

# Own checks of release 1.1's layouts, which read the final files that exist and rebuild nothing: flat timing of
# each revision at both corners, scan shift through the 24 chains, the power grid against 1.0's, and four-state
# reset of the patched RTL and of the changed netlists. $(1) revision, $(2) partition folder, $(3) period
FIX_REVISIONS := base:$(BUILD)/tag_bank:869.6 eco:$(ECO)/tag_bank:833.3
.PHONY: flat-timing-fix scan-sim-fix check-fix-grid reset-sim-fix
flat-timing-fix:
	@status=0; for entry in $(FIX_REVISIONS); do \
	  IFS=: read revision bank period <<< "$$entry"; \
	  mkdir -p $(BUILD)/flat_timing_fix/$$revision; \
	  for corner in slow fast; do \
	    FLAT_CORNER=$$corner FLAT_REPORTS=$(BUILD)/flat_timing_fix/$$revision/$$corner CLK_PERIOD=$$period \
	    FLAT_TOP_NETLIST=$(FIX)/$$revision/final/juliaca.v FLAT_TOP_SPEF=$(FIX)/$$revision/final/juliaca.spef \
	    FLAT_BANK_NETLIST=$$bank/final/tag_bank.v FLAT_BANK_SPEF=$$bank/final/tag_bank.spef \
	    $(check_run) scripts/flat_timing.tcl > $(BUILD)/flat_timing_fix/$$revision/$$corner.log 2>&1 || status=1; \
	    echo "$$revision, $$period ps:"; grep -E '^(PASS|FAIL) |^    |^flat timing' $(BUILD)/flat_timing_fix/$$revision/$$corner.log; \
	  done; \
	done; exit $$status

scan-sim-fix: $(SCAN_SIM)/cells.v
	@status=0; for entry in $(FIX_REVISIONS); do \
	  IFS=: read revision bank period <<< "$$entry"; \
	  inputs="$$bank/final/tag_bank.v $(FIX)/$$revision/final/juliaca.v $(BUILD)/tag_bank/reports/scan_chains.rpt $(BUILD)/juliaca/reports/scan_chains.rpt"; \
	  for file in $$inputs; do test -s $$file || { echo "scan-sim-fix: $$file is missing"; exit 1; }; done; \
	  $(call scan_run,fix_$$revision,,$$inputs) || status=1; \
	done; exit $$status

check-fix-grid:
	@status=0; for revision in base eco; do \
	  LEVEL=juliaca ECO_GRID_DEF=$(FIX)/$$revision/final/juliaca.def tclsh scripts/check_eco_grid.tcl || status=1; \
	done; exit $$status

reset_fix_run = tests/reset/prepare.sh $(RESET_SIM)/$(1) $(2) $(3) $(4) $(SCAN_SIM)/cells.v && \
	{ $(call simulate,reset_tb,$(RESET_SIM)/$(1)/files.f,,$(RESET_SIM)/$(1)/run.log); \
	  echo $$? > $(RESET_SIM)/$(1)/status; } && tests/verdict.sh reset $(RESET_SIM)/$(1)/run.log $(RESET_SIM)/$(1)/status
reset-sim-fix: $(FIX)/design.json $(SCAN_SIM)/cells.v
	@RESET_RTL=$(FIX_SRC)/rtl $(call reset_fix_run,fix_rtl,rtl,$(BUILD)/tag_bank/final/tag_bank.v,$(FIX)/base/final/juliaca.v)
	@$(call reset_fix_run,fix_base,netlist,$(BUILD)/tag_bank/final/tag_bank.v,$(FIX)/base/final/juliaca.v)
	@$(call reset_fix_run,fix_eco,netlist,$(ECO)/tag_bank/final/tag_bank.v,$(FIX)/eco/final/juliaca.v)

# the fix's own netlist check on 1.0's base netlist, where it must fail
.PHONY: fix-check-bad
fix-check-bad:
	@python3 eco/fix_cut.py check $(BUILD)/juliaca/final/juliaca.v $(FIX_LIBS) > $(FIX)/check_bad.log 2>&1; status=$$?; \
	  grep -E '^fix_cut: (FAIL|PASS)' $(FIX)/check_bad.log; \
	  if [ $$status -eq 1 ] && grep -q '^fix_cut: FAIL$$' $(FIX)/check_bad.log; then echo "fix-check-bad: fails on 1.0's netlist, as it must"; \
	  else echo "fix-check-bad: did not fail on 1.0's netlist"; exit 1; fi
