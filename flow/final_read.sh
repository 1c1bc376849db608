#!/bin/bash
# Final read of a repaired database
# Usage: flow/final_read.sh TAG ODB
# Extracts the slow, typical and fast corners and reads the func, bist and
# shift constraints at each, then writes every miss to ECO_REPORTS/read_TAG.misses.
set -euo pipefail
tag=$1
odb=$2
threads=${NUM_CORES:-4}
cd "$PROJECT_ROOT"

# Extract each corner
declare -A scale=([slow]=1.12 [typ]=1 [fast]=0.88)
pids=()
for corner in slow typ fast; do
  EXTRACT_ODB=$odb EXTRACT_SPEF=$ECO_RESULTS/read_${tag}_$corner.spef EXTRACT_CAP_SCALE=${scale[$corner]} \
    openroad -exit -no_init -threads 1 flow/extract.tcl > "$ECO_REPORTS/read_${tag}_extract_$corner.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || { echo "final read: extraction failed, see $ECO_REPORTS/read_${tag}_extract_*.log"; exit 1; }
done

# Read each corner and mode, several sessions at a time
sessions=()
for corner in slow typ fast; do
  for mode in func bist shift; do
    sessions+=("$corner $mode")
  done
done
printf '%s\n' "${sessions[@]}" | xargs -P "$threads" -L 1 bash -c '
  READ_CORNER=$0 READ_MODE=$1 READ_ODB='"$odb"' READ_SPEF='"$ECO_RESULTS/read_${tag}_"'$0.spef \
    READ_MISSES='"$ECO_REPORTS/read_${tag}_"'$0_$1.misses \
    openroad -exit -no_init -threads 1 flow/final_read.tcl > '"$ECO_REPORTS/read_${tag}_"'$0_$1.log 2>&1 \
    || { echo "final read: session $0 $1 failed"; exit 255; }' \
  || { echo "final read: a session failed, see $ECO_REPORTS/read_${tag}_*.log"; exit 1; }

# Gather the misses
result=$ECO_REPORTS/read_$tag.misses
: > "$result"
for session in "${sessions[@]}"; do
  set -- $session
  file=$ECO_REPORTS/read_${tag}_$1_$2.misses
  test -f "$file" || { echo "final read: no misses file $file"; exit 1; }
  cat "$file" >> "$result"
done
echo "final read: $tag, $(wc -l < "$result") misses in $result"
awk '{count[$1]++} END {for (class in count) printf "final read:   %s %d\n", class, count[class]}' "$result"
