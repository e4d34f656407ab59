#!/bin/bash
# Four-state simulation of lti_top from an unknown start in Icarus.
set -o pipefail
cd "$(dirname "$0")/.."

out=build/bench/xcheck
mkdir -p $out
rtl_files="rtl/lti_pkg.sv $(ls rtl/*.sv | grep -v 'lti_pkg.sv' | tr '\n' ' ') $(ls tb/macros/*.v | tr '\n' ' ')"

# Icarus reads few of the packed-array forms that the RTL uses, so Yosys elaborates the RTL first
# (processes only, no optimization) and Icarus simulates the elaborated Verilog with four states.
yosys -q -l $out/elaborate.log -p "read_slang $rtl_files --top lti_top; hierarchy -top lti_top; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; write_verilog -noattr $out/lti_top_elaborated.v"
if [ $? -ne 0 ]; then
  echo "XCHECK FAIL: Yosys could not elaborate the design"
  exit 1
fi

rm -f $out/xcheck.vvp
iverilog -g2012 -gno-assertions -o $out/xcheck.vvp -s lti_xcheck_tb $out/lti_top_elaborated.v tb/lti_xcheck_tb.sv 2>&1 | tee $out/compile.log
if [ $? -ne 0 ] || [ ! -f $out/xcheck.vvp ]; then
  echo "XCHECK FAIL: Icarus could not build the design"
  exit 1
fi

vvp -n $out/xcheck.vvp | tee $out/run.log
grep -q '^XCHECK PASS$' $out/run.log
