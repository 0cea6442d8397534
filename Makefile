include tools/tools.mk

# the layout tool repeats its result exactly only at a fixed thread count:
# the run records from R10 and T14 on use seven; sign-off runs take SIGNOFF_JOBS
THREADS ?= 7
SIGNOFF_JOBS ?= 4
PYTHON ?= python3
export THREADS

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT SLVT
VT_TAG_LVT := L
VT_TAG_SLVT := SL
corner_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
export CELL_LIBS := $(call corner_libs,SS)

# From the clock tree on, layout times a slow and a fast corner. A hardened
# block's fast view stands beside its slow one.
fast_macro_libs = $(subst _slow.lib,_fast.lib,$($(1)_MACRO_LIBS))
corner_env = SLOW_LIBS="$(CELL_LIBS) $($(1)_MACRO_LIBS)" FAST_LIBS="$(call corner_libs,FF) $(call fast_macro_libs,$(1))"

export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(VT_TAG_$(vt)) FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)))
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# The platform bars the smallest cells to ease congestion. DFFHQx4 and the
# falling-edge, set-reset and latch flops have no scan twin, and the scan
# flops themselves go in after the floorplan.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF*

# Repairs in layout buffer with LVT alone, which kept SLVT under a quarter
# of the cells (26% with SLVT buffers at the partition's placement).
LAYOUT_DONT_USE := $(DONT_USE) BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL HB*_ASAP7_75t_SL

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_INCLUDES := $(wildcard rtl/*.vh)

# a clock with fewer registers is brought to the main clock's mean arrival
# by buffers at its root, one at a time
CLOCK_BALANCE := CLOCK_BALANCE_BUFFER=BUFx4_ASAP7_75t_L CLOCK_BALANCE_STEP=20 CLOCK_BALANCE_MOST=24

# partition
lss_part_RTL := $(call design_files,designs/lss_part.json)
lss_part_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
lss_part_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
lss_part_BLACKBOXES :=
lss_part_MACRO_GDS :=
lss_part_EMPTY_CELLS := fakeregfile_.*
lss_part_SYNTH_RTL := $(lss_part_RTL)
lss_part_CLOCKS := clk
lss_part_PLACE := PLACE_DENSITY=0.70 SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 SCAN_CHAINS=8 SCAN_FIRST=0
lss_part_ROUTE := CLOCK_WIRE_LAYER=M5 CLOCK_SLEW=50 CLOCK_SKEW=25 MEMORY_MASTERS=fakeregfile_.* \
    MEMORY_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L HOLD_MARGIN=5 ROUTE_ADJUSTMENT=0.25 SLEW_MARGIN=15 HOLD_AT_GROUTE=1 \
    $(CLOCK_BALANCE) ROUTED_DB=7_route.odb

# top, with the partition as a macro of its routed views
cody_lss_RTL := $(call design_files,design.json)
cody_lss_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib build/lss_part/lss_part_slow.lib
cody_lss_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef build/lss_part/lss_part.lef
cody_lss_BLACKBOXES := lss_part
cody_lss_MACRO_GDS := build/lss_part/8_final.gds
cody_lss_EMPTY_CELLS := fakeram7_.*|fakeregfile_.*
cody_lss_SYNTH_RTL := $(cody_lss_RTL)
cody_lss_CLOCKS := clk ctrl_clk
cody_lss_PLACE := PLACE_DENSITY=0.60 SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SCAN_CHAINS=8 SCAN_FIRST=32 \
    $(LONG_NETS) LONG_NET_UM=100 LONG_NET_LAYERS=M4-M7 PLACE_ROUTABILITY=1 PLACE_PADDING=1 NOISE_CURES=0
cody_lss_ROUTE := CLOCK_WIRE_LAYER=M5 CLOCK_SLEW=50 CLOCK_SKEW=25 MEMORY_MASTERS=fakeram7_.* \
    MEMORY_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L HOLD_MARGIN=5 ROUTE_ADJUSTMENT=0.15 SLEW_MARGIN=10 HOLD_AT_GROUTE=1 \
    PORT_HOLD_AT_GROUTE=0 $(CLOCK_BALANCE) ROUTED_DB=7_eco.odb
# Margins of the repair on the routed top's own extraction. The setup
# margin is for the feature inputs, which sign-off read at -0.1 ps in T12
# where this extraction had every path at +1.2 ps or more.
cody_lss_ECO := ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=10
# Hold buffers of the global route's repair that lie on paths under 10 ps
# of setup slack are taken out after the repair where hold does not need
# them, and the repair then runs again (flow/trim.tcl).
cody_lss_TRIM := TRIM_SETUP_SLACK=10

# the layout that the final stage starts from: the route, its repair, or
# the repair after the trim of hold buffers
routed_db = $(if $($(1)_TRIM),7_trim.odb,$(patsubst ROUTED_DB=%,%,$(filter ROUTED_DB=%,$($(1)_ROUTE))))

level_env = LEVEL=$(1) LEVEL_DIR=build/$(1) DESIGN_TOP=$(1) FLOW_SDC=constraints/$(1).flow.sdc \
    MACRO_LIBS="$($(1)_MACRO_LIBS)" MACRO_LEFS="$($(1)_MACRO_LEFS)"

# A stage's .inputs file is rewritten only when the content of its inputs
# or settings changes, so make redoes a stage only then.
track = mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new && \
    { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

define level_stages
build/$(1)/1_synth.inputs: $$($(1)_SYNTH_RTL) $$(RTL_INCLUDES) constraints/$(1).sdc constraints/$(1).flow.sdc \
        tools/synth.tcl $$($(1)_MACRO_LIBS) FORCE
	@$$(call track,"$$(DONT_USE)" "$$(CELL_LIBS)")
build/$(1)/1_synth.v: build/$(1)/1_synth.inputs
	$$(call level_env,$(1)) RTL_FILES="$$($(1)_SYNTH_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	    $$(SYNTHESIZE) > build/$(1)/1_synth.log 2>&1

build/$(1)/2_floorplan.inputs: build/$(1)/1_synth.v flow/setup.tcl flow/$(1)/floorplan.tcl flow/scan_swap.tcl \
        constraints/$(1).sdc $$($(1)_MACRO_LEFS) FORCE
	@$$(call track)
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.inputs
	$$(call level_env,$(1)) $$(LAYOUT) flow/$(1)/floorplan.tcl > build/$(1)/2_floorplan.log 2>&1

build/$(1)/3_pdn.inputs: build/$(1)/2_floorplan.odb flow/setup.tcl flow/$(1)/pdn.tcl FORCE
	@$$(call track)
build/$(1)/3_pdn.odb: build/$(1)/3_pdn.inputs
	$$(call level_env,$(1)) $$(LAYOUT) flow/$(1)/pdn.tcl > build/$(1)/3_pdn.log 2>&1

build/$(1)/4_place.inputs: build/$(1)/3_pdn.odb flow/setup.tcl $$(LAYOUT_HOOKS) flow/place.tcl flow/scan_stitch.tcl $(wildcard tools/hooks/*.tcl) \
        constraints/$(1).sdc FORCE
	@$$(call track,"$$(LAYOUT_DONT_USE)" $$($(1)_PLACE))
build/$(1)/4_place.odb: build/$(1)/4_place.inputs
	$$(call level_env,$(1)) $$($(1)_PLACE) DONT_USE="$$(LAYOUT_DONT_USE)" $$(LAYOUT) flow/place.tcl > build/$(1)/4_place.log 2>&1

build/$(1)/5_cts.inputs: build/$(1)/4_place.odb flow/corners.tcl $$(LAYOUT_HOOKS) flow/cts.tcl flow/balance.tcl flow/report.tcl \
        constraints/$(1).sdc $$($(1)_MACRO_LIBS) $$(call fast_macro_libs,$(1)) FORCE
	@$$(call track,"$$(LAYOUT_DONT_USE)" $$($(1)_PLACE) $$($(1)_ROUTE))
build/$(1)/5_cts.odb: build/$(1)/5_cts.inputs
	$$(call level_env,$(1)) $$(call corner_env,$(1)) $$($(1)_PLACE) $$($(1)_ROUTE) DONT_USE="$$(LAYOUT_DONT_USE)" \
	    $$(LAYOUT) flow/cts.tcl > build/$(1)/5_cts.log 2>&1

build/$(1)/6_groute.inputs: build/$(1)/5_cts.odb flow/corners.tcl $$(LAYOUT_HOOKS) flow/groute.tcl flow/balance.tcl flow/report.tcl \
        constraints/$(1).sdc FORCE
	@$$(call track,"$$(LAYOUT_DONT_USE)" $$($(1)_PLACE) $$($(1)_ROUTE))
build/$(1)/6_groute.odb: build/$(1)/6_groute.inputs
	$$(call level_env,$(1)) $$(call corner_env,$(1)) $$($(1)_PLACE) $$($(1)_ROUTE) DONT_USE="$$(LAYOUT_DONT_USE)" \
	    $$(LAYOUT) flow/groute.tcl > build/$(1)/6_groute.log 2>&1

build/$(1)/7_route.inputs: build/$(1)/6_groute.odb flow/corners.tcl $$(LAYOUT_HOOKS) flow/route.tcl \
        constraints/$(1).sdc FORCE
	@$$(call track,"$$(LAYOUT_DONT_USE)" $$($(1)_PLACE) $$($(1)_ROUTE))
build/$(1)/7_route.odb: build/$(1)/7_route.inputs
	$$(call level_env,$(1)) $$(call corner_env,$(1)) $$($(1)_PLACE) $$($(1)_ROUTE) DONT_USE="$$(LAYOUT_DONT_USE)" \
	    $$(LAYOUT) flow/route.tcl > build/$(1)/7_route.log 2>&1

# the repair on extracted wires, for a level whose ROUTED_DB is 7_eco.odb
build/$(1)/7_eco.inputs: build/$(1)/7_route.odb flow/corners.tcl $$(LAYOUT_HOOKS) $$(ECO_HOOKS) flow/eco.tcl flow/report.tcl \
        constraints/$(1).sdc FORCE
	@$$(call track,"$$(LAYOUT_DONT_USE)" $$($(1)_PLACE) $$($(1)_ROUTE) $$($(1)_ECO))
build/$(1)/7_eco.odb: build/$(1)/7_eco.inputs
	$$(call level_env,$(1)) $$(call corner_env,$(1)) $$($(1)_PLACE) $$($(1)_ROUTE) $$($(1)_ECO) DONT_USE="$$(LAYOUT_DONT_USE)" \
	    $$(LAYOUT) flow/eco.tcl > build/$(1)/7_eco.log 2>&1

build/$(1)/7_trim.inputs: build/$(1)/7_eco.odb flow/corners.tcl $$(LAYOUT_HOOKS) $$(ECO_HOOKS) $$(EDIT_HOOKS) flow/trim.tcl flow/report.tcl \
        constraints/$(1).sdc FORCE
	@$$(call track,"$$(LAYOUT_DONT_USE)" $$($(1)_PLACE) $$($(1)_ROUTE) $$($(1)_ECO) $$($(1)_TRIM))
build/$(1)/7_trim.odb: build/$(1)/7_trim.inputs
	$$(call level_env,$(1)) $$(call corner_env,$(1)) $$($(1)_PLACE) $$($(1)_ROUTE) $$($(1)_ECO) $$($(1)_TRIM) \
	    DONT_USE="$$(LAYOUT_DONT_USE)" $$(LAYOUT) flow/trim.tcl > build/$(1)/7_trim.log 2>&1

build/$(1)/8_final.inputs: build/$(1)/$$(call routed_db,$(1)) flow/corners.tcl $$(LAYOUT_HOOKS) flow/final.tcl flow/report.tcl \
        constraints/$(1).sdc FORCE
	@$$(call track,"$$(LAYOUT_DONT_USE)" $$($(1)_PLACE) $$($(1)_ROUTE) "$$(FILL_CELLS)")
build/$(1)/8_final.odb: build/$(1)/8_final.inputs
	$$(call level_env,$(1)) $$(call corner_env,$(1)) $$($(1)_PLACE) $$($(1)_ROUTE) ROUTED_DB=$$(call routed_db,$(1)) \
	    DONT_USE="$$(LAYOUT_DONT_USE)" $$(LAYOUT) flow/final.tcl > build/$(1)/8_final.log 2>&1

# The memories without a layout stay empty cells in the GDS.
build/$(1)/8_final.gds: build/$(1)/8_final.odb scripts/merge_gds.py $$($(1)_MACRO_GDS)
	$$(KLAYOUT_PYTHON) scripts/merge_gds.py build/$(1)/8_final.def $$@ --tech $$(LAYER_MAP) \
	    --lef $$(abspath $$(TECH_LEF) $$(CELL_LEFS) $$($(1)_MACRO_LEFS)) --gds $$(CELL_GDS) $$($(1)_MACRO_GDS) \
	    --empty '$$($(1)_EMPTY_CELLS)' > build/$(1)/8_final_gds.log 2>&1
endef
$(eval $(call level_stages,lss_part))
$(eval $(call level_stages,cody_lss))

# files that a stage writes beside its database, so that a check that reads
# them waits for the stage
build/%/4_place.v build/%/4_place.log build/%/4_place.def: build/%/4_place.odb ;
build/%/8_final.v build/%/8_final.def build/%/8_final.spef: build/%/8_final.odb ;

# partition views from its routed layout, one session a corner so that each
# view keeps its own clock to output
PART_VIEWS := build/lss_part/lss_part_slow.lib build/lss_part/lss_part_typical.lib build/lss_part/lss_part_fast.lib
VIEW_CORNER_slow := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast := FF
# The supply straps leave the abstract as pin shapes across the whole block,
# cut here into pieces at the M5 strap pitch, since the top's grid analysis
# feeds a block at each shape's centre.
build/lss_part/lss_part.lef: build/lss_part/8_final.odb flow/abstract.tcl scripts/segment_supply_pins.py
	$(call level_env,lss_part) $(LAYOUT) flow/abstract.tcl > build/lss_part/abstract.log 2>&1
	$(PYTHON) scripts/segment_supply_pins.py build/lss_part/lss_part.strips.lef $@ > build/lss_part/segment_pins.log
build/lss_part/lss_part_%.lib: build/lss_part/8_final.odb flow/abstract.tcl constraints/lss_part.sdc constraints/lss_part.view.sdc
	$(call level_env,lss_part) CELL_LIBS="$(call corner_libs,$(VIEW_CORNER_$*))" VIEW=$* \
	    $(LAYOUT) flow/abstract.tcl > build/lss_part/abstract_$*.log 2>&1

# checks on the flow's results
SIGNOFF ?= signoff
LEVELS := lss_part cody_lss

verify: $(addprefix verify-,$(LEVELS)) $(addprefix coverage-,$(LEVELS)) mutants-cody_lss
verify-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.verify
coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/$*.coverage
mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/$*.mutants

early: $(addprefix early-,$(LEVELS))
early-%: build/%/4_place.odb
	$(SIGNOFF) run signoff/$*.toml --early build/$*/4_place.def --out build/signoff/$*.early

rules: $(addprefix rules-,$(LEVELS))
lss_part_RULES := --synth build/lss_part/1_synth.v
rules-%: build/%/4_place.odb
	$(PYTHON) scripts/check_floorplan.py $* build/$*/4_place.def $(CELL_LEFS) $($*_MACRO_LEFS) $($*_RULES)
rules-selftest: build/lss_part/4_place.odb build/cody_lss/4_place.odb
	scripts/test_check_floorplan.sh build/lss_part/4_place.def build/lss_part/1_synth.v build/cody_lss/4_place.def \
	    $(CELL_LEFS) $(lss_part_MACRO_LEFS) $(cody_lss_MACRO_LEFS)

# equivalence of each level's last netlist, the routed one by default
EQUIV_STAGE ?= 8_final
equiv: $(addprefix equiv-,$(LEVELS))
equiv-%: build/%/$(EQUIV_STAGE).odb
	LEVEL=$* MACRO_LIBS="$($*_MACRO_LIBS)" RTL_FILES="$($*_RTL)" BLACKBOXES="$($*_BLACKBOXES)" \
	    CLOCKS="$($*_CLOCKS)" $(PROVE_NETLIST) $* build/$*/$(EQUIV_STAGE).v

# the sign-off command's checks of a routed layout that CI holds: constraints
# that match nothing, unconstrained ends, macros, supplies, routing, slack and
# the built clock tree with its port registers
lss_part_LAYOUT_CHECKS := sdc,constrained,exceptions,placement,macros,grid,routing,slack,clocks
# The top's routing check works through its tiles one at a time for about
# half an hour, so it runs on its own beside the other layout checks, which
# come last in CI with the machine to themselves. The top's constraint and
# clock checks run in the whole sign-off run only. Both wait for the
# constraint audit at SS, which times each of the top's 2,000 ports on its
# own and takes well over an hour there, so with the flow and the six timing
# sessions ahead of it CI passed its 180-minute limit (CI run record).
cody_lss_LAYOUT_CHECKS := placement,macros,grid,slack
cody_lss_LAYOUT_JOBS := 8
layout: $(addprefix layout-,$(LEVELS))
# the top's sign-off runs time the partition at all three corners
early-cody_lss layout-cody_lss slack-cody_lss signoff-cody_lss: $(PART_VIEWS) build/lss_part/lss_part.lef
layout-%: build/%/8_final.odb
	$(SIGNOFF) run signoff/$*.toml --only $($*_LAYOUT_CHECKS) -j $(or $($*_LAYOUT_JOBS),$(SIGNOFF_JOBS)) \
	    --out build/signoff/$*.layout
routing-%: build/%/8_final.odb
	$(SIGNOFF) run signoff/$*.toml --only routing --out build/signoff/$*.routing

# own simulation checks, on the netlists of NETLIST_STAGE
NETLIST_STAGE ?= 8_final
export SIMULATE_BENCH

scan-shift: $(addprefix scan-shift-,$(LEVELS))
scan-shift-lss_part: build/lss_part/$(NETLIST_STAGE).v build/lss_part/4_place.log
	$(PYTHON) scripts/check_scan_shift.py lss_part $^
scan-shift-cody_lss: build/cody_lss/$(NETLIST_STAGE).v build/cody_lss/4_place.log \
        build/lss_part/$(NETLIST_STAGE).v build/lss_part/4_place.log
	$(PYTHON) scripts/check_scan_shift.py cody_lss $^
# the self-test breaks a direct link of a chain, which the placed netlist has
# before hold repair puts buffers into the chains
scan-shift-selftest: build/lss_part/4_place.v build/lss_part/4_place.log
	scripts/test_check_scan_shift.sh $^

reset-check:
	$(PYTHON) scripts/check_reset.py
reset-check-selftest:
	scripts/test_check_reset.sh

bank-latency:
	$(PYTHON) scripts/check_bank_latency.py
bank-latency-selftest:
	scripts/test_check_bank_latency.sh

bus-latency:
	$(PYTHON) scripts/check_bus_latency.py
bus-latency-selftest:
	scripts/test_check_bus_latency.sh

# testbench runs that stream whole frames, too long for the sign-off bench list
LONG_TESTS := frame_restart
long-bench:
	$(PYTHON) scripts/run_bench.py $(LONG_TESTS)

# bench runs with the unit rules bound into the arbiters, held-tap lookups
# and score buffers, which the sign-off bench may not reach
UNIT_RULE_TESTS := outside reset_npu_prob
unit-rules:
	$(PYTHON) scripts/run_bench.py $(UNIT_RULE_TESTS) --define LSS_UNIT_RULES --check unit_rules \
	    --work build/checks/unit_rules
unit-rules-selftest:
	scripts/test_unit_rules.sh

# flat timing of the routed levels, one session a corner: setup and hold at
# SS, hold at FF, with the partition's parasitics under each instance
FLAT_STAGE ?= 8_final
flat_env = TOP_NETLIST=build/cody_lss/$(FLAT_STAGE).v PART_NETLIST=build/lss_part/$(FLAT_STAGE).v \
    TOP_SPEF=build/cody_lss/$(FLAT_STAGE).spef PART_SPEF=build/lss_part/$(FLAT_STAGE).spef \
    MACRO_LIBS="$(LIB_DIR)/fakeram7_256x256.lib $(lss_part_MACRO_LIBS)"
flat-timing: flat-timing-slow flat-timing-fast
flat-timing-slow:
	$(flat_env) CELL_LIBS="$(call corner_libs,SS)" FLAT_CORNER=slow FLAT_CHECKS="setup hold" \
	    FLAT_SDC=constraints/cody_lss.func.sdc $(LAYOUT) scripts/flat_timing.tcl > build/flat_timing_slow.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)  flat_timing' build/flat_timing_slow.log; exit $$status
flat-timing-fast:
	$(flat_env) CELL_LIBS="$(call corner_libs,FF)" FLAT_CORNER=fast FLAT_CHECKS="hold" \
	    FLAT_SDC=constraints/cody_lss.func.sdc $(LAYOUT) scripts/flat_timing.tcl > build/flat_timing_fast.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)  flat_timing' build/flat_timing_fast.log; exit $$status
flat-timing-selftest:
	scripts/test_flat_timing.sh "$(LAYOUT)" "$(call corner_libs,SS)"

# the top's routed clock tree at each corner, one session a corner, which
# stands in for the sign-off clock check (pending list): the built tree,
# clock-pin slew at TT and the registers on port paths near the mean arrival
CLOCK_TREE_CORNERS := SS TT FF
CLOCK_VIEW_SS := slow
CLOCK_VIEW_TT := typical
CLOCK_VIEW_FF := fast
CLOCK_TREE_LOG ?= build/clock_tree_$*.log
CLOCK_TREE_NETLIST ?= build/cody_lss/$(FLAT_STAGE).v
# one thread a session, since the three run beside the top's sign-off sessions
CLOCK_TREE_STA := sta -no_splash -threads 1 -exit
clock_tree_env = TOP=cody_lss NETLIST=$(CLOCK_TREE_NETLIST) SPEF=build/cody_lss/$(FLAT_STAGE).spef \
    SDC=constraints/cody_lss.func.sdc MACRO_CELLS="fakeram7_256x256 lss_part" PORT_SPREAD=30
clock-tree: $(CLOCK_TREE_CORNERS:%=clock-tree-%)
clock-tree-%:
	$(clock_tree_env) CLOCK_CORNER=$* CELL_LIBS="$(call corner_libs,$*)" $(if $(filter TT,$*),MAX_SLEW=60) \
	    MACRO_LIBS="$(LIB_DIR)/fakeram7_256x256.lib build/lss_part/lss_part_$(CLOCK_VIEW_$*).lib" \
	    $(CLOCK_TREE_STA) scripts/check_clock_tree.tcl > $(CLOCK_TREE_LOG) 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)  clock_tree' $(CLOCK_TREE_LOG); exit $$status
clock-tree-selftest:
	scripts/test_check_clock_tree.sh

# the top's supply feed points for sign-off, from the bump grid over its straps
power-sources: build/cody_lss/$(FLAT_STAGE).odb
	$(PYTHON) scripts/bump_sources.py build/cody_lss/$(FLAT_STAGE).def signoff/cody_lss.power.toml

# hand-off set of the top for chip integration, from the routed levels in
# ROUTED, each view read back by the tool that would consume it. The checks
# read ROUTED again for the flow's figures and the port list, so a build
# that is still being written must be copied first and named as ROUTED.
ROUTED ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_TOLERANCE ?= 5
STA ?= sta -no_splash -threads $(THREADS) -exit
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEF ?= $(HANDOFF_DIR)/cody_lss.lef
HANDOFF_LIBS ?= $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/cody_lss_%.lib)
HANDOFF_SPEF_DIR ?= $(HANDOFF_DIR)
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_FIGURES_DIR ?= $(HANDOFF_DIR)/logs
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=cody_lss_$(mode)_%.sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,cody_lss.gds cody_lss.lef $(HANDOFF_CORNERS:%=cody_lss_%.lib) \
    cody_lss.v lss_part.v $(HANDOFF_CORNERS:%=cody_lss_%.spef) $(HANDOFF_CORNERS:%=lss_part_%.spef) $(HANDOFF_SDCS))
handoff_libs = $(call corner_libs,$(VIEW_CORNER_$(1))) $(LIB_DIR)/fakeram7_256x256.lib $(ROUTED)/lss_part/lss_part_$(1).lib
handoff_env = ROUTED_DIR=$(ROUTED) HANDOFF_DIR=$(HANDOFF_DIR) \
    MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(ROUTED)/lss_part/lss_part.lef"

handoff: $(HANDOFF_VIEWS)
	$(MAKE) -k handoff-check

$(HANDOFF_DIR)/cody_lss.gds: $(ROUTED)/cody_lss/8_final.gds
	mkdir -p $(@D) && cp $< $@
$(HANDOFF_DIR)/%.v: $(ROUTED)/%/8_final.odb
	mkdir -p $(@D) && cp $(ROUTED)/$*/8_final.v $@

# The kit has one set of extraction rules, so the corners' files are one
# extraction under three names.
$(HANDOFF_DIR)/cody_lss_%.spef: $(ROUTED)/cody_lss/8_final.odb
	mkdir -p $(@D) && cp $(ROUTED)/cody_lss/8_final.spef $@
$(HANDOFF_DIR)/lss_part_%.spef: $(ROUTED)/lss_part/8_final.odb
	mkdir -p $(@D) && cp $(ROUTED)/lss_part/8_final.spef $@

$(HANDOFF_DIR)/cody_lss.lef: $(ROUTED)/cody_lss/8_final.odb $(ROUTED)/lss_part/lss_part.lef flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	$(handoff_env) $(LAYOUT) flow/handoff_lef.tcl > $(HANDOFF_DIR)/logs/cody_lss_lef.log 2>&1

# one session a corner, so that each view keeps its own clock to output
$(HANDOFF_DIR)/cody_lss_%.lib: $(ROUTED)/cody_lss/8_final.odb $(ROUTED)/lss_part/lss_part.lef \
        $(ROUTED)/lss_part/lss_part_%.lib flow/handoff_lib.tcl constraints/cody_lss.sdc constraints/cody_lss.view.sdc
	mkdir -p $(HANDOFF_DIR)/logs
	$(handoff_env) CELL_LIBS="$(call corner_libs,$(VIEW_CORNER_$*))" \
	    MACRO_LIBS="$(LIB_DIR)/fakeram7_256x256.lib $(ROUTED)/lss_part/lss_part_$*.lib" VIEW=$* \
	    $(LAYOUT) flow/handoff_lib.tcl > $(HANDOFF_DIR)/logs/cody_lss_$*_lib.log 2>&1

# one file a mode and corner, since the port budgets count from the
# corner's own clock arrival
handoff_sdc_mode = $(firstword $(subst _, ,$(1)))
handoff_sdc_corner = $(lastword $(subst _, ,$(1)))
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS)): $(HANDOFF_DIR)/cody_lss_%.sdc: $(ROUTED)/cody_lss/8_final.odb \
        $(HANDOFF_CORNERS:%=$(ROUTED)/lss_part/lss_part_%.lib) flow/handoff_sdc.tcl constraints/cody_lss.sdc \
        $(HANDOFF_MODES:%=constraints/cody_lss.%.sdc)
	mkdir -p $(HANDOFF_DIR)/logs
	ROUTED_DIR=$(ROUTED) HANDOFF_DIR=$(HANDOFF_DIR) LIBS="$(call handoff_libs,$(call handoff_sdc_corner,$*))" \
	    MODE=$(call handoff_sdc_mode,$*) CORNER=$(call handoff_sdc_corner,$*) \
	    $(STA) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/cody_lss_$*_sdc.log 2>&1

# read-back: KLayout takes the GDS, the layout tool the abstract and the
# timing views, and the timer netlist, parasitics and constraints of each mode and corner
# with the partitions by their views, and once flat at each corner
handoff_report = status=$$?; grep -E '^(PASS|FAIL)  handoff' $(1); exit $$status
handoff_timing = MODE=$(1) CORNER=$(2) TOLERANCE=$(HANDOFF_TOLERANCE) TOP_NETLIST=$(HANDOFF_DIR)/cody_lss.v \
    TOP_SPEF=$(HANDOFF_SPEF_DIR)/cody_lss_$(2).spef SDC=$(HANDOFF_SDC_DIR)/cody_lss_$(1)_$(2).sdc
HANDOFF_CHECKS := gds views $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=top-$(mode)-%)) \
    $(HANDOFF_CORNERS:%=flat-func-%)
handoff-check: $(HANDOFF_CHECKS:%=handoff-check-%)
HANDOFF_GDS ?= $(HANDOFF_DIR)/cody_lss.gds
handoff-check-gds:
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF_GDS) \
	    $$($(PYTHON) scripts/port_tables.py $(ROUTED)/cody_lss/8_final.def --outline) > $(HANDOFF_CHECK_DIR)/gds.log 2>&1; \
	    $(call handoff_report,$(HANDOFF_CHECK_DIR)/gds.log)
handoff-check-views:
	mkdir -p $(HANDOFF_CHECK_DIR)
	HANDOFF_LEF="$(HANDOFF_LEF)" HANDOFF_LIBS="$(HANDOFF_LIBS)" \
	    OUTLINE=$$($(PYTHON) scripts/port_tables.py $(ROUTED)/cody_lss/8_final.def --outline) \
	    PORTS="$$($(PYTHON) scripts/port_tables.py $(ROUTED)/cody_lss/8_final.def --names)" \
	    $(LAYOUT) scripts/handoff_views.tcl > $(HANDOFF_CHECK_DIR)/views.log 2>&1; \
	    $(call handoff_report,$(HANDOFF_CHECK_DIR)/views.log)
handoff-check-top-%:
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) \
	    LIBS="$(call handoff_libs,$(lastword $(subst -, ,$*)))" \
	    WRITER_FIGURES=$(HANDOFF_FIGURES_DIR)/cody_lss_$(subst -,_,$*).slack \
	    FLOW_LOG=$(ROUTED)/cody_lss/8_final.log \
	    $(STA) scripts/handoff_timing.tcl > $(HANDOFF_CHECK_DIR)/top_$*.log 2>&1; \
	    $(call handoff_report,$(HANDOFF_CHECK_DIR)/top_$*.log)
handoff-check-flat-%:
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) \
	    LIBS="$(call corner_libs,$(VIEW_CORNER_$(lastword $(subst -, ,$*)))) $(LIB_DIR)/fakeram7_256x256.lib \
	    $(lss_part_MACRO_LIBS)" PART_NETLIST=$(HANDOFF_DIR)/lss_part.v \
	    PART_SPEF=$(HANDOFF_SPEF_DIR)/lss_part_$(lastword $(subst -, ,$*)).spef \
	    $(LAYOUT) scripts/handoff_timing.tcl > $(HANDOFF_CHECK_DIR)/flat_$*.log 2>&1; \
	    $(call handoff_report,$(HANDOFF_CHECK_DIR)/flat_$*.log)

# the read-back must fail on a truncated GDS, abstract or timing view, on a
# missing parasitics file, on the constraints of the other mode and on a
# hold figure 10 ps off
handoff-selftest: $(HANDOFF_DIR)/cody_lss.gds $(HANDOFF_DIR)/cody_lss.lef $(HANDOFF_DIR)/cody_lss_slow.lib \
        $(HANDOFF_DIR)/cody_lss_shift_slow.sdc $(HANDOFF_DIR)/cody_lss_func_fast.sdc
	scripts/test_handoff.sh $(MAKE) $(HANDOFF_DIR)

# the top's port tables for the integration notes, from the routed DEF of
# the run named by RUN
port-tables: $(ROUTED)/cody_lss/8_final.odb
	test -n "$(RUN)" || { echo "port-tables: name the run of the DEF, as in make port-tables RUN=T8"; exit 1; }
	$(PYTHON) scripts/port_tables.py $(ROUTED)/cody_lss/8_final.def --run $(RUN) \
	    --bus doc/integration_bus_pins.rst --ports doc/integration_ports.rst

# every check of the project's own with its self-test; any failure fails the run
OWN_CHECKS := scan-shift scan-shift-selftest reset-check reset-check-selftest bank-latency bank-latency-selftest \
    bus-latency bus-latency-selftest rules rules-selftest flat-timing flat-timing-selftest long-bench \
    unit-rules unit-rules-selftest clock-tree clock-tree-selftest
checks:
	$(MAKE) -k $(OWN_CHECKS)

# sign-off of a routed level: slack and limits alone, or every check
slack-%: build/%/8_final.odb
	$(SIGNOFF) run signoff/$*.toml --only slack,electrical --out build/signoff/$*.slack
signoff-%: build/%/8_final.gds
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$*.full

# CI runs each own check through own_check.sh, which counts a failure as open
# only while signoff/pending lists the check with its figure
OWN_CHECK_KEYS := scan-shift:scan_shift_simulation reset-check:four_state_reset_check \
    bank-latency:bank_latency bus-latency:through_bus_latency flat-timing:flat_timing long-bench:long_bench \
    unit-rules:unit_rules clock-tree:clock_tree
checks-ci: $(foreach pair,$(OWN_CHECK_KEYS),ci-own-$(firstword $(subst :, ,$(pair))))
define own_check_rule
ci-own-$(1):
	scripts/own_check.sh $(2) $$(MAKE) $(1)
endef
$(foreach pair,$(OWN_CHECK_KEYS),$(eval $(call own_check_rule,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))
# the checks of routed netlists wait for both levels' layouts
ci-own-scan-shift ci-own-flat-timing: build/lss_part/8_final.odb build/cody_lss/8_final.odb
ci-own-clock-tree clock-tree-selftest: build/cody_lss/8_final.odb $(PART_VIEWS)
checks-selftest: scan-shift-selftest reset-check-selftest bank-latency-selftest bus-latency-selftest rules-selftest \
        unit-rules-selftest clock-tree-selftest ci-own-flat-timing-selftest
	scripts/test_own_check.sh
ci-own-flat-timing-selftest: build/lss_part/8_final.odb build/cody_lss/8_final.odb
	scripts/own_check.sh flat_timing $(MAKE) flat-timing-selftest

# continuous integration: every check runs, and any failure fails the run.
# One make run, so that each check starts as soon as its inputs exist: the
# RTL checks beside the partition's flow, the partition's checks beside the
# top's flow, the top's early checks beside its route, then the top's layout
# checks and the project's own. The flows carry the longest chain, so the
# sign-off runs beside them go at a lower priority; the top's layout checks,
# the last on that chain, take more jobs.
CI_JOBS ?= 4
CI_SIGNOFF ?= nice -n 10 $(SIGNOFF)
ci:
	$(MAKE) -k -j $(CI_JOBS) SIGNOFF="$(CI_SIGNOFF)" ci-all
ci-all: build/cody_lss/8_final.gds abstract verify ci-partition ci-top checks-ci checks-selftest
ci-partition: early-lss_part rules-lss_part equiv-lss_part layout-lss_part
ci-top: early-cody_lss rules-cody_lss equiv-cody_lss layout-cody_lss routing-cody_lss

# every level from a clean build to GDS, the whole sign-off run of each and
# the project's own checks
signoff: build/lss_part/8_final.gds build/cody_lss/8_final.gds
	$(MAKE) -k signoff-lss_part signoff-cody_lss checks

.PHONY: all part top synth floorplan pdn place route gds abstract signoff clean verify early rules rules-selftest \
    equiv ci ci-all ci-partition ci-top FORCE scan-shift scan-shift-lss_part scan-shift-cody_lss scan-shift-selftest reset-check \
    reset-check-selftest bank-latency bank-latency-selftest bus-latency bus-latency-selftest long-bench unit-rules unit-rules-selftest clock-tree clock-tree-selftest checks \
    flat-timing flat-timing-slow flat-timing-fast flat-timing-selftest power-sources layout checks-ci checks-selftest \
    handoff handoff-check handoff-selftest port-tables \
    $(foreach pair,$(OWN_CHECK_KEYS),ci-own-$(firstword $(subst :, ,$(pair)))) ci-own-flat-timing-selftest
all: part top
part: build/lss_part/4_place.odb abstract
top: build/cody_lss/4_place.odb
synth: build/lss_part/1_synth.v build/cody_lss/1_synth.v
floorplan: build/lss_part/2_floorplan.odb build/cody_lss/2_floorplan.odb
pdn: build/lss_part/3_pdn.odb build/cody_lss/3_pdn.odb
place: build/lss_part/4_place.odb build/cody_lss/4_place.odb
route: build/lss_part/8_final.odb build/cody_lss/8_final.odb
gds: build/lss_part/8_final.gds build/cody_lss/8_final.gds
abstract: build/lss_part/lss_part.lef $(PART_VIEWS)

clean:
	rm -rf build/lss_part build/cody_lss

# pictures of the placed top and the routed partition for the README
doc/images/cody_lss_placed.png: build/cody_lss/4_place.odb scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py build/cody_lss/4_place.def $@ $(abspath $(TECH_LEF) $(CELL_LEFS) \
	    $(lss_part_MACRO_LEFS) $(cody_lss_MACRO_LEFS))
doc/images/lss_part_routed.png: build/lss_part/8_final.odb scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py build/lss_part/8_final.def $@ $(abspath $(TECH_LEF) $(CELL_LEFS) \
	    $(lss_part_MACRO_LEFS))
doc/images/cody_lss_routed.png: build/cody_lss/8_final.odb scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py build/cody_lss/8_final.def $@ $(abspath $(TECH_LEF) $(CELL_LEFS) \
	    $(lss_part_MACRO_LEFS) $(cody_lss_MACRO_LEFS))
picture: doc/images/cody_lss_placed.png doc/images/lss_part_routed.png doc/images/cody_lss_routed.png
.PHONY: picture
