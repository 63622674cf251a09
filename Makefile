include tools/tools.mk

# LAYOUT
LAYOUT_DIR     := build/layout
OPENROAD_EXE   ?= openroad
LAYOUT_THREADS ?= 8
OUTLINE        ?= base
FUNC_SDC       ?= constraints/func.sdc

export SYNTH_NETLIST TECH_LEF CELL_LEF SLOW_LIB SRAM_LEF_VIEW SRAM_LIB_VIEW
export LAYOUT_THREADS LAYOUT_DIR FLOW_HOME PDK_ROOT OPENROAD_EXE OUTLINE

# Each stage reruns only when the content of its inputs changes: the
# previous database, the scripts and settings, the constraints and the views.
STAGE_INPUTS := flow/settings.tcl flow/common.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl \
                $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(SRAM_LEF_VIEW) $(SRAM_LIB_VIEW)

# $(call layout_stage,NAME,SCRIPT,PREVIOUS,OUTPUTS)
define layout_stage
@tclsh flow/stage.tcl -name $(1) -dir $(LAYOUT_DIR) \
	-in "$(STAGE_INPUTS) flow/$(2).tcl $(3)" -out "$(4)" -env "LAYOUT_THREADS OUTLINE" \
	-- $(PNR_EXE) -exit flow/$(2).tcl
endef

.PHONY: floorplan pdn place check check-damaged picture ci clean

floorplan: $(SYNTH_NETLIST) views
	$(call layout_stage,floorplan,floorplan,$(SYNTH_NETLIST),$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def)

pdn: floorplan
	$(call layout_stage,pdn,pdn,$(LAYOUT_DIR)/floorplan.odb,$(LAYOUT_DIR)/pdn.odb $(LAYOUT_DIR)/pdn.def)

place: pdn
	$(call layout_stage,scan_swap,scan_swap,$(LAYOUT_DIR)/pdn.odb,$(LAYOUT_DIR)/scan_swap.odb)
	$(call layout_stage,global,place,$(LAYOUT_DIR)/scan_swap.odb,$(LAYOUT_DIR)/global.odb)
	$(call layout_stage,stitch,scan_stitch,$(LAYOUT_DIR)/global.odb,$(LAYOUT_DIR)/stitch.odb $(LAYOUT_DIR)/scan_chains.rpt)
	$(call layout_stage,place,detail_place,$(LAYOUT_DIR)/stitch.odb flow/spares.tcl,$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v $(LAYOUT_DIR)/place.rpt)
	@cat $(LAYOUT_DIR)/place.rpt

$(LAYOUT_DIR)/place.v: place ;

# FLOORPLAN AND SCAN CHECK
# $(call floorplan_check,DEF,LOG) leaves the exit status of the check in
# the shell variable status.
define floorplan_check
CHECK_DEF=$(1) $(PNR_EXE) -exit flow/check_floorplan.tcl >$(LAYOUT_DIR)/logs/$(2).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|ERROR)|passed' $(LAYOUT_DIR)/logs/$(2).log
endef

check: place
	@$(call floorplan_check,$(LAYOUT_DIR)/place.def,check); exit $$status

# The check must fail on a copy of the placed design with one macro turned
# and another moved.
check-damaged: place
	tclsh flow/damage_def.tcl $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/damaged.def
	@$(call floorplan_check,$(LAYOUT_DIR)/damaged.def,check_damaged); \
	if [ $$status -eq 0 ]; then echo "the damaged copy passed the check"; exit 1; fi

# Held to the other outline's utilization, the check must fail on that
# item alone.
HELD_UTILIZATION := $(if $(filter compact,$(OUTLINE)),0.48,0.545)

.PHONY: check-held-damaged
check-held-damaged: place
	@CHECK_UTILIZATION=$(HELD_UTILIZATION) $(call floorplan_check,$(LAYOUT_DIR)/place.def,check_held); \
	if [ $$status -eq 0 ]; then echo "the check passed at $(HELD_UTILIZATION) utilization"; exit 1; fi; \
	if [ "$$(grep -E '^(FAIL|ERROR)' $(LAYOUT_DIR)/logs/check_held.log | cut -d: -f1)" != "FAIL utilization" ]; then \
		echo "the check held to $(HELD_UTILIZATION) did not fail on utilization alone"; exit 1; fi; \
	echo "held to $(HELD_UTILIZATION) utilization, the check failed on that alone"

# The check must fail on each of three copies of the placed design: a
# register out of its chain, the test cluster moved from its pins, and a
# grid cluster removed. Each copy must fail on its own item and no other.
.PHONY: check-spares-damaged
check-spares-damaged: place
	tclsh flow/damage_spares.tcl $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)
	@for fault in chain:scan_chains test_cluster:spare_pins grid_cluster:spare_reach; do \
		copy=$${fault%%:*}; item=$${fault#*:}; \
		$(call floorplan_check,$(LAYOUT_DIR)/damaged_$$copy.def,check_damaged_$$copy); \
		if [ $$status -eq 0 ]; then echo "the $$copy copy passed the check"; exit 1; fi; \
		if [ "$$(grep -E '^(FAIL|ERROR)' $(LAYOUT_DIR)/logs/check_damaged_$$copy.log | cut -d: -f1)" != "FAIL $$item" ]; then \
			echo "the $$copy copy did not fail on $$item alone"; exit 1; fi; \
	done; echo "each damaged copy failed on its own item"

# PICTURE
picture: place
	@tclsh flow/stage.tcl -name picture -dir $(LAYOUT_DIR) \
		-in "flow/settings.tcl flow/picture.tcl $(LAYOUT_DIR)/place.def" -out $(LAYOUT_DIR)/place.png \
		-- env QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -exit flow/picture.tcl

# CONTINUOUS INTEGRATION
ci: synth floorplan pdn place check equiv

clean:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR) $(VIEWS_DIR) $(EQUIV_DIR)

# CONSTRAINT MARGINS
# The aged derates, transition limits and uncertainties of both modes,
# which the sign-off's own limits don't hold. The second run must fail.
.PHONY: margins
margins:
	tclsh flow/check_margins.tcl func constraints/func.sdc shift constraints/shift.sdc
	@if tclsh flow/check_margins.tcl func tests/cases/func_without_aging.sdc >/dev/null; then \
		echo "constraints without the aging derate passed the margin check"; exit 1; fi

# TEST
# The continuous-integration command: the flow through placement with its
# checks and equivalence proof, the constraint margins, the sign-off's
# function checks, and its early checks on the placed design.
SIGNOFF_CONFIG := signoff/tcm_decoder.toml
SIGNOFF_CORES  ?= 8

.PHONY: test function early
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

EARLY_OUT ?= build/signoff/early

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place.def -j $(SIGNOFF_CORES) --out $(EARLY_OUT)

# The derivative in CI: its flow through placement with the floorplan and
# scan check, its early checks, and the lock, design and bench checks of its
# configuration.
.PHONY: compact-function compact-test
compact-function: eco-copy
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/compact_function

compact-test: eco-copy
	$(COMPACT_MAKE) check check-held-damaged early

# The base's steps and those of the patched copy run side by side, each
# lane one step at a time, after the views and the patched copy are made.
# The lanes share no build folder.
BASE_TEST_STEPS    := ci check-damaged check-spares-damaged margins scan-sim scan-sim-broken reset-check \
                      reset-check-broken reset-check-netlist snapshot-race snapshot-race-unmended \
                      mutant-proofs function early
PATCHED_TEST_STEPS := eco-function compact-test compact-function
TEST_STEPS         := $(BASE_TEST_STEPS) $(PATCHED_TEST_STEPS)

.PHONY: test test-lanes test-base test-patched
test:
	$(MAKE) views eco-copy
	$(MAKE) -j2 --output-sync=recurse test-lanes
	@echo "$(words $(TEST_STEPS)) passed, 0 failed"

test-lanes: test-base test-patched

test-base:
	$(MAKE) -j1 $(BASE_TEST_STEPS)

test-patched:
	$(MAKE) -j1 $(PATCHED_TEST_STEPS)

# CLOCK TREE, ROUTING AND GDS
# FAST_LIB is the fast corner that the settings name beside SLOW_LIB.
# TRUNK_ROUTING_TCL (from the make include) keeps the trunk nets on their
# layers, and TREE_OPTIONS_TCL gives the tree builder options of its own.
FAST_LIB          := $(dir $(SLOW_LIB))sky130_fd_sc_hd__ff_n40C_1v95.lib

ROUTE_INPUTS := $(FAST_LIB) constraints/shift.sdc flow/check_trunk.tcl flow/route_steps.tcl flow/extract.tcl $(TRUNK_ROUTING_TCL) $(TREE_OPTIONS_TCL) \
                $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
                $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
CELL_GDS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(SRAM_DIR)/gds/$(SRAM_NAME).gds
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

.PHONY: cts grt drt finish gds final-picture clock-picture check-trunk check-trunk-damaged final

# CTS_SCRIPT=cts_star builds the designed star tree from the hub instead of
# the builder's own tree. It does not yet route within the trunk rule.
CTS_SCRIPT ?= cts

cts: place
	$(call layout_stage,cts,$(CTS_SCRIPT),$(LAYOUT_DIR)/place.odb $(ROUTE_INPUTS),$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts.rpt)
	@sed '/^Clock/,$$d' $(LAYOUT_DIR)/cts.rpt

grt: cts
	$(call layout_stage,grt,route_global,$(LAYOUT_DIR)/cts.odb $(ROUTE_INPUTS),$(LAYOUT_DIR)/grt.odb $(LAYOUT_DIR)/grt.def $(LAYOUT_DIR)/grt.rpt)
	@sed '/^Clock/,$$d' $(LAYOUT_DIR)/grt.rpt

drt: grt
	$(call layout_stage,route,route_detail,$(LAYOUT_DIR)/grt.odb $(ROUTE_INPUTS),$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.def $(LAYOUT_DIR)/route.rpt)
	@sed '/^Clock/,$$d' $(LAYOUT_DIR)/route.rpt

# ROUTED REPAIR
# The routed design is repaired once more, one mode and corner a session as
# the sign-off times them. Each step is a stage of its own, INPUT:ACTION:MODE:CORNER:OUTPUT.
# First the clock tree's cells are sized for balance in shift at ss, where
# every register is on clk. Then come setup and slew in func and in shift
# at ss, and hold in shift and in func at ff. The shift step sees the slew
# of the scan_en tree, which func holds constant.
REPAIR_STEPS := route:balance:shift:slow:balanced \
                balanced:repair:func:slow:repair_setup repair_setup:repair:shift:slow:repair_shift_setup \
                repair_shift_setup:repair:shift:fast:repair_shift_hold repair_shift_hold:repair:func:fast:repaired
FINISH_INPUT := repaired

.PHONY: repair
repair: drt
	@for step in $(REPAIR_STEPS); do \
		input=$${step%%:*}; rest=$${step#*:}; action=$${rest%%:*}; rest=$${rest#*:}; \
		mode=$${rest%%:*}; rest=$${rest#*:}; corner=$${rest%%:*}; output=$${rest#*:}; \
		tclsh flow/stage.tcl -name $$output -dir $(LAYOUT_DIR) \
			-in "$(STAGE_INPUTS) $(ROUTE_INPUTS) flow/repair_routed.tcl flow/clock_balance.tcl $(ROUTED_HOLD_TCL) $(LAYOUT_DIR)/$$input.odb" \
			-out "$(LAYOUT_DIR)/$$output.odb $(LAYOUT_DIR)/$$output.rpt" -env "LAYOUT_THREADS OUTLINE" \
			-- env REPAIR_ACTION=$$action REPAIR_MODE=$$mode REPAIR_CORNER=$$corner REPAIR_INPUT=$$input \
			REPAIR_OUTPUT=$$output $(PNR_EXE) -exit flow/repair_routed.tcl || exit 1; \
		cat $(LAYOUT_DIR)/$$output.rpt; \
	done

finish: repair
	$(call layout_stage,final,finish,$(LAYOUT_DIR)/$(FINISH_INPUT).odb $(ROUTE_INPUTS),$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.rpt)
	@sed '/^Clock/,$$d' $(LAYOUT_DIR)/final.rpt

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: finish ;

gds: finish
	@tclsh flow/stage.tcl -name gds -dir $(LAYOUT_DIR) \
		-in "flow/gds.py $(LAYOUT_DIR)/final.def $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF_VIEW) $(CELL_GDS) $(SRAM_GDS)" \
		-out $(LAYOUT_DIR)/final.gds \
		-- python3 flow/gds.py --def $(LAYOUT_DIR)/final.def --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF_VIEW) --gds $(CELL_GDS) $(SRAM_GDS) \
		--top tcm_decoder --out $(LAYOUT_DIR)/final.gds

final-picture: finish
	@tclsh flow/stage.tcl -name final_picture -dir $(LAYOUT_DIR) \
		-in "flow/settings.tcl flow/picture.tcl $(LAYOUT_DIR)/final.def" -out $(LAYOUT_DIR)/final.png \
		-- env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(OPENROAD_EXE) -exit flow/picture.tcl

# The clock nets alone over the cells and macros.
clock-picture: finish
	@tclsh flow/stage.tcl -name clock_picture -dir $(LAYOUT_DIR) \
		-in "flow/settings.tcl flow/clock_picture.tcl $(LAYOUT_DIR)/final.def" -out "$(LAYOUT_DIR)/clock.png $(LAYOUT_DIR)/clock_foot.png" \
		-- env QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -exit flow/clock_picture.tcl

# The spare cells highlighted, with the name of each cluster. The GUI
# draws the labels, on an offscreen display.
.PHONY: spare-picture
spare-picture: finish
	@tclsh flow/stage.tcl -name spare_picture -dir $(LAYOUT_DIR) \
		-in "flow/settings.tcl flow/spare_picture.tcl $(LAYOUT_DIR)/final.def" -out $(LAYOUT_DIR)/spares.png \
		-- env QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -exit flow/spare_picture.tcl

# TRUNK CHECK
# $(call trunk_check,DEF,LOG) leaves the exit status of the check in the
# shell variable status.
define trunk_check
CHECK_DEF=$(1) $(PNR_EXE) -exit flow/check_trunk.tcl >$(LAYOUT_DIR)/logs/$(2).log 2>&1; \
	status=$$?; grep -E '^(trunk|PASS|FAIL|ERROR)|^  ' $(LAYOUT_DIR)/logs/$(2).log
endef

check-trunk: finish
	@$(call trunk_check,$(LAYOUT_DIR)/final.def,check_trunk); exit $$status

# The check must fail on a copy of the routed design with one trunk segment
# moved to met3.
check-trunk-damaged: finish
	tclsh flow/damage_trunk.tcl $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/trunk_damaged.def
	@$(call trunk_check,$(LAYOUT_DIR)/trunk_damaged.def,check_trunk_damaged); \
	if [ $$status -eq 0 ]; then echo "the damaged copy passed the trunk check"; exit 1; fi

# DENSITY OF THE BAND
# Density over 27.6 um bins and the compare array's box, for the placed and
# the routed design, and a heat map of the placed band with the box drawn.
# The picture needs the GUI for its rulers, so openroad runs with -gui on an
# offscreen display.
DENSITY_DIR ?= build/density

.PHONY: density
density: finish
	@mkdir -p $(DENSITY_DIR)
	@for stage in place final; do \
		DENSITY_STAGE=$$stage DENSITY_DIR=$(DENSITY_DIR) $(PNR_EXE) -exit flow/density_map.tcl \
			>$(DENSITY_DIR)/$$stage.log 2>&1 || { tail -20 $(DENSITY_DIR)/$$stage.log; exit 1; }; \
		sed -n 1,8p $(DENSITY_DIR)/$$stage.density.rpt; \
	done
	@DENSITY_DIR=$(DENSITY_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -exit flow/density_picture.tcl \
		>$(DENSITY_DIR)/picture.log 2>&1 || { tail -20 $(DENSITY_DIR)/picture.log; exit 1; }
	@echo "heat map of the placed band in $(DENSITY_DIR)/place.density.png"

# TIMING FOR EACH MODE AND CORNER
# One session for each, as the sign-off times them.
.PHONY: final-timing
final-timing: finish
	@rm -rf $(LAYOUT_DIR)/timing
	@for mode in func shift; do for corner in slow typical fast; do \
		( REPORT_MODE=$$mode REPORT_CORNER=$$corner LAYOUT_THREADS=2 $(PNR_EXE) -exit flow/corner_report.tcl \
			>$(LAYOUT_DIR)/logs/timing_$${mode}_$$corner.log 2>&1 || \
			echo "failed" >$(LAYOUT_DIR)/logs/timing_$${mode}_$$corner.failed ) & \
	done; done; wait; status=0; \
	for mode in func shift; do for corner in slow typical fast; do \
		report=$(LAYOUT_DIR)/timing/final_$${mode}_$$corner.rpt; \
		if [ -e $(LAYOUT_DIR)/logs/timing_$${mode}_$$corner.failed ] || [ ! -s $$report ]; then \
			echo "$$mode $$corner: failed, see $(LAYOUT_DIR)/logs/timing_$${mode}_$$corner.log"; status=1; continue; \
		fi; \
		echo "$$mode $$corner: $$(sed -n 1,5p $$report | tr '\n' ' ')"; \
	done; done; rm -f $(LAYOUT_DIR)/logs/timing_*.failed; exit $$status

# The slew check of the corner report must fail on the slow func
# extraction with the capacitance of the clk root net, clknet_0_clk,
# taken four times.
.PHONY: final-timing-damaged
final-timing-damaged: final-timing
	@python3 flow/damage_spef.py $(LAYOUT_DIR)/timing/final_func_slow_slow.spef clknet_0_clk 4 \
		$(LAYOUT_DIR)/timing/slew_damaged.spef
	@REPORT_SPEF=$(LAYOUT_DIR)/timing/slew_damaged.spef REPORT_NAME=slew_damaged REPORT_MODE=func \
		REPORT_CORNER=slow LAYOUT_THREADS=2 $(PNR_EXE) -exit flow/corner_report.tcl \
		>$(LAYOUT_DIR)/logs/timing_slew_damaged.log 2>&1; \
		status=$$?; rm -f $(LAYOUT_DIR)/timing/slew_damaged*; \
		if [ $$status -eq 0 ]; then echo "the damaged copy passed the slew check"; exit 1; fi; \
		grep -q '^ERROR: func slow: a pin is over its slew limit' $(LAYOUT_DIR)/logs/timing_slew_damaged.log || \
			{ tail -5 $(LAYOUT_DIR)/logs/timing_slew_damaged.log; echo "the damaged copy failed for another reason"; exit 1; }; \
		grep '^ERROR' $(LAYOUT_DIR)/logs/timing_slew_damaged.log; echo "the slew check failed on the damaged copy as it must"

# CLOCK AND HOLD REPORT
# Clock arrival, skew, clock cells and hold cells of the routed design at
# each corner, read with the parasitics that final-timing extracts, then a
# summary against the targets of release 1.1.
.PHONY: clock-report clock-summary-damaged
clock-report: final-timing
	@rm -rf $(LAYOUT_DIR)/clock && mkdir -p $(LAYOUT_DIR)/clock $(LAYOUT_DIR)/logs
	@for corner in slow typical fast; do \
		( REPORT_CORNER=$$corner LAYOUT_THREADS=1 $(PNR_EXE) -exit flow/clock_report.tcl \
			>$(LAYOUT_DIR)/logs/clock_$$corner.log 2>&1 || \
			echo "failed" >$(LAYOUT_DIR)/logs/clock_$$corner.failed ) & \
	done; wait; status=0; \
	for corner in slow typical fast; do \
		if [ -e $(LAYOUT_DIR)/logs/clock_$$corner.failed ]; then \
			echo "$$corner: failed, see $(LAYOUT_DIR)/logs/clock_$$corner.log"; status=1; \
		fi; \
	done; rm -f $(LAYOUT_DIR)/logs/clock_*.failed; \
	if [ $$status -ne 0 ]; then exit 1; fi
	python3 flow/clock_summary.py $(LAYOUT_DIR)/clock

# The summary must fail on a report without a figure, on a figure that is
# no number, and on a missing report.
clock-summary-damaged: clock-report
	@for damage in 'slow.rpt:/^port_skew_ns /d' 'typical.rpt:s/^hold_cells .*/hold_cells 2,554/' 'fast.rpt:missing'; do \
		report=$${damage%%:*}; edit=$${damage#*:}; \
		rm -rf $(LAYOUT_DIR)/clock/damaged && mkdir -p $(LAYOUT_DIR)/clock/damaged; \
		cp $(LAYOUT_DIR)/clock/slow.rpt $(LAYOUT_DIR)/clock/typical.rpt $(LAYOUT_DIR)/clock/fast.rpt $(LAYOUT_DIR)/clock/damaged/; \
		if [ "$$edit" = missing ]; then rm $(LAYOUT_DIR)/clock/damaged/$$report; \
		else sed -i "$$edit" $(LAYOUT_DIR)/clock/damaged/$$report || exit 1; fi; \
		if python3 flow/clock_summary.py $(LAYOUT_DIR)/clock/damaged >/dev/null; then \
			echo "the summary passed a damaged $$report ($$edit)"; exit 1; \
		fi; \
	done; rm -rf $(LAYOUT_DIR)/clock/damaged; echo "the summary failed on each of three damaged reports"

final: gds final-picture clock-picture spare-picture check-trunk check-trunk-damaged final-timing final-timing-damaged clock-report clock-summary-damaged

# SIGN-OFF
# The base to GDS, the project's own checks on its routed netlist and the
# sign-off itself, then the same for the ECO on the base's database and for
# the compact derivative.
.PHONY: signoff
signoff: final check margins
	$(MAKE) scan-sim reset-check-netlist SIM_NETLIST=$(LAYOUT_DIR)/final.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/tcm_decoder
	$(MAKE) ir-ends ir-ends-damaged
	$(MAKE) eco-signoff
	$(MAKE) compact-signoff

# IR DROP FROM THE STRAP ENDS
# The chip feeds the supply straps at their two ends only. The instance
# powers come from the sign-off run of the same layout. The damaged copy,
# with the grid cut under one SRAM, must fail with an open in the grid.
IR_DIR   := build/ir
IR_POWER ?= build/signoff/tcm_decoder/power/instances.tsv
export IR_DIR IR_POWER

.PHONY: ir-ends ir-ends-damaged

ir-ends:
	@mkdir -p $(IR_DIR)
	@$(PNR_EXE) -exit flow/ir_ends.tcl >$(IR_DIR)/ir_ends.log 2>&1; \
		status=$$?; grep -E '^(IR drop|net |VDD |VSS |ERROR)' $(IR_DIR)/ir_ends.log; exit $$status

ir-ends-damaged:
	@mkdir -p $(IR_DIR)
	$(PNR_EXE) -exit flow/damage_grid.tcl
	@LAYOUT_DIR=$(IR_DIR) IR_STAGE=damaged $(PNR_EXE) -exit flow/ir_ends.tcl >$(IR_DIR)/ir_ends_damaged.log 2>&1; \
		status=$$?; grep -E '^ERROR' $(IR_DIR)/ir_ends_damaged.log; \
		if [ $$status -eq 0 ]; then echo "the damaged grid passed the IR check"; exit 1; fi; \
		if ! grep -q '^ERROR.*unconnected' $(IR_DIR)/ir_ends_damaged.log; then \
			echo "the damaged grid failed for another reason"; exit 1; fi

# ECO: RING_OUT FROM THE FALLING EDGE
# The patches in eco/ go onto a copy of the sources, the bench and the
# constraints, and the copy is synthesized as the reference of the ECO's
# equivalence and RTL checks. Two bench runs of the copy drive ring_clk
# high for 55 and 45 ns of its period, the ends of its duty cycle. The ECO itself is a script on the base's
# routed database, whose own scripts and sources stay as they are.
ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_PATCHES    := eco/ring_out_rtl.patch eco/ring_out_tb.patch eco/ring_out_sdc.patch
ECO_COPIED     := $(RTL_FILES) tb/tcm_decoder_tb.sv constraints/func.sdc constraints/shift.sdc
ECO_FUNC_SDC   := $(ECO_SRC)/constraints/func.sdc
ECO_SHIFT_SDC  := $(ECO_SRC)/constraints/shift.sdc
ECO_CONFIG     := signoff/tcm_decoder_eco.toml
ECO_SIGNOFF    := build/signoff/tcm_decoder-eco
ECO_MAKE       := $(MAKE) -o finish LAYOUT_DIR=$(ECO_LAYOUT_DIR) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC)

$(ECO_DIR)/inputs.sha256: $(ECO_COPIED) $(ECO_PATCHES) design.json flow/eco_design.py FORCE
	$(content_stamp)

$(ECO_DIR)/design.json: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "patch $$patch"; patch -p1 -s -d $(ECO_SRC) <$$patch || exit 1; \
	done
	python3 flow/eco_design.py --design design.json --copy $(ECO_SRC) --out $@ \
		--extend-run "+test=resets" "+ring_duty=55" --add-run "+test=ring +ring_duty=45"

.PHONY: eco-copy eco-synth eco eco-final eco-check eco-function eco-signoff

eco-copy: $(ECO_DIR)/design.json

eco-synth: eco-copy
	$(MAKE) synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))"

# The bench, the design and the lock checks on the patched copy.
eco-function: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_function

ECO_INPUTS := $(STAGE_INPUTS) $(ROUTE_INPUTS) flow/eco_ring_out.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) \
              $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_chains.rpt

eco: finish eco-copy
	@tclsh flow/stage.tcl -name final -dir $(ECO_LAYOUT_DIR) -in "$(ECO_INPUTS)" \
		-out "$(addprefix $(ECO_LAYOUT_DIR)/,final.odb final.def final.v final.rpt scan_chains.rpt)" -env LAYOUT_THREADS \
		-- env LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_BASE_DIR=$(LAYOUT_DIR) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) \
		$(PNR_EXE) -exit flow/eco_ring_out.tcl
	@sed '/^Clock/,$$d' $(ECO_LAYOUT_DIR)/final.rpt

# GDS, pictures, trunk check, timing and clock report of the changed
# database, by the base's own targets.
eco-final: eco
	$(ECO_MAKE) final

eco-check: eco
	@$(call floorplan_check,$(ECO_LAYOUT_DIR)/final.def,eco_check); exit $$status

# The hand-off views of the release come from the changed database, with
# the ECO's constraints.
.PHONY: eco-handoff
eco-handoff: eco-final
	$(ECO_MAKE) handoff

eco-signoff: eco-final eco-check eco-synth
	$(ECO_MAKE) scan-sim reset-check-netlist SIM_NETLIST=$(ECO_LAYOUT_DIR)/final.v SIM_CHAIN_REPORT=$(ECO_LAYOUT_DIR)/scan_chains.rpt
	$(MAKE) ring-out-timing ring-out-timing-base
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --record --out $(ECO_SIGNOFF)
	$(MAKE) ir-ends LAYOUT_DIR=$(ECO_LAYOUT_DIR) IR_DIR=$(ECO_DIR)/ir IR_POWER=$(ECO_SIGNOFF)/power/instances.tsv

# COMPACT DERIVATIVE
# The patched copy's netlist in the compact outline, by the base's scripts
# and settings, with the outline's own arrangement.
COMPACT_DIR        := build/compact
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_CONFIG     := signoff/tcm_decoder_compact.toml
COMPACT_SIGNOFF    := build/signoff/tcm_decoder_compact
COMPACT_MAKE       := $(MAKE) OUTLINE=compact LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) SYNTH_DIR=$(ECO_DIR)/synth \
                      RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) \
                      SIGNOFF_CONFIG=$(COMPACT_CONFIG) HANDOFF_DIR=$(COMPACT_DIR)/handoff SIM_DIR=$(COMPACT_DIR)/scan \
                      DENSITY_DIR=$(COMPACT_DIR)/density EARLY_OUT=build/signoff/compact_early

# Any target of the flow runs on the derivative as compact-TARGET, for
# example compact-place, compact-check or compact-final.
compact-%: eco-copy
	$(COMPACT_MAKE) $*

# The derivative to GDS, the project's own checks on its routed netlist, the
# ring output timing of release 1.2 and the sign-off itself. The trunk
# check and its damaged copy come last, after the sign-off, as in release
# 1.3, when the derivative still missed the trunk rule.
COMPACT_FINAL := gds final-picture clock-picture spare-picture final-timing final-timing-damaged clock-report clock-summary-damaged

.PHONY: compact-signoff
compact-signoff: eco-copy
	$(COMPACT_MAKE) $(COMPACT_FINAL) check check-damaged check-held-damaged margins
	$(COMPACT_MAKE) scan-sim reset-check-netlist SIM_NETLIST=$(COMPACT_LAYOUT_DIR)/final.v \
		SIM_CHAIN_REPORT=$(COMPACT_LAYOUT_DIR)/scan_chains.rpt
	@LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) RING_SDC=$(ECO_FUNC_SDC) RING_TIMING_DIR=$(COMPACT_DIR)/ring_out \
		LAYOUT_THREADS=3 $(RING_OUT_TIMING)
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --record --out $(COMPACT_SIGNOFF)
	$(MAKE) ir-ends LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) IR_DIR=$(COMPACT_DIR)/ir IR_POWER=$(COMPACT_SIGNOFF)/power/instances.tsv
	$(COMPACT_MAKE) check-trunk-damaged check-trunk

# RELEASE
# The release bars on the base, the ECO and the derivative, after make
# signoff in the same checkout. Each compares its figures with those that
# the sign-off runs of make signoff recorded in runs/signoff.csv: the
# command refuses to record in a release run.
.PHONY: release
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out build/signoff/release
	signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_CORES) --out build/signoff/release-eco
	signoff run $(COMPACT_CONFIG) --release -j $(SIGNOFF_CORES) --out build/signoff/release-compact

# RING OUTPUT TIMING
# The earliest and latest change of ring_out at both ends of the duty cycle
# of ring_clk, timed with the ECO's constraints, and the paths into the
# falling-edge register at the earliest fall. The base must fail.
RING_OUT_TIMING := $(PNR_EXE) -exit flow/ring_out_timing.tcl

.PHONY: ring-out-timing ring-out-timing-base
ring-out-timing: eco-copy
	@LAYOUT_DIR=$(ECO_LAYOUT_DIR) RING_SDC=$(ECO_FUNC_SDC) RING_TIMING_DIR=$(ECO_DIR)/ring_out \
		LAYOUT_THREADS=3 $(RING_OUT_TIMING)

ring-out-timing-base: eco-copy
	@mkdir -p $(ECO_DIR)
	@LAYOUT_DIR=$(LAYOUT_DIR) RING_SDC=$(ECO_FUNC_SDC) RING_TIMING_DIR=$(ECO_DIR)/ring_out_base \
		LAYOUT_THREADS=3 $(RING_OUT_TIMING) >$(ECO_DIR)/ring_out_base.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(ECO_DIR)/ring_out_base.log; \
		if [ $$status -eq 0 ]; then echo "the base passed the ring_out check"; exit 1; fi; \
		grep -q '^FAIL earliest ring_out change' $(ECO_DIR)/ring_out_base.log || \
			{ echo "the base failed the ring_out check for another reason"; exit 1; }; \
		echo "the base failed the ring_out check as expected"

# HAND-OFF
# GDS, netlists with and without supplies, the constraints of both modes,
# the abstract LEF, and for each corner a Liberty model and SPEF. The models
# are timed from a copy of the functional constraints without the input
# driver, which belongs to the chip's own timing. Run against another
# routed design with LAYOUT_DIR, and write elsewhere with HANDOFF_DIR.
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_VIEWS   := tcm_decoder.gds tcm_decoder.v tcm_decoder_pwr.v tcm_decoder.lef \
                   tcm_decoder_func.sdc tcm_decoder_shift.sdc tcm_decoder_ring_map.csv \
                   tcm_decoder_pins.csv tcm_decoder_supply.csv tcm_decoder_scan_chains.rpt \
                   $(foreach corner,$(HANDOFF_CORNERS),$(addprefix tcm_decoder_$(corner),.lib .spef _clocks.rpt))

.PHONY: handoff
handoff: gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/run
	grep -v '^set_driving_cell' $${FUNC_SDC:-constraints/func.sdc} >$(HANDOFF_DIR)/run/func_views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
		echo "views at $$corner"; \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_EXE) -exit flow/handoff.tcl \
			>$(HANDOFF_DIR)/run/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/run/$$corner.log; exit 1; }; \
		grep -E '^(abstract|wrote the)' $(HANDOFF_DIR)/run/$$corner.log; \
	done
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/tcm_decoder.gds
	python3 flow/ring_map.py --spec doc/interface.rst --out $(HANDOFF_DIR)/tcm_decoder_ring_map.csv
	@cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "$$view is missing or empty"; exit 1; }; \
	done
	@ls -l $(HANDOFF_DIR)
