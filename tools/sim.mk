# ============================================================================
#  sim.mk    Testbench runs in Poppy and Verilator
# ============================================================================

SIM_DIR     := build/sim
SIM_SEED    ?= 1
SIM_JOBS    ?= 3
SIM_PERIOD  := +period_ns=0.952

SIM_RTL     := $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) \
               $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SIM_MODELS  := $(sort $(wildcard tb/models/*.sv))
SIM_BENCH   := model/vrd_model_pkg.sv tb/vrd_tb_pkg.sv tb/vrd_tb.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# One word a run, plusargs joined by ':'
SIM_RUNS    := test=workload test=small:seed=1 test=small:seed=2 test=reset \
               test=midreset test=count test=stress:seed=1 test=stress:seed=2 \
               test=sizewrite test=table test=stripes test=cadence

sim_args = $(addprefix +,$(subst :, ,$(1)))
sim_name = $(subst =,-,$(subst :,_,$(1)))

# The last line of the bench's own, below the simulator's closing report
# (lines that start with '- '), must be BENCH PASS. Poppy must also exit
# with 0, which it does not after a failed assertion.
sim_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

POPPY := poppy sim --top vrd_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 \
         --timescale 1ns/1ps

.PHONY: sim sim-verilator sim-reset-x sim-reset-x-netlist sim-file-list scan-shift \
        sim-powerup sim-powerup-verilator

# ----------------------------------------------------------------------------
#  File list
# ----------------------------------------------------------------------------

# Rewritten only when the list changes, so that builds follow added files
$(SIM_DIR)/files.f: $(SIM_SOURCES) sim-file-list
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

sim-file-list:

# ----------------------------------------------------------------------------
#  Poppy, four-state
# ----------------------------------------------------------------------------

POPPY_LOGS := $(foreach run,$(SIM_RUNS),$(SIM_DIR)/poppy/$(call sim_name,$(run)).log)

define poppy_run
$(SIM_DIR)/poppy/$(call sim_name,$(1)).log: $(SIM_DIR)/files.f
	@mkdir -p $$(@D)
	@$(POPPY) -f $(SIM_DIR)/files.f $(call sim_args,$(1)) $(SIM_PERIOD) > $$@.part 2>&1 \
	  && $(call sim_passed,$$@.part) \
	  || { echo "FAILED $(1), see $$@.part"; exit 1; }
	@mv $$@.part $$@
	@echo "passed $(1)"
endef

$(foreach run,$(SIM_RUNS),$(eval $(call poppy_run,$(run))))

sim:
	@rm -f $(POPPY_LOGS)
	@$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) -j $(SIM_JOBS) $(POPPY_LOGS)
	@echo "$(words $(SIM_RUNS)) runs passed in Poppy"

# ----------------------------------------------------------------------------
#  Verilator, as the sign-off bench step builds it
# ----------------------------------------------------------------------------

VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/Vvrd_tb

$(VERILATOR_BIN): $(SIM_DIR)/files.f $(SIM_SOURCES)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module vrd_tb \
	  -Mdir $(VERILATOR_DIR) -j $(SIM_JOBS) -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator_build.log 2>&1

sim-verilator: $(VERILATOR_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | sed 's/:/_/g; s/=/-/g'); \
	  args=$$(echo +$$run | sed 's/:/ +/g'); \
	  start=$$(date +%s%N); \
	  $(VERILATOR_BIN) $$args $(SIM_PERIOD) > $(SIM_DIR)/verilator_$$name.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call sim_passed,$(SIM_DIR)/verilator_$$name.log); then \
	    printf 'pass  %-24s %6d ms\n' $$run $$ms; \
	  else \
	    printf 'FAIL  %-24s %6d ms  %s\n' $$run $$ms $(SIM_DIR)/verilator_$$name.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
#  Control outputs known once reset has acted, in four states
# ----------------------------------------------------------------------------

sim-reset-x: $(SIM_DIR)/files.f
	@$(POPPY) -f $(SIM_DIR)/files.f +test=resetx $(SIM_PERIOD) > $(SIM_DIR)/reset_x.log 2>&1 \
	  && $(call sim_passed,$(SIM_DIR)/reset_x.log) \
	  || { grep -E '^(ERROR|BENCH|Fatal|FATAL)' $(SIM_DIR)/reset_x.log | head -n 5; \
	       echo "FAILED, see $(SIM_DIR)/reset_x.log"; exit 1; }
	@echo "reset X check passed"

# ----------------------------------------------------------------------------
#  Power-up from random flop states, in two states
# ----------------------------------------------------------------------------

# The design runs in two states from a random start drawn from each number.
# Neither the four-state start from X nor Verilator's default start from
# zeros leaves a flop holding a configuration that nobody wrote.
POWERUP_STATES ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
POWERUP_DIR    := $(SIM_DIR)/powerup

sim-powerup: $(SIM_DIR)/files.f
	@mkdir -p $(POWERUP_DIR)
	@failed=""; \
	for state in $(POWERUP_STATES); do \
	  log=$(POWERUP_DIR)/state-$$state.log; \
	  if $(POPPY) --two-state=random:$$state --two-state-module vrd -f $(SIM_DIR)/files.f \
	       +test=powerup $(SIM_PERIOD) > $$log 2>&1 && $(call sim_passed,$$log); then \
	    echo "passed start state $$state"; \
	  else \
	    echo "FAILED start state $$state, see $$log"; \
	    failed="$$failed $$state"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "power-up failed from start states$$failed"; exit 1; fi; \
	echo "power-up passed from $(words $(POWERUP_STATES)) start states in Poppy"

sim-powerup-verilator: $(VERILATOR_BIN)
	@mkdir -p $(POWERUP_DIR)
	@failed=""; \
	for state in $(POWERUP_STATES); do \
	  log=$(POWERUP_DIR)/verilator-state-$$state.log; \
	  if $(VERILATOR_BIN) +verilator+rand+reset+2 +verilator+seed+$$state +test=powerup \
	       $(SIM_PERIOD) > $$log 2>&1 && $(call sim_passed,$$log); then \
	    echo "passed start state $$state"; \
	  else \
	    echo "FAILED start state $$state, see $$log"; \
	    failed="$$failed $$state"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "power-up failed from start states$$failed"; exit 1; fi; \
	echo "power-up passed from $(words $(POWERUP_STATES)) start states in Verilator"

# ----------------------------------------------------------------------------
#  Scan shift through the routed netlist, in four states
# ----------------------------------------------------------------------------

BUILD        ?= build/vrd
SCAN_DIR     := $(SIM_DIR)/scan/$(GRADE)
SCAN_NETLIST ?= $(BUILD)/final/vrd.v
SCAN_CHAINS  ?= $(BUILD)/reports/scan_chains.tsv
SCAN_CELLS   := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MODELS  := $(SCAN_CELLS) $(SCAN_DIR)/flavours.v $(filter tb/models/fakeram%,$(SIM_MODELS))

# The kit models its RVT cells only, so the LVT and SLVT cells wrap them
$(SCAN_DIR)/flavours.v: tests/scan/cell_flavours.py $(SCAN_CELLS)
	@mkdir -p $(@D)
	python3 tests/scan/cell_flavours.py $(SCAN_CELLS) > $@

# Poppy prints its own warnings behind the bench's last line
scan-shift: $(SCAN_DIR)/flavours.v
	@poppy sim --top scan_shift_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 \
	  --timescale 1ns/1ps -nospecify $(addprefix -v ,$(SCAN_MODELS)) \
	  $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/scan_shift.log 2>&1 \
	  && grep -qx 'BENCH PASS' $(SCAN_DIR)/scan_shift.log && ! grep -q 'BENCH FAIL' $(SCAN_DIR)/scan_shift.log \
	  || { grep -E '^(ERROR|BENCH|Fatal|FATAL)' $(SCAN_DIR)/scan_shift.log | head -n 5; \
	       echo "FAILED, see $(SCAN_DIR)/scan_shift.log"; exit 1; }
	@grep -E '^chain|bits checked' $(SCAN_DIR)/scan_shift.log
	@echo "scan shift passed"

# ----------------------------------------------------------------------------
#  Control outputs known after reset, routed netlist in four states
# ----------------------------------------------------------------------------

RESETX_DIR     := $(SIM_DIR)/resetx/$(GRADE)
RESETX_NETLIST ?= $(BUILD)/final/vrd.v
RESETX_LOG     := $(RESETX_DIR)/reset_x.log

sim-reset-x-netlist: $(SCAN_DIR)/flavours.v
	@mkdir -p $(RESETX_DIR)
	@$(POPPY) -nospecify $(addprefix -v ,$(SCAN_MODELS)) $(RESETX_NETLIST) $(SIM_BENCH) \
	  +test=resetx $(SIM_PERIOD) > $(RESETX_LOG) 2>&1 \
	  && $(call sim_passed,$(RESETX_LOG)) \
	  || { grep -E '^(ERROR|BENCH|Fatal|FATAL)' $(RESETX_LOG) | head -n 5; \
	       echo "FAILED, see $(RESETX_LOG)"; exit 1; }
	@echo "reset X check passed on the routed netlist"

# ----------------------------------------------------------------------------
#  Film detection latency of the reference model
# ----------------------------------------------------------------------------

FILM_LATENCY_OUT     := build/sim/film_latency.txt
FILM_LATENCY_SOURCES := model/vrd_model_pkg.sv tests/model/film_latency.sv

.PHONY: film-latency

film-latency:
	@mkdir -p $(dir $(FILM_LATENCY_OUT))
	@poppy sim --top film_latency --threads 1 --build-threads 1 --timescale 1ns/1ps \
	  $(FILM_LATENCY_SOURCES) > $(FILM_LATENCY_OUT).part \
	  || { rm -f $(FILM_LATENCY_OUT).part; echo "FAILED film-latency"; exit 1; }
	@mv $(FILM_LATENCY_OUT).part $(FILM_LATENCY_OUT)
	@cat $(FILM_LATENCY_OUT)
