# Two-state build of the slice bench (poppy verilate, with sign-off's Verilator options)

POPPY ?= poppy

# The simulator runs the design itself, and only its small C++ main is
# compiled, so the jobs and the optimization level hardly change the build time.
BENCH_JOBS ?= 1
BENCH_CFLAGS ?= -O1

# $(call bench_build,TOP,BUILD_DIR,FILES,INCLUDE_DIRS,MACROS): the binary is
# BUILD_DIR/bench and the log BUILD_DIR/build.log
bench_build = mkdir -p $(2) && $(POPPY) verilate --cc --main --exe --build --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(5)) --top-module $(1) --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -j $(BENCH_JOBS) -CFLAGS $(BENCH_CFLAGS) \
  --Mdir $(2) -o bench $(addprefix -I,$(4)) $(3) > $(2)/build.log 2>&1 \
  || (tail -30 $(2)/build.log; echo "bench build failed, log in $(2)/build.log"; exit 1)
