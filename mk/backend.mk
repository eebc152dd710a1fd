FLOW_BUILD ?= build/flow
BACKEND_THREADS ?= 8
BACKEND_OPENROAD := openroad -exit -no_init -threads $(BACKEND_THREADS)
BACKEND_PYTHON ?= $(or $(PYTHON_EXE),python3)
# the stages read the functional constraints alone; the shift constraints go only into the views
BACKEND_TCL := flow/settings.tcl flow/scripts/backend.tcl $(filter-out %_shift.sdc,$(wildcard flow/constraints/*.sdc))
BACKEND_VIEWS := $(FLOW_BUILD)/views
BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route eco finish views trunk-report layout-picture backend-clean

cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/6_eco.odb
finish: $(FLOW_BUILD)/6_final.gds
views: $(BACKEND_VIEWS)/oxheart_rpe.lef
trunk-report: $(FLOW_BUILD)/reports/trunk_report.rst

# A stage reruns only when the content of its inputs changes: the stamp holds their hashes and is
# rewritten only when they differ.
define backend_stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One session with its log; its wall time and peak memory go to the log's .time file.
define backend_run
	@echo "backend: $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(FLOW_BUILD)/logs/$(1).time env $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@cat $(FLOW_BUILD)/logs/$(1).time
endef

# Timing of a stage's database at the slow and the fast corner, one corner a session.
define backend_judge
	$(call backend_run,$(1)_SS,FLOW_BUILD=$(FLOW_BUILD) FLOW_STAGE=$(1) FLOW_CORNER=SS FLOW_MODE=func FLOW_DB=$(2) FLOW_SPEF=$(3) $(BACKEND_OPENROAD) flow/scripts/report.tcl)
	$(call backend_run,$(1)_FF,FLOW_BUILD=$(FLOW_BUILD) FLOW_STAGE=$(1) FLOW_CORNER=FF FLOW_MODE=func FLOW_DB=$(2) FLOW_SPEF=$(3) $(BACKEND_OPENROAD) flow/scripts/report.tcl)
	@cat $(FLOW_BUILD)/reports/$(1)_func_SS.txt $(FLOW_BUILD)/reports/$(1)_func_FF.txt
endef

define backend_view
	$(call backend_run,views_$(1)_$(2)_$(3),FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEW=$(1) FLOW_CORNER=$(2) FLOW_MODE=$(3) $(BACKEND_OPENROAD) flow/scripts/views.tcl)
endef

define backend_repair
	$(call backend_run,repair_$(1),FLOW_BUILD=$(FLOW_BUILD) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_REPAIR=$(1) $(BACKEND_OPENROAD) flow/scripts/repair.tcl)
endef

# clock tree, then repair, one corner a session: setup at SS, hold at FF, setup again at SS
$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/4_place.odb flow/scripts/cts.tcl flow/scripts/repair.tcl \
  flow/scripts/report.tcl $(BACKEND_TCL) FORCE
	$(backend_stamp)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call backend_run,cts,FLOW_BUILD=$(FLOW_BUILD) $(BACKEND_OPENROAD) flow/scripts/cts.tcl)
	@grep -h "^balance\|^gate" $(FLOW_BUILD)/logs/cts.log > $(FLOW_BUILD)/reports/cts_balance.rpt
	$(call backend_repair,setup,$(FLOW_BUILD)/5_1_tree.odb,$(FLOW_BUILD)/5_2_setup.odb)
	$(call backend_repair,hold,$(FLOW_BUILD)/5_2_setup.odb,$(FLOW_BUILD)/5_3_hold.odb)
	$(call backend_repair,recover,$(FLOW_BUILD)/5_3_hold.odb,$@)
	$(call backend_judge,cts,$@,)

# global and detailed routing
$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/5_cts.odb flow/scripts/route.tcl flow/scripts/macro_tracks.tcl flow/scripts/report.tcl $(BACKEND_TCL) FORCE
	$(backend_stamp)

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/route.inputs
	$(call backend_run,route,FLOW_BUILD=$(FLOW_BUILD) $(BACKEND_OPENROAD) flow/scripts/route.tcl)
	@grep -A 14 "Final congestion report" $(FLOW_BUILD)/logs/route.log | head -n 15 > $(FLOW_BUILD)/reports/route_overflow.rpt
	$(call backend_judge,route,$@,$(FLOW_BUILD)/6_route.spef)

# timing ECO on the routed database with its extracted parasitics, one corner a session: the clock pins'
# slew at TT first, since it moves clock arrivals, then hold at FF, then setup at SS twice, since rerouting
# moves the slack of the nets it touches, then the drivers of the nets still over the slew or capacitance
# limit at SS and at FF, hold once more, since a raised driver is faster, and setup once more for what the
# hold buffers took; a round with nothing to mend passes its database on
define backend_eco
	$(call backend_run,eco_$(1),FLOW_BUILD=$(FLOW_BUILD) FLOW_ECO=$(2) FLOW_CORNER=$(3) FLOW_IN=$(4) FLOW_OUT=$(5) \
	  $(BACKEND_OPENROAD) flow/scripts/eco.tcl)
endef

$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/6_route.odb flow/scripts/eco.tcl flow/scripts/report.tcl $(BACKEND_TCL) FORCE
	$(backend_stamp)

$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/eco.inputs
	$(call backend_eco,clock,clock,TT,6_route,6_0_eco)
	$(call backend_eco,hold,hold,FF,6_0_eco,6_1_eco)
	$(call backend_eco,setup,setup,SS,6_1_eco,6_2_eco)
	$(call backend_eco,setup_again,setup,SS,6_2_eco,6_3_eco)
	$(call backend_eco,slew_SS,slew,SS,6_3_eco,6_4_eco)
	$(call backend_eco,slew_FF,slew,FF,6_4_eco,6_5_eco)
	$(call backend_eco,hold_again,hold,FF,6_5_eco,6_6_eco)
	$(call backend_eco,setup_last,setup,SS,6_6_eco,6_eco)
	$(call backend_judge,eco,$@,$(FLOW_BUILD)/6_eco.spef)

# fill, final database, netlist, parasitics and GDS
$(FLOW_BUILD)/finish.inputs: $(FLOW_BUILD)/6_eco.odb flow/scripts/finish.tcl flow/scripts/stream_gds.py $(BACKEND_TCL) FORCE
	$(backend_stamp)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/finish.inputs
	$(call backend_run,finish,FLOW_BUILD=$(FLOW_BUILD) $(BACKEND_OPENROAD) flow/scripts/finish.tcl)

# The register file macro has no layout in the kit, so its cell is allowed to stay empty.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(call backend_run,stream,klayout -b -r flow/scripts/stream_gds.py -rd source=$(FLOW_BUILD)/6_final.def \
	  -rd lefs="$(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef $(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(BACKEND_PLATFORM)/lef/fakeregfile_64x64.lef" \
	  -rd gds="$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd tech=$(BACKEND_PLATFORM)/KLayout/asap7.lyt -rd top=oxheart_rpe -rd empty="fakeregfile_.*" -rd out=$@)

# hand-off views: Liberty and SPEF a corner, one session each, LEF and netlist, SDC a mode
$(BACKEND_VIEWS)/oxheart_rpe.lef: $(FLOW_BUILD)/6_final.odb flow/scripts/views.tcl $(BACKEND_TCL) $(wildcard flow/constraints/*_shift.sdc)
	@mkdir -p $(@D)
	$(call backend_view,timing,SS,func)
	$(call backend_view,timing,TT,func)
	$(call backend_view,timing,FF,func)
	$(call backend_view,sdc,SS,func)
	$(call backend_view,sdc,SS,shift)

# trunk report on the final database with its extracted parasitics, judged at SS, with FF and TT (whose
# clock pin slew sign-off limits) shown
$(FLOW_BUILD)/reports/trunk_report.rst: $(FLOW_BUILD)/6_final.odb flow/scripts/report.tcl flow/scripts/trunk_report.py $(BACKEND_TCL)
	$(call backend_judge,final,$(FLOW_BUILD)/6_final.odb,$(FLOW_BUILD)/6_final.spef)
	$(call backend_run,final_TT,FLOW_BUILD=$(FLOW_BUILD) FLOW_STAGE=final FLOW_CORNER=TT FLOW_MODE=func \
	  FLOW_DB=$(FLOW_BUILD)/6_final.odb FLOW_SPEF=$(FLOW_BUILD)/6_final.spef $(BACKEND_OPENROAD) flow/scripts/report.tcl)
	$(BACKEND_PYTHON) flow/scripts/trunk_report.py $(FLOW_BUILD)/reports/final_func_SS_clocks.json \
	  $(FLOW_BUILD)/reports/final_func_FF_clocks.json $(FLOW_BUILD)/reports/final_func_TT_clocks.json --out $@

# the README's picture of the final layout, committed from the release run
layout-picture: $(FLOW_BUILD)/6_final.odb flow/scripts/layout_image.py
	$(BACKEND_PYTHON) flow/scripts/layout_image.py $(FLOW_BUILD)/6_final.def runs/layout_final.png

backend-clean:
	rm -rf $(FLOW_BUILD)/5_* $(FLOW_BUILD)/6_* $(BACKEND_VIEWS) \
	  $(addprefix $(FLOW_BUILD)/,cts.inputs route.inputs eco.inputs finish.inputs)

# The views' LEF against release 1.0's outline and pins, which chip integration holds the block to.
# flow/oxheart_rpe_pins.txt was written by lef-reference from release 1.0's LEF.
LEF_PINS := flow/oxheart_rpe_pins.txt
LEF_REFERENCE_SOURCE ?= $(BACKEND_VIEWS)/oxheart_rpe.lef

.PHONY: lef-check lef-reference

lef-check: $(BACKEND_VIEWS)/oxheart_rpe.lef flow/scripts/lef_pins.py
	@set -o pipefail; python3 flow/scripts/lef_pins.py $< --compare $(LEF_PINS) | tee $(FLOW_BUILD)/reports/lef_check.txt

lef-reference:
	python3 flow/scripts/lef_pins.py $(LEF_REFERENCE_SOURCE) --out $(LEF_PINS) --source "$(LEF_REFERENCE_NOTE)"
