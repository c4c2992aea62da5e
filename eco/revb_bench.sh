#!/bin/bash
# Top-level testbench of one source tree on the RTL of another: eco/revb_bench.sh RTL_TREE BENCH_TREE FOLDER
set -o pipefail

rtl_tree=$1
bench_tree=$2
folder=$3
mkdir -p "$folder"

# Build as the sign-off bench check does
# The file names come from the root design.json, since the patches add no file.
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique --timescale 1ns/1ps \
  --build-jobs "${REVB_JOBS:-3}" --Mdir "$folder/obj" --top-module motion_estimator_tb -o bench \
  "$bench_tree/tb/kit_cells.sv" "$rtl_tree"/rtl/models/*.sv $(printf "$rtl_tree/%s " $rtl_files) \
  "$bench_tree/model/me_model_pkg.sv" "$bench_tree/tb/me_bench_pkg.sv" "$bench_tree/tb/motion_estimator_tb.sv" \
  > "$folder/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "the bench does not build, see $folder/build.log"
  echo "BENCH FAIL"
  exit 1
fi

# One run per plusargs entry, with the first clock's period added last
runs=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for run in design["bench"]["plusargs"]:
    print(run + " +period_ns=" + str(design["clocks"][0]["period_ns"]))
' "$bench_tree/design.json")
status=0
while read -r run; do
  name=$(echo "${run% +period_ns=*}" | tr -d '+' | tr ' ' ',')
  "$folder/obj/bench" $run > "$folder/$name.log" 2>&1
  if [ "$(grep -v '^- ' "$folder/$name.log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL\|%Error' "$folder/$name.log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL, $(grep -m 1 'BENCH FAIL at' "$folder/$name.log" | cut -c 1-200)"
    status=1
  fi
done <<< "$runs"

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
