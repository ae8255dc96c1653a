#!/bin/sh
# Mutant 19 proof

set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$1
stuck=${2:-1}

rm -rf "$out"
mkdir -p "$out"
python3 "$here/mutate.py" "$root/rtl/ezhou_check_ram.sv" "$out/ezhou_check_ram_mutant.sv" --stuck "$stuck"

for design in gold gate; do
  if [ "$design" = gold ]; then check_ram="$root/rtl/ezhou_check_ram.sv"; else check_ram="$out/ezhou_check_ram_mutant.sv"; fi
  yosys -q -l "$out/cut_$design.log" -p "read_verilog -sv -lib $here/boxes.v; \
    read_slang --top ezhou_scheduler --ignore-timing --ignore-assertions \
      $root/rtl/ezhou_pkg.sv $check_ram $root/rtl/ezhou_clock_gate.sv $root/rtl/ezhou_scheduler.sv; \
    script $here/cut.ys; rename ezhou_scheduler sched_$design; write_rtlil $out/$design.il" > /dev/null \
    || { tail -20 "$out/cut_$design.log"; echo "formal-mutant19: cutting the $design design failed"; exit 1; }
done

cp "$here/miter.sv" "$here/mutant19.sby" "$out/"
cd "$out"
status=0
timeout 2000 sby -f -j 4 mutant19.sby > sby.log 2>&1 || status=$?
grep -E "summary: (engine_0.*returned|successful|reached|cover|counterexample|Elapsed clock)|DONE|ERROR" sby.log || true
if [ "$status" -ne 0 ]; then
  echo "formal-mutant19: FAILED (sby exit $status, mutant stuck at $stuck); see $out/sby.log"
  exit 1
fi
echo "formal-mutant19: passed (mutant stuck at $stuck); see $out/sby.log"
