#!/bin/bash
# Four-state simulation of lti_top from an unknown start in Icarus.
set -o pipefail
cd "$(dirname "$0")/.."

out=build/bench/xcheck
mkdir -p $out
sources="rtl/lti_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/lti_pkg.sv$') $(ls tb/macros/*.v)"

# Concurrent assertions are skipped because Icarus does not support them; Verilator runs them in the testbench.
iverilog -g2012 -gno-assertions -o $out/xcheck.vvp -s lti_xcheck_tb -I rtl $sources tb/lti_xcheck_tb.sv 2>&1 | tee $out/compile.log
if [ $? -ne 0 ] || [ ! -f $out/xcheck.vvp ]; then
  echo "XCHECK FAIL: Icarus could not build the design"
  exit 1
fi

vvp -n $out/xcheck.vvp | tee $out/run.log
grep -q '^XCHECK PASS$' $out/run.log
