#!/bin/bash
# Revisions A and B on test=workload: traced runs, fixed read latency, seeds 1 to 40
# Usage, from the project's root: tests/cases/workload_spread.sh FOLDER
set -o pipefail

folder=${1:?usage: tests/cases/workload_spread.sh FOLDER}
mkdir -p "$folder" || exit 1
folder=$(cd "$folder" && pwd)
seeds=40

fail() {
  echo "WORKLOAD SPREAD FAIL: $*"
  exit 1
}

# Revision B's sources
make --no-print-directory revb-sources REVB_BUILD="$folder/revb" > "$folder/revb_sources.log" 2>&1 \
  || fail "make revb-sources, see $folder/revb_sources.log"

# Bench copies
# The workload's 3% beat gaps get a plusarg, so that +jitter=0 +rgap=0 gives a
# run with no random timing at all. The bench itself is left as it is.
for revision in a b; do
  tree=.
  [ $revision = b ] && tree="$folder/revb/src"
  rm -rf "$folder/bench_$revision"
  mkdir -p "$folder/bench_$revision"
  cp -r "$tree/tb" "$tree/model" "$folder/bench_$revision/" || fail "copy of $tree/tb"
  sed -i 's/^    rgap_percent = 3;$/&\n    void'"'"'($value$plusargs("rgap=%d", rgap_percent));/' \
    "$folder/bench_$revision/tb/motion_estimator_tb.sv"
  grep -q 'plusargs("rgap=%d"' "$folder/bench_$revision/tb/motion_estimator_tb.sv" \
    || fail "no rgap_percent = 3 line in the workload run of $tree/tb/motion_estimator_tb.sv"
done

# Builds, as the sign-off bench check builds the bench, with the trace bound in
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json"
for revision in a b; do
  tree=.
  [ $revision = b ] && tree="$folder/revb/src"
  bench="$folder/bench_$revision"
  mkdir -p "$folder/$revision"
  verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique --timescale 1ns/1ps \
    --build-jobs 4 --Mdir "$folder/$revision/obj" --top-module motion_estimator_tb -o bench \
    "$bench/tb/kit_cells.sv" "$tree"/rtl/models/*.sv $(printf "$tree/%s " $rtl_files) \
    "$bench/model/me_model_pkg.sv" "$bench/tb/me_bench_pkg.sv" "$bench/tb/motion_estimator_tb.sv" \
    tests/cases/workload_trace.sv > "$folder/$revision/build.log" 2>&1 \
    || fail "revision $revision does not build, see $folder/$revision/build.log"
done

# Runs: the bench's own (seed 1), fixed latency, then every seed
for revision in a b; do
  echo "$folder/$revision/obj/bench +test=workload +trace +period_ns=1.0 > $folder/$revision/own.log 2>&1"
  echo "$folder/$revision/obj/bench +test=workload +trace +jitter=0 +rgap=0 +period_ns=1.0 > $folder/$revision/fixed.log 2>&1"
  for seed in $(seq 1 $seeds); do
    echo "$folder/$revision/obj/bench +test=workload +seed=$seed +period_ns=1.0 > $folder/$revision/seed_$seed.log 2>&1"
  done
done | xargs -P 4 -I{} sh -c '{}'

for log in "$folder"/[ab]/own.log "$folder"/[ab]/fixed.log "$folder"/[ab]/seed_*.log; do
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log" \
    || fail "$log does not end in BENCH PASS"
done

python3 - "$folder" "$seeds" <<'EOF' || fail "the logs could not be read"
import re
import statistics
import sys

folder, seeds = sys.argv[1], int(sys.argv[2])


def total(path):
    text = open(path).read()
    cycles = int(re.search(r"workload: (\d+) blocks in (\d+) cycles", text).group(2))
    figure = int(re.search(r"FIGURE cycles_per_block (\d+)", text).group(1))
    faces = [int(x) for x in re.findall(r"workload face \d+: .* (\d+) cycles from its start", text)]
    if len(faces) != 5:
        raise SystemExit(f"{path}: {len(faces)} face lines")
    return cycles, figure, faces


def trace(path):
    events = {"READ": [], "PIECE": [], "START": [], "RESULT": []}
    face = -1
    for line in open(path):
        if not line.startswith("T "):
            continue
        fields = line.split()
        kind = fields[2]
        if kind == "FACE":
            face += 1
        elif kind == "READ":
            events["READ"].append((int(fields[1]), fields[3]))
        else:
            if kind == "PIECE":
                values = dict(zip(fields[3::2], fields[4::2]))
            else:
                values = dict(zip(fields[6::2], fields[7::2]))
                values["block"] = (int(fields[4]), int(fields[5]))
            values["cycle"] = int(fields[1])
            values["face"] = face
            events[kind].append(values)
    if not events["PIECE"] or not events["RESULT"]:
        raise SystemExit(f"{path}: no trace lines")
    return events


for name in ("own", "fixed"):
    (cycles_a, figure_a, faces_a), (cycles_b, figure_b, faces_b) = (
        total(f"{folder}/{revision}/{name}.log") for revision in "ab")
    title = "seed 1, as sign-off runs it" if name == "own" else "fixed read latency (+jitter=0 +rgap=0)"
    print(f"== {title}")
    print(f"A {cycles_a} cycles ({figure_a} a block), B {cycles_b} ({figure_b}), B - A {cycles_b - cycles_a:+d}")
    print("B - A by face: " + ", ".join(f"{b - a:+d}" for a, b in zip(faces_a, faces_b)))

    a, b = trace(f"{folder}/a/{name}.log"), trace(f"{folder}/b/{name}.log")
    order = next((i for i, (x, y) in enumerate(zip(a["READ"], b["READ"])) if x != y), None)
    if order is not None:
        print(f"first read burst that differs: number {order + 1}, cycle {a['READ'][order][0]}: "
              f"A reads {a['READ'][order][1]}, B reads {b['READ'][order][1]}")

    print("corner pieces: face column y, staging reads A/B, build cycles A/B")
    for x, y in zip(a["PIECE"], b["PIECE"]):
        if x["corner"] == "1":
            print(f"  {x['face']} {x['column']:>4} {x['y']:>5}  {x['reads']}/{y['reads']}  {x['build']}/{y['build']}")

    print("pieces whose strip or build time changes by 200 cycles or more: face column y, "
          "strip A/B (stalled), build A/B (behind refill words)")
    for x, y in zip(a["PIECE"], b["PIECE"]):
        if abs(int(x["strip"]) - int(y["strip"])) >= 200 or abs(int(x["build"]) - int(y["build"])) >= 200:
            print(f"  {x['face']} {x['column']:>4} {x['y']:>5}  {x['strip']}/{y['strip']} "
                  f"({x['stalled']}/{y['stalled']})  {x['build']}/{y['build']} "
                  f"({x['refill_hold']}/{y['refill_hold']})")

    print("blocks whose wait changes by 200 cycles or more: face block, wait A/B (band, refill)")
    for x, y in zip(a["START"], b["START"]):
        if x["block"] != y["block"]:
            raise SystemExit("the two runs search blocks in another order")
        if abs(int(x["wait"]) - int(y["wait"])) >= 200:
            print(f"  {x['face']} {x['block']}  {x['wait']}/{y['wait']} "
                  f"({x['band']}/{y['band']}, {x['refill']}/{y['refill']})")

print(f"== seeds 1 to {seeds}, cycles per block")
per_block = {revision: [total(f"{folder}/{revision}/seed_{seed}.log")[0] / 132 for seed in range(1, seeds + 1)]
             for revision in "ab"}
difference = [b - a for a, b in zip(per_block["a"], per_block["b"])]
for name, values in (("A", per_block["a"]), ("B", per_block["b"]), ("B - A", difference)):
    print(f"{name}: mean {statistics.mean(values):.1f}, sd {statistics.stdev(values):.1f}, "
          f"from {min(values):.1f} to {max(values):.1f}")
rank = sorted(difference, reverse=True).index(difference[0]) + 1
print(f"seed 1: B - A {difference[0]:+.1f}, the {rank}. largest of {seeds}; B slower on "
      f"{sum(value > 0 for value in difference)} seeds")
EOF
