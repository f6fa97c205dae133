#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/.."

# build folder, then the mutants to run (all by default)
build=${1:-build/meco_bench/mutants}
[ $# -gt 0 ] && shift
config=signoff/twite_cce_meco.toml
reg=rtl/cce_reg_core.sv
pipe=rtl/cce_ctx_pipe.sv
clear='  assign held_clear = accept & req_write & (req_index == REG_HELD);'
counter='    end else if (held_clear) begin
      held_count <= 8'"'"'d0;
    end else if (held_pulse && held_count != 8'"'"'hFF) begin
      held_count <= held_count + 8'"'"'d1;
    end'

# MUTANTS
# Each replaces $clear in cce_reg_core.sv or $counter in cce_ctx_pipe.sv. An increment that the
# clear's own cycle still counts looks at the ports like a clear taken one cycle earlier, which the
# specification allows, so that mutant must pass the bench and is left to held_probe_tb.sv.
names=(clear_inverted clear_stuck_0 clear_stuck_1 clear_on_read clear_without_accept
       index_bit_0 index_bit_1 index_bit_2 index_bit_3 index_bit_0_ignored
       increment_wins increment_after_clear clear_to_1 clear_below_255)
declare -A expect file text
for name in "${names[@]}"; do expect[$name]=caught; file[$name]=$reg; done
text[clear_inverted]='  assign held_clear = ~(accept & req_write & (req_index == REG_HELD));'
text[clear_stuck_0]="  assign held_clear = 1'b0;"
text[clear_stuck_1]="  assign held_clear = 1'b1;"
text[clear_on_read]='  assign held_clear = accept & (req_index == REG_HELD);'
text[clear_without_accept]='  assign held_clear = req_write & (req_index == REG_HELD);'
for bit in 0 1 2 3; do
  text[index_bit_$bit]="  assign held_clear = accept & req_write & (req_index == (REG_HELD ^ 4'd$((1 << bit))));"
done
text[index_bit_0_ignored]='  assign held_clear = accept & req_write & (req_index[3:1] == REG_HELD[3:1]);'
for name in increment_wins increment_after_clear clear_to_1 clear_below_255; do file[$name]=$pipe; done
text[increment_wins]='    end else if (held_pulse && held_count != 8'"'"'hFF) begin
      held_count <= held_count + 8'"'"'d1;
    end else if (held_clear) begin
      held_count <= 8'"'"'d0;
    end'
text[increment_after_clear]='    end else if (held_clear) begin
      held_count <= {7'"'"'d0, held_pulse};
    end else if (held_pulse && held_count != 8'"'"'hFF) begin
      held_count <= held_count + 8'"'"'d1;
    end'
text[clear_to_1]='    end else if (held_clear) begin
      held_count <= 8'"'"'d1;
    end else if (held_pulse && held_count != 8'"'"'hFF) begin
      held_count <= held_count + 8'"'"'d1;
    end'
text[clear_below_255]='    end else if (held_clear && held_count != 8'"'"'hFF) begin
      held_count <= 8'"'"'d0;
    end else if (held_pulse && held_count != 8'"'"'hFF) begin
      held_count <= held_count + 8'"'"'d1;
    end'
expect[increment_after_clear]=passes
[ $# -gt 0 ] && names=("$@")

# PATCHED SOURCE
mkdir -p "$build"
make --no-print-directory meco-rtl MECO_BUILD="$build/meco" > "$build/meco-rtl.log" 2>&1 ||
  { echo "MUTANTS FAIL: make meco-rtl failed (see $build/meco-rtl.log)"; exit 1; }

# Replaces the one place of OLD in FILE by NEW, and fails unless OLD occurs exactly once.
plant() {
  python3 - "$1" "$2" "$3" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the mutated text occurs {text.count(old)} times, expected once")
open(path, "w").write(text.replace(old, new))
EOF
}

# Prints the failed bench runs of a report, and fails unless the design passed and every run ran.
failed_runs() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
plusargs = json.load(open(sys.argv[2]))["bench"]["plusargs"]
checks = report["checks"]
runs = [i for i in checks.get("bench", {}).get("items", []) if i["name"].startswith("run/")]
if checks.get("design", {}).get("status") != "pass" or len(runs) != len(plusargs):
    sys.exit("the design check failed or the bench did not run")
print(" ".join(i["name"].split("=", 1)[1] for i in runs if i["status"] != "pass"))
EOF
}

# Runs the bench on the copy in DIR and prints its failed runs.
run_bench() {
  local dir=$1
  sed "s|$build/meco/src/|$dir/src/|g" "$build/meco/design.json" > "$dir/design.json"
  signoff run $config -D build="$dir" --only design,bench -j 4 --out "$dir/signoff" > "$dir/signoff.log" 2>&1
  failed_runs "$dir/signoff/report.json" "$dir/design.json"
}

status=0
dir=$build/none
rm -rf "$dir" && mkdir -p "$dir" && cp -r "$build/meco/src" "$dir/src"
if ! runs=$(run_bench "$dir"); then
  echo "none: the bench could not run (see $dir/signoff.log)"
  exit 1
elif [ -n "$runs" ]; then
  echo "none: FAIL, the bench fails without a mutant: $runs"
  exit 1
fi
echo "none: every run passes"

caught=0
for name in "${names[@]}"; do
  dir=$build/$name
  rm -rf "$dir" && mkdir -p "$dir" && cp -r "$build/meco/src" "$dir/src"
  if [ "${file[$name]}" = $reg ]; then old=$clear; else old=$counter; fi
  if ! plant "$dir/src/${file[$name]}" "$old" "${text[$name]}"; then
    echo "$name: could not be planted"
    status=1
    continue
  fi
  if ! runs=$(run_bench "$dir"); then
    echo "$name: the bench could not run (see $dir/signoff.log)"
    status=1
  elif [ -n "$runs" ]; then
    caught=$((caught + 1))
    echo "$name: caught by $runs"
    [ "${expect[$name]}" = caught ] || { echo "$name: expected to pass the bench"; status=1; }
  elif [ "${expect[$name]}" = passes ]; then
    echo "$name: passes the bench, as expected"
  else
    echo "$name: SURVIVED"
    status=1
  fi
done

echo "$caught of ${#names[@]} mutants caught"
[ $status -eq 0 ] && echo "MUTANTS PASS" || echo "MUTANTS FAIL"
exit $status
