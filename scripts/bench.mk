# Testbench build and runs

BENCH_DIR      ?= build/bench
BENCH_TOP      ?= bicm_tb
BENCH_TESTS    ?= workload modes resets credits ring review rejects passthrough qpsk switchover hopping
BENCH_PERIOD   ?= 0.943
BENCH_THREADS  ?= 4
BENCH_ARGS     ?=

# design sources, packages first
BENCH_PACKAGES := rtl/bicm_pkg.sv $(filter-out rtl/bicm_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
BENCH_RTL ?= $(or $(RTL_FILES),$(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv))))

# The clock gate wrapper instantiates the kit's ICG cell, so its model is read from the platform.
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_MODELS ?= $(sort $(wildcard models/*.v))

BENCH_SOURCES ?= tb/model/bicm_model_pkg.sv \
                 tb/bicm_tb_pkg.sv \
                 tb/bicm_tb_source.sv \
                 tb/bicm_tb_receiver.sv \
                 tb/bicm_tb_scoreboard.sv \
                 tb/bicm_tb_ring.sv \
                 tb/bicm_tb_passthrough.sv \
                 tb/bicm_tb.sv

# Compile the model's C++ without optimization. The testbench's main process becomes one coroutine of about 250,000
# lines, which Verilator can't split and the compiler needs some 15 minutes to optimize, against one minute at -O0.
BENCH_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -MAKEFLAGS OPT_FAST=-O0

BENCH_EXE := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_TESTS))

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@test -f "$(BENCH_CELLS)" || { echo "bench: cell models not found: $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every run must end with BENCH PASS as its last line.
$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_EXE)
	@echo "bench: $* running"
	@$(BENCH_EXE) +test=$* +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS) > $(BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    tail -30 $(BENCH_DIR)/$*.log; echo "bench: $* FAILED"; exit 1; \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$*.log || true; \
	  echo "bench: $* passed"

bench: $(addprefix bench-,$(BENCH_TESTS))
