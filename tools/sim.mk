# Simulator command lines for the testbench

# Two-state build of the bench, as the sign-off check builds it, four threads unless told otherwise
VERILATOR ?= verilator
BENCH_BUILD_THREADS ?= 4
BENCH_VERILATE = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_BUILD_THREADS) -O1

# Four-state compile and run in one step, four threads
POPPY ?= poppy
BENCH_FOUR_STATE = $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top tbm_tb
