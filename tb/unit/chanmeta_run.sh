#!/bin/bash
# Builds and runs the metadata cache and register node unit tests in Verilator.
set -u
cd "$(dirname "$0")/../.."
out=build/chanmeta/unit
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

for test in hit_miss merge bypass evict overlay victim room lru bwait storm pressure flush flush_busy; do
  run chanmeta_cache_tb "$test" +test="$test"
done
for seed in 1 2 3; do
  run chanmeta_cache_tb "random_$seed" +test=random +seed="$seed"
done
run chanmeta_regs_tb regs

exit $status
