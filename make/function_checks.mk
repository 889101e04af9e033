# ==============================================================================
# function_checks.mk : scan shift, four-state and bench-miss simulations
# ==============================================================================

# These read the netlist or database as it stands, so that a check never
# starts the flow. A missing input fails the check. RIGEL_ROOT, FLOW_RESULTS
# and FLOW_BUILD come from flow/Makefile.inc.

PYTHON ?= python3

.PHONY: scan-shift four-state four-state-rtl four-state-netlist lane-probe

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# SCAN_NETLIST, when set, is simulated in place of a netlist written from
# SCAN_DATABASE
SCAN_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
SCAN_NETLIST  ?=
SCAN_CHAINS   ?= $(FLOW_BUILD)/scan_chains.json
SCAN_WORK     ?= $(RIGEL_ROOT)/build/scan_shift
SCAN_ARGS     ?=

scan-shift:
	$(PYTHON) $(RIGEL_ROOT)/scripts/scan_shift.py \
		$(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(SCAN_DATABASE)) \
		--chains $(SCAN_CHAINS) --work $(SCAN_WORK) $(SCAN_ARGS)

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

FOUR_STATE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
FOUR_STATE_WORK    ?= $(RIGEL_ROOT)/build/four_state
FOUR_STATE_ARGS    ?=

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	$(PYTHON) $(RIGEL_ROOT)/scripts/four_state.py --work $(FOUR_STATE_WORK)/rtl $(FOUR_STATE_ARGS)

four-state-netlist:
	$(PYTHON) $(RIGEL_ROOT)/scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) \
		--work $(FOUR_STATE_WORK)/netlist $(FOUR_STATE_ARGS)

# ------------------------------------------------------------------------------
# Capacity runs
# ------------------------------------------------------------------------------

# The capacity loads of tb/rigel_acq_tb.sv, run alone with their lost
# blocks printed. Sign-off runs the first seven as phases of short_blocks
# and transmitters 0, 1 and 15 as a phase of capacity; the other loads with
# frames at the least spacing (spaced_12) run only here. The target fails while any of them fails (specification, section
# 15.5).
BENCH_MISSES_RUNS    ?= short_gates_tight_12 short_gates_tight_12_no_reads \
                        short_gates_12 short_gates_13 wide_gates_129 \
                        transmitter_15_gates_12 transmitters_14_15_gates_9 \
                        transmitter_15_gates_9_spaced_12 \
                        transmitters_14_15_gates_9_spaced_12 \
                        transmitters_14_15_gates_12_spaced_12 \
                        transmitters_0_1_15_gates_12_spaced_12 \
                        transmitters_1_0_15_gates_12_spaced_12 \
                        transmitters_9_8_15_gates_9_spaced_12 \
                        transmitters_3_1_0_gates_9_spaced_12
BENCH_MISSES_WORK    ?= $(RIGEL_ROOT)/build/bench_misses
BENCH_MISSES_TOP     ?= rigel_acq_tb
BENCH_MISSES_SRAM    ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MISSES_SOURCES ?= $(RIGEL_ROOT)/tb/probe_models.sv \
                        $(BENCH_MISSES_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                        $(BENCH_MISSES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(sort $(wildcard $(RIGEL_ROOT)/rtl/*.sv)) \
                        $(RIGEL_ROOT)/tb/rigel_acq_tb.sv
BENCH_MISSES_PERIOD  ?= 8.695
BENCH_MISSES_TIMEOUT ?= 120
BENCH_MISSES_BINARY   = $(BENCH_MISSES_WORK)/obj/bench

# Built as sign-off builds the bench, with the kit's SRAM model and the
# clock-gate model that Verilator can read
BENCH_MISSES_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
	--top-module $(BENCH_MISSES_TOP) --Mdir $(BENCH_MISSES_WORK)/obj -o bench

.PHONY: bench-misses

# Rebuilt when the sources or the command change, not on their dates
$(BENCH_MISSES_WORK)/sources.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(BENCH_MISSES_VERILATOR) $(BENCH_MISSES_SOURCES)'; cat $(BENCH_MISSES_SOURCES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(BENCH_MISSES_BINARY): $(BENCH_MISSES_WORK)/sources.sha
	rm -rf $(BENCH_MISSES_WORK)/obj
	$(BENCH_MISSES_VERILATOR) $(BENCH_MISSES_SOURCES) > $(BENCH_MISSES_WORK)/build.log 2>&1 || \
		{ tail -20 $(BENCH_MISSES_WORK)/build.log; echo "bench-misses: build failed, see $(BENCH_MISSES_WORK)/build.log"; exit 1; }
	test -x $@

# A run passes with exit status 0, BENCH PASS as its last verdict, no BENCH
# FAIL or Verilator error, and a lost_blocks line that reads 0. A run that
# ends without a verdict or without that line fails.
bench-misses: $(BENCH_MISSES_BINARY)
	@failed=0; \
	for run in $(BENCH_MISSES_RUNS); do \
		log=$(BENCH_MISSES_WORK)/$$run.log; \
		timeout $(BENCH_MISSES_TIMEOUT) $(BENCH_MISSES_BINARY) +verilator+seed+1 \
			+test=$$run +period_ns=$(BENCH_MISSES_PERIOD) > $$log 2>&1; \
		code=$$?; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
		lost=$$(sed -n 's/^run .*: lost_blocks \([0-9][0-9]*\),.*/\1/p' $$log | tail -1); \
		samples=$$(sed -n 's/^FIGURE lost_samples \(-*[0-9][0-9]*\)$$/\1/p' $$log | tail -1); \
		spacing=$$(sed -n 's/^run .*, frames \([0-9]* to [0-9]*\) sample groups apart.*/\1/p' $$log | tail -1); \
		reason=""; \
		if [ $$code -eq 124 ]; then reason="time-out after $(BENCH_MISSES_TIMEOUT) s"; \
		elif [ $$code -ne 0 ]; then reason="exit status $$code"; \
		elif [ -z "$$verdict" ]; then reason="no verdict"; \
		else \
			if [ -z "$$lost" ]; then reason="no lost_blocks line"; \
			elif [ $$lost -ne 0 ]; then reason="$$lost blocks lost"; fi; \
			if grep -qE '^BENCH FAIL$$|^%Error|^%Fatal' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
				first=$$(sed -n 's/^reason: //p' $$log | tail -1); \
				reason="$${reason:+$$reason, }$${first:-BENCH FAIL in the log}"; \
			fi; \
		fi; \
		if [ -n "$$reason" ]; then result=FAIL; failed=$$((failed + 1)); else result=PASS; fi; \
		printf '%-30s %-4s  lost_blocks %-4s lost_samples %-5s frames %-10s %s\n' \
			$$run $$result "$${lost:-?}" "$${samples:-?}" "$${spacing:-?}" "$$reason"; \
	done; \
	echo "bench-misses: $$failed of $(words $(BENCH_MISSES_RUNS)) runs failed, logs in $(BENCH_MISSES_WORK)"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Lane FIFO write enable probe
# ------------------------------------------------------------------------------

# The reset_lane run with tb/rigel_acq_lane_probe_tb.sv around the testbench,
# which binds a probe into each lane_fifo to time its write enable against
# the lane clock. It reads inside the design, so it is no sign-off run.
# LANE_PROBE_RTL names another RTL folder to build in place of rtl/.
LANE_PROBE_WORK    ?= $(RIGEL_ROOT)/build/lane_probe
LANE_PROBE_RTL     ?= $(RIGEL_ROOT)/rtl
LANE_PROBE_TIMEOUT ?= 120
LANE_PROBE_BINARY   = $(LANE_PROBE_WORK)/obj/lane_probe
LANE_PROBE_LOG      = $(LANE_PROBE_WORK)/reset_lane.log
LANE_PROBE_SOURCES  = $(RIGEL_ROOT)/tb/probe_models.sv \
                      $(BENCH_MISSES_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                      $(BENCH_MISSES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(sort $(wildcard $(LANE_PROBE_RTL)/*.sv)) \
                      $(RIGEL_ROOT)/tb/rigel_acq_tb.sv $(RIGEL_ROOT)/tb/rigel_acq_lane_probe_tb.sv
LANE_PROBE_VERILATOR = $(subst --top-module $(BENCH_MISSES_TOP) --Mdir $(BENCH_MISSES_WORK)/obj -o bench,--top-module rigel_acq_lane_probe_tb --Mdir $(LANE_PROBE_WORK)/obj -o lane_probe,$(BENCH_MISSES_VERILATOR))

# Rebuilt when the sources or the command change, not on their dates
$(LANE_PROBE_WORK)/sources.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(LANE_PROBE_VERILATOR) $(LANE_PROBE_SOURCES)'; cat $(LANE_PROBE_SOURCES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(LANE_PROBE_BINARY): $(LANE_PROBE_WORK)/sources.sha
	@rm -rf $(LANE_PROBE_WORK)/obj
	@$(LANE_PROBE_VERILATOR) $(LANE_PROBE_SOURCES) > $(LANE_PROBE_WORK)/build.log 2>&1 && test -x $@ || \
		{ echo "lane-probe: FAIL, build failed: $$(grep -m1 '^%Error' $(LANE_PROBE_WORK)/build.log), see $(LANE_PROBE_WORK)/build.log"; exit 1; }

# Passes with exit status 0, BENCH PASS as the last verdict, a PROBE PASS
# line and no PROBE FAIL. The first PROBE FAIL line is the reason when there
# is one.
lane-probe: $(LANE_PROBE_BINARY)
	@timeout $(LANE_PROBE_TIMEOUT) $(LANE_PROBE_BINARY) +verilator+seed+1 +test=reset_lane \
		+period_ns=$(BENCH_MISSES_PERIOD) > $(LANE_PROBE_LOG) 2>&1; \
	code=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(LANE_PROBE_LOG) | tail -1); \
	probe=$$(sed -n 's/^PROBE FAIL: //p' $(LANE_PROBE_LOG) | head -1); \
	bench=$$(sed -n 's/^reason: //p' $(LANE_PROBE_LOG) | tail -1); \
	reason=""; \
	if [ -n "$$probe" ]; then reason="$$probe"; \
	elif [ $$code -eq 124 ]; then reason="time-out after $(LANE_PROBE_TIMEOUT) s"; \
	elif [ $$code -ne 0 ]; then reason="exit status $$code"; \
	elif [ -z "$$verdict" ]; then reason="no verdict"; \
	elif [ "$$verdict" != "BENCH PASS" ] || grep -qE '^BENCH FAIL$$|^%Error|^%Fatal' $(LANE_PROBE_LOG); then \
		reason="BENCH FAIL, $${bench:-no reason line}"; \
	elif ! grep -q '^PROBE PASS: ' $(LANE_PROBE_LOG); then reason="no PROBE PASS line"; fi; \
	if [ -n "$$reason" ]; then echo "lane-probe: FAIL, $$reason (log $(LANE_PROBE_LOG))"; exit 1; fi; \
	echo "lane-probe: PASS, $$(grep -c '^PROBE PASS: ' $(LANE_PROBE_LOG)) lanes judged, $$bench (log $(LANE_PROBE_LOG))"

# ------------------------------------------------------------------------------
# Cycle trace of the block and request pipeline
# ------------------------------------------------------------------------------

# One testbench run with tb/rigel_acq_trace_tb.sv around the testbench, which
# writes the block queues, merge slots, request ports and reorder buffer of
# every core cycle to TRACE_WORK/TRACE_RUN.csv, summarised by
# scripts/trace_summary.py. It reads inside the design, so it is no sign-off
# run.
TRACE_RUN    ?= short_gates_tight_12
TRACE_WORK   ?= $(RIGEL_ROOT)/build/trace
TRACE_BINARY  = $(TRACE_WORK)/obj/trace
TRACE_SOURCES = $(filter-out $(RIGEL_ROOT)/tb/rigel_acq_tb.sv,$(BENCH_MISSES_SOURCES)) \
                $(RIGEL_ROOT)/tb/rigel_acq_tb.sv $(RIGEL_ROOT)/tb/rigel_acq_trace_tb.sv

.PHONY: bench-trace

$(TRACE_WORK)/sources.sha: FORCE
	@mkdir -p $(@D)
	@cat $(TRACE_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(TRACE_BINARY): $(TRACE_WORK)/sources.sha
	rm -rf $(TRACE_WORK)/obj
	$(subst --top-module $(BENCH_MISSES_TOP) --Mdir $(BENCH_MISSES_WORK)/obj -o bench,--top-module rigel_acq_trace_tb --Mdir $(TRACE_WORK)/obj -o trace,$(BENCH_MISSES_VERILATOR)) \
		$(TRACE_SOURCES) > $(TRACE_WORK)/build.log 2>&1 || \
		{ tail -20 $(TRACE_WORK)/build.log; echo "bench-trace: build failed, see $(TRACE_WORK)/build.log"; exit 1; }
	test -x $@

bench-trace: $(TRACE_BINARY)
	timeout $(BENCH_MISSES_TIMEOUT) $(TRACE_BINARY) +verilator+seed+1 +test=$(TRACE_RUN) \
		+period_ns=$(BENCH_MISSES_PERIOD) +trace=$(TRACE_WORK)/$(TRACE_RUN).csv > $(TRACE_WORK)/$(TRACE_RUN).log 2>&1 || true
	grep -E '^BENCH (PASS|FAIL)$$' $(TRACE_WORK)/$(TRACE_RUN).log | tail -1
	$(PYTHON) $(RIGEL_ROOT)/scripts/trace_summary.py $(TRACE_WORK)/$(TRACE_RUN).csv $(TRACE_SUMMARY_ARGS)
