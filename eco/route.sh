#!/bin/sh
# Routes the ECO's new and changed nets and keeps every other wire.
set -u
placed=$1
nets=$2
routed=$3
work=$4
logs=$5
mkdir -p "$work" "$logs"
sort -u "$nets" > "$work/nets.txt"

# A held wire over the only access to a new pin leaves markers that no
# iteration clears. Each short attempt adds the held nets that the markers
# name to the list, and one full attempt of 64 iterations ends the search.
last=6
attempt=1
while [ $attempt -le $last ]; do
  iterations=8
  [ $attempt -eq $last ] && iterations=64
  rm -f "$work/held_in_the_way.txt"
  log="$logs/route_$attempt.log"
  echo "route: attempt $attempt, $(wc -l < "$work/nets.txt") nets, $iterations iterations"
  ECO_ROUTE_IN="$placed" ECO_ROUTE_NETS="$work/nets.txt" ECO_ROUTE_OUT="$routed" ECO_ROUTE_WORK="$work" \
    ECO_ROUTE_END_ITER=$iterations openroad -no_init -no_splash -exit -threads "$STAGE_THREADS" \
    "$PROJECT_DIR/eco/route_changed_nets.tcl" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && ! grep -qE '^\[ERROR|^Error' "$log"; then
    grep '^route_changed_nets:' "$log" | tail -8
    exit 0
  fi
  rm -f "$routed"
  if [ ! -s "$work/held_in_the_way.txt" ]; then
    tail -20 "$log"
    echo "route: attempt $attempt failed without router markers, see $log" >&2
    exit 1
  fi
  before=$(wc -l < "$work/nets.txt")
  sort -u "$work/nets.txt" "$work/held_in_the_way.txt" > "$work/nets.new"
  mv "$work/nets.new" "$work/nets.txt"
  added=$(( $(wc -l < "$work/nets.txt") - before ))
  echo "route: attempt $attempt left markers, $added held nets added"
  if [ $added -eq 0 ] && [ $attempt -lt $last ]; then
    attempt=$last
  else
    attempt=$((attempt + 1))
  fi
done
echo "route: no attempt routed the listed nets without violations" >&2
exit 1
