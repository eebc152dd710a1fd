ECO_THREADS ?= 4
ECO_FINISH_BUILD := build/eco/flow
ECO_FINISH_DESIGN := build/eco/design.json
ECO_FINISH_CONFIG := signoff/oxheart_rpe-forced_switch.toml
ECO_FINISH_SIGNOFF := build/signoff/oxheart_rpe-forced_switch
ECO_FINISH_DFT := build/eco/dft
ECO_FINISH_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)
ECO_FINISH_SIGNOFF_RUN ?= signoff run $(ECO_FINISH_CONFIG) -j $(SIGNOFF_CORES)
ECO_FINISH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_FINISH_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco-rounds eco-round-clock eco-round-hold eco-round-setup eco-round-slew eco-round-hold-again eco-judge \
  eco-finish eco-views eco-trunk-report eco-scan-sim eco-four-state eco-four-state-netlist eco-floorplan \
  eco-check-views eco-wrap-latency signoff-eco

eco-round-clock: $(ECO_FINISH_BUILD)/eco_3_clock.odb
eco-round-hold: $(ECO_FINISH_BUILD)/eco_4_hold.odb
eco-round-setup: $(ECO_FINISH_BUILD)/eco_5_setup.odb
eco-round-slew: $(ECO_FINISH_BUILD)/eco_6_slew.odb
eco-round-hold-again: $(ECO_FINISH_BUILD)/6_eco.odb
eco-rounds: $(ECO_FINISH_BUILD)/6_eco.odb
eco-finish: $(ECO_FINISH_BUILD)/6_final.gds
eco-views: $(ECO_FINISH_BUILD)/views/oxheart_rpe.lef

# One session with its log; its wall time and peak memory go to the log's .time file. A session that
# fails leaves no target behind, so that make does not take it as done.
define eco_finish_run
	@mkdir -p $(ECO_FINISH_BUILD)/logs $(ECO_FINISH_BUILD)/reports
	@echo "eco: $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(ECO_FINISH_BUILD)/logs/$(1).time env $(2) > $(ECO_FINISH_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $@; tail -n 40 $(ECO_FINISH_BUILD)/logs/$(1).log; exit 1; }
	@cat $(ECO_FINISH_BUILD)/logs/$(1).time
endef

define eco_round
	$(call eco_finish_run,round_$(1),FLOW_BUILD=$(ECO_FINISH_BUILD) FLOW_ECO=$(2) FLOW_IN=$(3) FLOW_OUT=$(basename $(notdir $@)) \
	  FLOW_BASE_CELLS=$(ECO_FINISH_BUILD)/base_cells.txt \
	  $(ECO_FINISH_OPENROAD) flow/scripts/eco_round.tcl)
	@grep -h "^eco " $(ECO_FINISH_BUILD)/logs/round_$(1).log | grep -E "at entry|after the round|nothing to mend|added|routed again$$|reverted" || true
endef

# release 1.0's cells by name, from its final layout, fill aside; the rounds keep these in place
$(ECO_FINISH_BUILD)/base_cells.txt: $(ECO_BASE)/6_final.def
	@mkdir -p $(@D)
	awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && /^ *- / && $$3 !~ /^FILLER/ {print $$2}' $< > $@.new
	@test -s $@.new || { echo "no cells read from $<"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# timing rounds on the routed patch: the clock pins' slew at TT, since it moves clock arrivals, then hold
# at SS and FF together, setup at SS, the nets still over the slew or capacitance limit, and hold once
# more, since the setup and slew rounds resize and split after the first hold round. Each round keeps its
# database, so an interrupted ECO goes on from the last round that ended.
# The routed patch's parasitics are hashed with it but are not a prerequisite, since its database, written
# after them, stands for both.
$(ECO_FINISH_BUILD)/rounds.inputs: $(ECO_FINISH_BUILD)/eco_2_route.odb $(ECO_FINISH_BUILD)/base_cells.txt flow/scripts/eco_round.tcl \
  $(BACKEND_TCL) FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) $(ECO_FINISH_BUILD)/eco_2_route.spef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FINISH_BUILD)/eco_3_clock.odb: $(ECO_FINISH_BUILD)/rounds.inputs
	$(call eco_round,clock,clock,eco_2_route)

$(ECO_FINISH_BUILD)/eco_4_hold.odb: $(ECO_FINISH_BUILD)/eco_3_clock.odb
	$(call eco_round,hold,hold,eco_3_clock)

$(ECO_FINISH_BUILD)/eco_5_setup.odb: $(ECO_FINISH_BUILD)/eco_4_hold.odb
	$(call eco_round,setup,setup,eco_4_hold)

$(ECO_FINISH_BUILD)/eco_6_slew.odb: $(ECO_FINISH_BUILD)/eco_5_setup.odb
	$(call eco_round,slew,slew,eco_5_setup)

$(ECO_FINISH_BUILD)/6_eco.odb: $(ECO_FINISH_BUILD)/eco_6_slew.odb
	$(call eco_round,hold_again,hold,eco_6_slew)

# the last round's database as sign-off reads it: parasitics first, one corner a session
eco-judge: $(ECO_FINISH_BUILD)/6_eco.odb
	$(call eco_finish_run,judge_SS,FLOW_BUILD=$(ECO_FINISH_BUILD) FLOW_ECO=judge FLOW_IN=6_eco FLOW_CORNER=SS $(ECO_FINISH_OPENROAD) flow/scripts/eco_round.tcl)
	$(call eco_finish_run,judge_FF,FLOW_BUILD=$(ECO_FINISH_BUILD) FLOW_ECO=judge FLOW_IN=6_eco FLOW_CORNER=FF $(ECO_FINISH_OPENROAD) flow/scripts/eco_round.tcl)
	$(call eco_finish_run,judge_TT,FLOW_BUILD=$(ECO_FINISH_BUILD) FLOW_ECO=judge FLOW_IN=6_eco FLOW_CORNER=TT $(ECO_FINISH_OPENROAD) flow/scripts/eco_round.tcl)
	@cat $(addprefix $(ECO_FINISH_BUILD)/reports/6_eco_judge_,SS.txt FF.txt TT.txt)

# fill, final database, netlist, parasitics and GDS
$(ECO_FINISH_BUILD)/finish.inputs: $(ECO_FINISH_BUILD)/6_eco.odb flow/scripts/finish.tcl flow/scripts/stream_gds.py $(BACKEND_TCL) FORCE
	$(backend_stamp)

$(ECO_FINISH_BUILD)/6_final.odb: $(ECO_FINISH_BUILD)/finish.inputs
	$(call eco_finish_run,finish,FLOW_BUILD=$(ECO_FINISH_BUILD) $(ECO_FINISH_OPENROAD) flow/scripts/finish.tcl)

# The register file macro has no layout in the kit, so its cell is allowed to stay empty.
$(ECO_FINISH_BUILD)/6_final.gds: $(ECO_FINISH_BUILD)/6_final.odb
	$(call eco_finish_run,stream,klayout -b -r flow/scripts/stream_gds.py -rd source=$(ECO_FINISH_BUILD)/6_final.def \
	  -rd lefs="$(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef $(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(BACKEND_PLATFORM)/lef/fakeregfile_64x64.lef" \
	  -rd gds="$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd tech=$(BACKEND_PLATFORM)/KLayout/asap7.lyt -rd top=oxheart_rpe -rd empty="fakeregfile_.*" -rd out=$@)

# hand-off views, a session a corner or mode; the SS session writes the LEF and the netlist, so it comes
# last and its LEF marks the set complete
define eco_view
	$(call eco_finish_run,views_$(1)_$(2)_$(3),FLOW_BUILD=$(ECO_FINISH_BUILD) FLOW_VIEW=$(1) FLOW_CORNER=$(2) FLOW_MODE=$(3) \
	  $(ECO_FINISH_OPENROAD) flow/scripts/views.tcl)
endef

$(ECO_FINISH_BUILD)/views.inputs: $(ECO_FINISH_BUILD)/6_final.odb flow/scripts/views.tcl $(BACKEND_TCL) \
  $(wildcard flow/constraints/*_shift.sdc) FORCE
	$(backend_stamp)

$(ECO_FINISH_BUILD)/views/oxheart_rpe.lef: $(ECO_FINISH_BUILD)/views.inputs
	@mkdir -p $(@D)
	$(call eco_view,timing,TT,func)
	$(call eco_view,timing,FF,func)
	$(call eco_view,sdc,SS,func)
	$(call eco_view,sdc,SS,shift)
	$(call eco_view,timing,SS,func)

# trunk report on the final database with its extracted parasitics, judged at SS, with FF and TT shown;
# the report itself is written on every call, so that a miss is never hidden behind a file left from it
define eco_final_report
	$(call eco_finish_run,final_$(1),FLOW_BUILD=$(ECO_FINISH_BUILD) FLOW_STAGE=final FLOW_CORNER=$(1) FLOW_MODE=func \
	  FLOW_DB=$(ECO_FINISH_BUILD)/6_final.odb FLOW_SPEF=$(ECO_FINISH_BUILD)/6_final.spef $(ECO_FINISH_OPENROAD) flow/scripts/report.tcl)
endef

$(ECO_FINISH_BUILD)/final_report.inputs: $(ECO_FINISH_BUILD)/6_final.odb flow/scripts/report.tcl $(BACKEND_TCL) FORCE
	$(backend_stamp)

$(ECO_FINISH_BUILD)/reports/final_func_TT_clocks.json: $(ECO_FINISH_BUILD)/final_report.inputs
	$(call eco_final_report,SS)
	$(call eco_final_report,FF)
	$(call eco_final_report,TT)
	@cat $(ECO_FINISH_BUILD)/reports/final_func_SS.txt $(ECO_FINISH_BUILD)/reports/final_func_FF.txt

eco-trunk-report: $(ECO_FINISH_BUILD)/reports/final_func_TT_clocks.json flow/scripts/trunk_report.py
	$(BACKEND_PYTHON) flow/scripts/trunk_report.py $(addprefix $(ECO_FINISH_BUILD)/reports/final_func_,SS_clocks.json \
	  FF_clocks.json TT_clocks.json) --out $(ECO_FINISH_BUILD)/reports/trunk_report.rst

# written beside the final database by the frozen finish script
$(ECO_FINISH_BUILD)/6_final.v $(ECO_FINISH_BUILD)/6_final.def: $(ECO_FINISH_BUILD)/6_final.odb ;

# the project's checks on the ECO's layout; the DFT runs take the patched design's files and keep their
# results apart from release 1.0's
eco-scan-sim: $(ECO_FINISH_BUILD)/6_final.odb
	@mkdir -p $(ECO_FINISH_DFT)/scan
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_FINISH_BUILD)/6_final.v DFT_DIR=$(ECO_FINISH_DFT)

eco-four-state:
	@test -n "$(ECO_FINISH_RTL)" || { echo "eco-four-state FAIL: no file list in $(ECO_FINISH_DESIGN)"; exit 1; }
	@mkdir -p $(ECO_FINISH_DFT)/four_state
	$(MAKE) four-state DFT_RTL="$(ECO_FINISH_RTL)" DFT_DIR=$(ECO_FINISH_DFT)

eco-four-state-netlist: $(ECO_FINISH_BUILD)/6_final.odb
	@mkdir -p $(ECO_FINISH_DFT)/four_state
	$(MAKE) four-state-netlist FOUR_STATE_NETLIST=$(ECO_FINISH_BUILD)/6_final.v DFT_DIR=$(ECO_FINISH_DFT)

eco-floorplan: $(ECO_FINISH_BUILD)/6_final.odb
	python3 flow/scripts/check_floorplan.py $(ECO_FINISH_BUILD) 6_final

eco-check-views: $(ECO_FINISH_BUILD)/views/oxheart_rpe.lef
	python3 flow/scripts/check_views.py $(ECO_FINISH_BUILD)/views

eco-wrap-latency:
	python3 sim/wrap_latency.py $(ECO_FINISH_SIGNOFF) --netlist final --design $(ECO_FINISH_DESIGN) \
	  --require test=wrap_east --require test=forced_switch \
	  --table build/eco/wrap_latency.txt

# the ECO's layout, views and checks, then its sign-off; every step runs, and any failure fails the target
signoff-eco: $(ECO_FINISH_BUILD)/6_final.gds $(ECO_FINISH_BUILD)/views/oxheart_rpe.lef
	@failed=0; \
	$(MAKE) eco-frozen-check || failed=$$((failed + 1)); \
	$(MAKE) eco-trunk-report || failed=$$((failed + 1)); \
	$(MAKE) eco-scan-sim || failed=$$((failed + 1)); \
	$(MAKE) eco-four-state || failed=$$((failed + 1)); \
	$(MAKE) eco-four-state-netlist || failed=$$((failed + 1)); \
	$(MAKE) eco-floorplan || failed=$$((failed + 1)); \
	$(MAKE) eco-check-views || failed=$$((failed + 1)); \
	$(ECO_FINISH_SIGNOFF_RUN) || failed=$$((failed + 1)); \
	$(MAKE) eco-wrap-latency || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "signoff-eco: $$failed steps failed"; exit 1; fi

# the README's picture of the ECO's layout with its new cells marked, committed from the release run
.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_FINISH_BUILD)/6_final.odb flow/scripts/eco_layout_image.py
	cd flow/scripts && $(BACKEND_PYTHON) eco_layout_image.py $(abspath $(ECO_BASE)/6_final.def) \
	  $(abspath $(ECO_FINISH_BUILD)/6_final.def) $(abspath runs/layout_eco.png)

# The frozen table's exceptions, the release 1.0 cells that the patch sweeps and its new registers, are
# generated from the patch's reports; the committed copy must match the patch that the ECO makes.
ECO_FROZEN_LIST := signoff/oxheart_rpe-forced_switch.frozen.toml

.PHONY: eco-frozen-list eco-frozen-check
$(ECO_FINISH_BUILD)/frozen.toml: $(ECO_FINISH_BUILD)/eco_1_patch.odb flow/scripts/eco_frozen.py
	python3 flow/scripts/eco_frozen.py --removed $(ECO_FINISH_BUILD)/reports/eco_patch_removed.txt \
	  --plan $(ECO_FINISH_BUILD)/eco_cones.json --out $@

eco-frozen-list: $(ECO_FINISH_BUILD)/frozen.toml
	cp $< $(ECO_FROZEN_LIST)

eco-frozen-check: $(ECO_FINISH_BUILD)/frozen.toml
	@cmp -s $< $(ECO_FROZEN_LIST) || { echo "eco frozen: $(ECO_FROZEN_LIST) does not match the patch; run make eco-frozen-list"; exit 1; }
	@echo "eco frozen: $(ECO_FROZEN_LIST) matches the patch"
