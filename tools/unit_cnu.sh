#!/bin/sh
# Check-node unit test: model cases, simulator run per seed, Verilator build
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/cnu}
seeds=${SEEDS:-"1 2 3"}
rows=${ROWS:-80}
cd "$root"
mkdir -p "$build"
status=0

# Run each seed in the simulator
for seed in $seeds; do
  echo "unit_cnu: seed $seed"
  python3 tests/unit/cnu/make_cases.py --seed "$seed" --rows "$rows" --out "$build/cases_$seed"
  read cycles active < "$build/cases_$seed/sizes.txt"
  if poppy sim -f tests/unit/cnu/files.f --top tb_cnu --seed "$seed" --threads 4 \
       +cases="$build/cases_$seed" +cycles="$cycles" +rows="$active" > "$build/sim_$seed.log" 2>&1 \
     && grep -q "tb_cnu: PASS" "$build/sim_$seed.log"; then
    echo "unit_cnu: seed $seed passed"
  else
    echo "unit_cnu: seed $seed FAILED, see $build/sim_$seed.log"
    grep "tb_cnu:" "$build/sim_$seed.log" | head -20
    status=1
  fi
done

# Run the first seed again from a random register state of the unit
first=$(echo $seeds | cut -d' ' -f1)
read cycles active < "$build/cases_$first/sizes.txt"
echo "unit_cnu: seed $first from a random start state"
if poppy sim -f tests/unit/cnu/files.f --top tb_cnu --seed "$first" --threads 4 \
     --two-state=random:"$first" --two-state-module ezhou_cnu \
     +cases="$build/cases_$first" +cycles="$cycles" +rows="$active" > "$build/sim_random_$first.log" 2>&1 \
   && grep -q "tb_cnu: PASS" "$build/sim_random_$first.log"; then
  echo "unit_cnu: random start state passed"
else
  echo "unit_cnu: random start state FAILED, see $build/sim_random_$first.log"
  grep "tb_cnu:" "$build/sim_random_$first.log" | head -20
  status=1
fi

# Build and run the same bench in Verilator
echo "unit_cnu: Verilator build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDSIGNAL --top-module tb_cnu \
  -Mdir "$build/verilator" -f tests/unit/cnu/files.f > "$build/verilator_build.log" 2>&1
if "$build/verilator/Vtb_cnu" +cases="$build/cases_$first" +cycles="$cycles" +rows="$active" > "$build/verilator_run.log" 2>&1 \
   && grep -q "tb_cnu: PASS" "$build/verilator_run.log"; then
  echo "unit_cnu: Verilator run passed"
else
  echo "unit_cnu: Verilator run FAILED, see $build/verilator_run.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "unit_cnu: all passed"
fi
exit $status
