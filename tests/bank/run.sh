#!/bin/sh
# ===========================================================================
# run.sh : build and run the bank unit tests
# ===========================================================================

set -e
cd "$(dirname "$0")/../.."
out=build/bank
tests="${TESTS:-basic random order fixes ecc inject bist stress}"
lines="${LINES:-2 1 3}"
status=0

for count in $lines; do
  obj=$out/obj_$count
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bank_tb -GSTAGING=$count --Mdir $obj -o bank_tb \
    tests/bank/bank_tb.sv rtl/rpc_bank.sv rtl/rpc_bank_*.sv rtl/rpc_secded_*.sv \
    rtl/rpc_sram_*.sv sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/fakeram7_64x28.v \
    > $out/build_$count.log 2>&1 || { echo "build failed, see $out/build_$count.log"; exit 1; }
  for test in $tests; do
    log=$out/${test}_$count.log
    $obj/bank_tb +test=$test +seed=${SEED:-1} > $log 2>&1 || true
    result=$(grep -E "BANK (PASS|FAIL)" $log | tail -1)
    echo "lines $count  $test: ${result:-no result, see $log}"
    case "$result" in
      "BANK PASS"*) ;;
      *) status=1 ;;
    esac
  done
done
# Four-state check of the control outputs, on Icarus
iverilog -g2012 -o $out/xcheck.out -s bank_xcheck_tb tests/bank/bank_xcheck_tb.sv \
  rtl/rpc_bank.sv rtl/rpc_bank_*.sv rtl/rpc_secded_*.sv rtl/rpc_sram_*.sv \
  sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/fakeram7_64x28.v \
  > $out/xcheck_build.log 2>&1 || { echo "xcheck build failed, see $out/xcheck_build.log"; exit 1; }
vvp -n $out/xcheck.out > $out/xcheck.log 2>&1 || true
result=$(grep -E "XCHECK (PASS|FAIL)" $out/xcheck.log | tail -1)
echo "four-state: ${result:-no result, see $out/xcheck.log}"
case "$result" in
  "XCHECK PASS"*) ;;
  *) status=1 ;;
esac

exit $status
