#!/bin/sh
# One line of figures for a placement run in folder $1
dir=$1
summary=$dir/place.summary
log=$dir/place.log
if [ ! -s "$summary" ] || [ ! -s "$log" ]; then
  echo "run_record: $summary or $log missing"
  exit 1
fi
figure() { awk -v k="$1" '$1 == k { print $2 }' "$summary"; }
overflow=$(grep 'GRT-9038\] Overflow:' "$log" | tail -1 | sed -E 's/.*Overflow: ([0-9]+) tracks.*/\1/')
congestion=$(grep -A20 'GRT-0096' "$log" | awk '$1 == "Total" { print $4 }')
placement=$(grep 'GPL-1019' "$log" | tail -1 | awk '{ print $NF }')
synth_cells=$(grep -E '^Note: \[FLOW-040\]' "$dir/synth.log" | sed -E 's/.*\] ([0-9]+) cells.*/\1/')
printf '%s  synth_cells %s  wns_ns %s  tns_ns %s  utilization_pct %s  cell_area_um2 %s  core_area_um2 %s  gpl_overflow %s  grt_overflow_tracks %s  grt_usage %s\n' \
  "$(date -u +%Y-%m-%dT%H:%MZ)" "$synth_cells" "$(figure wns_ns)" "$(figure tns_ns)" "$(figure utilization_pct)" \
  "$(figure cell_area_um2)" "$(figure core_area_um2)" "$placement" "$overflow" "$congestion"
