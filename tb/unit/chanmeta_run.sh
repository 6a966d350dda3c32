#!/bin/bash
# Builds and runs the unit tests of the metadata cache, its wait queue and the register node in Verilator.
# UNIT_BUILD may name another output folder, as an absolute path.
set -u
cd "$(dirname "$0")/../.."
out=${UNIT_BUILD:-build/chanmeta/unit}
mkdir -p "$out"
status=0

build() {
  local top=$1
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-UNUSEDPARAM \
    --top-module "$top" -Mdir "$out/$top" -f tb/unit/chanmeta_files.f "tb/unit/$top.sv" -o sim \
    > "$out/$top.build.log" 2>&1 || { echo "$top: build failed, see $out/$top.build.log"; exit 1; }
}

run() {
  local top=$1 name=$2
  shift 2
  if timeout 60 "$out/$top/sim" "$@" > "$out/$name.log" 2>&1 && tail -n 20 "$out/$name.log" | grep -q "^TEST PASS"; then
    echo "$name: pass"
  else
    echo "$name: FAIL, see $out/$name.log"
    status=1
  fi
}

build chanmeta_cache_tb
build chanmeta_regs_tb
build chanmeta_queue_tb

for test in hit_miss merge bypass evict overlay victim hit_victim room lru bwait storm pressure flush flush_busy; do
  run chanmeta_cache_tb "$test" +test="$test"
done
for seed in 1 2 3; do
  run chanmeta_cache_tb "random_$seed" +test=random +seed="$seed"
done
run chanmeta_regs_tb regs

# Wait queue at the window depth (no +depth) and at small depths, 5 for a store of four
for depth in "" 4 5 8; do
  suffix=${depth:+_d$depth}
  for test in single arrive push_pop pop_pushed fill rate reset; do
    run chanmeta_queue_tb "queue_$test$suffix" +test="$test" ${depth:++depth=$depth}
  done
  for seed in 1 2 3 4; do
    run chanmeta_queue_tb "queue_random${suffix}_$seed" +test=random +seed="$seed" ${depth:++depth=$depth}
  done
done

exit $status
