#!/bin/sh
# build and run the engine unit bench: run.sh [test] [seed]
set -e
cd /work/main
OUT=build/ctrl/obj
verilator --binary --timing -j 2 -CFLAGS -O0 --x-assign fast --x-initial fast -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style --top-module engine_tb \
  -Mdir $OUT -o engine_tb \
  rtl/witham_engine.v rtl/witham_front_end.v rtl/witham_node_cache.v rtl/witham_node_cache_set.v rtl/witham_node_cache_decode.v \
  rtl/witham_walker.v rtl/witham_walker_node.v rtl/witham_walker_queue.v rtl/witham_root_store.v \
  rtl/witham_sram_64x256.v rtl/witham_sram_64x28.v rtl/witham_sram_128x64.v rtl/witham_regfile_32x46.v \
  models/fakeram7_64x256.v models/fakeram7_64x28.v models/fakeram7_128x64.v models/fakeregfile_32x46.v \
  tests/unit/engine/engine_lane_model.sv tests/unit/engine/engine_pad_model.sv \
  tests/unit/engine/engine_memory_model.sv tests/unit/engine/engine_tb.sv > build/ctrl/build.log 2>&1 || { tail -30 build/ctrl/build.log; exit 1; }
$OUT/engine_tb +test=${1:-all} +seed=${2:-1}
