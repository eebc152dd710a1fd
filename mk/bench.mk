BENCH_DIR := build/bench
BENCH_FAST_DIR := build/bench-fast

# clk_core of the design, and a faster one for which the bench programs PACE;
# the receive periods come with each run's plusargs
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
BENCH_FAST_PERIOD_NS ?= 0.8

# the runs that wrap or steer, each of which must print its worst wrap latency
BENCH_WRAP_RUNS := wrap_east wrap_west steer resets calendar_switch oam stopped_clock port_disable forced_switch

# the design's files come from design.json once it exists
BENCH_DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_DESIGN)),)
BENCH_DESIGN := rtl/rpe_pkg.sv $(filter-out rtl/rpe_pkg.sv,$(sort $(wildcard rtl/*.sv))) model/fakeregfile_64x64.sv
endif
# the macro's behavioural model and the kit cells' models stand in for the
# kit's views in the project's own runs
BENCH_CELLS := $(filter-out $(BENCH_DESIGN),model/fakeregfile_64x64.sv $(sort $(wildcard sim/cells/*.v)))
BENCH_FILES := tb/rpe_tb_pkg.sv tb/rpe_tb_pcs.sv tb/rpe_tb_axi_master.sv tb/rpe_tb_bus_checker.sv \
  tb/rpe_tb_scoreboard.sv tb/oxheart_rpe_tb.sv
BENCH_DATA := $(wildcard tests/cases/*.hex)

.PHONY: bench bench-fast bench-build

bench-build: $(BENCH_DIR)/oxheart_rpe_tb

$(BENCH_DIR)/oxheart_rpe_tb: $(BENCH_DESIGN) $(BENCH_CELLS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module oxheart_rpe_tb \
	  --Mdir $(BENCH_DIR)/obj -o ../oxheart_rpe_tb $(BENCH_DESIGN) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every plusargs entry of design.json is one run, with +period_ns added last,
# as the sign-off runs it. Each run must end on BENCH PASS and print no
# failure. The workload must print a throughput of at least 4 blocks a cycle
# and every run of BENCH_WRAP_RUNS a wrap latency of at most 8 cycles; a
# missing or unreadable figure fails. $(1) is the clk_core period and $(2)
# the folder of the logs.
define bench_runs
	@mkdir -p $(2)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(2)/runs.txt
	@failed=0; total=0; \
	test -n "$(1)" || { echo "no clk_core period"; exit 1; }; \
	test -s $(2)/runs.txt || { echo "no bench runs in design.json"; exit 1; }; \
	while read -r plusargs; do \
	  total=$$((total + 1)); \
	  run=$$(echo "$$plusargs" | sed -n 's/^.*+test=\([^ ]*\).*$$/\1/p'); \
	  test -n "$$run" || run=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/oxheart_rpe_tb $$plusargs +period_ns=$(1) > $(2)/$$run.log 2>&1 < /dev/null; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	  verdict="BENCH FAIL"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(2)/$$run.log; then verdict="BENCH PASS"; fi; \
	  printf '%-16s %-10s %3d.%d s  %s\n' $$run "$$verdict" $$((tenths / 10)) $$((tenths % 10)) "$$(grep -h '^FIGURE' $(2)/$$run.log | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  if grep '^FIGURE' $(2)/$$run.log | grep -qvE '^FIGURE [a-z_]+ [0-9]+(\.[0-9]+)?$$'; then \
	    echo "$$run: unreadable FIGURE line"; failed=$$((failed + 1)); \
	  fi; \
	done < $(2)/runs.txt; \
	goals=0; \
	throughput=$$(awk '$$1 == "FIGURE" && $$2 == "blocks_per_cycle" { print $$3 }' $(2)/workload.log 2>/dev/null); \
	if [ $$(echo "$$throughput" | grep -c .) -ne 1 ]; then \
	  echo "workload: no single blocks_per_cycle figure"; goals=$$((goals + 1)); \
	elif ! awk -v value="$$throughput" 'BEGIN { exit !(value >= 4) }'; then \
	  echo "workload: $$throughput blocks per cycle, fewer than 4"; goals=$$((goals + 1)); \
	fi; \
	worst=-1; \
	for run in $(BENCH_WRAP_RUNS); do \
	  latency=$$(awk '$$1 == "FIGURE" && $$2 == "wrap_latency_cycles" { print $$3 }' $(2)/$$run.log 2>/dev/null); \
	  if ! echo "$$latency" | grep -qxE '[0-9]+'; then \
	    echo "$$run: no single wrap_latency_cycles figure"; goals=$$((goals + 1)); continue; \
	  fi; \
	  [ $$latency -le $$worst ] || worst=$$latency; \
	  if [ $$latency -gt 8 ]; then echo "$$run: wrap latency $$latency cycles, more than 8"; goals=$$((goals + 1)); fi; \
	done; \
	echo "clk_core $(1) ns: throughput $${throughput:-none} blocks per cycle (at least 4), worst wrap latency $$worst cycles (at most 8)"; \
	if [ $$failed -ne 0 ]; then echo "$$failed of $$total bench runs failed"; fi; \
	if [ $$goals -ne 0 ]; then echo "goal checks failed: $$goals"; fi; \
	[ $$failed -eq 0 ] && [ $$goals -eq 0 ] || exit 1; \
	echo "$$total bench runs passed and met the goals"
endef

bench: $(BENCH_DIR)/oxheart_rpe_tb $(BENCH_DATA)
	$(call bench_runs,$(BENCH_PERIOD_NS),$(BENCH_DIR))

# the same runs at a faster clk_core, with the receive periods unchanged
bench-fast: $(BENCH_DIR)/oxheart_rpe_tb $(BENCH_DATA)
	$(call bench_runs,$(BENCH_FAST_PERIOD_NS),$(BENCH_FAST_DIR))

# worst wrap latency that the bench printed on the final netlist in a sign-off
# run; WRAP_LATENCY_NETLIST=synth or rtl reads the other runs of that folder
WRAP_LATENCY_FROM ?= build/signoff/oxheart_rpe
WRAP_LATENCY_NETLIST ?= final
WRAP_LATENCY_TABLE ?= build/wrap_latency.txt

.PHONY: wrap-latency

wrap-latency:
	python3 sim/wrap_latency.py $(WRAP_LATENCY_FROM) --netlist $(WRAP_LATENCY_NETLIST) --table $(WRAP_LATENCY_TABLE) \
	  --require test=wrap_east --require test=forced_switch
