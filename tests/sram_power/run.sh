#!/bin/bash
set -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/sram_power
name=${SRAM_NAME:-twite_cce}
period=${SRAM_PERIOD:-8.333}
lib=${SRAM_LIBERTY_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib}
out=${SRAM_OUT:-$root/build/sram_power/$name}
liberty=()
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
  liberty+=(--liberty "$lib/${macro}_typ_1p20V_25C.lib")
done

# PLANTED FAULTS
# Each case must fail with its own message, and a case that passes fails the run.
if [ "$1" = faults ]; then
  out=${SRAM_OUT:-$root/build/sram_power/faults}
  mkdir -p "$out"
  sed -f "$here/cases/no_read_energy.sed" "$lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" \
    > "$out/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
  if cmp -s "$lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" "$out/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"; then
    echo "SRAM FAULTS FAIL: the read energy was not removed from the Liberty copy"
    exit 1
  fi
  grep -v "u_ram_desc2" "$here/cases/workload.log" > "$out/missing_bank.log"
  faulty=(--liberty "$out/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" "${liberty[@]:2}")
  status=0
  planted() {
    local label=$1 expected=$2
    shift 2
    python3 "$here/sram_power.py" "$@" > "$out/$label.txt" 2>&1
    local code=$?
    if [ $code -ne 0 ] && grep -q "SRAM POWER FAIL: .*$expected" "$out/$label.txt"; then
      echo "fault $label: caught, $(grep -m1 'SRAM POWER FAIL' "$out/$label.txt")"
    else
      echo "fault $label: NOT CAUGHT (exit $code, see $out/$label.txt)"
      status=1
    fi
  }
  if python3 "$here/sram_power.py" "$here/cases/workload.log" --period 8.333 "${liberty[@]}" > "$out/clean.txt" 2>&1; then
    echo "clean case: passes"
  else
    echo "clean case: FAILS, so no fault below is judged (see $out/clean.txt)"
    exit 1
  fi
  planted missing_bank "no count for u_chain_seq.u_ram_desc2.u_macro port A" \
    "$out/missing_bank.log" --period 8.333 "${liberty[@]}"
  planted no_read_energy "needs one rise_power and one fall_power table" \
    "$here/cases/workload.log" --period 8.333 "${faulty[@]}"
  planted no_counts "no counts file" "$out/absent.log" --period 8.333 "${liberty[@]}"
  planted wrong_period "not the 7.5 ns given" "$here/cases/workload.log" --period 7.5 "${liberty[@]}"
  exit $status
fi

# COUNTS
SRAM_OUT=$out SRAM_PERIOD=$period "$root/tools/sram_counts.sh" || exit 1

# POWER
python3 "$here/sram_power.py" "$out/counts.log" --period "$period" "${liberty[@]}" \
  ${SRAM_SIGNOFF:+--signoff "$SRAM_SIGNOFF"} | tee "$out/power.txt"
