#!/bin/sh
# Builds and runs the control core's unit bench: run.sh [test] [seed]
set -e
cd "$(dirname "$0")/../../.."
OUT=build/unit_engine
mkdir -p $OUT
verilator --binary --timing -j 2 -CFLAGS -O0 --x-assign fast --x-initial fast \
  -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style --top-module engine_tb -Mdir $OUT -o engine_tb \
  rtl/witham_engine.v rtl/witham_front_end.v rtl/witham_node_cache.v rtl/witham_node_cache_set.v \
  rtl/witham_node_cache_decode.v rtl/witham_walker.v rtl/witham_walker_node.v rtl/witham_walker_decode.v \
  rtl/witham_walker_queue.v rtl/witham_root_store.v rtl/witham_root_store_decode.v \
  rtl/witham_sram_64x256.v rtl/witham_sram_64x28.v rtl/witham_sram_128x64.v rtl/witham_regfile_32x46.v \
  models/fakeram7_64x256.v models/fakeram7_64x28.v models/fakeram7_128x64.v models/fakeregfile_32x46.v \
  tests/unit/engine/engine_lane_model.sv tests/unit/engine/engine_pad_model.sv \
  tests/unit/engine/engine_memory_model.sv tests/unit/engine/engine_tb.sv > $OUT/build.log 2>&1 \
  || { tail -30 $OUT/build.log; exit 1; }
$OUT/engine_tb +test=${1:-all} +seed=${2:-1}
