#!/bin/bash
# Run as: PNR="COMMAND" tests/targets/check.sh LAYOUT_FOLDER OUTPUT_FOLDER
# The finished layout is judged, and each planted fault must fail the row it aims at.
here=$(cd "$(dirname "$0")" && pwd)
layout=$1
out=$2
mkdir -p "$out"
# TARGET_START names the start of another folder's layout, such as the base's for the ECO.
export TARGET_DEF=$layout/finish.def TARGET_SPEF=$layout/finish.spef TARGET_START_DEF=${TARGET_START:-$layout/scan_swap.def}
# TARGET_SDC_DIR names a speed grade's constraints, and FLOW_GRADE its settings.
sdc_dir=${TARGET_SDC_DIR:-constraints}
export TARGET_SDC=$sdc_dir/func.sdc
sdc_files=$(ls $sdc_dir/*.sdc)

# $1 name, $2 fault script, $3 extra SDC file, $4 parasitics, $5 global route log
judge() {
  TARGET_FAULT=$2 TARGET_SDC_FILES="$sdc_files $3" TARGET_SPEF=${4:-$TARGET_SPEF} TARGET_ROUTE_LOG=${5:-$TARGET_ROUTE_LOG} \
    $PNR "$here/check_targets.tcl" > "$out/$1.log" 2>&1
}

status=0
judge layout "" "" || status=1
sed -n '/^crossing flops:/p; /^transition limit/p; /^target /,$p' "$out/layout.log"
grep -q "passed, .* failed$" "$out/layout.log" || { echo "target check: no verdict (see $out/layout.log)"; status=1; }

# PLANTED FAULTS
# Where the overflow is judged, a copy of the route's log whose final table reads release 1.4's 16 tracks must fail.
faults=()
if [ -n "${TARGET_ROUTE_LOG:-}" ]; then
  sed -E 's#^(Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ */ *[0-9]+ */ *)[0-9]+#\116#' "$TARGET_ROUTE_LOG" > "$out/overflow_16.log"
  faults+=("overflow_16:global route overflow::::$out/overflow_16.log")
fi
for fault in "${faults[@]}" \
             "late_axi_clock:crossing skew:$here/cases/late_axi_clock.tcl::" \
             "macro_far_back:advance u_ram_ctx2:$here/cases/macro_far_back.tcl::" \
             "clock_slew:no max transition::$here/cases/clock_slew.sdc:" \
             "no_parasitics:read TARGET_SPEF:::$out/missing.spef" \
             "extra_cells:placed standard cells:$here/cases/extra_cells.tcl::"; do
  IFS=: read name row script sdc parasitics route_log <<< "$fault"
  if grep -q "^$row.* FAIL$" "$out/layout.log"; then
    echo "planted fault $name: not judged, since the layout fails '$row' too"
    status=1
  elif ! judge "fault_$name" "$script" "$sdc" "$parasitics" "$route_log" && grep -q "^$row.* FAIL$" "$out/fault_$name.log"; then
    echo "planted fault $name: caught by '$row'"
  else
    echo "planted fault $name: MISSED (see $out/fault_$name.log)"
    status=1
  fi
done
exit $status
