# PROVIDED VARIABLES
#   PNR_EXE        place-and-route executable, runs OpenROAD Tcl
#   TOOL_THREADS   threads for every tool run
#   SLOW_LIB       standard cells at ss_100C_1v60
#   TECH_LEF       technology LEF
#   CELL_LEF       standard-cell LEF
#   SRAM_LIB_VIEW  SRAM Liberty without the 0.04 ns address and mask slew limit
#   SRAM_LEF_VIEW  SRAM LEF with antenna gate area on every input
#   RTL_FILES      design sources from design.json
#   SYNTH_NETLIST  synthesized netlist
#   SYNTH_STAGES   inner stages of synthesis for the equivalence check
#   EQUIV_NETLIST  netlist that 'make equiv' proves, the placed netlist of LAYOUT_DIR by default
#   content_stamp  recipe for a stamp that changes only with the content of its prerequisites

#   TRUNK_ROUTING_TCL  hook that holds the clock trunk nets to met4 and met5
#   TREE_OPTIONS_TCL   hook with the tree builder's own options
#   ROUTED_HOLD_TCL    hook with the options of hold repair on routed wires

# PROVIDED TARGETS
#   views, synth, equiv-synth, equiv, mutant-proofs

# The Makefile keeps its own first target as the default goal.
tools_default_goal := $(.DEFAULT_GOAL)

# TOOLS
GATESYN      ?= gatesyn
PNR_EXE      ?= laypnr
EQCHECK      ?= eqcheck
TOOL_THREADS ?= 4

# The place-and-route tool drops set_routing_layers -clock for the nets
# above the leaves, so the clock tree stage sources this hook for them.
TRUNK_ROUTING_TCL ?= tools/trunk_routing.tcl
export TRUNK_ROUTING_TCL

# The tree builder's option that keeps it from padding trees with stacked
# buffers is its own, so the clock tree stage takes it from a hook.
TREE_OPTIONS_TCL ?= tools/tree_options.tcl
export TREE_OPTIONS_TCL

# The option that keeps hold repair on routed wires to the ends that miss
# the margin is the tool's own, so the routed repair takes it from a hook.
ROUTED_HOLD_TCL ?= tools/hold_options.tcl
export ROUTED_HOLD_TCL

# KIT
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
HD_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8

SLOW_LIB ?= $(HD_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# RUN-TIME SRAM VIEWS
VIEWS_DIR     := build/views
SRAM_LIB_VIEW := $(VIEWS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF_VIEW := $(VIEWS_DIR)/$(SRAM_NAME).lef

$(SRAM_LIB_VIEW) $(SRAM_LEF_VIEW) &: flow/views.tcl
	tclsh flow/views.tcl $(SRAM_DIR) $(VIEWS_DIR)

.PHONY: views
views: $(SRAM_LIB_VIEW) $(SRAM_LEF_VIEW)

# CONTENT STAMPS
# The stamp is rewritten only when the hashes differ, so that make, which
# compares dates, reruns a stage only when an input really changed. A stage
# depends on its stamp, and the stamp on its inputs and FORCE:
#   build/x/inputs.sha256: INPUTS FORCE
#   	$(content_stamp)
.PHONY: FORCE
FORCE:

define content_stamp
@mkdir -p $(@D)
@sha256sum $(sort $(filter-out FORCE,$^)) >$@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# SYNTHESIS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tcm_decoder.v
SYNTH_STAGES  := $(SYNTH_DIR)/stages
SYNTH_INPUTS  := $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc /opt/signoff/sdc.tcl \
                 $(SRAM_LIB_VIEW) $(SRAM_LEF_VIEW) $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF)

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(content_stamp)

# The script reads its settings from the environment.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_STAGES)
	SYNTH_TOP=tcm_decoder SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_SLOW_LIB=$(SLOW_LIB) SYNTH_SRAM_LIB=$(SRAM_LIB_VIEW) \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF_VIEW)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$(TOOL_THREADS) \
	$(GATESYN) tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h '\[FLOW-040\]' $(SYNTH_DIR)/synth.log
	@sed -n '/^CELL REPORT/,/^worst slack/p' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own
# folder, so each run works in the resolved folder with its inputs in in/.
# Scan outputs are taken off both sides, and scan_en is held at 0 by the job.
EQUIV_NETLIST ?= $(or $(LAYOUT_DIR),build/layout)/place.v
EQUIV_DIR     ?= build/equiv

define run_equiv
rm -rf $(2) && mkdir -p $(2)/in
$(GATESYN) ref --top tcm_decoder --lib $(SLOW_LIB) --lib $(SRAM_LIB_VIEW) --remove-port scan_out \
	-o $(2)/in/ref.v $(RTL_FILES) >$(2)/ref.log 2>&1 || (cat $(2)/ref.log; exit 1)
python3 tools/drop_ports.py scan_out <$(1) >$(2)/in/netlist.v
cp -r $(SYNTH_STAGES) $(2)/in/stages
cp $(SLOW_LIB) $(2)/in/cells.lib
cp $(SRAM_LIB_VIEW) $(2)/in/sram.lib
cp tools/equiv.yaml $(2)/job.yaml
cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml >eqcheck.log 2>&1; \
	status=$$?; tail -20 eqcheck.log; exit $$status
endef

.PHONY: equiv-synth equiv
equiv-synth: $(SYNTH_NETLIST) $(SRAM_LIB_VIEW)
	$(call run_equiv,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(SRAM_LIB_VIEW)
	$(call run_equiv,$(EQUIV_NETLIST),$(EQUIV_DIR)/layout)

# MUTANT PROOFS
# Three mutants that the sign-off's mutation check leaves alive change no
# output. Each is proved equal to its unit in the RTL, and each has a
# control that the same proof must tell apart. The mutation is a sed script
# run on a copy of one RTL file, which must change exactly one line.
MUTANT_DIR   := build/mutant_proofs
MUTANT_CASES := mutant_2 control_2 mutant_15 control_15 mutant_92 control_92
MUTANT_WRAP  := tests/mutants/survivor_reads.sv
MUTANT_RAM   := tests/mutants/sram_model.sv

# $(call mutant_proof,VERDICT,TITLE,TOP,RTL,PATCH,SOURCES,FLAGS) writes the
# line of one case to $@. A case whose verdict is not VERDICT still writes
# its line, so that every case runs and prints before the target fails.
define mutant_proof
@rm -rf $(@D) && mkdir -p $(@D)/in $(@D)/rtl
@sed -f tests/mutants/$(5).sed $(4) >$(@D)/rtl/$(notdir $(4))
@test "$$(diff $(4) $(@D)/rtl/$(notdir $(4)) | grep -c '^<')" = 1 || \
	{ echo "tests/mutants/$(5).sed does not change exactly one line of $(4)"; exit 1; }
@$(GATESYN) ref --top $(3) $(7) --lib $(SLOW_LIB) --lib $(SRAM_LIB_VIEW) -o $(@D)/in/golden.v \
	$(4) $(6) >$(@D)/golden.log 2>&1 || (cat $(@D)/golden.log; exit 1)
@$(GATESYN) --top $(3) $(7) --lib $(SLOW_LIB) --lib $(SRAM_LIB_VIEW) --same-polarity --threads $(TOOL_THREADS) \
	-o $(@D)/in/mutant.v $(@D)/rtl/$(notdir $(4)) $(6) >$(@D)/mutant.log 2>&1 || (tail -20 $(@D)/mutant.log; exit 1)
@cp $(SLOW_LIB) $(@D)/in/cells.lib
@cp $(SRAM_LIB_VIEW) $(@D)/in/sram.lib
@cp tools/mutants/$(3).yaml $(@D)/job.yaml
@cd $$(realpath $(@D)) && start=$$(date +%s%N); \
	$(EQCHECK) --config job.yaml >eqcheck.log 2>&1; status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' eqcheck.log | tail -1); \
	case $$status in 0) found=EQUIVALENT ;; 1) found=NOT-EQUIVALENT ;; *) found="$${verdict:-no verdict}" ;; esac; \
	if [ $$status -eq $(if $(filter EQUIVALENT,$(1)),0,1) ]; then outcome="as expected"; \
	else outcome="expected $(1), see $(@D)/eqcheck.log"; fi; \
	printf '%-11s %-44s %s (exit %d) in %d.%d s, %s\n' $(notdir $(@D)) "$(2)" "$$found" \
		$$status $$((tenths / 10)) $$((tenths % 10)) "$$outcome" >$(@F)
endef

$(MUTANT_CASES:%=$(MUTANT_DIR)/%/verdict): $(SRAM_LIB_VIEW) FORCE

$(MUTANT_DIR)/mutant_2/verdict:
	$(call mutant_proof,EQUIVALENT,symbol_live never reset,tcm_input,rtl/tcm_input.sv,live_reset)

$(MUTANT_DIR)/control_2/verdict:
	$(call mutant_proof,NOT-EQUIVALENT,symbol_open never reset,tcm_input,rtl/tcm_input.sv,open_reset)

# The survivor is seen only through the words that the traceback takes, and
# a RAM model stands in for the macros so that bank 0 holds real contents.
# The model keeps four words, because with all 512 the checker gave no
# answer within its 300 s.
$(MUTANT_DIR)/mutant_15/verdict:
	$(call mutant_proof,EQUIVALENT,bank 0 reads on every read,survivor_reads,rtl/tcm_survivor.sv,bank0_read,$(MUTANT_WRAP) $(MUTANT_RAM))

$(MUTANT_DIR)/control_15/verdict:
	$(call mutant_proof,NOT-EQUIVALENT,the same without bank separation,survivor_reads,rtl/tcm_survivor.sv,bank0_read,$(MUTANT_WRAP) $(MUTANT_RAM),-G SEPARATE_BANKS=0)

# Here the macros stay black boxes, paired by their pins, and reads of the
# written bank are allowed.
$(MUTANT_DIR)/mutant_92/verdict:
	$(call mutant_proof,EQUIVALENT,capture[1] loads every cycle,survivor_reads,rtl/tcm_survivor.sv,capture1_load,$(MUTANT_WRAP) rtl/sram_512x32.sv,-G SEPARATE_BANKS=0)

$(MUTANT_DIR)/control_92/verdict:
	$(call mutant_proof,NOT-EQUIVALENT,read mux one cycle early,survivor_reads,rtl/tcm_survivor.sv,early_mux,$(MUTANT_WRAP) rtl/sram_512x32.sv,-G SEPARATE_BANKS=0)

.PHONY: mutant-proofs
mutant-proofs: $(MUTANT_CASES:%=$(MUTANT_DIR)/%/verdict)
	@cat $^
	@failed=$$(cat $^ | grep -vc ', as expected$$'); \
	echo "$$(( $(words $^) - failed )) passed, $$failed failed"; test $$failed -eq 0

# SCAN AND RESET SIMULATION
# Both checks run in the simulator with the kit's cell models and a copy of
# the SRAM model that doesn't print every access. Flops get 1 ns from clock
# to Q (UNIT_DELAY). With none, a flop behind a clock gate or the ring clock
# mux could take, in the same time step, the value that its neighbour on the
# bare clock has just loaded.
POPPY            ?= poppy
SIM_DIR          := build/scan
SIM_NETLIST      ?= $(or $(LAYOUT_DIR),build/layout)/place.v
SIM_CHAIN_REPORT ?= $(or $(LAYOUT_DIR),build/layout)/scan_chains.rpt
SIM_SEED         ?= 1
SIM_SRAM_MODEL   := $(SIM_DIR)/$(SRAM_NAME).v
POPPY_SIM        := $(POPPY) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
                    -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(HD_DIR)/verilog/primitives.v \
                    -v $(HD_DIR)/verilog/sky130_fd_sc_hd.v $(SIM_SRAM_MODEL)

$(SIM_SRAM_MODEL): $(SRAM_DIR)/verilog/$(SRAM_NAME).v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< >$@.new
	@grep -q 'parameter VERBOSE = 0 ;' $@.new || (echo "$<: no VERBOSE parameter found"; exit 1)
	@mv -f $@.new $@

# $(call scan_sim,NETLIST,LOG) leaves the exit status in the shell variable
# status. The chains must hold every flop of the netlist. Idle spare
# registers are in no chain, so a spare register counts only where the
# chain report lists it.
define scan_sim
flops=$$(( $$(grep -E '^ *sky130_fd_sc_hd__[a-z]*df[a-z]*_[0-9]+ ' $(1) | grep -cv ' spare_') + \
	$$(grep -c '^ *spare_' $(SIM_CHAIN_REPORT)) )); \
	$(POPPY_SIM) --top scan_shift_tb $(1) tests/scan/scan_shift_tb.sv \
	+chains=$(SIM_CHAIN_REPORT) +flops=$$flops +seed=$(SIM_SEED) >$(2) 2>&1; \
	status=$$?; grep -E '^(chain |scan shift|FAIL|ERROR|FATAL)' $(2) || tail -20 $(2)
endef

# $(call reset_check,SOURCES,LOG) leaves the exit status in status.
define reset_check
$(POPPY_SIM) --top reset_check_tb $(1) tests/reset/reset_check_tb.sv >$(2) 2>&1; \
	status=$$?; grep -E '^(reset check|FAIL|ERROR|FATAL)' $(2) || tail -20 $(2)
endef

.PHONY: scan-sim scan-sim-broken reset-check reset-check-broken reset-check-netlist
scan-sim: $(SIM_NETLIST) $(SIM_SRAM_MODEL)
	@$(call scan_sim,$(SIM_NETLIST),$(SIM_DIR)/scan_sim.log); exit $$status

# The copy swaps the scan data of a flop in chain 0 and one in chain 1, so
# those two must fail and the others pass.
scan-sim-broken: $(SIM_NETLIST) $(SIM_SRAM_MODEL)
	python3 tests/scan/damage_netlist.py $(SIM_NETLIST) $(SIM_CHAIN_REPORT) 0 1 $(SIM_DIR)/damaged.v
	@$(call scan_sim,$(SIM_DIR)/damaged.v,$(SIM_DIR)/scan_sim_broken.log); \
	if [ $$status -eq 0 ]; then echo "the damaged netlist passed the scan shift"; exit 1; fi; \
	for result in "0 FAIL" "1 FAIL" "2 PASS" "3 PASS"; do \
		grep -q "^chain $$result:" $(SIM_DIR)/scan_sim_broken.log || \
			{ echo "expected chain $$result on the damaged netlist"; exit 1; }; \
	done; echo "the damaged netlist failed as expected"

reset-check: $(SIM_SRAM_MODEL)
	@$(call reset_check,$(RTL_FILES),$(SIM_DIR)/reset_check.log); exit $$status

# The copy of the output unit loses the reset of out_eos.
RESET_BROKEN_RTL := $(SIM_DIR)/broken/tcm_output.sv

reset-check-broken: $(SIM_SRAM_MODEL)
	@mkdir -p $(dir $(RESET_BROKEN_RTL))
	sed "/^ *out_eos <= 1'b0;$$/d" rtl/tcm_output.sv >$(RESET_BROKEN_RTL)
	@test "$$(diff rtl/tcm_output.sv $(RESET_BROKEN_RTL) | grep -c '^<')" = 1 || \
		{ echo "the reset of out_eos was not found in rtl/tcm_output.sv"; exit 1; }
	@$(call reset_check,$(patsubst rtl/tcm_output.sv,$(RESET_BROKEN_RTL),$(RTL_FILES)),$(SIM_DIR)/reset_check_broken.log); \
	if [ $$status -eq 0 ]; then echo "the broken copy passed the reset check"; exit 1; fi; \
	grep -q '^FAIL out_eos ' $(SIM_DIR)/reset_check_broken.log || \
		{ echo "the broken copy failed, but not on out_eos"; exit 1; }; \
	echo "the broken copy failed as expected"

reset-check-netlist: $(SIM_NETLIST) $(SIM_SRAM_MODEL)
	@$(call reset_check,$(SIM_NETLIST),$(SIM_DIR)/reset_check_netlist.log); exit $$status

# SNAPSHOT AT A CORE RESET
# The ring alone, with a core reset on the clk edge of a counter snapshot
# load and the hold register taking partly cleared counters there; every
# capture must be clean. The copy with the ring's acknowledge as before its
# mend (tests/reset/snapshot_race_unmended.patch) must fail on such a capture.
SNAPSHOT_RACE_RTL      := rtl/tcm_pkg.sv rtl/sync_bit.sv rtl/clock_gate.sv
SNAPSHOT_RACE_UNMENDED := $(SIM_DIR)/unmended/tcm_ring.sv

# $(call snapshot_race,RING,LOG) leaves the exit status in status.
define snapshot_race
$(POPPY_SIM) --top snapshot_race_tb $(SNAPSHOT_RACE_RTL) $(1) tests/reset/snapshot_race_tb.sv >$(2) 2>&1; \
	status=$$?; grep -E '^(snapshot race|FAIL|ERROR|FATAL)' $(2) || tail -20 $(2)
endef

.PHONY: snapshot-race snapshot-race-unmended
snapshot-race: $(SIM_SRAM_MODEL)
	@mkdir -p $(SIM_DIR)
	@$(call snapshot_race,rtl/tcm_ring.sv,$(SIM_DIR)/snapshot_race.log); exit $$status

snapshot-race-unmended: $(SIM_SRAM_MODEL)
	@mkdir -p $(dir $(SNAPSHOT_RACE_UNMENDED))
	cp rtl/tcm_ring.sv $(SNAPSHOT_RACE_UNMENDED)
	patch -s -p1 -d $(dir $(SNAPSHOT_RACE_UNMENDED)) <tests/reset/snapshot_race_unmended.patch
	@$(call snapshot_race,$(SNAPSHOT_RACE_UNMENDED),$(SIM_DIR)/snapshot_race_unmended.log); \
	if [ $$status -eq 0 ]; then echo "the unmended ring passed the snapshot race"; exit 1; fi; \
	grep -q '^FAIL .* is neither the counts from before the reset nor those since it' $(SIM_DIR)/snapshot_race_unmended.log || \
		{ echo "the unmended ring failed, but not on a mixed capture"; exit 1; }; \
	echo "the unmended ring failed as expected"

.DEFAULT_GOAL := $(tools_default_goal)

# TREE SCAN
# The clock tree of the placed design built once for each set of options
# in TREE_SCAN, each taken back before the next, with the tree's own mean
# arrival and spread on the plain estimates and on the forecast
# (tools/tree_scan.tcl). It reads place.odb of LAYOUT_DIR and writes
# only its log there; make compact-tree-scan scans the derivative.
.PHONY: tree-scan
tree-scan:
	@test -n "$(TREE_SCAN)" || (echo "TREE_SCAN names no options"; exit 1)
	@TREE_SCAN='$(TREE_SCAN)' $(PNR_EXE) -exit tools/tree_scan.tcl >$(LAYOUT_DIR)/tree_scan.log 2>&1 || \
		(tail -20 $(LAYOUT_DIR)/tree_scan.log; exit 1)
	@grep '^tree ' $(LAYOUT_DIR)/tree_scan.log
