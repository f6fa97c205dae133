#!/bin/bash
# Usage: run.sh [build directory [case ...]]. Exits non-zero unless every case run ends as listed.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/model}
shift
selected=" $* "
mkdir -p "$build"
limit=300
failures=0

# name, model, expected ("pass" or the failing property), rumur options, constant overrides
run_case() {
  local name=$1 model=$2 expect=$3 options=$4
  shift 4
  [ "$selected" = "  " ] || [[ $selected == *" $name "* ]] || return 0
  local source=$build/$name.m
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    grep -q "^  $constant: " "$source" || { echo "$name: no constant $constant"; failures=$((failures + 1)); return; }
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
  done

  if ! rumur --threads 2 $options --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "$name: FAIL (model does not build, see $build/$name.gen.log)"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  local code=$? seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' "$build/$name.log" | tail -1)

  local result
  if [ $code -eq 124 ]; then
    result="time-out after ${limit} s"
  elif grep -q "No error found" "$build/$name.log" && [ $code -eq 0 ]; then
    result=pass
  else
    result=$(sed -n '/error trace for the error/,$p' "$build/$name.log" | sed -n '2,4p' | grep -m1 . | sed 's/^[[:space:]]*//')
    [ -n "$result" ] || result="unrecognised end (exit $code)"
  fi

  local verdict=FAIL
  if [ "$expect" = pass ]; then
    [ "$result" = pass ] && verdict=ok
  else
    case $result in *"$expect"*) verdict=ok ;; esac
  fi
  [ $verdict = ok ] || failures=$((failures + 1))
  printf '%-24s %-5s %9s states %4d s  %s\n' "$name" "$verdict" "${states:-?}" "$seconds" "$result"
}

# MESSAGE MODEL
run_case exchange_base exchange.m pass "--deadlock-detection off"
run_case exchange_revised exchange.m pass "--deadlock-detection off" REVISED=true LEN_MAX=1

# message model mutants
run_case exchange_gen_wrap exchange.m "taken by a new open" "--deadlock-detection off" GEN_GUARD=false
run_case exchange_ack_silent exchange.m "no event left undone" "--deadlock-detection off" REVISED=true ACK_SENDS=false
run_case exchange_early_status exchange.m "status posted with data in flight" "--deadlock-detection off" STATUS_WAITS=false

# PIPELINE MODEL
run_case pipeline pipeline.m pass "--deadlock-detection off"
run_case pipeline_bypass4 pipeline.m "undefined macro data reached the update loop" "--deadlock-detection off" BYPASS_DEPTH=4

if [ $failures -ne 0 ]; then
  echo "$failures case(s) did not end as expected"
  exit 1
fi
echo "all cases ended as expected"
