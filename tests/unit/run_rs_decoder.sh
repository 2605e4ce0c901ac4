#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
symbols=${1:-12}
out=build/unit/rs
mkdir -p $out
python3 tests/unit/rs_vectors.py --out $out/vectors --seed 1
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  -GSYMBOLS=$symbols --top-module rs_decoder_tb -Mdir $out/obj$symbols -o rs_decoder_tb \
  rtl/ananke_pkg.sv rtl/rs_gf_pkg.sv rtl/clock_gate.sv rtl/sram_128x64_1r1w.sv \
  sim/macros/fakeregfile_128x64.sv tests/unit/icg_model.sv \
  rtl/rs_syndrome.sv rtl/rs_kes.sv rtl/rs_chien_forney.sv rtl/rs_correct.sv rtl/rs_decoder.sv \
  tests/unit/rs_decoder_tb.sv > $out/build$symbols.log 2>&1

passed=0
failed=0
run() {
  name=$1
  shift
  if $out/obj$symbols/rs_decoder_tb "$@" > $out/$name-$symbols.log 2>&1 && tail -n 20 $out/$name-$symbols.log | grep -q "^BENCH PASS"; then
    passed=$((passed + 1))
    echo "pass $name"
    grep '^worst latency' $out/$name-$symbols.log | sed 's/^/  /'
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name-$symbols.log)"
  fi
}
v=+vectors=$out/vectors
run random $v/random.hex +gap=24 +stall=8 +stall_run=6 +seed=1
run burst $v/burst.hex +idle=150
run back_to_back $v/b2b.hex +gap=24
if [ "$symbols" -ge 12 ]; then
  run full_rate $v/b2b.hex
else
  echo "skip full_rate: fewer than 12 symbols a cycle cannot take a group every cycle without end"
fi
run failures $v/failures.hex +gap=24 +stall=5 +seed=2 +expect_root_flags=1
run abort $v/abort.hex +gap=20 +stall=5 +seed=3
run overflow $v/random.hex +gap=24 +stall=15 +stall_run=120 +expect_drops=1 +seed=4
run clean $v/clean.hex +gap=24 +expect_closed=1
run reference +cases=tests/cases/decoder +gap=24 +stall=5 +seed=5 +expect_root_flags=1
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
