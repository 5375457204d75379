#!/usr/bin/env bash
# ECO 1's routing rounds: route the ECO's nets with every other net held, splice them into the edited DEF
# and check the splice with every net regular again. A fault on an ECO net becomes a blockage for the
# next round. When faults remain after the last round, its splice is kept with the faults listed in
# reports/eco1_faults.tsv, so that the ECO's database is built and signoff's routing check judges it.
set -u
build=$BUILD
logs=$build/logs
openroad=${OPENROAD:-openroad -no_init -exit}
rounds=${ECO1_ROUNDS:-4}
rm -f "$build/eco1_blockages.tsv" "$build/eco1_faults.tsv" "$build/reports/eco1_faults.tsv"
: > "$build/eco1_blockages.tsv"
for round in $(seq 1 "$rounds"); do
  echo "eco1 round $round: route, splice and check"
  $openroad flow/eco1_route.tcl > "$logs/eco1_route_$round.log" 2>&1 || { tail -20 "$logs/eco1_route_$round.log"; exit 1; }
  mv "$build/eco1_route.def.tmp" "$build/eco1_route.def"
  python3 flow/eco1_splice.py "$build/eco1_edit.def" "$build/eco1_route.def" "$build/eco1_nets.tsv" "$build/eco1_spliced.def.tmp" \
    > "$logs/eco1_splice_$round.log" 2>&1 || { cat "$logs/eco1_splice_$round.log"; exit 1; }
  $openroad flow/eco1_check.tcl > "$logs/eco1_check_$round.log" 2>&1 || { tail -20 "$logs/eco1_check_$round.log"; exit 1; }
  grep "^eco route: \|^eco check: " "$logs/eco1_route_$round.log" "$logs/eco1_check_$round.log" | sed 's|^[^:]*:||'
  if [ ! -s "$build/eco1_faults.tsv" ]; then
    echo "eco1: the splice of round $round is clean"
    exit 0
  fi
  cat "$build/eco1_faults.tsv" >> "$build/eco1_blockages.tsv"
done
mkdir -p "$build/reports"
cp "$build/eco1_faults.tsv" "$build/reports/eco1_faults.tsv"
echo "eco1: $(wc -l < "$build/eco1_faults.tsv") faults on the ECO's nets remain after $rounds rounds; the splice of round $rounds is kept, and they are listed in $build/reports/eco1_faults.tsv"
exit 0
