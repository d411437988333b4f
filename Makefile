# ============================================================================
# Makefile               Implementation flow and checks of the cell searcher
# ============================================================================

SHELL      := /bin/bash
DESIGN     := cell_searcher
OUT_DIR    ?= build/$(DESIGN)
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM       := sky130_sram_1kbyte_1rw1r_32x256_8
SDC_FUNC   := constraints/$(DESIGN)_func.sdc
SDC_SHIFT  := constraints/$(DESIGN)_shift.sdc
SDC_CAPTURE := constraints/$(DESIGN)_capture.sdc
CONFIG     := flow/config.tcl
MACROS     := $(OUT_DIR)/macros
DEMO_DIR   := $(OUT_DIR)/fail_demo

OPENROAD   := openroad -no_init -exit
STAMP      := python3 flow/stamp.py
# A stage's time-out. The routing stage took 57 to 63 minutes (R6, R8), and
# repair at global routing ran far longer on R11, so every stage has three
# hours.
STAGE_TIME := 10800

export OUT_DIR RTL_FILES

# A stage runs its tool with a time-out, logs to OUT_DIR/NAME.log and
# records its run time in OUT_DIR/NAME.seconds.
define run_stage
	@mkdir -p $(OUT_DIR)
	@echo "== $(1)"
	@start=$$(date +%s); \
	timeout $(STAGE_TIME) $(2) > $(OUT_DIR)/$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(OUT_DIR)/$(1).seconds; \
	if [ $$status -ne 0 ]; then \
	  tail -20 $(OUT_DIR)/$(1).log; echo "$(1) failed ($$status), see $(OUT_DIR)/$(1).log"; exit 1; \
	fi
endef

.PHONY: all macros synth floorplan pdn place global ci-flow check-floorplan \
        check-fail-demo cts route final FORCE

all: place

synth:     $(OUT_DIR)/synth.v
floorplan: $(OUT_DIR)/floorplan.odb
pdn:       $(OUT_DIR)/pdn.odb
place:     $(OUT_DIR)/place.odb $(OUT_DIR)/place.png
global:    $(OUT_DIR)/global.odb
macros:    $(MACROS)/macros.list

FORCE:

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
$(OUT_DIR)/macros.key: FORCE
	@$(STAMP) $@ scripts/install_macros.sh PDK_ROOT=$(PDK_ROOT)

$(MACROS)/macros.list: $(OUT_DIR)/macros.key
	scripts/install_macros.sh $(MACROS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(OUT_DIR)/synth.key: $(MACROS)/macros.list FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl "$(CONFIG):Design and kit,Synthesis" \
	  $(MACROS)/macros.list $(MACROS)/$(SRAM).lib

$(OUT_DIR)/synth.v: $(OUT_DIR)/synth.key
	$(call run_stage,synth,yosys -c flow/synth.tcl)
	@scripts/check_no_512.sh $@ $(MACROS)/macros.list || { rm -f $@; exit 1; }
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(OUT_DIR)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid, placement
# ----------------------------------------------------------------------------
$(OUT_DIR)/floorplan.key: $(OUT_DIR)/synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/common.tcl "$(CONFIG):Design and kit,Floorplan" \
	  $(SDC_FUNC) $(MACROS)/$(SRAM).lef

$(OUT_DIR)/floorplan.odb: $(OUT_DIR)/floorplan.key
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(OUT_DIR)/pdn.key: $(OUT_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl flow/common.tcl "$(CONFIG):Design and kit,Floorplan,Power grid" $(SDC_FUNC)

$(OUT_DIR)/pdn.odb: $(OUT_DIR)/pdn.key
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

PLACE_INPUTS = flow/place.tcl flow/scan.tcl flow/common.tcl \
               "$(CONFIG):Design and kit,Placement,Routing" $(SDC_FUNC)

$(OUT_DIR)/place.key: $(OUT_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< $(PLACE_INPUTS)

$(OUT_DIR)/place.odb: $(OUT_DIR)/place.key
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@sed -n '/^Layer .*Resource .*Demand/,/^Total/p' $(OUT_DIR)/place.log > $(OUT_DIR)/place_congestion.txt
	@cat $(OUT_DIR)/place_metrics.txt $(OUT_DIR)/place_congestion.txt

$(OUT_DIR)/place.png: $(OUT_DIR)/place.odb flow/picture.py
	@$$PYTHON_EXE flow/picture.py $(OUT_DIR)/place.def $@ \
	  $$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACROS)/$(SRAM).lef \
	  > $(OUT_DIR)/picture.log 2>&1 || { cat $(OUT_DIR)/picture.log; exit 1; }
	@tail -1 $(OUT_DIR)/picture.log

# Placement stopped after global placement, scan stitching and legalisation.
# It places by wire length alone, which keeps the checks within the time of
# a landing.
$(OUT_DIR)/global.key: $(OUT_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< $(PLACE_INPUTS) PLACE_STOP=global PLACE_TIMING=0

$(OUT_DIR)/global.odb: $(OUT_DIR)/global.key
	$(call run_stage,global,env PLACE_STOP=global PLACE_TIMING=0 $(OPENROAD) flow/place.tcl)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: $(OUT_DIR)/global.odb
	@status=0; \
	for mode in func shift capture; do \
	  CHECK_MODE=$$mode CHECK_ODB=$< timeout 900 $(OPENROAD) flow/ci_checks.tcl \
	    | grep -E '^(PASS|FAIL|[0-9]+ passed)'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	CHECK_ODB=$< timeout 900 $(CHECK_FLOORPLAN) | grep -E '^(PASS|FAIL|NOTE|[0-9]+ passed)'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAIL"; exit 1; fi; \
	echo "ci-flow: PASS"

CHECK_STAGE ?= place

check-floorplan: $(OUT_DIR)/$(CHECK_STAGE).odb
	@CHECK_ODB=$< timeout 900 $(CHECK_FLOORPLAN) | grep -E '^(PASS|FAIL|NOTE|[0-9]+ passed)'; \
	exit $${PIPESTATUS[0]}

# Nets through the south row's gaps, from the guides of a routed database
GAP_STAGE ?= route
.PHONY: gap-crossings
gap-crossings: $(OUT_DIR)/$(GAP_STAGE).odb
	@CHECK_ODB=$< $(OPENROAD) scripts/gap_crossings.tcl | grep -E '^(gap|west)'; \
	exit $${PIPESTATUS[0]}

# Each check runs on a damaged copy and must fail on the item named.
define expect_fail
	@echo "== $(1): expecting FAIL $(2)"
	@output=$$($(3) 2>&1); status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a damaged input"; exit 1; fi; \
	if ! echo "$$output" | grep -q "FAIL  $(2)"; then \
	  echo "$$output" | tail -20; echo "$(1): no failure of $(2)"; exit 1; \
	fi; \
	echo "$$output" | grep "FAIL  $(2)" | head -3
endef

DAMAGES := macro_in_keepout orientation overlap cell_in_keepout keepout_wire \
           pin_north pin_group outline strip_register pin_tile chain_order supply_open

$(DEMO_DIR)/%.odb: $(OUT_DIR)/place.odb flow/damage.tcl
	@mkdir -p $(DEMO_DIR)
	@DAMAGE=$* DAMAGE_IN=$< DAMAGE_OUT=$@ $(OPENROAD) flow/damage.tcl > $(DEMO_DIR)/$*.log 2>&1 \
	  || { tail -5 $(DEMO_DIR)/$*.log; exit 1; }

check-fail-demo: $(addprefix $(DEMO_DIR)/,$(addsuffix .odb,$(DAMAGES))) $(OUT_DIR)/synth.v
	$(call expect_fail,macro_in_keepout,keepout/instances,CHECK_ODB=$(DEMO_DIR)/macro_in_keepout.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,orientation,macro/u_hist_ram0/orientation,CHECK_ODB=$(DEMO_DIR)/orientation.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,overlap,macro/overlap,CHECK_ODB=$(DEMO_DIR)/overlap.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,cell_in_keepout,keepout/instances,CHECK_ODB=$(DEMO_DIR)/cell_in_keepout.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,keepout_wire,keepout/signal,CHECK_ODB=$(DEMO_DIR)/keepout_wire.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,pin_north,pins/sides,CHECK_ODB=$(DEMO_DIR)/pin_north.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,pin_group,pins/group2,CHECK_ODB=$(DEMO_DIR)/pin_group.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,outline,outline/ratio,CHECK_ODB=$(DEMO_DIR)/outline.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,strip_register,strip/registers,CHECK_ODB=$(DEMO_DIR)/strip_register.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,pin_tile,macro/u_eng_ram1/pin_tile,CHECK_ODB=$(DEMO_DIR)/pin_tile.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,chain_order,scan/stages,CHECK_ODB=$(DEMO_DIR)/chain_order.odb $(CHECK_FLOORPLAN))
	@sed -e 's/^set max_routing_layer .*/set max_routing_layer      met5/' \
	     -e 's/^set utilization_limit .*/set utilization_limit  10.0/' $(CONFIG) > $(DEMO_DIR)/config.tcl
	$(call expect_fail,layers,layers/signal,CHECK_CONFIG=$(DEMO_DIR)/config.tcl CHECK_ODB=$(OUT_DIR)/place.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,utilization,utilization,CHECK_CONFIG=$(DEMO_DIR)/config.tcl CHECK_ODB=$(OUT_DIR)/place.odb $(CHECK_FLOORPLAN))
	$(call expect_fail,no_database,check,CHECK_ODB=$(DEMO_DIR)/missing.odb $(CHECK_FLOORPLAN))
	@grep -v result_outputs $(SDC_FUNC) > $(DEMO_DIR)/unconstrained.sdc
	$(call expect_fail,unconstrained,check_setup/func,CHECK_MODE=func CHECK_SDC=$(DEMO_DIR)/unconstrained.sdc CHECK_ODB=$(OUT_DIR)/place.odb $(OPENROAD) flow/ci_checks.tcl)
	@sed -e 's/smp_strobe /smp_start /' $(SDC_FUNC) > $(DEMO_DIR)/misnamed.sdc
	$(call expect_fail,misnamed,sdc/func,CHECK_MODE=func CHECK_SDC=$(DEMO_DIR)/misnamed.sdc CHECK_ODB=$(OUT_DIR)/place.odb $(OPENROAD) flow/ci_checks.tcl)
	$(call expect_fail,supply_open,supply/pins,CHECK_MODE=func CHECK_ODB=$(DEMO_DIR)/supply_open.odb $(OPENROAD) flow/ci_checks.tcl)
	@sed -e '0,/sky130_sram_1kbyte_1rw1r_32x256_8 /s//sky130_sram_2kbyte_1rw1r_32x512_8 /' $(OUT_DIR)/synth.v > $(DEMO_DIR)/synth_512.v
	$(call expect_fail,sram_512,.*withdrawn,scripts/check_no_512.sh $(DEMO_DIR)/synth_512.v $(MACROS)/macros.list)
	@echo "check-fail-demo: every check failed on its damaged input"

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO, final database and GDS
# ----------------------------------------------------------------------------
# Each stage reads the previous stage's database. The final stage takes the
# ECO stage's database: on R13's routed database one ECO round cleared the
# setup miss and cut the slew misses from 375 to 131 (run R14).
# The eco_clock stage comes first: a slow clock net whose driver is already
# the strongest buffer gets a repeater, and a register in the south strip
# moves beside its leaf buffer, and the ECO rounds then repair what that
# leaves. The eco_leaf stage then moves a flip-flop's clock pin off a slow
# clock net. FINAL_FROM=route takes the routed database as it is.
FINAL_FROM ?= eco_leaf
BACK_DEPS   = flow/common.tcl flow/clock_tree.tcl "$(CONFIG):Design and kit,Placement,Routing" $(SDC_FUNC) $(SDC_SHIFT)

$(OUT_DIR)/cts.key: $(OUT_DIR)/place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl $(BACK_DEPS)

$(OUT_DIR)/cts.odb: $(OUT_DIR)/cts.key
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(OUT_DIR)/cts_metrics.txt

$(OUT_DIR)/route.key: $(OUT_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(BACK_DEPS)

$(OUT_DIR)/route.odb: $(OUT_DIR)/route.key
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)
	@cat $(OUT_DIR)/route_metrics.txt

$(OUT_DIR)/eco_clock.key: $(OUT_DIR)/route.odb FORCE
	@$(STAMP) $@ $< flow/eco_clock.tcl $(BACK_DEPS)

$(OUT_DIR)/eco_clock.odb: $(OUT_DIR)/eco_clock.key
	$(call run_stage,eco_clock,$(OPENROAD) flow/eco_clock.tcl)
	@cat $(OUT_DIR)/eco_clock_metrics.txt

$(OUT_DIR)/eco.key: $(OUT_DIR)/eco_clock.odb FORCE
	@$(STAMP) $@ $< flow/eco.tcl $(BACK_DEPS)

$(OUT_DIR)/eco.odb: $(OUT_DIR)/eco.key
	$(call run_stage,eco,env ECO_FROM=eco_clock $(OPENROAD) flow/eco.tcl)

$(OUT_DIR)/eco_leaf.key: $(OUT_DIR)/eco.odb FORCE
	@$(STAMP) $@ $< flow/eco_leaf.tcl $(BACK_DEPS)

$(OUT_DIR)/eco_leaf.odb: $(OUT_DIR)/eco_leaf.key
	$(call run_stage,eco_leaf,$(OPENROAD) flow/eco_leaf.tcl)
	@cat $(OUT_DIR)/eco_leaf_metrics.txt

$(OUT_DIR)/final.key: $(OUT_DIR)/$(FINAL_FROM).odb FORCE
	@$(STAMP) $@ $< flow/final.tcl $(BACK_DEPS) $(SDC_CAPTURE) FINAL_FROM=$(FINAL_FROM)

$(OUT_DIR)/final.odb: $(OUT_DIR)/final.key
	$(call run_stage,final,env FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/final.tcl)
	@cat $(OUT_DIR)/final_metrics.txt

$(OUT_DIR)/final.gds: $(OUT_DIR)/final.odb flow/gds.py
	$(call run_stage,gds,klayout -b -r flow/gds.py -rd out_dir=$(OUT_DIR))

$(OUT_DIR)/final.png: $(OUT_DIR)/final.odb flow/picture.py
	@$$PYTHON_EXE flow/picture.py --wires $(OUT_DIR)/final.def $@ \
	  $$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACROS)/$(SRAM).lef \
	  > $(OUT_DIR)/final_picture.log 2>&1 || { cat $(OUT_DIR)/final_picture.log; exit 1; }
	@tail -1 $(OUT_DIR)/final_picture.log

cts:   $(OUT_DIR)/cts.odb
route: $(OUT_DIR)/route.odb
eco:   $(OUT_DIR)/eco.odb
eco-clock: $(OUT_DIR)/eco_clock.odb
eco-leaf:  $(OUT_DIR)/eco_leaf.odb
final: $(OUT_DIR)/final.odb $(OUT_DIR)/final.png
gds:   $(OUT_DIR)/final.gds
.PHONY: eco eco-clock eco-leaf gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each view is written from the final database in a session of its own, so
# that make -j4 writes them side by side.
VIEWS        := $(OUT_DIR)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FILES    = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef \
                $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v \
                $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) \
                $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_capture.sdc
CHECK_VIEWS   = $$PYTHON_EXE scripts/check_views.py $(OUT_DIR)

$(OUT_DIR)/views.key: $(OUT_DIR)/final.odb FORCE
	@$(STAMP) $@ $< $(OUT_DIR)/final_func.sdc $(OUT_DIR)/final_shift.sdc $(OUT_DIR)/final_capture.sdc flow/views.tcl \
	  flow/common.tcl "$(CONFIG):Design and kit" $(SDC_FUNC) $(MACROS)/$(SRAM).lef $(MACROS)/$(SRAM).lib

$(VIEWS)/$(DESIGN).gds: $(OUT_DIR)/final.gds
	$(call run_stage,views_gds,install -D -m 644 $< $@)

$(VIEWS)/$(DESIGN).lef: $(OUT_DIR)/views.key
	$(call run_stage,views_abstract,env VIEW=abstract $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v &: $(OUT_DIR)/views.key
	$(call run_stage,views_netlist,env VIEW=netlist $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(OUT_DIR)/views.key
	$(call run_stage,views_$*,env VIEW=model VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_capture.sdc &: $(OUT_DIR)/views.key
	$(call run_stage,views_constraints,env VIEW=constraints $(OPENROAD) flow/views.tcl)

views: $(VIEW_FILES)

check-views: views
	@$(CHECK_VIEWS)

# Each check runs on a copy of the views with one file damaged or missing,
# and must fail on the item named.
VIEWS_DEMO := $(DEMO_DIR)/views
DROP_PIN   := sed '/^  PIN smp_valid$$/,/^  END smp_valid$$/d'
RESIZE     := sed 's/^  SIZE .*/  SIZE 2087 BY 1500 ;/'
BURY       := sed 's/^    LAYER met5 ;$$/&\n      RECT 0 0 2087 1400 ;/'
NO_BYPASS  := sed 's/^set_case_analysis 1 \[get_ports {test_mode}\]/set_case_analysis 0 [get_ports {test_mode}]/'
DROP_ARC   := sed '/pin("res_valid")/,/^    }/{/^      timing() {/,/^      }/d}'
EMPTY_SRAM  = $$PYTHON_EXE -c 'import sys, klayout.db as db; layout = db.Layout(); \
              layout.read(sys.argv[1]); layout.cell("$(SRAM)").clear(); \
              options = db.SaveLayoutOptions(); options.format = "GDS2"; \
              layout.write("/dev/stdout", options)'

define damaged_views
	@rm -rf $(VIEWS_DEMO)/$(1) && mkdir -p $(VIEWS_DEMO)/$(1)
	@for file in $(VIEWS)/*; do ln -s $$(realpath $$file) $(VIEWS_DEMO)/$(1)/; done
	@rm $(VIEWS_DEMO)/$(1)/$(2)
	$(if $(3),@$(3) $(4) > $(VIEWS_DEMO)/$(1)/$(2))
	$(call expect_fail,$(1),$(5),$(CHECK_VIEWS) --views $(VIEWS_DEMO)/$(1))
endef

check-views-fail-demo: views
	$(call damaged_views,gds_sram,$(DESIGN).gds,$(EMPTY_SRAM),$(VIEWS)/$(DESIGN).gds,gds/macros)
	$(call damaged_views,lef_pin,$(DESIGN).lef,$(DROP_PIN),$(VIEWS)/$(DESIGN).lef,lef/pins)
	$(call damaged_views,lef_size,$(DESIGN).lef,$(RESIZE),$(VIEWS)/$(DESIGN).lef,lef/size)
	$(call damaged_views,lef_buried,$(DESIGN).lef,$(BURY),$(VIEWS)/$(DESIGN).lef,lef/met5)
	$(call damaged_views,lib_arc,$(DESIGN)_ss_100C_1v60.lib,$(DROP_ARC),$(VIEWS)/$(DESIGN)_ss_100C_1v60.lib,liberty/ss_100C_1v60/arcs)
	$(call damaged_views,lib_corner,$(DESIGN)_ff_n40C_1v95.lib,cat,$(VIEWS)/$(DESIGN)_ss_100C_1v60.lib,liberty/corners)
	$(call damaged_views,sdc_source,$(DESIGN)_func.sdc,cat,$(SDC_FUNC),sdc/func/source)
	$(call expect_fail,sdc_source,sdc/func/delays,$(CHECK_VIEWS) --views $(VIEWS_DEMO)/sdc_source)
	$(call damaged_views,capture_mode,$(DESIGN)_capture.sdc,$(NO_BYPASS),$(VIEWS)/$(DESIGN)_capture.sdc,sdc/capture/case)
	$(call damaged_views,missing,$(DESIGN)_tt_025C_1v80.spef,,,files/$(DESIGN)_tt_025C_1v80.spef)
	@echo "check-views-fail-demo: every check failed on its damaged view"

.PHONY: views check-views check-views-fail-demo

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci signoff
ci:
	scripts/ci.sh

# Rebuilds every stage to GDS and the views, then runs the sign-off command
# and the project's own checks. It takes hours.
signoff:
	scripts/signoff.sh

# ----------------------------------------------------------------------------
# Size report
# ----------------------------------------------------------------------------
# Reads the stage files of OUT_DIR and writes into SIZE_DIR. It rebuilds no
# stage, so a missing database or report fails it.
SIZE_DIR ?= $(OUT_DIR)

.PHONY: size-report
size-report:
	@mkdir -p $(SIZE_DIR)
	@rm -f $(SIZE_DIR)/size_by_unit.txt $(SIZE_DIR)/size_report.txt
	@echo "== size_by_unit"
	@timeout $(STAGE_TIME) env SIZE_DIR=$(SIZE_DIR) yosys -c flow/size_by_unit.tcl \
	  > $(SIZE_DIR)/size_by_unit.log 2>&1 || { tail -20 $(SIZE_DIR)/size_by_unit.log; \
	  echo "FAIL  size/synthesis: see $(SIZE_DIR)/size_by_unit.log"; exit 1; }
	@timeout 1200 python3 scripts/size_report.py $(OUT_DIR) $(SIZE_DIR)

# ----------------------------------------------------------------------------
# Pin-order table
# ----------------------------------------------------------------------------
# Writes the pin table of the integration notes, section 3, from the DEF of
# the final database. It builds nothing, so a missing DEF fails it.
PIN_DEF ?= $(OUT_DIR)/final.def

.PHONY: pin-order
pin-order:
	@python3 scripts/pin_order.py $(PIN_DEF) doc/integration.rst
