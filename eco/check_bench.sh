#!/bin/sh
# usage: check_bench.sh LOCKED COPY FOLDER
set -u

locked=$1
copy=$2
cases=$3/tests/cases/

for file in "$locked" "$copy"; do
  if [ ! -f "$file" ]; then
    echo "eco bench FAIL: no $file"
    exit 1
  fi
done

# every vector path must move, so that no run reads the base's vectors
moved=$(grep -c "\"$cases" "$copy")
kept=$(grep -c '"tests/cases/' "$copy")
if [ "$moved" -eq 0 ] || [ "$kept" -ne 0 ]; then
  echo "eco bench FAIL: $copy has $moved lines with vector paths under $cases and $kept under tests/cases"
  exit 1
fi

if ! sed "s|\"$cases|\"tests/cases/|g" "$copy" | cmp -s - "$locked"; then
  sed "s|\"$cases|\"tests/cases/|g" "$copy" | diff "$locked" - | head -n 10
  echo "eco bench FAIL: $copy differs from $locked beyond the vector paths"
  exit 1
fi

echo "eco bench PASS: $copy differs from $locked only in $moved lines of vector paths"
